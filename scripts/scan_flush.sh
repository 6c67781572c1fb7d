#!/usr/bin/env bash
# Scan flush of every chain in the stitched netlist, see tb/pab_scan_flush_tb.sv
#
# Usage: scripts/scan_flush.sh [DATABASE] [--netlist FILE]
# The netlist is written from DATABASE (build/pab/6_placed.odb) unless --netlist gives one. To see
# the check fail, rewire one scan input in a copy, here the SI of chain 3's second flop to scan_in[3]:
#   flop=$(awk '$1 == 3 {print $2}' build/pab/reports/scan_chains.txt | sed -n 2p | tr -d '\\')
#   awk -v flop="$flop" '$1 ~ /^SDFH/ && index($0, flop " ") {hit = 1}
#     hit && /\.SI\(/ {sub(/\.SI\([^)]*\)/, ".SI(scan_in[3])"); hit = 0} 1' build/g/scan_flush/pab_scan.v > build/g/bad/pab_scan.v
#   scripts/scan_flush.sh --netlist build/g/bad/pab_scan.v
set -u
cd "$(dirname "$0")/.."

database=build/pab/6_placed.odb
chains=build/pab/reports/scan_chains.txt
netlist=""
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlist=$2; shift 2 ;;
    *.odb) database=$1; shift ;;
    *) echo "scan flush: cannot use argument $1" >&2; exit 1 ;;
  esac
done

out=build/g/scan_flush
mkdir -p "$out"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell

for tool in openroad iverilog vvp python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "scan flush: $tool is not installed" >&2
    exit 1
  fi
done
for file in "$chains" "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"; do
  if [ ! -f "$file" ]; then
    echo "scan flush: $file is missing" >&2
    exit 1
  fi
done

start=$(date +%s)

# Netlist without tap, fill and decap cells
if [ -z "$netlist" ]; then
  if [ ! -f "$database" ]; then
    echo "scan flush: $database is missing" >&2
    exit 1
  fi
  netlist=$out/pab_scan.v
  cat > "$out/write_netlist.tcl" << EOF
read_db $database
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [\$library getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [\$master getName]]} { lappend physical [\$master getName] }
    }
}
write_verilog -remove_cells \$physical $netlist
EOF
  if ! openroad -exit -no_init "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 || [ ! -s "$netlist" ]; then
    tail -20 "$out/write_netlist.log"
    echo "scan flush: the netlist could not be written from $database" >&2
    exit 1
  fi
fi

# Cell models
# The kit's models are named for RVT, so each module is copied for the LVT and SLVT names. Their
# timing part goes, and the delayed_ inputs that its checks drove become plain assigns. Flop and
# latch outputs get 10 ps, so that a flop behind a clock gate, clocked a few delta cycles late,
# cannot take the new value of the flop before it. ICGx1 comes from sim/ as our other simulations
# use it.
python3 - "$cells" "$out/cells.v" << 'EOF'
import re
import sys
from pathlib import Path

folder, target = Path(sys.argv[1]), Path(sys.argv[2])
primitives = {}
modules = []
for path in sorted(folder.glob("asap7sc7p5t_*_RVT_*.v")):
    text = path.read_text()
    for primitive in re.findall(r"^primitive\b.*?^endprimitive", text, re.S | re.M):
        primitives.setdefault(re.match(r"primitive\s+(\w+)", primitive).group(1), primitive)
    modules += re.findall(r"^module\b.*?^endmodule", text, re.S | re.M)

lines = ["// run-time copy of the kit's cell models, made by scripts/scan_flush.sh", "`timescale 1ns/1ps",
         "`default_nettype none"]
lines += primitives.values()
for module in modules:
    header = re.match(r"module\s+(\w+)\s*\(([^)]*)\)", module)
    name = header.group(1)
    if name.startswith("ICG"):
        continue
    if "// Timing" not in module:
        sys.exit(f"{name} has no timing part to remove")
    body = module.split("// Timing")[0]
    ports = [port.strip() for port in header.group(2).split(",")]
    for port in ports:
        if not re.search(rf"\bdelayed_{port}\b", body):
            continue
        if not re.search(rf"wire\b[^;]*\bdelayed_{port}\b", body):
            body += f"\twire delayed_{port};\n"
        body += f"\tassign delayed_{port} = {port};\n"
    body += "endmodule"
    if "altos_dff" in body or "altos_latch" in body:
        body = re.sub(r"\bbuf\s*\(\s*(QN?)\s*,", r"buf #0.01 (\1,", body)
    for threshold in ("L", "SL"):
        lines.append(body.replace(name, name[:-1] + threshold, 1))
lines.append("`default_nettype wire")
target.write_text("\n".join(lines) + "\n")
EOF
if [ ! -s "$out/cells.v" ]; then
  echo "scan flush: the cell models could not be prepared" >&2
  exit 1
fi

# Chain lengths from the stitching report
lengths=()
for chain in 0 1 2 3 4 5 6 7 8 9; do
  count=$(awk -v chain=$chain '$1 == chain' "$chains" | wc -l)
  lengths+=("+length$chain=$count")
done
echo "scan flush: chain lengths ${lengths[*]}"

if ! iverilog -g2012 -o "$out/pab_scan_flush.vvp" -s pab_scan_flush_tb "$out/cells.v" sim/ICGx1_ASAP7_75t_L.sv \
    sim/fakeram_256x64.sv sim/fakeram7_128x64.sv "$netlist" tb/pab_scan_flush_tb.sv > "$out/compile.log" 2>&1; then
  grep -v -i "warning" "$out/compile.log" | head -20
  echo "scan flush: compile failed, see $out/compile.log" >&2
  exit 1
fi
timeout 900 vvp -n "$out/pab_scan_flush.vvp" "${lengths[@]}" > "$out/run.log" 2>&1
status=$?
end=$(date +%s)

grep -e "^FAIL" -e "^chain" "$out/run.log"
echo "scan flush: $((end - start)) s"
if [ $status -ne 0 ] || [ "$(grep '^SCAN FLUSH' "$out/run.log" | tail -1)" != "SCAN FLUSH PASS" ]; then
  echo "SCAN FLUSH FAIL (simulator status $status), see $out/run.log"
  exit 1
fi
echo "SCAN FLUSH PASS"
