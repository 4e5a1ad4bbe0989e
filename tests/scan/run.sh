#!/bin/bash
# Scan shift simulation of the dda_chip netlist in Icarus Verilog.
# Usage: tests/scan/run.sh [--broken | --spare-reset] NETLIST CHAINS [OUTDIR]
set -uo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../.." && pwd)"

control=""
case "${1:-}" in
    --broken)
        control=broken
        shift
        ;;
    --spare-reset)
        control=spare_reset
        shift
        ;;
esac
finish() {
    if [ -n "$control" ]; then
        echo "SCAN CONTROL FAIL $1"
    else
        echo "SCAN FAIL $1"
    fi
    exit 1
}

[ $# -ge 2 ] || finish "usage: tests/scan/run.sh [--broken | --spare-reset] NETLIST CHAINS [OUTDIR]"
netlist="$1"
chains="$2"
out="${3:-$root/build/scan}"
[ -n "$control" ] && [ -z "${3:-}" ] && out="$root/build/scan_$control"
seed="${SCAN_SEED:-1}"
limit="${SCAN_TIMEOUT:-600}"
broken_chain="${SCAN_BROKEN_CHAIN:-1}"

for tool in python3 iverilog vvp timeout; do
    command -v "$tool" > /dev/null || finish "$tool not found"
done
# Icarus 12 leaves the delayed nets of the kit's timing checks undriven, so
# every flip-flop stays unknown
version="$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\).*/\1/p' | head -n 1)"
[ "${version:-0}" -ge 13 ] || finish "Icarus Verilog 13 or later is needed, found ${version:-none}"
[ -n "${PDK_ROOT:-}" ] || finish "PDK_ROOT is not set"
kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
[ -f "$netlist" ] || finish "no netlist $netlist"
[ -f "$chains" ] || finish "no chain file $chains"
mkdir -p "$out" && out="$(cd "$out" && pwd)" || finish "cannot make $out"
rm -f "$out/netlist.v" "$out/delay_cells.v" "$out/chains.svh" "$out/scan_tb.vvp" "$out/flush.log" "$out/random.log"

# Simulation copy of the netlist
options=()
[ "$control" = broken ] && options+=(--break-chain "$broken_chain")
[ "$control" = spare_reset ] && options+=(--reset-spare)
[ "${SCAN_FULL:-0}" = 1 ] && options+=(--full)
python3 "$here/prepare.py" --kit "$kit" "${options[@]}" "$netlist" "$chains" "$out" \
    > "$out/prepare.log" 2>&1
status=$?
cat "$out/prepare.log"
[ "$status" = 0 ] || finish "$(tail -n 1 "$out/prepare.log")"

# The netlist copy uses the wrappers of delay_cells.v for every sequential
# cell, which hold its outputs back by 100 ps. The kit models switch in zero
# time, so a flip-flop behind a deeper clock tree branch would otherwise see
# its neighbour's new value at the same edge.
start=$(date +%s)
iverilog -g2012 -DFUNCTIONAL -s scan_tb -I "$out" -o "$out/scan_tb.vvp" \
    "$here/scan_tb.sv" \
    "$out/netlist.v" \
    "$out/delay_cells.v" \
    "$kit/sg13g2_io/verilog/sg13g2_io.v" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
    > "$out/build.log" 2>&1 \
    || { grep -m 10 -i "error" "$out/build.log"; finish "build (see $out/build.log)"; }
echo "build: $(( $(date +%s) - start )) s"

# The flush and the random shift run side by side
start=$(date +%s)
declare -A pids statuses
for test in flush random; do
    timeout -k 10 "$limit" vvp -n "$out/scan_tb.vvp" "+test=$test" "+seed=$seed" > "$out/$test.log" 2>&1 &
    pids[$test]=$!
done
for test in flush random; do
    wait "${pids[$test]}"
    statuses[$test]=$?
    grep -v "^\*\*\* \|\$finish called" "$out/$test.log" | tail -n 20
done
echo "simulation: $(( $(date +%s) - start )) s"

results=()
for test in flush random; do
    case "${statuses[$test]}" in
        0)
            ;;
        124|137)
            finish "$test shift timed out after $limit s"
            ;;
        *)
            finish "$test shift: simulator exit status ${statuses[$test]} (see $out/$test.log)"
            ;;
    esac
    result="$(grep "^SCAN \(PASS\|FAIL\)" "$out/$test.log" | tail -n 1)"
    [ -n "$result" ] || finish "$test shift gave no result (see $out/$test.log)"
    results+=("$result")
done

# Normal run: both shifts must pass
if [ -z "$control" ]; then
    for result in "${results[@]}"; do
        case "$result" in
            "SCAN PASS"*)
                ;;
            *)
                echo "$result"
                exit 1
                ;;
        esac
    done
    lengths="$(sed -n 's/^chain \([0-3]\): \([0-9][0-9]*\) flip-flops.*/\2/p' "$out/prepare.log" | tr '\n' ' ')"
    echo "SCAN PASS 4 chains of ${lengths% } flip-flops, 0101 flush and random shift, seed $seed"
    exit 0
fi

# Negative control with a spare flip-flop held in reset: its chain must fail
# the flush with scan_out stuck at 0, and the other chains keep their verdict
if [ "$control" = spare_reset ]; then
    spare_chain="$(sed -n 's/^reset copy: .* of chain \([0-3]\) held in reset$/\1/p' "$out/prepare.log")"
    [ -n "$spare_chain" ] || finish "prepare.py named no spare flip-flop held in reset"
    grep -q "^flush chain $spare_chain FAIL" "$out/flush.log" \
        || finish "chain $spare_chain passed the flush with a spare flip-flop held in reset"
    grep -q "^flush chain $spare_chain: scan_out stuck at 0" "$out/flush.log" \
        || finish "chain $spare_chain failed the flush, but scan_out was not stuck at 0"
    spare="$(sed -n 's/^reset copy: \(.*\) at position.*/\1/p' "$out/prepare.log")"
    echo "SCAN CONTROL PASS $spare held in reset stops chain $spare_chain at 0 in the flush"
    exit 0
fi

# Negative control: the broken chain must fail both shifts, one stage short.
# The other chains keep whatever verdict the netlist gives them.
length="$(sed -n "s/^chain $broken_chain: \([0-9][0-9]*\) flip-flops.*/\1/p" "$out/prepare.log")"
grep -q "^flush chain $broken_chain FAIL" "$out/flush.log" \
    || finish "chain $broken_chain was broken and still passed the flush shift"
grep -q "^random chain $broken_chain: scan_out follows scan_in by $((length - 1)) cycles instead of $length\$" \
    "$out/random.log" || finish "chain $broken_chain was broken but did not come out one stage short"
others="$(grep -h "^\(flush\|random\) chain [0-3] \(pass\|FAIL\)" "$out/flush.log" "$out/random.log" \
    | grep -v " chain $broken_chain " | sed 's/ chain \([0-3]\) \([a-zA-Z]*\):.*/ \1 \2/' | paste -sd ";" - | sed "s/;/, /g")"
echo "SCAN CONTROL PASS broken chain $broken_chain failed both shifts, one stage short (others: $others)"
