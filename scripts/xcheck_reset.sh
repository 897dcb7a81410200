#!/bin/bash
# usage: scripts/xcheck_reset.sh [rtl folder]
# the files of design.json are read from the folder (default rtl), so altered copies can stand in
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
rtl=${1:-rtl}
out=${XCHECK_OUT:-build/bench/xcheck}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"

for tool in yosys iverilog vvp python3; do
    command -v $tool > /dev/null || { echo "XCHECK FAIL: $tool not found"; exit 1; }
done

macros=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['macros']))")
files=$(python3 -c "import json, sys; print(' '.join(sys.argv[1] + f[3:] for f in json.load(open('design.json'))['files']))" "$rtl")
models=""
for macro in $macros; do
    models="$models $kit/sg13g2_sram/verilog/$macro.v"
done
models="$models $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
models="$models $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
models="$models $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"

# port-only copies of the kit models, so that the RTL reader takes macros and cells as black boxes
python3 - $models > "$out/stubs.v" <<'PY'
import re
import sys

for name in sys.argv[1:]:
    if "core_behavioral" in name or name.endswith("_udp.v"):
        continue
    text = re.sub(r"/\*.*?\*/", "", re.sub(r"//.*", "", open(name).read()), flags=re.S)
    for module in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        print(f"module {module.group(1)} ({module.group(2).strip()});")
        for declaration in re.findall(r"^\s*((?:input|output|inout)\b[^;]*;)", module.group(3), re.M):
            print(f"    {declaration.strip()}")
        print("endmodule")
PY

# the RTL as Yosys reads it, written out as plain Verilog that Icarus can run in four states
yosys -q -l "$out/yosys.log" -p "read_slang $out/stubs.v $files --top unukalhai --empty-blackboxes; hierarchy -top unukalhai; proc; bmuxmap; demuxmap; bwmuxmap; opt_clean; write_verilog -noattr $out/unukalhai_rtl.v"

iverilog -g2012 -DFUNCTIONAL -o "$out/sim" -s xcheck_reset_tb tb/xcheck_reset_tb.sv "$out/unukalhai_rtl.v" $models 2> "$out/iverilog.log" || { grep -v "sorry: ifnone" "$out/iverilog.log"; echo "XCHECK FAIL: iverilog"; exit 1; }
timeout 600 vvp -n "$out/sim" | tee "$out/sim.log"
grep -qx "XCHECK PASS" "$out/sim.log"

# in test mode each reset pin reaches its domain's resets with no clock edge in between
iverilog -g2012 -DFUNCTIONAL -o "$out/test_mode" -s test_mode_reset_tb tb/test_mode_reset_tb.sv "$out/unukalhai_rtl.v" $models 2> "$out/iverilog_test_mode.log" || { grep -v "sorry: ifnone" "$out/iverilog_test_mode.log"; echo "XCHECK FAIL: iverilog"; exit 1; }
timeout 600 vvp -n "$out/test_mode" | tee "$out/test_mode.log"
grep -qx "TEST MODE RESET PASS" "$out/test_mode.log"
