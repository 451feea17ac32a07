#!/usr/bin/env bash
set -euo pipefail
if [ $# -lt 6 ]; then
  echo "usage: tools/equivalence.sh WORK_DIR TOP NETLIST SDC THREADS RTL_FILES.."
  exit 2
fi
work_dir=$1 top=$2 netlist=$3 sdc=$4 threads=$5
shift 5
rtl_files=("$@")
libs=$FLOW_HOME/platforms/asap7/lib/NLDM
wall_seconds=${EQUIVALENCE_WALL_SECONDS:-900}

# FOLDERS
# eqcheck refuses a path through a link and inputs in its working folder, so
# it runs in the real folder with its inputs one folder below.
mkdir -p "$work_dir"
work_dir=$(realpath "$work_dir")
rm -rf "$work_dir/in" "$work_dir/synth"
mkdir -p "$work_dir/in" "$work_dir/synth"

# LIBRARIES
# Those of synthesis, in its order, the register file's last.
lib_files=()
for vt in LVT SLVT; do
  lib_files+=("$libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib" "$libs/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
    "$libs/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz" "$libs/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
    "$libs/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz")
done
lib_files+=("$libs/fakeregfile_128x64.lib")
for lib in "${lib_files[@]}"; do
  test -f "$lib" || { echo "missing library $lib"; exit 1; }
done

# STAGES
gatesyn tools/equivalence.tcl "$work_dir/in/stages" "$top" "$work_dir/synth" "$sdc" "$threads" "${rtl_files[@]}" \
  > "$work_dir/synth/synth.log" 2>&1 || { tail -30 "$work_dir/synth/synth.log"; exit 1; }

# REFERENCE
# The RTL ties scan_out low and the chains drive it in the netlist, so the
# port leaves the reference and a copy of the netlist.
gatesyn ref --top "$top" $(printf -- '--lib %s ' "${lib_files[@]}") -I rtl --remove-port scan_out \
  --findings "$work_dir/in/ref.findings" -o "$work_dir/in/ref.v" "${rtl_files[@]}" \
  > "$work_dir/ref.log" 2>&1 || { tail -30 "$work_dir/ref.log"; exit 1; }
python3 scripts/remove_port.py "$netlist" scan_out "$work_dir/in/net.v"

# JOB
# Tap cells have no signal pins and no Liberty.
quoted_libs=$(printf "'%s', " "${lib_files[@]}")
cat > "$work_dir/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted_libs%, }]
ignored_cells: [TAPCELL_ASAP7_75t_L]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: $wall_seconds
report_json: report.json
log_file: eqcheck.log
JOB

# PROOF
# Only exit 0 is a proof: 1 is a difference, 2 no answer in the budget.
cd "$work_dir"
status=0
timeout $((wall_seconds + 120)) eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -15 run.log
echo "equivalence of $top: exit $status"
exit $status
