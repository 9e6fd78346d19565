#!/bin/sh
# Reset X check in poppy (tb/reset_xcheck_tb.sv), in four states, on the RTL of a file list (rtl/files.f for
# release 1.0) and on a gate-level netlist. Exits 0 only when both runs pass.
set -u

usage() {
  echo "usage: tools/run_reset_xcheck.sh RTL_LIST NETLIST WORK_DIR" >&2
  exit 2
}
[ $# -eq 3 ] || usage
rtl_list=$1
netlist=$2
work=$3
cd "$(dirname "$0")/.." || exit 2

# INPUTS
for file in "$rtl_list" "$netlist" tb/reset_xcheck_tb.sv; do
  if [ ! -f "$file" ]; then
    echo "run_reset_xcheck: $file is missing" >&2
    exit 2
  fi
done
. ./tools/kit_models.sh
kit_models_check run_reset_xcheck || exit 2
mkdir -p "$work"
echo "run_reset_xcheck: RTL of $rtl_list, netlist $netlist"

# RUNS
# the netlist from X with zero delay (-nospecify); both with the kit's models and FUNCTIONAL
failures=0
for level in rtl netlist; do
  if [ $level = rtl ]; then
    design="-f $rtl_list"
  else
    design=$netlist
  fi
  log=$work/reset_xcheck.$level.log
  # shellcheck disable=SC2086
  poppy sim -DFUNCTIONAL --timescale 1ns/1ps -nospecify --threads 4 --build-threads 4 --cache "$work/cache.$level" \
    --top reset_xcheck_tb $design $kit_models tb/reset_xcheck_tb.sv > "$log" 2>&1
  status=$?
  grep -E '^(OUTPUT .*FAIL|RESET XCHECK)|reset_xcheck_tb:' "$log" | sed "s/^/$level: /"
  passed=$(grep -c '^OUTPUT .*: PASS' "$log")
  if [ $status -ne 0 ] || [ "$passed" -ne 17 ] || ! grep -q '^RESET XCHECK PASS: 17 control outputs' "$log"; then
    echo "run_reset_xcheck: $level FAIL (exit $status, $passed of 17 outputs known), see $log" >&2
    failures=$((failures + 1))
  else
    echo "run_reset_xcheck: $level PASS, see $log"
  fi
done
[ $failures -eq 0 ] || exit 1
exit 0
