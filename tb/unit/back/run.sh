#!/bin/sh
# builds the back-end unit bench, the single-port wrapper's bench and the block's previous-tone bench
# in build/back and runs every case; exit status 1 on any miss
set -u
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/back/unit}
RTL=${RTL:-rtl}
LIB=$PDK_ROOT/ihp-sg13g2/libs.ref
TESTS=${*:-"workload gap faults stall bypass frozen reset ties"}

cd "$ROOT" || exit 1
python3 tb/unit/back/make_cases.py || exit 1
mkdir -p "$BUILD"
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
    --top-module back_end_tb --Mdir "$BUILD" -o back_end_tb \
    "$RTL/clock_gate.sv" "$RTL/sram_1p_ram.sv" "$RTL/tone_fifo.sv" "$RTL/twiddle_rom.sv" "$RTL/fft_engine.sv" \
    "$RTL/tx_intake.sv" "$RTL/echo_canceller.sv" "$RTL/window_port.sv" "$RTL/back_end.sv" \
    "$LIB/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
    "$LIB/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$LIB/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
    "$LIB/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$LIB/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$LIB/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    tb/unit/back/back_end_tb.sv > "$BUILD/build.log" 2>&1 || { tail -20 "$BUILD/build.log"; exit 1; }

status=0
for test in $TESTS; do
    "$BUILD/back_end_tb" +verilator+quiet +test="$test" > "$BUILD/$test.log" 2>&1
    last=$(grep -E "^BENCH (PASS|FAIL)" "$BUILD/$test.log" | tail -n 1)
    grep -E "FIGURE|BENCH MISS" "$BUILD/$test.log" | head -8 | sed "s/^/$test: /"
    echo "$test: $last"
    [ "$last" = "BENCH PASS" ] || status=1
done

# the single-port wrapper alone, once for each macro size
for size in 64x64 256x64 512x64 512x32; do
    words=${size%x*}
    width=${size#*x}
    verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
        --top-module sram_1p_ram_tb -GWORDS="$words" -GWIDTH="$width" --Mdir "$BUILD/sram_$size" -o sram_1p_ram_tb \
        "$RTL/clock_gate.sv" "$RTL/sram_1p_ram.sv" \
        "$LIB/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
        "$LIB/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
        "$LIB/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
        "$LIB/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
        "$LIB/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        "$LIB/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$LIB/sg13g2_stdcell/verilog/sg13g2_udp.v" \
        tb/unit/back/sram_1p_ram_tb.sv > "$BUILD/sram_$size.build.log" 2>&1 || { tail -20 "$BUILD/sram_$size.build.log"; exit 1; }
    for test in random reset; do
        "$BUILD/sram_$size/sram_1p_ram_tb" +verilator+quiet +test="$test" > "$BUILD/sram_${size}_$test.log" 2>&1
        last=$(grep -E "^BENCH (PASS|FAIL)" "$BUILD/sram_${size}_$test.log" | tail -n 1)
        grep -E "BENCH MISS" "$BUILD/sram_${size}_$test.log" | head -8 | sed "s/^/sram $size $test: /"
        echo "sram $size $test: $last"
        [ "$last" = "BENCH PASS" ] || status=1
    done
done

# the whole block, for the previous tones after a gap in a line's service and after a converter reset
files=$(python3 -c "import json, sys; print(' '.join(sys.argv[1] + f[3:] for f in json.load(open('design.json'))['files']))" "$RTL") || exit 1
models="$LIB/sg13g2_stdcell/verilog/sg13g2_udp.v $LIB/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
models="$models $LIB/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
models="$models $LIB/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for macro in $(python3 -c "import json; print(' '.join(json.load(open('design.json'))['macros']))"); do
    models="$models $LIB/sg13g2_sram/verilog/$macro.v"
done
verilator --binary --timing --timescale 1ns/1ps -j 3 --build-jobs 3 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-ZERODLY +define+FUNCTIONAL -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
    --top-module previous_tones_tb --Mdir "$BUILD/previous_tones" -o previous_tones_tb \
    $models $files tb/sample_source.sv tb/axi_lite_master.sv tb/unit/back/previous_tones_tb.sv \
    > "$BUILD/previous_tones.build.log" 2>&1 || { tail -20 "$BUILD/previous_tones.build.log"; exit 1; }
for test in ${TOP_TESTS:-gap converter_reset}; do
    "$BUILD/previous_tones/previous_tones_tb" +verilator+quiet +test="$test" > "$BUILD/previous_tones_$test.log" 2>&1
    last=$(grep -E "^BENCH (PASS|FAIL)" "$BUILD/previous_tones_$test.log" | tail -n 1)
    grep -E "FIGURE|BENCH MISS" "$BUILD/previous_tones_$test.log" | head -8 | sed "s/^/previous tones $test: /"
    echo "previous tones $test: $last"
    [ "$last" = "BENCH PASS" ] || status=1
done
exit $status
