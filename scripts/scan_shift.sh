#!/usr/bin/env bash
# Scan shift simulation of every chain of a netlist, with the chain lengths that the stitch recorded.
# Usage: scripts/scan_shift.sh [NETLIST] [CHAINS_JSON] [OUT_DIR]
# Without a netlist, one is written from build/flow/3_place.odb. LEVEL_TOP names another level's top module.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
netlist=${1:-}
chains=${2:-build/flow/reports/scan_chains.json}
out=${3:-build/own_checks/scan_shift}
threads=3
top=${LEVEL_TOP:-miastko_llrf}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=$kit/sg13g2_sram/verilog
mkdir -p "$out"
export TMPDIR=/tmp

fail() {
  echo "scan_shift: FAIL $*"
  exit 1
}

for file in "$liberty" "$chains" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
            "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
  test -f "$file" || fail "missing $file"
done

# netlist of the placed database
if [ -z "$netlist" ]; then
  database=build/flow/3_place.odb
  test -f "$database" || fail "missing $database"
  netlist=$out/3_place.v
  printf 'read_db %s\nwrite_verilog %s\n' "$database" "$netlist" > "$out/write_netlist.tcl"
  openroad -no_init -no_splash -threads "$threads" -exit "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 \
    || { tail -5 "$out/write_netlist.log"; fail "write_verilog from $database"; }
fi
test -s "$netlist" || fail "missing $netlist"

# chain lengths as stitched, and every scan flip-flop of the netlist on one of them
lengths=$(python3 -c '
import json, sys
records = sorted(json.load(open(sys.argv[1])), key=lambda record: record["chain"])
if [record["chain"] for record in records] != list(range(8)):
    sys.exit("chains are not 0 to 7")
print(" ".join(str(record["length"]) for record in records))
' "$chains") || fail "cannot read $chains"
read -r -a length <<< "$lengths"
recorded=0
for value in "${length[@]}"; do recorded=$((recorded + value)); done
flops=$(grep -c '\.SCD(' "$netlist" || true)
[ "$flops" -eq "$recorded" ] || fail "$netlist has $flops scan flip-flops, $chains places $recorded on chains"

# cell models from the kit's Liberty; the clock gate has its own model in tb/
yosys -q -l "$out/cells.log" -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/cells.v" \
  || fail "yosys could not read $liberty"

plusargs=()
for k in "${!length[@]}"; do plusargs+=("+length$k=${length[$k]}"); done

rm -rf "$out/obj"
verilator --binary --timing -j "$threads" --Mdir "$out/obj" -o scan_shift --top-module scan_shift_tb \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT +define+FUNCTIONAL +define+LEVEL_TOP="$top" \
  tb/scan_shift_tb.sv tb/sg13g2_slgcp_1.sv "$out/cells.v" "$netlist" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$out/verilator.log" 2>&1 \
  || { grep -m 10 -E '%Error' "$out/verilator.log" || tail -10 "$out/verilator.log"; fail "verilator could not build the bench"; }

"$out/obj/scan_shift" "${plusargs[@]}" > "$out/scan_shift.log" 2>&1 || true
cat "$out/scan_shift.log"
if grep -qx "SCAN SHIFT PASS" "$out/scan_shift.log"; then
  echo "scan_shift: PASS 8 chains, $flops flip-flops, lengths ${length[*]}, netlist $netlist"
else
  fail "netlist $netlist, see $out/scan_shift.log"
fi
