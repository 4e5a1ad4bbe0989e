#!/bin/bash
# Clock-gated modules against their release-1.0 versions, then each seeded
# wrong enable of formal/gating/seeds.txt, whose proof must fail
# usage: formal/gating_proof.sh WORK_DIR
set -uo pipefail

work=$1
release=fe9bb82
mkdir -p "$work/release"

# Release-1.0 modules under names of their own
for module in stack_lane detect_stack; do
    git show "$release:rtl/$module.sv" | sed "s/^module $module (/module ${module}_release (/" \
        > "$work/release/${module}_release.sv"
    grep -q "^module ${module}_release (" "$work/release/${module}_release.sv" \
        || { echo "GATING PROOFS FAILED: no release copy of $module"; exit 1; }
done

# One proof in its own folder, from a copy of its .sby with the release
# folder filled in and any extra sed script applied
prove() {
    local sby=$1 folder=$2 edit=${3:-}
    sed -e "s#^RELEASE/#$work/release/#" ${edit:+-e "$edit"} "$sby" > "$folder.sby"
    timeout 1800 nice -n 19 sby -f -d "$folder" "$folder.sby" > "$folder.log" 2>&1
    grep -o "DONE ([A-Z]*" "$folder.log" | tail -n 1 | sed 's/DONE (//' > "$folder.result"
}

running() {
    while [ "$(jobs -r | wc -l)" -ge 3 ]; do
        wait -n
    done
}

for sby in formal/gating/*.sby; do
    name=$(basename "$sby" .sby)
    running
    prove "$sby" "$work/$name" &
done

seed=0
while read -r name file expression; do
    seed=$((seed + 1))
    mkdir -p "$work/seed_$seed"
    sed "$expression" "$file" > "$work/seed_$seed/$(basename "$file")"
    if cmp -s "$file" "$work/seed_$seed/$(basename "$file")"; then
        echo "no change" > "$work/seed_${seed}_$name.result"
        continue
    fi
    running
    prove "formal/gating/$name.sby" "$work/seed_${seed}_$name" "s#^$file\$#$work/seed_$seed/$(basename "$file")#" &
done < formal/gating/seeds.txt
wait

failed=""
for sby in formal/gating/*.sby; do
    name=$(basename "$sby" .sby)
    result=$(cat "$work/$name.result")
    echo "$name: ${result:-no result} ($(grep -o 'Elapsed clock time.*' "$work/$name.log" | tail -n 1))"
    [ "$result" = PASS ] || failed="$failed $name"
done

seed=0
while read -r name file expression; do
    seed=$((seed + 1))
    result=$(cat "$work/seed_${seed}_$name.result")
    echo "seed $seed, $name with $expression: ${result:-no result}, FAIL expected"
    [ "$result" = FAIL ] || failed="$failed seed_$seed"
done < formal/gating/seeds.txt

if [ -n "$failed" ]; then
    echo "GATING PROOFS FAILED:$failed"
    exit 1
fi
echo "GATING PROOFS PASSED"
