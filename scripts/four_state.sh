#!/bin/bash
# Four-state check of the RTL outputs after reset

set -o pipefail
work=${1:-build/ime/four_state}
cycles=${CYCLES:-2000}
rtl=${RTL:-$(ls rtl/*.v)}
fail() {
  echo "FOUR STATE FAIL: $*"
  exit 1
}
command -v iverilog >/dev/null || fail "iverilog not found"
mkdir -p "$work"

# Model the clock gate
# The RTL wrapper instantiates the ASAP7 ICG, which has no Liberty function.
cat > "$work/clock_gate.v" <<'MODEL'
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
MODEL

# Compile
echo "Compiling the RTL with Icarus"
iverilog -g2012 -o "$work/xcheck.vvp" -s ime_xcheck \
  $rtl tb/fakeram7_64x256.v "$work/clock_gate.v" tb/ime_xcheck.sv \
  > "$work/compile.log" 2>&1 || { cat "$work/compile.log"; fail "compile"; }

# Run
echo "Simulating $cycles cycles after reset"
vvp -n "$work/xcheck.vvp" +cycles="$cycles" > "$work/xcheck.log" || fail "simulation stopped"
grep -v "^ERROR\|^ *Time:" "$work/xcheck.log"

# Judge assertions after the resets only
# While rst_n has not yet passed its synchronizer, the core reset is unknown,
# and so is the SRAM wrappers' assertion.
early=$(sed -n '/^Watching outputs/q;p' "$work/xcheck.log" | grep -c "^ERROR")
late=$(sed -n '/^Watching outputs/,$p' "$work/xcheck.log" | grep -c "^ERROR")
echo "Assertions failed: $early before the resets ended (not judged), $late after"
[ "$late" -eq 0 ] || fail "an assertion failed after reset, see $work/xcheck.log"
grep -q "^No output unknown after reset" "$work/xcheck.log" || fail "see $work/xcheck.log"
echo "FOUR STATE PASS"
