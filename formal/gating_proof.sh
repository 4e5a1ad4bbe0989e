#!/bin/bash
# Clock-gated modules against their release-1.0 versions, each proof then run
# again on each seeded wrong enable or load condition (formal/gating/seeds.txt),
# where it must fail
# usage: formal/gating_proof.sh OUT_DIR
set -uo pipefail

out=$1
release=fe9bb82
mkdir -p "$out/reference"
out="$(cd "$out" && pwd)"

# Release-1.0 modules, renamed so that both versions elaborate together.
# fft_engine, detect_stack and retracker changed function after the release,
# so each takes that repair from formal/reference_repair first, and the
# proofs fail when it no longer applies exactly.
export GATING_REFERENCE="$out/reference"

release_source() {
    local module=$1
    git show "$release:rtl/$module.sv" > "$GATING_REFERENCE/${module}_release_1_0.sv" || return 1
    if [ -f "formal/reference_repair/$module.patch" ]; then
        patch --forward --batch --fuzz=0 --silent --reject-file=- \
            --output="$GATING_REFERENCE/${module}_repaired.sv" \
            "$GATING_REFERENCE/${module}_release_1_0.sv" "formal/reference_repair/$module.patch"
    else
        cp "$GATING_REFERENCE/${module}_release_1_0.sv" "$GATING_REFERENCE/${module}_repaired.sv"
    fi
}

renamed='\b\(fft_engine\|retracker\|retrack_divider\|loop_filter\|wf_out\)\b'
for module in fft_engine retracker retrack_divider loop_filter wf_out; do
    if ! release_source "$module"; then
        echo "GATING PROOFS FAILED: no repaired release-1.0 $module"
        exit 1
    fi
    sed "s/$renamed/\1_reference/g" "$GATING_REFERENCE/${module}_repaired.sv" > "$GATING_REFERENCE/${module}_reference.sv"
    if ! grep -q "^module ${module}_reference" "$GATING_REFERENCE/${module}_reference.sv"; then
        echo "GATING PROOFS FAILED: no release-1.0 $module"
        exit 1
    fi
done

for module in stack_lane detect_stack; do
    if ! release_source "$module"; then
        echo "GATING PROOFS FAILED: no repaired release-1.0 $module"
        exit 1
    fi
    sed "s/^module $module (/module ${module}_release (/" "$GATING_REFERENCE/${module}_repaired.sv" \
        > "$GATING_REFERENCE/${module}_release.sv"
    if ! grep -q "^module ${module}_release (" "$GATING_REFERENCE/${module}_release.sv"; then
        echo "GATING PROOFS FAILED: no release-1.0 $module"
        exit 1
    fi
done

# Runs one proof on the RTL in $2 and prints its result
run_proof() {
    local name=$1 work=$2
    GATING_RTL=$3 nice -n 19 sby -f -d "$work" "formal/gating/$name.sby" > "$work.log" 2>&1
    local status
    status=$(grep -ho "DONE (.*)" "$work.log" | tail -n 1)
    echo "$name: ${status:-no result} ($(grep -ho "Elapsed clock time.*" "$work.log" | tail -n 1))"
    grep -q "DONE (PASS, rc=0)" "$work.log"
}

failed=""
pids=()
names=()
for sby in formal/gating/*.sby; do
    name=$(basename "$sby" .sby)
    while [ "$(jobs -rp | wc -l)" -ge 3 ]; do
        wait -n
    done
    run_proof "$name" "$out/$name" rtl > "$out/$name.result" &
    pids+=($!)
    names+=("$name")
done
for index in "${!pids[@]}"; do
    wait "${pids[$index]}" || failed="$failed ${names[$index]}"
    cat "$out/${names[$index]}.result"
done

# Seeded wrong enables and load conditions, one line each: proof name, file,
# sed expression
seed=0
while read -r name file expression; do
    [ -n "$name" ] && [ "${name:0:1}" != "#" ] || continue
    seed=$((seed + 1))
    rtl="$out/seed_$seed/rtl"
    rm -rf "$out/seed_$seed"
    mkdir -p "$rtl"
    cp rtl/*.sv "$rtl"
    sed -i "$expression" "$rtl/$(basename "$file")"
    if cmp -s "$file" "$rtl/$(basename "$file")"; then
        echo "seed $seed ($name): the sed expression changed nothing in $file"
        failed="$failed seed_$seed"
        continue
    fi
    result=$(run_proof "$name" "$out/seed_$seed/$name" "$rtl")
    if grep -q "DONE (FAIL" "$out/seed_$seed/$name.log"; then
        echo "seed $seed ($name, $file): fails as it must, $result"
    else
        echo "seed $seed ($name, $file): not caught, $result"
        failed="$failed seed_$seed"
    fi
done < formal/gating/seeds.txt

if [ -n "$failed" ]; then
    echo "GATING PROOFS FAILED:$failed"
    exit 1
fi
echo "GATING PROOFS PASSED"
