#!/bin/sh
# Scan flush of a gate-level netlist in poppy (tb/scan_flush_tb.sv): every chain of the flow's chain list holds its
# flops in the list's order and shifts a stream to its scan_out. Exits 0 only when the bench passes every chain.
set -u

usage() {
  echo "usage: tools/run_scan_flush.sh NETLIST SCAN_CHAINS WORK_DIR" >&2
  exit 2
}
[ $# -eq 3 ] || usage
netlist=$1
chains=$2
work=$3
cd "$(dirname "$0")/.." || exit 2

# INPUTS
for file in "$netlist" "$chains" tb/scan_flush_tb.sv signoff/checks/scan_chain_taps.py; do
  if [ ! -f "$file" ]; then
    echo "run_scan_flush: $file is missing" >&2
    exit 2
  fi
done
. ./tools/kit_models.sh
kit_models_check run_scan_flush || exit 2
mkdir -p "$work"

# CHAIN TAPS
# the bench's include, from the chain list: each chain's length and flops by hierarchical path
taps=$work/scan_chain_taps.svh
rm -f "$taps"
if ! python3 signoff/checks/scan_chain_taps.py "$chains" "$taps"; then
  echo "run_scan_flush: cannot read the chains of $chains" >&2
  exit 2
fi

# SIMULATION
# four states from X, zero delay (-nospecify), the kit's models with FUNCTIONAL
log=$work/scan_flush.log
# shellcheck disable=SC2086
poppy sim -DFUNCTIONAL --timescale 1ns/1ps -nospecify --threads 4 --build-threads 4 --cache "$work/cache" \
  +incdir+"$work" --top scan_flush_tb "$netlist" $kit_models tb/scan_flush_tb.sv > "$log" 2>&1
status=$?
grep -E '^(CHAIN|SCAN FLUSH)|scan_flush_tb:' "$log"
in_order=$(grep -c '^CHAIN [0-7] order: PASS' "$log")
flushed=$(grep -c '^CHAIN [0-7] length [0-9]*: PASS' "$log")
if [ $status -ne 0 ] || [ "$in_order" -ne 8 ] || [ "$flushed" -ne 8 ] ||
   ! grep -q '^SCAN FLUSH PASS: 8 chains in order and flushed' "$log"; then
  # one line a failed chain and check, by number
  for chain in $(sed -n 's/^CHAIN \([0-7]\) order: FAIL.*/\1/p' "$log"); do
    echo "run_scan_flush: chain $chain order FAIL" >&2
  done
  for chain in $(sed -n 's/^CHAIN \([0-7]\) length [0-9]*: FAIL.*/\1/p' "$log"); do
    echo "run_scan_flush: chain $chain flush FAIL" >&2
  done
  echo "run_scan_flush: FAIL (exit $status, $in_order of 8 chains in order, $flushed of 8 flushed), see $log" >&2
  exit 1
fi
echo "run_scan_flush: PASS, 8 chains in order and flushed, see $log"
exit 0
