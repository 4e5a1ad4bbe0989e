#!/bin/bash
# fft_engine against its version at the RTL freeze, with the clock gate
# modelled: the gating proof's miter, on the frozen version as reference
# usage: formal/fft_engine_freeze.sh WORK_DIR [RTL_DIR]
set -euo pipefail

work=$1
freeze=b550ac2
mkdir -p "$work/reference"
work="$(cd "$work" && pwd)"

git show "$freeze:rtl/fft_engine.sv" | sed 's/^module fft_engine/module fft_engine_reference/' \
    > "$work/reference/fft_engine_reference.sv"
grep -q '^module fft_engine_reference' "$work/reference/fft_engine_reference.sv"

GATING_REFERENCE="$work/reference" GATING_RTL="${2:-rtl}" \
    sby -f -d "$work/proof" formal/gating/fft_engine.sby > "$work/proof.log" 2>&1 || true
grep -h "DONE (.*)" "$work/proof.log"
grep -q "DONE (PASS, rc=0)" "$work/proof.log"
