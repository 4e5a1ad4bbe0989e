#!/bin/bash
# Unit benches of the ADC, SPI, register and command-port logic.
# Each bench runs once as written (must pass) and once with +break=1, a
# deliberately wrong stimulus (must fail).
# Usage: tests/unit/io/run.sh [output folder]
set -euo pipefail

root="$(cd "$(dirname "$0")/../../.." && pwd)"
out="$(mkdir -p "${1:-$root/build/unit/io}" && cd "${1:-$root/build/unit/io}" && pwd)"
rtl="$root/rtl"
here="$root/tests/unit/io"

common=(
    "$here/cell_models.sv"
    "$rtl/sync_2ff.sv"
    "$rtl/reset_sync.sv"
    "$rtl/clock_gate.sv"
    "$rtl/spi_reset_hold.sv"
)

declare -A sources
sources[tb_spi_reg]="$rtl/spi_slave.sv $rtl/id_cells.sv $rtl/reg_file.sv"
sources[tb_adc]="$rtl/capture_settings.sv $rtl/adc_capture.sv $rtl/adc_fifo.sv"
sources[tb_fe_cmd]="$rtl/fe_cmd.sv"

# The core bench takes every unit and the kit's SRAM model
sram="${PDK_ROOT:?PDK_ROOT must point at the kit}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
core_units=(
    sram_1024x64 clock_mux
    adc_capture adc_fifo capture_settings spi_slave id_cells reg_file fe_cmd
    twiddle_rom twiddle_gen butterfly_lane burst_mem fft_engine
    power_square stack_accumulate stack_lane detect_stack
    retrack_divider loop_filter retracker wf_out dda_core
)
sources[tb_core_io]="$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for unit in "${core_units[@]}"; do
    sources[tb_core_io]+=" $rtl/$unit.sv"
done

status=0
for bench in tb_spi_reg tb_adc tb_fe_cmd tb_core_io; do
    # shellcheck disable=SC2086
    verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        --top-module "$bench" -Mdir "$out/$bench" \
        "${common[@]}" ${sources[$bench]} "$here/$bench.sv" \
        > "$out/$bench.build.log" 2>&1

    "$out/$bench/V$bench" > "$out/$bench.log" 2>&1 || true
    if grep -q "^PASS $bench" "$out/$bench.log"; then
        echo "PASS $bench"
    else
        echo "FAIL $bench (see $out/$bench.log)"
        status=1
    fi

    "$out/$bench/V$bench" +break=1 > "$out/$bench.break.log" 2>&1 || true
    if grep -q "^FAIL $bench" "$out/$bench.break.log"; then
        echo "PASS $bench +break=1 is caught"
    else
        echo "FAIL $bench +break=1 was not caught (see $out/$bench.break.log)"
        status=1
    fi
done

exit $status
