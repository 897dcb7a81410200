#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/control/unit}
tests=${*:-"registers transfers windows counters trainer trainer_error reset_timing framing_reset write_at_reset read_at_reset mac gating"}
cell=tb/unit/front/sg13g2_slgcp_1.sv
gate=rtl/clock_gate.sv
units="rtl/axi_slave.sv rtl/register_file.sv rtl/window_bridge.sv rtl/status_counters.sv rtl/trainer_mac.sv rtl/tap_trainer.sv"
mac=rtl/trainer_mac.sv
options=""
seed=""
mkdir -p "$build"
cd "$root" || exit 1

# NETLIST=1 runs the submodules as Yosys reads them, from random initial values
if [ "${NETLIST:-0}" = 1 ]; then
    build=$build/netlist
    mkdir -p "$build"
    # the clock gate wrapper stays a black box, and its RTL and the cell's model are compiled beside the netlist
    printf 'module clock_gate (input clk, input enable, input test_enable, output gated_clk);\nendmodule\n' > "$build/gate_stub.v"
    yosys -q -l "$build/yosys.log" -p "read_slang --single-unit --ignore-assertions --empty-blackboxes -Irtl \
        --top axi_slave --top register_file --top window_bridge --top status_counters --top tap_trainer --top trainer_mac \
        $build/gate_stub.v rtl/sync_bit.sv $units; proc; opt_expr -mux_undef -mux_bool; opt_clean; pmuxtree; bwmuxmap; write_verilog -noattr $build/units.v" \
        > /dev/null 2>&1 || { tail -30 "$build/yosys.log"; echo "netlist failed"; exit 1; }
    units=$build/units.v
    mac=$units
    options="--x-initial unique --x-assign unique"
    seed="+verilator+rand+reset+2 +verilator+seed+1"
fi

verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style $options --top-module control_tb -Mdir "$build" \
    $cell rtl/sync_bit.sv rtl/reset_sync.sv $gate $units rtl/control.sv \
    tb/unit/control/control_tb.sv > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; echo "build failed"; exit 1; }
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style $options --top-module trainer_mac_tb -Mdir "$build/mac" \
    $mac tb/unit/control/trainer_mac_tb.sv > "$build/mac_build.log" 2>&1 || { tail -30 "$build/mac_build.log"; echo "build failed"; exit 1; }
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style $options --top-module gating_tb -Mdir "$build/gating" \
    $cell rtl/sync_bit.sv rtl/reset_sync.sv $gate $units rtl/control.sv \
    tb/unit/control/gating_tb.sv > "$build/gating_build.log" 2>&1 || { tail -30 "$build/gating_build.log"; echo "build failed"; exit 1; }

failed=0
for test in $tests; do
    if [ "$test" = mac ]; then
        "$build/mac/Vtrainer_mac_tb" $seed > "$build/$test.log" 2>&1
    elif [ "$test" = gating ]; then
        "$build/gating/Vgating_tb" $seed > "$build/$test.log" 2>&1
    else
        "$build/Vcontrol_tb" $seed +test="$test" > "$build/$test.log" 2>&1
    fi
    last=$(grep "^BENCH" "$build/$test.log" | tail -1)
    echo "$test: $last"
    if [ "$last" != "BENCH PASS" ]; then
        grep -m 10 ERROR "$build/$test.log"
        failed=1
    fi
done
exit $failed
