#!/bin/sh
# usage: sh scripts/lockstep.sh [--rtl DIR] [--out DIR] [--runs all|short] [--differences FILE] [--self-test]
set -u

fail() {
    echo "$1"
    echo "LOCKSTEP FAIL"
    exit 1
}

here=$(pwd)
root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$root/rtl
out=$root/build/lockstep
runs=all
differences=$root/tests/lockstep/differences
self_test=0
while [ $# -gt 0 ]; do
    case "$1" in
        --rtl|--out|--runs|--differences)
            [ $# -ge 2 ] || fail "$1 needs a value"
            case "$2" in
                /*) path=$2 ;;
                *) path=$here/$2 ;;
            esac
            case "$1" in
                --rtl) rtl=$(cd "$path" && pwd) || fail "no folder $2" ;;
                --out) mkdir -p "$path" && out=$(cd "$path" && pwd) || fail "cannot make $2" ;;
                --runs) runs=$2 ;;
                --differences) differences=$path ;;
            esac
            shift 2 ;;
        --self-test) self_test=1; shift ;;
        *) fail "usage: sh scripts/lockstep.sh [--rtl DIR] [--out DIR] [--runs all|short] [--differences FILE] [--self-test]" ;;
    esac
done
case "$runs" in
    all|short) ;;
    *) fail "--runs takes all or short" ;;
esac
cd "$root"

for tool in git patch python3 verilator make timeout; do
    command -v $tool > /dev/null || fail "$tool not found"
done
verilator --version | grep -q "^Verilator 5\." || fail "Verilator 5 not found"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT not set"

# self-test on a copy of the RTL with the wrong enable
if [ "$self_test" = 1 ]; then
    copy=$out/self_test/src
    rm -rf "$out/self_test"
    mkdir -p "$copy"
    cp -r "$rtl" "$copy/rtl"
    if ! patch -p1 -s -d "$copy" < tests/lockstep/faults/wrong_enable.patch; then
        echo "SELF-TEST FAIL: wrong_enable.patch does not apply to $rtl"
        exit 1
    fi
    sh scripts/lockstep.sh --rtl "$copy/rtl" --out "$out/self_test/run" --runs short > "$out/self_test/lockstep.log" 2>&1
    status=$?
    cat "$out/self_test/lockstep.log"
    if [ $status -eq 0 ] || [ "$(tail -n 1 "$out/self_test/lockstep.log")" != "LOCKSTEP FAIL" ] \
        || ! grep -q "LOCKSTEP MISMATCH" "$out/self_test/lockstep.log"; then
        echo "SELF-TEST FAIL: no mismatch was reported for the wrong enable"
        exit 1
    fi

    # a listed difference that does not occur
    printf 'test=workload 1000.000 rx_re listed for the self-test\n' > "$out/self_test/differences"
    sh scripts/lockstep.sh --rtl "$rtl" --out "$out/self_test/listed" --runs short \
        --differences "$out/self_test/differences" > "$out/self_test/listed.log" 2>&1
    status=$?
    cat "$out/self_test/listed.log"
    if [ $status -eq 0 ] || ! grep -q "^LOCKSTEP RUN test=workload: FAIL, listed to differ" "$out/self_test/listed.log"; then
        echo "SELF-TEST FAIL: a listed difference that did not occur passed"
        exit 1
    fi
    echo "SELF-TEST PASS: the wrong enable ends in LOCKSTEP FAIL on a mismatch, and an unmet listed difference fails"
    exit 0
fi

start=$(date +%s)
mkdir -p "$out"
rm -rf "$out/reference" "$out/ref" "$out/new" "$out/obj" "$out"/run.*
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# release 1.1: release 1.0's RTL at 338785e with its core reset patch
release=338785e
reference=$out/reference
mkdir -p "$reference"
git show "$release:eco/core_reset.patch" > "$out/core_reset.patch" || fail "no eco/core_reset.patch at $release"
patched=$(sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' "$out/core_reset.patch")
git archive "$release" design.json rtl $patched | tar -x -C "$reference" || fail "git archive of $release failed"
patch -p1 -s -d "$reference" < "$out/core_reset.patch" || fail "core_reset.patch does not apply at $release"

# file lists, bench and runs from design.json
files_of() {
    python3 -c "import json, sys; print(' '.join(sys.argv[2] + f[3:] for f in json.load(open(sys.argv[1]))['files']))" "$1" "$2"
}
ref_files=$(files_of "$reference/design.json" "$reference/rtl") || fail "design.json at $release not read"
new_files=$(files_of design.json "$rtl") || fail "design.json not read"
for file in $ref_files $new_files; do
    [ -f "$file" ] || fail "missing $file"
done
settings=$(python3 - <<'PY'
import json

design = json.load(open("design.json"))
bench = design["bench"]
print("bench_top=" + bench["top"])
print("bench_files='" + " ".join(bench["files"]) + "'")
print("timescale=" + bench.get("timescale", "1ns/1ps"))
print("defines='" + " ".join("-D" + name for name in [*design.get("defines", []), *bench.get("defines", [])]) + "'")
print("macros='" + " ".join(design["macros"]) + "'")
print("period=" + str(design["clocks"][0]["period_ns"]))
PY
) || fail "design.json not read"
eval "$settings"
python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))" > "$out/plusargs.all" || fail "design.json not read"
if [ "$runs" = short ]; then
    printf '%s\n' "+test=workload" "+test=reset_alone" "+test=reset_min" "+test=reset_min +seed=2" > "$out/plusargs"
    while read -r args; do
        grep -qxF -- "$args" "$out/plusargs.all" || fail "$args is not a run of design.json"
    done < "$out/plusargs"
else
    cp "$out/plusargs.all" "$out/plusargs"
fi

# both designs with their modules prefixed, and their ports side by side
python3 tests/lockstep/prefix.py --prefix ref_ --out "$out/ref" $ref_files || fail "renaming of release 1.1 failed"
python3 tests/lockstep/prefix.py --prefix new_ --out "$out/new" $new_files || fail "renaming of the new RTL failed"
python3 tests/lockstep/prefix.py --ports "$out/ref/unukalhai.sv" "$out/new/unukalhai.sv" tests/lockstep/unukalhai.sv || fail "ports differ"
ref_sources=""
for file in $ref_files; do
    ref_sources="$ref_sources $out/ref/$(basename "$file")"
done
new_sources=""
for file in $new_files; do
    new_sources="$new_sources $out/new/$(basename "$file")"
done

# kit models as they lie
# The clock gate's cell model is built on UDP tables, which Verilator 5.046 reads and 5.032 does not.
models="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
models="$models $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
models="$models $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for macro in $macros; do
    models="$models $kit/sg13g2_sram/verilog/$macro.v"
done
for file in $models; do
    [ -f "$file" ] || fail "missing kit model $file"
done

# build
# A module defined twice would let one design run the other's copy, so MODDUP stops the build.
echo "building $out/obj/lockstep"
verilator --binary --timing --timescale "$timescale" -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -Werror-MODDUP -Werror-PINNOTFOUND --x-initial unique --x-assign unique $defines \
    -j 2 --build-jobs 2 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
    --Mdir "$out/obj" --top-module "$bench_top" -o lockstep \
    $models $ref_sources $new_sources tests/lockstep/unukalhai.sv $bench_files \
    > "$out/build.log" 2>&1 || fail "build failed, see $out/build.log: $(grep -m 1 '^%Error' "$out/build.log")"
[ -x "$out/obj/lockstep" ] || fail "no program in $out/obj, see $out/build.log"
built=$(date +%s)
echo "built in $((built - start)) s"

# runs, two at a time from the project's root
run_list() {
    while read -r args; do
        name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
        began=$(date +%s)
        timeout 600 "$out/obj/lockstep" +verilator+seed+1 $args "+period_ns=$period" > "$out/run.$name.log" 2>&1
        echo $? > "$out/run.$name.status"
        echo $(($(date +%s) - began)) > "$out/run.$name.seconds"
    done
}
awk 'NR % 2 == 1' "$out/plusargs" | run_list &
first=$!
awk 'NR % 2 == 0' "$out/plusargs" | run_list &
second=$!
wait $first $second
finished=$(date +%s)

# verdict of each run: the comparison and the bench
# A run listed in tests/lockstep/differences must first differ exactly at the listed time on the
# listed ports; after that the two designs have diverged and nothing more is compared.
[ -f "$differences" ] || fail "missing $differences"
verdict=PASS
while read -r args; do
    name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
    log=$out/run.$name.log
    status=$(cat "$out/run.$name.status" 2> /dev/null || echo missing)
    seconds=$(cat "$out/run.$name.seconds" 2> /dev/null || echo 0)
    counts=$(sed -n 's/^LOCKSTEP SAMPLES \([0-9]*\) MISMATCHES \([0-9]*\)$/\1 \2/p' "$log" | tail -n 1)
    bench=$(grep "^BENCH \(PASS\|FAIL\)" "$log" | tail -n 1)
    mismatch=$(grep -m 1 "^LOCKSTEP MISMATCH" "$log")
    listed=$(awk -v run="$name" '$1 == run { print $2, $3 }' "$differences")
    first=""
    if [ -n "$mismatch" ]; then
        at=$(echo "$mismatch" | sed -n 's/.* at \([0-9.]*\) ns$/\1/p')
        ports=$(grep "^LOCKSTEP MISMATCH .* at $at ns$" "$log" | sed 's/^LOCKSTEP MISMATCH \([^:]*\):.*/\1/' | sort | paste -sd, -)
        first="$at $ports"
    fi
    if [ "$status" = 124 ] && [ -z "$first" ]; then
        result="FAIL, no verdict after 600 s"
    elif [ -n "$listed" ]; then
        if [ "$first" = "$listed" ]; then
            result="PASS, differs as listed from $listed ns on, equal before"
        elif [ -z "$first" ]; then
            result="FAIL, listed to differ at $listed but no output differed"
        else
            result="FAIL, listed to differ at $listed but first differed at $first"
        fi
    elif [ -n "$mismatch" ]; then
        result="FAIL, $mismatch"
    elif [ "$bench" != "BENCH PASS" ] || grep -q "BENCH FAIL\|%Error\|%Fatal" "$log" || [ "$status" != 0 ]; then
        result="FAIL, bench: $(grep -m 1 "BENCH FAIL\|%Error\|%Fatal" "$log" || echo "exit $status, last verdict '$bench'")"
    elif [ -z "$counts" ] || [ "${counts% *}" = 0 ]; then
        result="FAIL, no comparison counted, see $log"
    elif [ "${counts#* }" != 0 ]; then
        result="FAIL, ${counts#* } mismatches"
    else
        result="PASS, ${counts% *} samples equal, $bench"
    fi
    case "$result" in
        PASS*) ;;
        *) verdict=FAIL ;;
    esac
    echo "LOCKSTEP RUN $name: $result (${seconds} s)"
done < "$out/plusargs"
echo "build $((built - start)) s, runs $((finished - built)) s, total $((finished - start)) s"
echo "LOCKSTEP $verdict"
[ "$verdict" = PASS ]
