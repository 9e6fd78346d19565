#!/bin/sh
set -u

usage() {
  echo "usage: tools/run_bench.sh [-s verilator|poppy] [-n NETLIST | -f FILE_LIST] [-b BENCH -v VECTOR_DIR] [-c N_CAND] [-r SEED] [TEST ...]" >&2
  echo "  -s  simulator, verilator by default" >&2
  echo "  -n  gate-level netlist in place of the RTL of rtl/files.f" >&2
  echo "  -f  another RTL file list in place of rtl/files.f, such as a patched copy's" >&2
  echo "  -b  bench file, tb/holyoke_rgm_tb.sv by default" >&2
  echo "  -v  the folder of TEST/ vectors that the bench reads, build/vectors by default" >&2
  echo "  -c  RTL built at another candidate count, with vectors of that count (verilator)" >&2
  echo "  -r  every flip-flop and memory from a random power-up state drawn from SEED, resets falling after time 0" >&2
  echo "      (+power_up) unless the run has +start=running (verilator)" >&2
  echo "  TEST  bench runs by name (full, virus, ...); all runs of design.json by default" >&2
  exit 2
}

cd "$(dirname "$0")/.." || exit 2
root=$(pwd)

# ARGUMENTS
simulator=verilator
netlist=""
file_list=rtl/files.f
bench=tb/holyoke_rgm_tb.sv
vectors=build/vectors
candidates=""
random_seed=""
while getopts "s:n:f:b:v:c:r:h" option; do
  case $option in
    s) simulator=$OPTARG ;;
    n) netlist=$OPTARG ;;
    f) file_list=$OPTARG ;;
    b) bench=$OPTARG ;;
    v) vectors=${OPTARG%/} ;;
    c) candidates=$OPTARG ;;
    r) random_seed=$OPTARG ;;
    *) usage ;;
  esac
done
shift $((OPTIND - 1))
if [ -n "$netlist" ] && [ "$file_list" != rtl/files.f ]; then
  usage
fi
case $simulator in
  verilator|poppy) ;;
  *) usage ;;
esac
if [ -n "$random_seed" ] && [ $simulator != verilator ]; then
  usage
fi

# DESIGN FILES
. ./tools/kit_models.sh
kit_models_check run_bench || exit 2

# BENCH
# The bench opens its vectors at a path of its own, relative to the run's folder: a vector folder that the bench
# file does not name would leave the run reading another one.
if [ ! -f "$bench" ]; then
  echo "run_bench: bench $bench is missing" >&2
  exit 2
fi
if ! grep -qF "\"$vectors/\"" "$bench"; then
  echo "run_bench: $bench does not read its vectors from $vectors/" >&2
  exit 2
fi

if [ -n "$netlist" ]; then
  if [ ! -f "$netlist" ]; then
    echo "run_bench: netlist $netlist is missing" >&2
    exit 2
  fi
  design="$netlist"
  level=netlist
else
  if [ ! -f "$file_list" ]; then
    echo "run_bench: $file_list is missing" >&2
    exit 2
  fi
  design="-f $file_list"
  level=rtl
  # a patched copy builds in a folder of its own
  if [ "$file_list" != rtl/files.f ]; then
    level=rtl-$(printf '%s' "$file_list" | cksum | cut -d ' ' -f 1)
  fi
fi

# OTHER CANDIDATE COUNT
# The bench sets no parameter, so the top's default is changed in a copy of the RTL,
# and the runs start from a folder whose build/vectors holds that count's vectors.
run_root=$root
if [ -n "$candidates" ]; then
  if [ $simulator != verilator ] || [ -n "$netlist" ] || [ "$vectors" != build/vectors ] \
     || [ "$file_list" != rtl/files.f ]; then
    usage
  fi
  level=rtl-ncand$candidates
  copy=build/sim/$level
  rm -rf "$copy"
  mkdir -p "$copy/rtl" "$copy/root/build"
  cp rtl/*.sv "$copy/rtl/"
  sed -i "s/parameter int N_CAND = [0-9]*/parameter int N_CAND = $candidates/" "$copy/rtl/holyoke_rgm.sv"
  if ! grep -q "parameter int N_CAND = $candidates" "$copy/rtl/holyoke_rgm.sv"; then
    echo "run_bench: no N_CAND default in rtl/holyoke_rgm.sv" >&2
    exit 2
  fi
  sed "s#^rtl/#$copy/rtl/#" rtl/files.f > "$copy/files.f"
  design="-f $copy/files.f"
  if ! python3 model/gen_vectors.py --n-cand "$candidates" "$copy/root/build/vectors" > "$copy/vectors.log" 2>&1; then
    echo "run_bench: vectors for N_CAND $candidates failed, see $copy/vectors.log" >&2
    exit 1
  fi
  run_root=$root/$copy/root
