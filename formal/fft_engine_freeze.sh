#!/bin/bash
# Sequential equivalence of fft_engine against its version at the RTL freeze
# usage: formal/fft_engine_freeze.sh WORK_DIR
set -euo pipefail

work=$1
freeze=b550ac2
mkdir -p "$work"

git show "$freeze:rtl/fft_engine.sv" | sed 's/^module fft_engine/module fft_gold/' > "$work/gold.sv"
sed 's/^module fft_engine/module fft_gate/' rtl/fft_engine.sv > "$work/gate.sv"
grep -q '^module fft_gold' "$work/gold.sv"
grep -q '^module fft_gate' "$work/gate.sv"

cat > "$work/equiv.ys" <<SCRIPT
read_liberty -lib build/dda_chip/views/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
read_slang $work/gold.sv $work/gate.sv rtl/burst_mem.sv rtl/twiddle_gen.sv rtl/butterfly_lane.sv rtl/twiddle_rom.sv rtl/sram_1024x64.sv rtl/clock_gate.sv --top fft_gold --top fft_gate
proc
memory
opt_clean
async2sync
equiv_make fft_gold fft_gate equiv
hierarchy -top equiv
equiv_simple -seq 10
equiv_induct -seq 10
equiv_status -assert
SCRIPT

yosys -q -l "$work/equiv.log" "$work/equiv.ys" > /dev/null
grep 'Equivalence successfully proven' "$work/equiv.log"
