#!/bin/bash
# eqcheck of the placed netlist against the RTL of holyoke_rgm. Exits with eqcheck's code: only 0 passes.
# Words: work folder, placed netlist, folder of synthesis stages, threads, wall budget in seconds, the
# gatesyn and eqcheck commands, the slow Liberty files as one word (cells first, macros last), then the
# RTL sources.
# eqcheck refuses paths through a symbolic link and inputs in its working folder: it runs in the
# resolved work folder, with its inputs in in/ below it.

set -eo pipefail
tools_dir=$(dirname "$(realpath "$0")")

work_dir=$1
placed_netlist=$(realpath "$2")
stages_dir=$(realpath "$3")
threads=$4
wall_s=$5
gatesyn=$6
eqcheck=$7
read -r -a libs <<< "$8"
shift 8
sources=()
for source in "$@"; do sources+=("$(realpath "$source")"); done
top=holyoke_rgm
# scan outputs: tied 0 in the RTL, chain ends in the placed netlist
scan_outputs=scan_out

mkdir -p "$work_dir"
cd "$(realpath "$work_dir")"
rm -rf in job.yaml eqcheck.log report.json verdict.txt
mkdir in

# REFERENCE
# the RTL as word-level cells, macros and the instantiated clock gates as library cells
lib_args=()
for lib in "${libs[@]}"; do lib_args+=(--lib "$lib"); done
"$gatesyn" ref --top $top "${lib_args[@]}" --threads "$threads" --remove-port $scan_outputs \
  -o in/ref.v --findings in/ref.findings "${sources[@]}"
if grep -q '^stop' in/ref.findings; then
  echo "eqcheck_placed: the reference was not written" >&2
  exit 4
fi

# CANDIDATE
# a copy of the placed netlist without the scan outputs; the scan inputs stay as inputs of both
python3 "$tools_dir/remove_output_port.py" "$placed_netlist" $scan_outputs in/net.v

# HINTS
cp -r "$stages_dir" in/stages

# JOB
# the reference recipe of gatesyn's ref help; the tools note, section Equivalence check, gives each key's reason
lib_list=$(printf "'%s', " "${libs[@]}")
cat > job.yaml <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_smp', 'hclk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: $wall_s
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# RUN
status=0
"$eqcheck" --config job.yaml > eqcheck.out 2>&1 || status=$?
verdict=$(grep -o 'Verdict: .*' eqcheck.out | tail -1 || true)
if [[ -z $verdict ]]; then
  tail -20 eqcheck.out
  echo "eqcheck_placed: no verdict line, exit $status" >&2
  exit $(( status ? status : 5 ))
fi
echo "$verdict" | tee verdict.txt
if [[ $status -eq 0 && $verdict != "Verdict: EQUIVALENT (exit 0)"* ]]; then
  echo "eqcheck_placed: exit 0 without an EQUIVALENT verdict" >&2
  exit 5
fi
exit $status
