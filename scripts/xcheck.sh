#!/bin/sh
# Four-state simulation: no control output of miastko_llrf is unknown once reset has acted.
# Usage: scripts/xcheck.sh [RTL_DIR] [OUT_DIR]
# LEVEL_TOP and LEVEL_CHANNELS name another level's top, such as miastko_llrf_4ch and 4.
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${1:-$root/rtl}
out=${2:-$root/build/xcheck}
top=${LEVEL_TOP:-miastko_llrf}
channels=${LEVEL_CHANNELS:-3}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
cells=$kit/sg13g2_stdcell/verilog
mkdir -p "$out"

for file in "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
            "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"; do
  test -f "$file" || { echo "xcheck: missing $file"; exit 1; }
done

# iverilog rejects other cells of the kit file, so only the clock gate and its latch primitive are copied
awk '/^module sg13g2_slgcp_1 /{keep=1} keep{print} keep && /^endmodule/{exit}' "$cells/sg13g2_stdcell.v" > "$out/sg13g2_slgcp_1.v"
awk '/^primitive ihp_latch /{keep=1} keep{print} keep && /^endprimitive/{exit}' "$cells/sg13g2_udp.v" > "$out/ihp_latch.v"
grep -q endmodule "$out/sg13g2_slgcp_1.v"
grep -q endprimitive "$out/ihp_latch.v"

# iverilog has no "inside", so yosys elaborates the RTL into plain Verilog first
printf '(* blackbox *) module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE); endmodule\n' > "$out/cell_stub.v"
TMPDIR=/tmp yosys -q -l "$out/yosys.log" -p "
  read_verilog -lib $out/cell_stub.v;
  read_verilog -lib -DFUNCTIONAL $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v;
  read_slang $rtl/*.sv --top $top;
  hierarchy -top $top;
  proc;
  clean;
  write_verilog -noattr $out/${top}_elab.v"

iverilog -g2012 -o "$out/xcheck.vvp" -s miastko_llrf_xcheck_tb -DLEVEL_TOP="$top" -DLEVEL_CHANNELS="$channels" \
  "$root/tb/miastko_llrf_xcheck_tb.sv" "$out/${top}_elab.v" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$out/sg13g2_slgcp_1.v" "$out/ihp_latch.v" \
  2> "$out/iverilog.log" || { cat "$out/iverilog.log"; exit 1; }

vvp -n "$out/xcheck.vvp" > "$out/xcheck.log" 2>&1 || true
cat "$out/xcheck.log"
tail -n 5 "$out/xcheck.log" | grep -qx "XCHECK PASS"
