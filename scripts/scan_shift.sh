#!/bin/bash
# Scan shift simulation of the final netlist

set -o pipefail
database=${1:-build/ime/11_final.odb}
work=${2:-build/ime/scan_shift}
# An optional third argument names a file of 'chain length' lines, which
# an ECO that adds scan flops writes; each clk chain must then have its
# stated length instead of the even split.
lengths=${3:-}
threads=${THREADS:-4}
fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}
[ -f "$database" ] || fail "no database $database"
[ -n "$FLOW_HOME" ] || fail "FLOW_HOME is not set"
for tool in openroad yosys verilator; do
  command -v $tool >/dev/null || fail "$tool not found"
done
mkdir -p "$work"
scripts=$(dirname "$0")
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# Write the netlist and count the scan flops
echo "Writing the netlist of $database"
IME_CHECK_DB=$database IME_CHECK_WORK=$work IME_OUT=$work \
  openroad -no_init -no_splash -exit -threads "$threads" -log "$work/netlist.log" "$scripts/scan_shift.tcl" \
  >/dev/null || fail "netlist step, see $work/netlist.log"
grep "^Scan flops" "$work/netlist.log"
read -r clk_flops hclk_flops < "$work/scan_flops.txt" || fail "no scan flop count"

# Model the clock gates
# Liberty gives no function for an integrated clock gate, so each ICG
# master of the netlist gets a latch and an AND here.
: > "$work/clock_gates.v"
for master in $(grep -o '\bICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]*' "$work/ime_final.v" | sort -u); do
  echo "Modelling $master"
  cat >> "$work/clock_gates.v" <<EOF
module $master (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
EOF
done

# Build cell models from Liberty
# The functions of every flavour are read at the slow corner; unused cells
# are dropped by hierarchy.
echo "Building cell models with yosys"
libraries=""
for vt in LVT RVT SLVT; do
  for file in "$lib_dir"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_*.lib.gz "$lib_dir"/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib; do
    [ -f "$file" ] || fail "no Liberty file $file"
    libraries="$libraries read_liberty -ignore_miss_func $file;"
  done
done
yosys -q -l "$work/models.log" -p "$libraries
  read_verilog -sv -lib $work/clock_gates.v;
  read_verilog -lib tb/fakeram7_64x256.v;
  read_verilog $work/ime_final.v;
  hierarchy -check -top ime;
  write_verilog -noattr $work/ime_sim.v" >/dev/null || fail "yosys, see $work/models.log"

# Compile with Verilator
# The dataflow optimizer and C++ optimization are turned off, which cuts the
# build from five minutes to two. The simulation itself takes a second.
echo "Compiling with Verilator"
verilator --binary --timing -j "$threads" -fno-dfg -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  -CFLAGS -O0 --top-module scan_shift_tb -Mdir "$work/obj" -o scan_shift \
  "$work/ime_sim.v" "$work/clock_gates.v" tb/fakeram7_64x256.v "$scripts/scan_shift_tb.sv" \
  > "$work/verilator.log" 2>&1 || fail "verilator, see $work/verilator.log"

# Shift
echo "Simulating"
stated=()
if [ -n "$lengths" ]; then
  [ -s "$lengths" ] || fail "no chain lengths in $lengths"
  while read -r chain length; do
    [[ "$chain" =~ ^[0-9]+$ && "$length" =~ ^[0-9]+$ ]] || fail "unread line of $lengths: $chain $length"
    [ "$chain" -lt 15 ] && stated+=("+length_$chain=$length")
  done < "$lengths"
  echo "Stated lengths: ${stated[*]}"
fi
"$work/obj/scan_shift" +clk_flops="$clk_flops" +hclk_flops="$hclk_flops" "${stated[@]}" | tee "$work/shift.log" \
  || fail "simulation stopped"
grep -q "^Every chain shifts as expected" "$work/shift.log" || fail "see $work/shift.log"
echo "SCAN SHIFT PASS"
