#!/bin/bash
# Four-state reset simulation of dda_chip in Icarus Verilog, on the kit's
# own models of the pads, cells and SRAM macro.
# Usage: tests/four_state/run.sh [RTL folder] [output folder]
set -uo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
here="$root/tests/four_state"

finish() {
    echo "FOUR-STATE FAIL $1"
    exit 1
}

rtl="$(cd "${1:-$root/rtl}" 2>/dev/null && pwd)" || finish "no RTL folder ${1:-}"
out="${2:-$root/build/four_state}"
mkdir -p "$out" && out="$(cd "$out" && pwd)" || finish "cannot make $out"
[ -n "${PDK_ROOT:-}" ] || finish "PDK_ROOT is not set"
kit="$PDK_ROOT/ihp-sg13g2/libs.ref"

# RTL in the order of design.json, taken by name from the RTL folder
mapfile -t units < <(python3 -c '
import json, os, sys
for f in json.load(open(sys.argv[1]))["files"]:
    print(os.path.basename(f))
' "$root/design.json") || finish "cannot read design.json"

sources=("$here/dda_chip_x_tb.sv")
for unit in "${units[@]}"; do
    [ -f "$rtl/$unit" ] || finish "missing $rtl/$unit"
    sources+=("$rtl/$unit")
done
sources+=(
    "$kit/sg13g2_io/verilog/sg13g2_io.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
)

# The testbench comes first, so its timescale also covers the RTL
iverilog -g2012 -DFUNCTIONAL -s dda_chip_x_tb -o "$out/dda_chip_x_tb.vvp" \
    "${sources[@]}" > "$out/build.log" 2>&1 \
    || { grep -m 10 "error" "$out/build.log"; finish "build (see $out/build.log)"; }

timeout 300 vvp -n "$out/dda_chip_x_tb.vvp" > "$out/sim.log" 2>&1
cat "$out/sim.log"

case "$(tail -n 1 "$out/sim.log")" in
    "FOUR-STATE PASS"*)
        ;;
    "FOUR-STATE FAIL"*)
        exit 1
        ;;
    *)
        finish "no result (see $out/sim.log)"
        ;;
esac
