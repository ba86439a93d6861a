# Netlist and scan flop count for the shift simulation

source [file dirname [info script]]/../flow/platform.tcl
set database $::env(IME_CHECK_DB)
set work $::env(IME_CHECK_WORK)
file mkdir $work

puts "Reading $database"
read_db $database
set block [ord::get_db_block]

# Find the clock port behind a clock pin
# The trace passes the tree's buffers and inverters and the clock gates.
proc clock_port {net} {
  global clock_of
  set start $net
  while {$net ne "NULL"} {
    if {[info exists clock_of([$net getName])]} {
      set clock_of([$start getName]) $clock_of([$net getName])
      return $clock_of([$net getName])
    }
    foreach bterm [$net getBTerms] {
      set clock_of([$start getName]) [$bterm getName]
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# Count the scan flops on each clock
set counts {clk 0 hclk 0}
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[llength [lsearch -all -inline -not [lmap m [$master getMTerms] {$m getSigType}] {[PG]*}]] == 0} {
    dict set physical [$master getName] 1
    continue
  }
  if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port ni {clk hclk}} {
    puts "scan flop [$inst getName] has no clock from clk or hclk ($port)"
    exit 1
  }
  dict incr counts $port
}
puts "Scan flops: [dict get $counts clk] on clk, [dict get $counts hclk] on hclk"
set file [open $work/scan_flops.txt w]
puts $file "[dict get $counts clk] [dict get $counts hclk]"
close $file

# Write the netlist without taps and fill
puts "Writing $work/ime_final.v without [dict keys $physical]"
write_verilog -remove_cells [dict keys $physical] $work/ime_final.v
