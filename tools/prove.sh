#!/bin/bash
# Equivalence of a layout netlist with the RTL, in functional mode:
#   tools/prove.sh WORK_DIR NETLIST STAGES_DIR THREADS RTL_FILES...
# eqcheck refuses paths through symbolic links and inputs in its own folder,
# so it runs in the real folder with its inputs one level below.
set -euo pipefail
work=$1 netlist=$2 stages=$3 threads=$4
shift 4
root=$(pwd)
kit=$PDK_ROOT/sky130A/libs.ref
slow_lib=$kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
sram_lib=build/packetizer/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

rm -rf "$work"
mkdir -p "$work/in"
work=$(readlink -f "$work")
cp "$sram_lib" "$work/in/sram.lib"
cp -rL "$stages" "$work/in/stages"

# Reference without the scan outputs, which the RTL ties low
gatesyn ref --top packetizer --lib "$slow_lib" --lib "$work/in/sram.lib" --remove-port scan_out \
  --findings "$work/in/ref.found" -o "$work/in/ref.v" "${@/#/$root/}" > "$work/ref.log" 2>&1

# The same port taken off a copy of the netlist
python3 - "$netlist" "$work/in/net.v" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(";", 1)
head = re.sub(r",\s*scan_out\b", "", head)
body, count = re.subn(r"\boutput\s+(\[7:0\]\s*)?scan_out\s*;", r"wire \1scan_out;", body, count=1)
if count != 1:
    sys.exit("the netlist declares no scan_out output")
open(sys.argv[2], "w").write(head + ";" + body)
EOF

# An x in the reference (a read past the end of an array) may take any value
# that serves, as synthesis chose one.
golden_x=free
if grep -q '^x ' "$work/in/ref.found"; then
  golden_x=dont_care
fi

# Registers pair only from a known state: every reset held for four edges.
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'packetizer'
verilog_design2_top: 'packetizer'
liberty_files: ['$slow_lib', 'in/sram.lib']
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [core_clk, cfg_clk, bc_clk]
reset: {core_rst_n: 0, cfg_rst_n: 0, bc_rst_n: 0}
reset_cycles: 4
constants: {scan_en: 0}
control_rule: off
hints: ['in/stages']
threads: $threads
budget_wall_s: 1200
report_json: report.json
log_file: eqcheck.log
EOF

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ "$status" -ne 0 ]; then
  echo "equivalence: exit $status (0 is the only pass)" >&2
  exit 1
fi
