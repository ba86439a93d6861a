# Registers on port paths of ime

# Find the register pins on port paths
# Every path from a clocked input to a register and from a register to a
# clocked output counts, scan_in and scan_out included. Paths from rst_n
# carry no input delay and are left out.
proc port_path_pins {} {
  set pins {}
  foreach {direction ports} [list -from [all_inputs -no_clocks] -to [all_outputs]] {
    foreach path [find_timing_paths $direction $ports -path_delay max -group_path_count 1000000 \
        -endpoint_path_count 1000 -unique_paths_to_endpoint] {
      if {$direction eq "-from"} {
        if {[get_property $path startpoint_clock] eq "NULL"} continue
        set pin [get_property $path endpoint]
      } else {
        if {[get_property $path endpoint_clock] eq "NULL"} continue
        set pin [get_property $path startpoint]
      }
      if {![get_property $pin is_port]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}
