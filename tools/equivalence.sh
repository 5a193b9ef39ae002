#!/bin/bash
# tools/equivalence.sh WORK_DIR NETLIST SYNTH_DIR RTL_FILES..
set -euo pipefail
work=$1
netlist=$2
synth=$3
shift 3
platform=$FLOW_HOME/platforms/ihp-sg13g2
memory=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C.lib
cells=$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real folder with
# its inputs one level below.
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")

gatesyn ref --top dmr_top --lib "$cells" --lib "$memory" --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@"

# Functional mode only: scan_en is held low below, and the scan outputs become plain wires of the netlist.
sed -e '/^ *scan_out,$/d' -e 's/^\( *\)output \(\[15:0\] \)\?scan_out;/\1wire \2scan_out;/' \
  "$netlist" > "$work/in/net.v"
cp -r "$synth/hints" "$work/in/hints"

# An x of the RTL (a read past the end of an array, say) may take any value in the netlist.
golden_x=free
if grep -q -E '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
  golden_x=dont_care
fi

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'dmr_top'
verilog_design2_top: 'dmr_top'
liberty_files: ['$cells', '$memory']
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'aclk']
control_rule: off
clock_gates: as_enables
reset: {rst_n: 0, aresetn: 0}
reset_cycles: 8
constants: {scan_en: 0}
hints: ['in/hints']
report_json: 'report.json'
log_file: 'eqcheck.log'
budget_wall_s: 1800
threads: 8
JOB

cd "$work"
eqcheck --config job.yaml
