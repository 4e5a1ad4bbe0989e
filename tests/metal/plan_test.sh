#!/bin/bash
# The metal stage's plan on the late-ECO database, as built and with seeded faults
# usage: plan_test.sh ECO_ODB RTL_BEFORE RTL_AFTER WORK_DIR
set -u
eco_odb=$1 rtl_before=$2 rtl_after=$3 work=$4
mkdir -p "$work"

# An RTL that the database does not match: bit 1 set as well
sed "s/16'hDDA1;/16'hDDA3;/" "$rtl_before" > "$work/reg_file_stale.sv"
grep -q "16'hDDA3;" "$work/reg_file_stale.sv" || { echo "METAL PLAN TEST FAIL (no stale RTL made)"; exit 1; }

plan() {
    local case=$1 before=$rtl_before
    [ "$case" = stale ] && before=$work/reg_file_stale.sv
    case $case in none|stale) seed= ;; *) seed=$case ;; esac
    METAL_SEED_FAULT=$seed METAL_IN=$eco_odb METAL_OUT=$work/$case.odb METAL_DEF=$work/$case.def \
        METAL_REPORT=$work/$case.txt METAL_NETS=$work/$case.nets RTL_BEFORE=$before RTL_AFTER=$rtl_after \
        openroad -exit -no_init -threads 1 -python flow/metal_eco.py > "$work/$case.log" 2>&1
    echo $? > "$work/$case.status"
}

for case in none stale function fanout far missing; do
    plan $case &
done
wait

failed=0
expect() {
    local case=$1 status=$2
    shift 2
    for pattern in "$@"; do
        if [ "$(cat "$work/$case.status")" = "$status" ] && grep -q "$pattern" "$work/$case.txt"; then
            echo "ok   $case: $(grep -m 1 "$pattern" "$work/$case.txt")"
        else
            echo "MISS $case: exit $(cat "$work/$case.status"), no line matching '$pattern'"
            failed=$((failed + 1))
        fi
    done
}
expect none 0 "reads 0xdda2 from the 16 pairs" "^4 changed nets, no cell added, removed, resized or moved"
expect stale 1 "FAIL ID bit 1 reads the low cell before the change"
expect function 1 "FAIL ID bit 0 reads high after the change"
expect fanout 1 "FAIL .* drives 9 inputs, over the limit of 8" "FAIL ID bit 0: spare_.* lies outside the read-value cone of tx_word\[0\]"
expect far 1 "FAIL .* lies [0-9.]* um from its driver" "FAIL 1 cells moved"
expect missing 1 "FAIL ID bit 0: the pair holds \['high'\]"
if [ $failed = 0 ]; then echo "METAL PLAN TEST PASS"; else echo "METAL PLAN TEST FAIL ($failed cases)"; exit 1; fi
