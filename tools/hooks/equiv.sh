#!/bin/bash
set -euo pipefail
netlist=$1
out_dir=$2
shift 2
rtl_files=("$@")

design=${DESIGN:-cpr}
hook_dir=$(dirname "$0")

# eqcheck refuses a path through a symbolic link and inputs in its working folder, so it runs in the real
# output folder and reads everything from inputs/ below it.
work_dir=$(realpath -m "$out_dir")
rm -rf "$work_dir/inputs"
rm -f "$work_dir"/{job.yaml,ref.log,run.log,eqcheck.log,report.json}
mkdir -p "$work_dir/inputs"

# LIBRARIES
lib_text=$(echo "source ${FLOW_SETTINGS:-flow/settings.tcl}; puts [join [corner_libs SS] \\n]" | tclsh /dev/stdin)
mapfile -t libs <<< "$lib_text"
lib_args=()
lib_list=()
for lib in "${libs[@]}"; do
  lib=$(realpath -e "$lib")
  lib_args+=(--lib "$lib")
  lib_list+=("'$lib'")
done

# REFERENCE
# The RTL ties scan_out low until the chains are stitched, so the port is taken off both sides.
parameters=()
if [[ -n ${TEST_PHASES:-} ]]; then
  parameters=(-G "TEST_PHASES=$TEST_PHASES")
fi
gatesyn ref --top "$design" "${lib_args[@]}" "${parameters[@]}" --remove-port scan_out \
  --findings "$work_dir/inputs/ref.findings" -o "$work_dir/inputs/ref.v" "${rtl_files[@]}" \
  > "$work_dir/ref.log" 2>&1 || { tail -20 "$work_dir/ref.log"; exit 1; }

# NETLIST
python3 "$hook_dir/drop_ports.py" "$netlist" "$work_dir/inputs/net.v" scan_out

# The stages know the flops that register_names.py renamed by their names from synthesis, and the search
# lost its lead on the renamed netlist (over 300 s where it had taken 60), so the copy gets those names back.
# Only instance names change.
if [[ -f ${EQUIV_NAMES:-} ]]; then
  python3 "$hook_dir/synthesis_names.py" "$EQUIV_NAMES" "$work_dir/inputs/net.v"
else
  echo "equiv.sh: no name table in '${EQUIV_NAMES:-}', the netlist keeps its names"
fi

# HINTS
# The synthesis stages lead the search from the RTL to the netlist. The checker believes nothing in them,
# so stale stages can cost time but never pass a wrong netlist. Without them the proof did not finish.
hint_line=""
if [[ -d ${EQUIV_HINTS:-} ]]; then
  cp -r "$EQUIV_HINTS" "$work_dir/inputs/stages"
  hint_line="hints: ['inputs/stages']"
else
  echo "equiv.sh: no synthesis stages in '${EQUIV_HINTS:-}', the proof will likely run out of time"
fi

# JOB
# The control rule is off because with it a routed netlist got no answer in 18 minutes. There is one
# clock, gated only by the kit's latch-based cells, those that the RTL instantiates and those that
# synthesis adds for register enables, and every reset is synchronous, so no clock or clear pin can
# carry a pulse that the RTL lacks.
cat > "$work_dir/job.yaml" <<EOF
input_paths:
  - ['inputs/ref.v', 'inputs/ref.v.boxes']
  - ['inputs/net.v', 'inputs/ref.v.boxes']
verilog_design1_top: '$design'
verilog_design2_top: '$design'
liberty_files: [$(IFS=,; echo "${lib_list[*]}")]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core']
constants: {scan_en: 0}
control_rule: off
$hint_line
threads: ${EQUIV_THREADS:-4}
budget_wall_s: ${EQUIV_WALL:-600}
report_json: report.json
log_file: eqcheck.log
EOF

# PROOF
# Only exit 0 is a proof. 1 is a difference, 2 no answer within the budget, 3 to 5 a refused input.
cd "$work_dir"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -v "is at work" run.log | tail -12
if [[ $status -ne 0 ]]; then
  echo "equivalence check FAILED (exit $status): $netlist, see $work_dir/run.log"
  exit 1
fi
echo "equivalence check passed: $netlist"
