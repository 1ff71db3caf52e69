#!/bin/sh
# Link a one-macro netlist against the run-time platform: the withdrawn
# 1024x64 must fail, an allowed 512x64 must link.
# Usage: flow/kit/test_withdrawn.sh [PLATFORM]   (default build/kit/ihp-sg13g2)
set -u

platform=${1:-build/kit/ihp-sg13g2}
work=$(dirname "$platform")/test
mkdir -p "$work"

link() {
  macro=$1
  cat > "$work/$macro.v" <<VERILOG
module holder (input clk);
  $macro u_memory (.A_CLK(clk));
endmodule
VERILOG
  cat > "$work/$macro.tcl" <<TCL
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [glob $platform/lef/RM_IHPSG13_*.lef] { read_lef \$lef }
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [glob $platform/lib/RM_IHPSG13_*_slow_1p08V_125C.lib] { read_liberty \$lib }
read_verilog $work/$macro.v
link_design holder
puts "linked [llength [[ord::get_db_block] getInsts]] instances"
exit 0
TCL
  openroad -no_init -no_splash -exit -threads 1 "$work/$macro.tcl" > "$work/$macro.log" 2>&1
}

status=0

if link RM_IHPSG13_1P_1024x64_c2_bm_bist && grep -q '^linked' "$work/RM_IHPSG13_1P_1024x64_c2_bm_bist.log"; then
  echo "FAIL: withdrawn RM_IHPSG13_1P_1024x64_c2_bm_bist linked"
  status=1
else
  echo "pass: withdrawn RM_IHPSG13_1P_1024x64_c2_bm_bist does not link"
  grep -m1 -i 'error' "$work/RM_IHPSG13_1P_1024x64_c2_bm_bist.log"
fi

if link RM_IHPSG13_1P_512x64_c2_bm_bist && grep -q '^linked' "$work/RM_IHPSG13_1P_512x64_c2_bm_bist.log"; then
  echo "pass: RM_IHPSG13_1P_512x64_c2_bm_bist links"
else
  echo "FAIL: allowed RM_IHPSG13_1P_512x64_c2_bm_bist does not link"
  tail -3 "$work/RM_IHPSG13_1P_512x64_c2_bm_bist.log"
  status=1
fi

exit $status
