#!/bin/sh
# Clock-tree stage checks on a clock-tree database: the database as built
# must pass, and each planted fault must fail its check.
# Usage: tests/cts/run.sh DATABASE OUT, from the project's root
set -u
database=$1
out=$2
mkdir -p "$out"
threads=${THREADS:-4}
status=0

run() {
    make -s -f Makefile -f tests/cts/check.mk cts-check THREADS="$threads" FAULT="$1" \
        DATABASE="$database" REPORT="$out/gates-$1.txt" > "$out/$1.log" 2>&1
}

run none
if grep -q "^CTS CHECK PASS" "$out/none.log"; then
    echo "PASS as built: $(grep '^CTS CHECK' "$out/none.log")"
else
    echo "FAIL as built: $(grep '^CTS CHECK' "$out/none.log" || tail -n 3 "$out/none.log")"
    status=1
fi

for case in "repeater:cells joined register branches" "unloaded:clock cells drive nothing" \
            "gate:gated group offsets over"; do
    fault=${case%%:*}
    expect=${case#*:}
    run "$fault"
    if grep "^CTS CHECK FAIL" "$out/$fault.log" | grep -q "$expect"; then
        echo "PASS $fault caught: $(grep '^CTS CHECK FAIL' "$out/$fault.log")"
    else
        echo "FAIL $fault not caught: $(grep '^CTS CHECK' "$out/$fault.log" || tail -n 3 "$out/$fault.log")"
        status=1
    fi
done

if [ $status = 0 ]; then
    echo "CTS CHECKS PASS: the database passes and 3 of 3 planted faults are caught"
else
    echo "CTS CHECKS FAIL"
fi
exit $status
