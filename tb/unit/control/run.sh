#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/control/unit}
tests=${*:-"registers transfers windows counters trainer trainer_error mac"}
mkdir -p "$build"
cd "$root" || exit 1
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module control_tb -Mdir "$build" \
    rtl/sync_bit.sv rtl/reset_sync.sv rtl/axi_slave.sv rtl/register_file.sv rtl/window_bridge.sv \
    rtl/status_counters.sv rtl/trainer_mac.sv rtl/tap_trainer.sv rtl/control.sv \
    tb/unit/control/control_tb.sv > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; echo "build failed"; exit 1; }
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module trainer_mac_tb -Mdir "$build/mac" \
    rtl/trainer_mac.sv tb/unit/control/trainer_mac_tb.sv > "$build/mac_build.log" 2>&1 || { tail -30 "$build/mac_build.log"; echo "build failed"; exit 1; }
failed=0
for test in $tests; do
    if [ "$test" = mac ]; then
        "$build/mac/Vtrainer_mac_tb" > "$build/$test.log" 2>&1
    else
        "$build/Vcontrol_tb" +test="$test" > "$build/$test.log" 2>&1
    fi
    last=$(grep "^BENCH" "$build/$test.log" | tail -1)
    echo "$test: $last"
    if [ "$last" != "BENCH PASS" ]; then
        grep -m 10 ERROR "$build/$test.log"
        failed=1
    fi
done
exit $failed
