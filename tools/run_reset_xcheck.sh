#!/bin/sh
# Reset X check in poppy (tb/reset_xcheck_tb.sv unless a bench is given), in four states, on the RTL of a file list
# (rtl/files.f for release 1.0) and on a gate-level netlist. Exits 0 only when both runs pass.
set -u

usage() {
  echo "usage: tools/run_reset_xcheck.sh RTL_LIST NETLIST WORK_DIR [BENCH]" >&2
  exit 2
}
[ $# -eq 3 ] || [ $# -eq 4 ] || usage
rtl_list=$1
netlist=$2
work=$3
bench=${4:-tb/reset_xcheck_tb.sv}
cd "$(dirname "$0")/.." || exit 2

# INPUTS
for file in "$rtl_list" "$netlist" "$bench"; do
  if [ ! -f "$file" ]; then
    echo "run_reset_xcheck: $file is missing" >&2
    exit 2
  fi
done
. ./tools/kit_models.sh
kit_models_check run_reset_xcheck || exit 2
# A bench with release checks declares their number as RELEASE_CHECKS, and each must print one PASS line; a bench
# without the declaration must print none.
release_checks=$(sed -n 's/^ *localparam int  *RELEASE_CHECKS *= *\([0-9][0-9]*\);.*/\1/p' "$bench")
case $(printf '%s\n' "$release_checks" | grep -c .) in
  0) release_checks=0 ;;
  1) ;;
  *)
    echo "run_reset_xcheck: $bench declares RELEASE_CHECKS more than once" >&2
    exit 2
    ;;
esac
mkdir -p "$work"
echo "run_reset_xcheck: RTL of $rtl_list, netlist $netlist, bench $bench ($release_checks release checks)"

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
    --top reset_xcheck_tb $design $kit_models "$bench" > "$log" 2>&1
  status=$?
  grep -E '^(OUTPUT .*FAIL|RELEASE |RESET XCHECK)|reset_xcheck_tb:' "$log" | sed "s/^/$level: /"
  passed=$(grep -c '^OUTPUT .*: PASS' "$log")
  release_lines=$(grep -c '^RELEASE ' "$log")
  release_passed=$(sed -n 's/^RELEASE \([a-z][a-z ]*\): PASS.*/\1/p' "$log" | sort -u | grep -c .)
  if [ $status -ne 0 ] || [ "$passed" -ne 17 ] || ! grep -q '^RESET XCHECK PASS: 17 control outputs' "$log" \
     || [ "$release_lines" -ne "$release_checks" ] || [ "$release_passed" -ne "$release_checks" ]; then
    echo "run_reset_xcheck: $level FAIL (exit $status, $passed of 17 outputs known, $release_passed of $release_checks" \
      "release checks passed), see $log" >&2
    failures=$((failures + 1))
  else
    echo "run_reset_xcheck: $level PASS, see $log"
  fi
done
[ $failures -eq 0 ] || exit 1
exit 0
