#!/bin/bash
# Usage: tests/x_after_reset/run.sh [design root]
# Runs the RTL of design.json in Icarus from an all-X start through both resets.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
design=$(cd "${1:-$root}" && pwd)
out=$root/build/tb/x_after_reset
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"
rm -f "$out/rtl_elab.v" "$out/sim.vvp" "$out/sim.log"

# Icarus does not read the SystemVerilog of the lane and the sequencer, so the
# RTL is elaborated by the synthesis front end with processes only, no optimization.
files=$(cd "$design" && python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") || exit 1
cd "$design"
yosys -q -l "$out/elab.log" -p "
  read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
  read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
  read_slang $files --top westerly_trs
  hierarchy -top westerly_trs
  proc
  write_verilog -noattr $out/rtl_elab.v"
if [ $? -ne 0 ] || [ ! -s "$out/rtl_elab.v" ]; then
  tail -20 "$out/elab.log"
  echo "X CHECK FAIL: the RTL does not elaborate"
  exit 1
fi

iverilog -g2012 -DFUNCTIONAL -o "$out/sim.vvp" -s x_after_reset_tb \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$out/rtl_elab.v" "$root/tests/x_after_reset/x_after_reset_tb.v" > "$out/compile.log" 2>&1
if [ $? -ne 0 ]; then
  grep -v "ifnone" "$out/compile.log" | head -20
  echo "X CHECK FAIL: the design does not compile in Icarus"
  exit 1
fi

vvp -n "$out/sim.vvp" > "$out/sim.log" 2>&1
grep "X CHECK" "$out/sim.log"
if grep -q "X CHECK FAIL" "$out/sim.log" || ! grep -q "X CHECK PASS" "$out/sim.log"; then
  tail -5 "$out/sim.log"
  exit 1
fi
exit 0
