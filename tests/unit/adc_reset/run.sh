#!/bin/bash
# Directed test of an echo gate right after CTRL.ADC_RESET is released, on
# dda_core in Icarus Verilog with the kit's cell and SRAM models.
# The bench runs once as written (must pass) and once with the staged
# settings reset tied to the ADC reset (+tie_settings_reset, must fail).
# Usage: tests/unit/adc_reset/run.sh [output folder]
set -uo pipefail

root="$(cd "$(dirname "$0")/../../.." && pwd)"
here="$root/tests/unit/adc_reset"

finish() {
    echo "FAIL adc_reset: $1"
    exit 1
}

for tool in iverilog vvp python3 timeout; do
    command -v "$tool" > /dev/null || finish "missing $tool"
done

# Icarus before 13 leaves the delayed nets of the kit's timing checks
# undriven, so no kit flip-flop would ever change
for tool in iverilog vvp; do
    version="$("$tool" -V 2>&1 | sed -n 's/.*version \([0-9]*\)\..*/\1/p' | head -n 1)"
    [ "${version:-0}" -ge 13 ] || finish "$tool is not Icarus Verilog 13 or later ($(command -v "$tool"))"
done
[ -n "${PDK_ROOT:-}" ] || finish "PDK_ROOT is not set"
kit="$PDK_ROOT/ihp-sg13g2/libs.ref"

out="${1:-$root/build/unit/adc_reset}"
mkdir -p "$out" && out="$(cd "$out" && pwd)" || finish "cannot make $out"

# Core RTL in the order of design.json, without the pad-ring top
mapfile -t units < <(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
for f in design["files"]:
    if not f.endswith("/" + design["top"] + ".sv"):
        print(f)
' "$root/design.json") || finish "cannot read design.json"
[ "${#units[@]}" -gt 0 ] || finish "no RTL in design.json"

# The testbench comes first, so its timescale also covers the RTL
sources=("$here/tb_adc_reset.sv")
for unit in "${units[@]}"; do
    sources+=("$root/$unit")
done
sources+=(
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
)

iverilog -g2012 -DFUNCTIONAL -s tb_adc_reset -o "$out/tb_adc_reset.vvp" \
    "${sources[@]}" > "$out/build.log" 2>&1 \
    || { grep -m 10 -i "error" "$out/build.log"; finish "build (see $out/build.log)"; }

# Both runs at once, one thread each
timeout 300 vvp -n "$out/tb_adc_reset.vvp" > "$out/normal.log" 2>&1 &
normal=$!
timeout 300 vvp -n "$out/tb_adc_reset.vvp" +tie_settings_reset > "$out/tied.log" 2>&1 &
tied=$!
wait "$normal" "$tied"

status=0
grep "^round\|^reference\|^FAIL" "$out/normal.log"
if grep -q "^PASS tb_adc_reset" "$out/normal.log"; then
    echo "PASS normal ($(grep -m1 "^PASS tb_adc_reset" "$out/normal.log"))"
else
    echo "FAIL normal (see $out/normal.log)"
    status=1
fi

sed -n "s/^round \(.*release.*\)/tied round \1/p" "$out/tied.log"
if grep -q "^FAIL tb_adc_reset: [0-9]* errors" "$out/tied.log"; then
    echo "PASS tie_settings_reset is caught ($(grep -m1 "^FAIL tb_adc_reset" "$out/tied.log"))"
else
    echo "FAIL tie_settings_reset was not caught (see $out/tied.log)"
    status=1
fi

if [ "$status" -eq 0 ]; then
    echo "PASS adc_reset"
else
    echo "FAIL adc_reset"
fi
exit $status
