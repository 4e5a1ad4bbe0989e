#!/bin/bash
# fft_engine against its version at the RTL freeze, with the clock gate
# modelled: the gating proof's miter, on the frozen version as reference
# usage: formal/fft_engine_freeze.sh WORK_DIR [RTL_DIR]
set -euo pipefail

work=$1
freeze=b550ac2
mkdir -p "$work/reference"
work="$(cd "$work" && pwd)"

# Frozen version with the later burst sequencer repair, so that the proof
# shows the stage line and the output gate keep function. The proof fails
# when the repair no longer applies exactly.
git show "$freeze:rtl/fft_engine.sv" > "$work/reference/fft_engine_frozen.sv"
if ! patch --forward --batch --fuzz=0 --silent --reject-file=- \
        --output="$work/reference/fft_engine_repaired.sv" \
        "$work/reference/fft_engine_frozen.sv" formal/reference_repair/fft_engine.patch; then
    echo "FREEZE PROOF FAILED: the sequencer repair does not apply to the frozen fft_engine"
    exit 1
fi
sed 's/^module fft_engine/module fft_engine_reference/' "$work/reference/fft_engine_repaired.sv" \
    > "$work/reference/fft_engine_reference.sv"
grep -q '^module fft_engine_reference' "$work/reference/fft_engine_reference.sv"

GATING_REFERENCE="$work/reference" GATING_RTL="${2:-rtl}" \
    sby -f -d "$work/proof" formal/gating/fft_engine.sby > "$work/proof.log" 2>&1 || true
grep -h "DONE (.*)" "$work/proof.log"
grep -q "DONE (PASS, rc=0)" "$work/proof.log"
