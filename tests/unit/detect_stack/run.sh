#!/bin/bash
# Unit bench of detect_stack, retracker and wf_out
# Usage: tests/unit/detect_stack/run.sh [output folder] [seed]
set -euo pipefail

root="$(cd "$(dirname "$0")/../../.." && pwd)"
out="$(mkdir -p "${1:-$root/build/unit/detect_stack}" && cd "${1:-$root/build/unit/detect_stack}" && pwd)"
seed="${2:-1}"
here="$root/tests/unit/detect_stack"
rtl="$root/rtl"
kit="$PDK_ROOT/ihp-sg13g2/libs.ref"

python3 "$here/reference.py" --seed "$seed" --out "$out/case" > "$out/reference.log"
python3 "$here/reference.py" --seed "$seed" --out "$out/broken" --break expect > /dev/null

verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL --x-assign unique --x-initial unique \
    --top-module tb_detect_stack -Mdir "$out/obj" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    "$rtl/sram_1024x64.sv" \
    "$rtl/clock_gate.sv" \
    "$rtl/power_square.sv" \
    "$rtl/stack_accumulate.sv" \
    "$rtl/stack_lane.sv" \
    "$rtl/detect_stack.sv" \
    "$rtl/retrack_divider.sv" \
    "$rtl/loop_filter.sv" \
    "$rtl/retracker.sv" \
    "$rtl/wf_out.sv" \
    "$here/tb_detect_stack.sv" \
    > "$out/build.log" 2>&1

# Icarus cannot read the kit's cell library, so it takes the clock gate from
# the behavioural cell models of the io benches
echo "+timescale+1ns/1ps" > "$out/timescale.cf"
iverilog -g2012 -DFUNCTIONAL -c "$out/timescale.cf" -o "$out/four_state.vvp" \
    "$here/tb_detect_stack.sv" \
    "$root/tests/unit/io/cell_models.sv" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
    "$rtl/sram_1024x64.sv" \
    "$rtl/clock_gate.sv" \
    "$rtl/power_square.sv" \
    "$rtl/stack_accumulate.sv" \
    "$rtl/stack_lane.sv" \
    "$rtl/detect_stack.sv" \
    "$rtl/retrack_divider.sv" \
    "$rtl/loop_filter.sv" \
    "$rtl/retracker.sv" \
    "$rtl/wf_out.sv" \
    > "$out/four_state.build.log" 2>&1

status=0
run() {
    local name="$1" folder="$2" expect="$3"
    shift 3
    (cd "$out/$folder" && "$out/obj/Vtb_detect_stack" +verilator+seed+"$seed" +verilator+rand+reset+2 "$@") \
        > "$out/$name.log" 2>&1 || true
    if grep -q "^$expect tb_detect_stack" "$out/$name.log"; then
        echo "PASS $name ($(grep -m1 "^$expect tb_detect_stack" "$out/$name.log"))"
    else
        echo "FAIL $name (see $out/$name.log)"
        status=1
    fi
}

run normal case PASS

# Retracker and waveform registers on their own load conditions, with every
# gate of those units held open by the test enable
run gates_open case PASS +gates_open

# Waveform port stalled past the erase, so FINISH waits for waveform_done
run finish_wait case PASS +hold_phase=100

# A corrupted expected byte and a stream that breaks the beam parity rule must fail
run broken_expect broken FAIL
run broken_parity case FAIL +break=parity

# Four-state run, where an unknown byte fails the compare
(cd "$out/case" && vvp -n "$out/four_state.vvp") > "$out/four_state.log" 2>&1 || true
if grep -q "^PASS tb_detect_stack" "$out/four_state.log"; then
    echo "PASS four_state ($(grep -m1 "^PASS tb_detect_stack" "$out/four_state.log"))"
else
    echo "FAIL four_state (see $out/four_state.log)"
    status=1
fi

exit $status
