#!/bin/sh
# The floorplan and targets checks on a routed base database: the database
# as built must pass each, and each seeded fault must fail its check.
# A run passes only on a last line "0 failed"; a crash gives none.
# Usage: tests/own_checks/run.sh DATABASE OUT, from the project's root
set -u
database=$1
out=$2
mkdir -p "$out"
status=0

floorplan() {
    openroad -exit -no_init -python scripts/check_floorplan.py "$@" "$database" 2>&1 | grep -v '^swig'
}

floorplan > "$out/floorplan-none.log"
if grep -q "^0 failed" "$out/floorplan-none.log"; then
    echo "PASS floorplan check as built: $(tail -n 1 "$out/floorplan-none.log")"
else
    echo "FAIL floorplan check as built: $(grep '^FAIL' "$out/floorplan-none.log" | head -n 3)"
    status=1
fi
for case in "far:from the centre of" "tie:at most 7 loads a tie" "enable:spare flip-flops on clk and scan_en" \
            "chain:in no chain" "wire:shape in the keep-out"; do
    fault=${case%%:*}
    expect=${case#*:}
    floorplan --fault "$fault" > "$out/floorplan-$fault.log"
    if grep -q "^0 failed" "$out/floorplan-$fault.log"; then
        echo "FAIL floorplan fault $fault passed the check"
        status=1
    elif grep "^FAIL" "$out/floorplan-$fault.log" | grep -q "$expect"; then
        echo "PASS floorplan fault $fault caught: $(grep '^FAIL' "$out/floorplan-$fault.log" | head -n 1 | cut -c 1-160)"
    else
        echo "FAIL floorplan fault $fault not caught by its check: $(grep '^FAIL' "$out/floorplan-$fault.log" | head -n 1 || tail -n 3 "$out/floorplan-$fault.log")"
        status=1
    fi
done

targets() {
    openroad -exit -no_init -python scripts/check_targets.py "$database" 2>&1 | grep -v '^swig'
}
TARGETS_FAULT=chain targets > "$out/targets-chain.log"
if grep -q "^0 failed" "$out/targets-chain.log"; then
    echo "FAIL targets fault chain passed the check"
    status=1
elif grep "^FAIL chains" "$out/targets-chain.log" | grep -q "flip-flop of each other"; then
    echo "PASS targets fault chain caught: $(grep '^FAIL chains' "$out/targets-chain.log")"
else
    echo "FAIL targets fault chain not caught by the balance check: $(grep '^FAIL' "$out/targets-chain.log" | head -n 3 || tail -n 3 "$out/targets-chain.log")"
    status=1
fi

if [ $status = 0 ]; then
    echo "OWN CHECK FAULTS PASS: the database passes and 6 of 6 seeded faults are caught"
else
    echo "OWN CHECK FAULTS FAIL"
fi
exit $status
