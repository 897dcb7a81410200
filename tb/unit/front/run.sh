#!/bin/sh
# front-end unit bench: cases from the models, then one Verilator build per LANES
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/front/bench
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"
cd "$root"

python3 tb/unit/front/make_cases.py

sources="tb/unit/front/sg13g2_slgcp_1.sv
$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v
$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
rtl/sync_bit.sv rtl/reset_sync.sv rtl/clock_gate.sv rtl/sram_1p_ram.sv rtl/ring_ram.sv
rtl/intake.sv rtl/round_counter.sv rtl/line_scheduler.sv rtl/mac_lane.sv rtl/equalizer.sv
rtl/ring_port.sv rtl/tap_arbiter.sv rtl/front_end.sv
tb/unit/front/front_tb.sv tb/unit/front/gate_check.sv"

status=0
for lanes in ${LANES_LIST:-4 5 6}; do
    verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
        --top-module front_tb -GLANES="$lanes" --Mdir "$build/lanes_$lanes" -o front_tb $sources \
        > "$build/lanes_$lanes.build.log" 2>&1 || { echo "build for LANES $lanes failed, see $build/lanes_$lanes.build.log"; exit 1; }
    if [ "$lanes" = 4 ]; then
        tests=${TESTS:-stream overrun framing adc_reset late_offset quiet_ring start_state pause_skip}
    else
        tests=${TESTS:-stream pause_skip}
    fi
    for test in $tests; do
        # start_state runs from random start values, one run for each seed
        seeds=0
        if [ "$test" = start_state ]; then
            seeds="1 2 3"
        fi
        for seed in $seeds; do
            name=$test
            start=""
            if [ "$seed" != 0 ]; then
                name="${test}_seed_$seed"
                start="+verilator+rand+reset+2 +verilator+seed+$seed"
            fi
            log=$build/lanes_${lanes}_$name.log
            timeout 300 "$build/lanes_$lanes/front_tb" +test="$test" $start > "$log" 2>&1 || true
            verdict=$(grep "^BENCH" "$log" | tail -n 1)
            echo "LANES $lanes $name: $verdict"
            case "$verdict" in
                "BENCH PASS") ;;
                *) status=1; grep -m 20 "MISS\|FAIL\|Error" "$log" || true ;;
            esac
        done
    done
done
exit $status
