#!/bin/sh
set -u

usage() {
  echo "usage: tools/power_up_assertions.sh [-f FILE_LIST -b BENCH -v VECTOR_DIR] -n SEEDS TEST ..." >&2
  echo "  runs each TEST from SEEDS random power-up states (seeds 1 to SEEDS) and fails when an assertion" >&2
  echo "  of the design fires; the bench's own checks are not judged here" >&2
  exit 2
}

cd "$(dirname "$0")/.." || exit 2

# ARGUMENTS
pass_on=""
seeds=""
while getopts "f:b:v:n:h" option; do
  case $option in
    f|b|v) pass_on="$pass_on -$option $OPTARG" ;;
    n) seeds=$OPTARG ;;
    *) usage ;;
  esac
done
shift $((OPTIND - 1))
if [ -z "$seeds" ] || [ $# -eq 0 ]; then
  usage
fi

# RUNS
fired=0
seed=1
while [ "$seed" -le "$seeds" ]; do
  # shellcheck disable=SC2086
  output=$(tools/run_bench.sh $pass_on -r "$seed" "$@" 2>&1)
  logs=$(printf '%s\n' "$output" | sed -n 's/^logs in //p')
  if [ -z "$logs" ] || [ ! -d "$logs" ]; then
    printf '%s\n' "$output" | tail -5 >&2
    echo "power_up_assertions: seed $seed: the bench did not run" >&2
    exit 2
  fi
  for test in "$@"; do
    log="$logs/test=$test.log"
    if [ ! -s "$log" ]; then
      echo "power_up_assertions: seed $seed: no log $log" >&2
      exit 2
    fi
    found=$(grep -m 1 "Assertion failed in holyoke_rgm_tb\.dut" "$log")
    if [ -n "$found" ]; then
      echo "seed $seed $test: ASSERTION FIRED: $found"
      fired=$((fired + 1))
    else
      echo "seed $seed $test: no assertion fired ($(tail -1 "$log" | cut -c 1-100))"
    fi
  done
  seed=$((seed + 1))
done

if [ $fired -gt 0 ]; then
  echo "POWER-UP ASSERTIONS FAIL: $fired run(s) with an assertion fired"
  exit 1
fi
echo "POWER-UP ASSERTIONS PASS"
