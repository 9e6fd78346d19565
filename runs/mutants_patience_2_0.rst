Mutant draw of release 2.0 with a higher patience
=================================================

The sign-off's mutant draw on release 2.0's frozen RTL catches 25 of 30
against a bar of 26. The survivors are 5, 9, 11, 18 and 24, and the
configuration's ``patience = 3`` was the suspect: the tool multiplies every
time-out by it, and its proofs of mutants 5 and 11 had ended without a
verdict. Run ``function-2.0-patience20`` repeated the function group
(``signoff run --only lock,design,bench,coverage,mutants -j 4``) on commit
d85ffff with ``patience = 20`` in a clone, the seed, the design and the draw
unchanged.

Result
------

.. code-block:: text

   PASS  bench        16 of 16 items passed, 70 s
   PASS  coverage     3 of 3 items passed, 77 s
   OPEN  mutants      1 of 2 items passed, 564 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

The draw, the survivors and the control draw (19 of 20, survivor 110) are
those of run ``function-2.0`` at patience 3 (632 s of mutants). Each
proof's command line in this run has a CPU limit of 20 s (``prlimit
--cpu=20``); we did not keep function-2.0's command lines to compare.
The proofs of the survivors ended as follows (their logs in the run's
``mutants/proofs``):

====== ========================================================== ========
Mutant Change                                                     Proof
====== ========================================================== ========
5      ``u_frontend.request_second`` inverted                     empty log
9      ``u_ahb.response_error`` inverted under ``sample_grid``    8 frames
11     ``u_ahb.u_read_ack_sync.q`` never reset                    8 frames
18     ``u_labeler.decide`` inverted as ``write_union_min``'s     empty log
       enable
24     ``u_gridwriter.gw_occ`` stuck at 1 in ``cell_label``       8 frames
====== ========================================================== ========

"8 frames" is ABC's ``No output failed in 7 frames`` followed by ``Reached
limit on the number of timeframes (8)``, after under 20 s. The depth is a
fixed option of the tool's proof (``dprove -F 2``), not a time-out, so no
patience moves it. Mutant 11 needs at least 9 frames to show the crossing
end's release count.

Decision
--------

* The higher patience does not stay: it changed no verdict, and the
  configuration keeps ``patience = 3``.
* The ``tool:`` row in ``signoff/pending`` stays with this run's figures.
  Release 2.0 is not signed off on the mutant draw alone.
* The project's own proofs of the five survivors (``make mutant-proof``)
  stand in. They are listed in the verification plan, section Mutants.

Not checked: we did not run the tool's proof commands by hand with other
settings, since the tool's checks are not ours to test.
