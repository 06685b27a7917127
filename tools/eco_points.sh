#!/bin/bash
# Points that differ between two synthesized netlists, registers paired by name:
#   tools/eco_points.sh WORK_DIR START_NETLIST NEW_NETLIST THREADS
# Writes WORK_DIR/points.txt, one register pin group or output a line, and
# WORK_DIR/witnesses.json, the input and register values that show each one. eqcheck
# refuses paths through symbolic links and inputs in its own folder, so it runs
# in the real folder with its inputs one level below.
set -euo pipefail
work=$1 start=$2 new=$3 threads=$4
kit=$PDK_ROOT/sky130A/libs.ref
slow_lib=$kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
sram_lib=build/packetizer/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

rm -rf "$work"
mkdir -p "$work/in"
work=$(readlink -f "$work")
cp "$sram_lib" "$work/in/sram.lib"
cp "$start" "$work/in/start.v"
cp "$new" "$work/in/new.v"

# Every point is compared and every difference listed, not only the first ones.
cat > "$work/job.yaml" <<EOF
input_paths: ['in/start.v', 'in/new.v']
verilog_design1_top: 'packetizer'
verilog_design2_top: 'packetizer'
liberty_files: ['$slow_lib', 'in/sram.lib']
registers: paired
clock: [core_clk, cfg_clk, bc_clk]
constants: {scan_en: 0}
max_reported_differences: 100000
threads: $threads
budget_wall_s: 1200
report_json: report.json
log_file: eqcheck.log
EOF

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
if [ "$status" -gt 1 ]; then
  echo "eco points: exit $status, so the points that differ are not known" >&2
  exit 1
fi
python3 - report.json points.txt witnesses.json "$status" <<'EOF'
import json, sys
report = json.load(open(sys.argv[1]))
comparison = report["comparison"]
verdict = report["verdict"]
if (sys.argv[4] == "0") != (verdict == "EQUIVALENT") or verdict not in ("EQUIVALENT", "NOT-EQUIVALENT"):
    sys.exit(f"eco points: verdict {verdict} with exit {sys.argv[4]}")
if comparison["compare_points_compared"] != comparison["compare_points_comparable"]:
    sys.exit("eco points: not every point was compared")
names = sorted({difference["candidate"] for difference in comparison["differences"]})
if comparison["differences_found"] != len(comparison["differences"]):
    sys.exit(f"eco points: {comparison['differences_found']} differences found, {len(comparison['differences'])} listed")
with open(sys.argv[2], "w") as out:
    out.write("# Points that differ, from the equivalence checker's report\n")
    out.write("".join(name + "\n" for name in names))
witnesses = [difference["witness"] for difference in comparison["differences"] if difference.get("frames") == 1]
json.dump(witnesses, open(sys.argv[3], "w"))
print(f"eco points: {comparison['compare_points_compared']} points compared, {len(names)} differ")
EOF
