#!/bin/bash
# The metal stage's plan on the late-ECO database, as built and with two
# seeded faults: the dropped pin left on its old net must fail the check of
# all 16 tx_word bits, and three more inputs on the freed tie net must fail
# the fanout check.
# usage: plan_test.sh ECO_ODB PIN_SLACK LIBERTY RTL_BEFORE RTL_AFTER WORK_DIR
set -u
eco_odb=$1 pin_slack=$2 liberty=$3 rtl_before=$4 rtl_after=$5 work=$6
mkdir -p "$work"

plan() {
    local seed=$1
    METAL_SEED_FAULT=${seed#none} METAL_IN=$eco_odb METAL_OUT=$work/$seed.odb METAL_DEF=$work/$seed.def \
        METAL_REPORT=$work/$seed.txt METAL_NETS=$work/$seed.nets METAL_SLACK=$pin_slack LIBERTY=$liberty \
        RTL_BEFORE=$rtl_before RTL_AFTER=$rtl_after \
        openroad -exit -no_init -threads 1 -python flow/metal_eco.py > "$work/$seed.log" 2>&1
    echo $? > "$work/$seed.status"
}

plan none &
plan function &
plan fanout &
wait

failed=0
expect() {
    local seed=$1 status=$2 pattern=$3
    if [ "$(cat "$work/$seed.status")" = "$status" ] && grep -q "$pattern" "$work/$seed.txt"; then
        echo "ok   $seed: $(grep -m 1 "$pattern" "$work/$seed.txt")"
    else
        echo "MISS $seed: exit $(cat "$work/$seed.status"), no line matching '$pattern'"
        failed=$((failed + 1))
    fi
}
expect none 0 "no cell added, removed, resized or moved"
expect function 1 "FAIL tx_word\[0\]: the patched netlist does not give the wanted value"
expect fanout 1 "FAIL .* drives 9 inputs, over the limit of 8"
if [ $failed = 0 ]; then echo "METAL PLAN TEST PASS"; else echo "METAL PLAN TEST FAIL ($failed cases)"; exit 1; fi
