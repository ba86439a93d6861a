# Buffer tree of scan_en, planned by strip

# scan_en reaches the test enable of every scan flop and clock gate, about
# 14,500 pins over the whole L. The placement stage's repair buffered it as
# it found it, and in run route-3 one of its buffers still drove 16 pins
# over 103 um (325 ps of slew at SS, against 320). Here that buffering is
# taken out and a tree is built from the floorplan: a buffer at the pin, one
# buffer for each strip at the centre of its loads, cluster buffers, and
# leaf buffers beside their pins. The pins are parted as the clock's leaves
# are (strip first, then halves along the longer side). scan_en is constant
# in every sign-off mode, so the tree is held to slew, not to delay.
set scan_leaf_size 32
set scan_leaf_span 40.0
set scan_cluster_size 12
set scan_cluster_span 80.0
set scan_leaf_buffer BUFx4_ASAP7_75t_L
set scan_cluster_buffer BUFx12_ASAP7_75t_L
set scan_strip_buffer BUFx16f_ASAP7_75t_L

# Take out the buffers between the port and the pins
# Returns the pins that the buffers drove, now on the port's net.
proc unbuffer_port {port_name} {
  global block
  set port_net [[$block findBTerm $port_name] getNet]
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach iterm [$port_net getITerms] {
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set out [[$inst findITerm Y] getNet]
      $iterm disconnect
      if {$out ne "NULL"} {
        foreach load [$out getITerms] {
          if {[$load getInst] eq $inst} continue
          $load disconnect
          $load connect $port_net
        }
        odb::dbNet_destroy $out
      }
      odb::dbInst_destroy $inst
      incr removed
      set changed 1
    }
  }
  set pins [$port_net getITerms]
  puts "$port_name: $removed buffers taken out, [llength $pins] pins"
  return $pins
}

# Build one level: each cluster of pins gets a buffer at its centre
proc buffer_level {pins master_name size span name} {
  global block
  set master [[ord::get_db] findMaster $master_name]
  set port_net [[lindex $pins 0] getNet]
  set inputs {}
  set index 0
  foreach cluster [clusters_of $pins $size $span] {
    set inst [drive_from_centre $master ${name}_$index ${name}_net_$index $cluster [list A $port_net] Y SIGNAL]
    lappend inputs [$inst findITerm A]
    incr index
  }
  puts "  $name: $index buffers"
  return $inputs
}

set scan_pins [unbuffer_port scan_en]
set leaf_inputs [buffer_level $scan_pins $scan_leaf_buffer $scan_leaf_size $scan_leaf_span scan_en_leaf]
set cluster_inputs [buffer_level $leaf_inputs $scan_cluster_buffer $scan_cluster_size $scan_cluster_span scan_en_cluster]
set strip_inputs [buffer_level $cluster_inputs $scan_strip_buffer 1000 1000.0 scan_en_strip]

# The buffer at the pin drives the strip buffers
set pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set scan_root [drive_from_centre [[ord::get_db] findMaster $scan_strip_buffer] scan_en_pin scan_en_root \
  $strip_inputs [list A [[$block findBTerm scan_en] getNet]] Y SIGNAL]
$scan_root setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [$pin_box yMax]
