#!/bin/sh
# equivalence.sh WORK_DIR NETLIST STAGES_DIR RTL..: proves a placed netlist equal to the RTL in functional mode
# The scan outputs are taken off both sides and scan_en is held at 0, because the chains are not in the RTL.
set -e
work=$1
netlist=$2
stages=$3
shift 3
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
library=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
memory_libs=""
job_libs="'$library'"
for memory in RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist; do
  memory_libs="$memory_libs --lib $kit/sg13g2_sram/lib/${memory}_slow_1p08V_125C.lib"
  job_libs="$job_libs, '$kit/sg13g2_sram/lib/${memory}_slow_1p08V_125C.lib'"
done

mkdir -p "$work/in"
work=$(realpath "$work")
gatesyn ref --top ptk --lib "$library" $memory_libs --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@"
python3 scripts/strip_ports.py "$netlist" "$work/in/net.v" scan_out
rm -rf "$work/in/stages"
cp -r "$(realpath "$stages")" "$work/in/stages"

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'ptk'
verilog_design2_top: 'ptk'
liberty_files: [$job_libs]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core', 'clk_fabric']
constants: {scan_en: 0}
control_rule: off
hints: ['in/stages']
budget_wall_s: 900
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
eqcheck --config job.yaml
