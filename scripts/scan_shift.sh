#!/bin/bash
# usage: scripts/scan_shift.sh [--self-test] [database]
# default database build/${VARIANT:-reva}/results/6_final.odb, scratch in build/scan (SCAN_OUT)
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
here=scripts/scan_shift
self_test=0
if [ "${1:-}" = "--self-test" ]; then
    self_test=1
    shift
fi
database=${1:-build/${VARIANT:-reva}/results/6_final.odb}
out=${SCAN_OUT:-build/scan}
threads=${SCAN_THREADS:-4}
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref

fail() {
    echo "SCAN FAIL: $*"
    exit 1
}

for tool in openroad verilator python3 make c++ timeout; do
    command -v $tool > /dev/null || fail "$tool not found"
done
[ -f "$database" ] || fail "no database $database"
[ -f "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" ] || fail "no cell models under $kit"
mkdir -p "$out" || fail "cannot create $out"

# netlist and models
SCAN_DATABASE=$database SCAN_NETLIST=$out/netlist.v timeout 900 \
    openroad -exit -no_init -threads "$threads" $here/write_netlist.tcl > "$out/netlist.log" 2>&1 \
    || fail "netlist not written, see $out/netlist.log"
python3 $here/models.py cells "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$out/cells.v" || fail "cell models"
macros=""
for macro in $(grep -oE '^ *RM_IHPSG13_\w+' "$out/netlist.v" | sort -u); do
    [ -f "$kit/sg13g2_sram/verilog/$macro.v" ] || fail "no model for $macro"
    macros="$macros $kit/sg13g2_sram/verilog/$macro.v"
done
python3 $here/models.py stubs $macros > "$out/stubs.v" || fail "macro stubs"

# trace, build and shift one netlist; one line a chain, status 1 on any miss
check() {
    local netlist=$1
    local work=$2
    local status=0
    mkdir -p "$work"
    echo "netlist $netlist"
    timeout 600 python3 $here/trace_chains.py "$netlist" "$work/chains.txt" \
        "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" $macros > "$work/trace.log" 2>&1 || status=1
    cat "$work/trace.log"
    [ -s "$work/chains.txt" ] || { echo "SCAN FAIL: no chain traced"; return 1; }

    rm -rf "$work/obj"
    local start=$SECONDS
    if ! MAKEFLAGS= timeout 1800 verilator --binary --timing -j "$threads" --threads 1 \
        --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
        --top-module scan_shift_tb -Mdir "$work/obj" -o sim -CFLAGS -O1 \
        $here/scan_shift_tb.sv "$netlist" "$out/cells.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$out/stubs.v" \
        > "$work/build.log" 2>&1; then
        tail -20 "$work/build.log"
        echo "SCAN FAIL: Verilator build"
        return 1
    fi
    echo "build $((SECONDS - start)) s"

    # uninitialized state as zeros, ones and random bits: Verilator has no X, so a
    # scan_out bit that depends on it fails at least one of the three
    local arguments
    arguments=$(awk '{printf "+length%s=%s +invert%s=%s ", $1, $3, $1, $4}' "$work/chains.txt")
    start=$SECONDS
    for reset in 0 1 2; do
        timeout 1800 "$work/obj/sim" $arguments +verilator+seed+7 +verilator+rand+reset+$reset \
            > "$work/shift_$reset.log" 2>&1 || { echo "SCAN FAIL: simulation with reset $reset"; return 1; }
        grep -q '^SHIFT cycles=' "$work/shift_$reset.log" || { echo "SCAN FAIL: simulation with reset $reset ended early"; return 1; }
    done
    echo "shift $((SECONDS - start)) s"

    local chain clock length invert state reason result
    while read -r chain clock length invert state reason; do
        result=PASS
        if [ "$state" != OK ]; then
            result="FAIL ($reason)"
        else
            for reset in 0 1 2; do
                line=$(grep "^SHIFT chain=$chain " "$work/shift_$reset.log")
                errors=$(echo "$line" | sed -n 's/.* errors=\([0-9]*\) .*/\1/p')
                checked=$(echo "$line" | sed -n 's/.* checked=\([0-9]*\) .*/\1/p')
                if [ -z "$errors" ] || [ "${checked:-0}" -le "$length" ]; then
                    result="FAIL (no result with reset $reset)"
                elif [ "$errors" -ne 0 ]; then
                    first=$(echo "$line" | sed -n 's/.* first=\([-0-9]*\)/\1/p')
                    result="FAIL ($errors of $checked bits wrong with reset $reset, first in cycle $first)"
                    break
                fi
            done
        fi
        [ "$result" = PASS ] || status=1
        printf 'chain %s  %-9s %5s flops  %s\n' "$chain" "$clock" "$length" "$result"
    done < "$work/chains.txt"
    return $status
}

if [ $self_test -eq 0 ]; then
    check "$out/netlist.v" "$out/run"
    status=$?
    if [ $status -eq 0 ]; then
        echo "SCAN PASS"
    else
        echo "SCAN FAIL"
    fi
    exit $status
fi

# self-test: each broken copy must fail on its own chain and on no other
timeout 600 python3 $here/trace_chains.py "$out/netlist.v" "$out/chains.txt" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" $macros > "$out/trace.log" 2>&1 \
    || fail "the unbroken netlist does not trace, see $out/trace.log"
missed=0
for case in "2 tie" "5 enable"; do
    set -- $case
    python3 $here/break_chain.py "$out/netlist.v" "$out/chains.txt.flops" "$1" "$2" "$out/broken_$2.v" || fail "break $2"
    check "$out/broken_$2.v" "$out/broken_$2" > "$out/broken_$2.log" 2>&1
    status=$?
    cat "$out/broken_$2.log"
    failing=$(grep -E '^chain [0-9]+ .*FAIL' "$out/broken_$2.log" | awk '{print $2}' | tr '\n' ' ')
    if [ $status -ne 0 ] && [ "$failing" = "$1 " ]; then
        echo "SELF-TEST $2: chain $1 broken and caught"
    else
        echo "SELF-TEST $2: MISSED (status $status, failing chains: ${failing:-none})"
        missed=1
    fi
done
if [ $missed -eq 0 ]; then
    echo "SELF-TEST PASS"
else
    echo "SELF-TEST FAIL"
fi
exit $missed
