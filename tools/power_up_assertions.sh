#!/bin/sh
set -u

usage() {
  echo "usage: tools/power_up_assertions.sh [-f FILE_LIST -b BENCH -v VECTOR_DIR] -n SEEDS TEST ..." >&2
  echo "  runs each TEST from SEEDS random power-up states (seeds 1 to SEEDS); a run passes only when no assertion" >&2
  echo "  of the design fires and the bench ends with its pass line, with no error before it" >&2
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
bench_failed=0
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
    verdict=$(printf '%s\n' "$output" | awk -v run="test=$test" '$1 == run { print $2 }')
    if [ "$verdict" != PASS ] && [ "$verdict" != FAIL ]; then
      echo "power_up_assertions: seed $seed: no verdict for $test in the bench's table" >&2
      exit 2
    fi

    # Verilator's own report lines start with '- '; the bench's last line comes before them
    last_line=$(grep -v '^- ' "$log" | grep -v '^[[:space:]]*$' | tail -1)
    fired_line=$(grep -m 1 "Assertion failed in holyoke_rgm_tb\.dut" "$log")
    error_line=$(grep -m 1 '%Error' "$log")
    if [ -z "$error_line" ]; then
      error_line=$(grep -m 1 'BENCH FAIL' "$log")
    fi
    if [ -n "$fired_line" ]; then
      echo "seed $seed $test: ASSERTION FIRED: $fired_line"
      fired=$((fired + 1))
    elif [ "$verdict" = PASS ] && [ "$last_line" = "BENCH PASS" ] && [ -z "$error_line" ]; then
      echo "seed $seed $test: pass ($(grep -m 1 '^RUN ' "$log" | cut -c 1-100))"
    else
      if [ -n "$error_line" ]; then
        echo "seed $seed $test: BENCH FAIL: $(printf '%s' "$error_line" | cut -c 1-200)"
      else
        echo "seed $seed $test: BENCH FAIL: no pass line, the log ends with: $(printf '%s' "$last_line" | cut -c 1-100)"
      fi
      bench_failed=$((bench_failed + 1))
    fi
  done
  seed=$((seed + 1))
done

# VERDICT
if [ $fired -gt 0 ] || [ $bench_failed -gt 0 ]; then
  echo "POWER-UP ASSERTIONS FAIL: $fired run(s) with an assertion of the design fired, $bench_failed more run(s) failed by the bench"
  exit 1
fi
echo "POWER-UP ASSERTIONS PASS: $((seeds * $#)) runs to the bench's pass line, no assertion fired"
