#!/bin/sh
set -u

usage() {
  echo "usage: tools/run_activity.sh NETLIST WORKLOAD SAIF [BENCH]" >&2
  echo "  NETLIST   routed netlist without supply pins" >&2
  echo "  WORKLOAD  one bench run, as test=virus" >&2
  echo "  SAIF      the block's toggle counts over the whole run, which poppy writes" >&2
  echo "  BENCH     the top-level bench, tb/holyoke_rgm_tb.sv by default" >&2
  exit 2
}

[ $# -eq 3 ] || [ $# -eq 4 ] || usage
netlist=$1
workload=$2
saif=$3
bench=${4:-tb/holyoke_rgm_tb.sv}
cd "$(dirname "$0")/.." || exit 2

# DESIGN FILES
. tools/kit_models.sh
kit_models_check run_activity || exit 2
for file in "$netlist" "$bench"; do
  if [ ! -f "$file" ]; then
    echo "run_activity: $file is missing" >&2
    exit 2
  fi
done

# SIMULATION
# The bench finds its vectors (build/vectors/TEST/ for release 1.0) from the repository root. poppy's --activity writes SAIF of the scope's nets;
# the kit's cells are celldefine modules, whose pins it leaves out.
out_dir=$(dirname "$saif")
mkdir -p "$out_dir"
log=$out_dir/$(basename "$saif" .saif).log
rm -f "$saif"
# shellcheck disable=SC2086
poppy sim -DFUNCTIONAL --timescale 1ns/1ps -nospecify --threads 4 --build-threads 4 --cache "$out_dir/cache" \
  --top holyoke_rgm_tb "$netlist" $kit_models "$bench" "+$workload" +period_ns=8.138 \
  --activity "$saif" --activity-scope holyoke_rgm_tb.dut > "$log" 2>&1
status=$?

# VERDICT
# the bench's last line before poppy's closing ones
last_line=$(grep -v '^poppy: ' "$log" | grep -v '^[[:space:]]*$' | tail -1)
if [ $status -ne 0 ] || [ "$last_line" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
  grep -m 3 'check failed\|ERROR\|error' "$log" | sed 's/^/    /' >&2
  echo "run_activity: the run $workload failed on $netlist, see $log" >&2
  exit 1
fi
if [ ! -s "$saif" ]; then
  echo "run_activity: poppy wrote no activity to $saif" >&2
  exit 1
fi
echo "run_activity: $workload passed on $netlist; activity in $saif"
