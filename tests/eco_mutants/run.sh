#!/bin/bash
# Late ECO benches on deliberate bugs of the saturation logic, each of which must fail one of them.
# Usage: tests/eco_mutants/run.sh [output folder [patch ...]], after make late-eco-source
set -uo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
here="$root/tests/eco_mutants"
cd "$root"
out="${1:-build/eco_mutants}"
[ $# -gt 0 ] && shift
patches=("$@")
[ ${#patches[@]} -gt 0 ] || patches=("$here"/*.patch)

[ -f build/eco/design.json ] && [ -d build/eco/rtl ] || { echo "ECO MUTANTS FAIL no patched sources: run make late-eco-source"; exit 1; }
mkdir -p "$out" || { echo "ECO MUTANTS FAIL cannot make $out"; exit 1; }

missed=""
count=0
for patch in "${patches[@]}"; do
    patch="$(cd "$(dirname "$patch")" && pwd)/$(basename "$patch")"
    name="$(basename "$patch" .patch)"
    tree="$out/$name"
    count=$((count + 1))

    # Patched RTL with the bug, and a configuration whose design reads it
    rm -rf "$tree" && mkdir -p "$tree" && cp -a build/eco/rtl "$tree/rtl"
    if ! (cd "$tree" && patch -p1 --forward --batch < "$patch" > patch.log 2>&1); then
        echo "ECO MUTANTS FAIL $name does not apply"
        exit 1
    fi
    python3 - "$tree" <<'PYTHON' || { echo "ECO MUTANTS FAIL cannot write the design of $name"; exit 1; }
import json, sys
tree = sys.argv[1]
design = json.load(open("build/eco/design.json"))
prefix = "build/eco/src/rtl/"
assert all(path.startswith(prefix) for path in design["files"])
design["files"] = [tree + "/rtl/" + path[len(prefix):] for path in design["files"]]
json.dump(design, open(tree + "/design.json", "w"), indent=2)
PYTHON
    sed "s#^design = \"build/eco/design.json\"#design = \"$tree/design.json\"#" signoff/dda_chip_eco.toml > "$tree/eco.toml"
    grep -q "^design = \"$tree/design.json\"" "$tree/eco.toml" || { echo "ECO MUTANTS FAIL no design line in the configuration"; exit 1; }

    bug="$(head -n 1 "$patch" | sed 's/^Deliberate bug in the late ECO.s RTL: //')"
    signoff run "$tree/eco.toml" --only design,bench -j 4 --out "$tree/signoff" > "$tree/signoff.log" 2>&1
    if ! grep -q "^PASS  design" "$tree/signoff.log"; then
        echo "MISSED $name: $(grep -E '^(PASS|FAIL)  (design|bench)' "$tree/signoff.log" | tr '\n' ' ')"
        missed="$missed $name"
        continue
    fi
    if grep -q "^FAIL  bench" "$tree/signoff.log"; then
        failing="$(grep -c '^        fail run' "$tree/signoff.log")"
        echo "caught $name ($bug): failing runs $failing"
        continue
    fi

    # The chip bench passed, so the ECO's detect_stack unit bench gets the bug.
    # It runs from a root that holds the patched copy's tests and model and
    # the bug's RTL.
    ln -sfn "$root/build/eco/src/tests" "$tree/tests"
    ln -sfn "$root/build/eco/src/model" "$tree/model"
    "$tree/tests/unit/detect_stack/run.sh" "$tree/unit" > "$tree/unit.log" 2>&1
    if grep -q "^FAIL normal" "$tree/unit.log"; then
        echo "caught $name ($bug): chip bench passes, detect_stack unit bench fails ($(grep -c '^FAIL' "$tree/unit.log") of its runs)"
    else
        echo "MISSED $name: chip bench passes, detect_stack unit bench: $(grep -E '^(PASS|FAIL) ' "$tree/unit.log" | tr '\n' ' ')"
        missed="$missed $name"
    fi
done

if [ -n "$missed" ]; then
    echo "ECO MUTANTS FAIL missed:$missed"
    exit 1
fi
echo "ECO MUTANTS PASS $count of $count caught"