fi

# RUNS
runs_file=build/sim/$simulator.$level.runs
# RANDOM START
# a random start state needs a build of its own on the RTL; a netlist always has one
if [ -n "$random_seed" ] && [ $level != netlist ]; then
  level=$level-random
fi

mkdir -p build/sim/logs/$simulator.$level
if [ $# -gt 0 ]; then
  : > "$runs_file"
  for test in "$@"; do
    echo "+test=$test" >> "$runs_file"
  done
else
  if ! python3 -c 'import json, sys; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > "$runs_file"; then
    echo "run_bench: no bench plusargs in design.json" >&2
    exit 2
  fi
fi
if [ ! -s "$runs_file" ]; then
  echo "run_bench: no run to do" >&2
  exit 2
fi
for test in $(sed -n 's/.*+test=\([^ ]*\).*/\1/p' "$runs_file"); do
  if [ ! -f "$run_root/$vectors/$test/stim.txt" ]; then
    echo "run_bench: no vectors of $test in $vectors/$test" >&2
    exit 2
  fi
done

# BUILD
# The kit's cell and SRAM models need FUNCTIONAL; the bench's own timescale is 1ns/1ps
build_dir=build/sim/$simulator.$level
mkdir -p "$build_dir"
if [ $simulator = verilator ]; then
  x_options=""
  if [ $level = netlist ] || [ -n "$random_seed" ]; then
    x_options="--x-initial unique --x-assign unique"
  fi
  # shellcheck disable=SC2086
  if ! verilator --binary --timing -Wno-fatal -DFUNCTIONAL --timescale 1ns/1ps $x_options \
         --top-module holyoke_rgm_tb -j 4 --Mdir "$build_dir" -o holyoke_rgm_tb \
         $design $kit_models "$bench" > "$build_dir/build.log" 2>&1; then
    tail -40 "$build_dir/build.log" >&2
    echo "run_bench: Verilator build failed, see $build_dir/build.log" >&2
    exit 1
  fi
fi

# SIMULATION
# Every run starts from the repository root, where the bench finds its vector folder's TEST/
failures=0
total_start=$(date +%s.%N)
printf '%-32s %-6s %8s\n' run result seconds
while read -r plusargs; do
  [ -z "$plusargs" ] && continue
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log=build/sim/logs/$simulator.$level/$name.log
  start=$(date +%s.%N)
  if [ $simulator = verilator ]; then
    rand_reset=""
    if [ $level = netlist ] || [ -n "$random_seed" ]; then
      rand_reset="+verilator+rand+reset+2"
    fi
    # From a random start both resets start high and fall before the first clock edge, so that every RTL
    # flip-flop sees a reset event. A run that starts running takes its resets from its vectors.
    if [ -n "$random_seed" ]; then
      rand_reset="$rand_reset +verilator+seed+$random_seed"
      case " $plusargs " in
        *" +start=running "*) ;;
        *) rand_reset="$rand_reset +power_up" ;;
      esac
    fi
    # shellcheck disable=SC2086
    (cd "$run_root" && "$root/$build_dir/holyoke_rgm_tb" $rand_reset $plusargs +period_ns=8.138) > "$log" 2>&1
    status=$?
  else
    # shellcheck disable=SC2086
    poppy sim -DFUNCTIONAL --timescale 1ns/1ps -nospecify --threads 4 --build-threads 4 --cache "$build_dir/cache" \
      --top holyoke_rgm_tb $design $kit_models "$bench" $plusargs +period_ns=8.138 > "$log" 2>&1
    status=$?
  fi
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # Verilator's own report lines start with '- ' and poppy's closing ones with 'poppy: '; both follow the bench's last line
  last_line=$(grep -v '^- ' "$log" | grep -v '^poppy: ' | grep -v '^[[:space:]]*$' | tail -1)
  if [ $status -eq 0 ] && [ "$last_line" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    result=PASS
  else
    result=FAIL
    failures=$((failures + 1))
  fi
  printf '%-32s %-6s %8.1f\n' "$name" "$result" "$seconds"
  if [ $result = FAIL ]; then
    grep -m 3 'check failed\|%Error\|ERROR' "$log" | sed 's/^/    /'
  fi
done < "$runs_file"
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf '%-32s %-6s %8.1f\n' total "" "$total"
echo "logs in build/sim/logs/$simulator.$level"

if [ $failures -gt 0 ]; then
  echo "run_bench: $failures run(s) failed" >&2
  exit 1
fi
exit 0
