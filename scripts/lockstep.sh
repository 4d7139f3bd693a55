#!/bin/sh
# Lockstep simulation of release 1.1's RTL (commit aaecb24, from which it was built) beside the present RTL, on the
# same random stimulus, comparing every output port before every edge of either clock. Fails on the first difference.
# Usage: [LOCKSTEP_RELEASE=COMMIT] scripts/lockstep.sh [RTL_DIR] [OUT_DIR] [CORE_CYCLES] [SEED]
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$(cd "${1:-$root/rtl}" && pwd)
out=${2:-$root/build/lockstep}
cycles=${3:-20000}
seed=${4:-1}
release=${LOCKSTEP_RELEASE:-aaecb24}
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

for file in "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
            "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
  test -f "$file" || { echo "lockstep: missing $file"; exit 1; }
done

# release rtl with every module it defines renamed old_*
git -C "$root" rev-parse --quiet --verify "$release^{commit}" > /dev/null \
  || { echo "lockstep: $release names no commit; set LOCKSTEP_RELEASE"; exit 1; }
rm -rf "$out/old"
mkdir -p "$out/old"
files=$(git -C "$root" ls-tree --name-only "$release" rtl/ | grep '\.sv$')
test -n "$files" || { echo "lockstep: no rtl in $release"; exit 1; }
for file in $files; do
  git -C "$root" show "$release:$file" > "$out/old/$(basename "$file")"
done
modules=$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$out"/old/*.sv | paste -sd'|' -)
perl -pi -e "s/\\b($modules)\\b(?=\\s*(#|\\(|\$)|\\s+[A-Za-z_]\\w*\\s*(\\(|\$))/old_\$1/g" "$out"/old/*.sv
test "$(grep -c '^module old_' "$out"/old/*.sv | awk -F: '{s += $2} END {print s}')" -eq "$(ls "$out"/old/*.sv | wc -l)" \
  || { echo "lockstep: a release module was not renamed"; exit 1; }

# both tops start from the same state, zeros by default, so only the designs differ
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -DFUNCTIONAL --x-initial unique --x-assign 0 -j 1 --Mdir "$out/obj" --top-module lockstep_tb \
  -o lockstep "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$root/tb/sg13g2_slgcp_1.sv" \
  "$out"/old/*.sv "$rtl"/*.sv "$root/scripts/lockstep_tb.sv" > "$out/build.log" 2>&1 \
  || { tail -n 30 "$out/build.log"; exit 1; }

"$out/obj/lockstep" +cycles="$cycles" +verilator+seed+"$seed" +verilator+rand+reset+"${LOCKSTEP_START:-0}" > "$out/lockstep.log" 2>&1 || true
grep "^LOCKSTEP\|^  " "$out/lockstep.log" || true
grep -q '^LOCKSTEP PASS' "$out/lockstep.log"
