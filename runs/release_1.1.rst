Release 1.1
===========

Release 1.1 is commit e0139f2. ``make signoff`` ran once in a fresh clone of
that commit with an empty build folder. It rebuilt release 1.0's layout, signed
it off with ``signoff/holyoke_rgm.toml --release`` and ran its own checks,
then applied the patch, ran the ECO on that layout, built release 1.1's
hand-off views, signed them off with ``signoff/holyoke_rgm_eco.toml
--release`` and ran the own checks on the ECO's layout and patched RTL. It
took 3,495 s (58 minutes) of wall time and ended with exit 0.

* Release 1.0: SIGNOFF PASS, 31 checks passed, frozen, rebuilt and levels not
  applicable (its views are no longer the committed ones). Its ``6_final.def``
  has SHA-256 ``1e5c6b817447...``, as before.
* Release 1.1: SIGNOFF PASS, 33 checks passed, levels not applicable. Its
  ``6_final.def`` has SHA-256 ``6d09bf2874b4...``, which the committed manifest
  names.

.. code-block:: text

   SIGNOFF PASS holyoke_rgm: 31 passed; not applicable: frozen, rebuilt, levels
   PASS  faults       2 of 2 items passed, 9 s
   SIGNOFF PASS holyoke_rgm-eco: 33 passed; not applicable: levels
   SCAN FLUSH PASS: 8 chains in order and flushed
   TIMING MODEL PASS: 1698 figures at 3 corners within 10 ps or 2% of the routed netlist, 6 slacks under set_max_delay not compared
   make signoff: rc=0, 3495 s wall

Figures of release 1.1
----------------------

=========================================== ===================================
Figure                                      Release 1.1 (release-1.1)
=========================================== ===================================
Setup slack, slow, func and mbist           +0.635 ns
Hold slack, every mode, fast                +0.059 ns
clk_smp latest sink and skew (own check)     1.761 ns and 0.284 ns
Macro lead (own check)                      0.002 ns
Hold cells                                  2.40% of cell area
Power of the virus                          35.05 mW
IR drop, worst rail                         0.209% (2.25 mV)
Drop at clock cells, 1.25 times             0.26%
Drop at SRAM clock pins, 1.25 times         0.18%
Cells added by the ECO                      31; none moved, removed or resized
Nets rerouted                               64
Scan flush                                  8 of 8 chains in order and flushed
Reset X-check                               17 outputs known, RTL and netlist
MBIST on the routed netlist                 pass
Timing model                                1,698 figures within 10 ps or 2%
Reset fall into the other domain            3.092 ns (rst_n), 2.387 ns (hresetn)
=========================================== ===================================

Not run or not judged
---------------------

* The kit's extra DRC rules and density rules, on neither layout.
* ``make equivalence`` (eqcheck) is not part of ``make signoff``; CI runs it on
  release 1.0's placed netlist. The ECO's netlist is proved equal to the
  patched synthesis by sign-off's equiv check, and matched against the patched
  RTL by its rtl check, which leaves 166 of 21,918 compare points to random
  runs.
* Commits after e0139f2 change documents and add the target
  ``eco-routed-image`` to ``eco/eco.mk``; no script or source that a step of
  ``make signoff`` runs changed.
