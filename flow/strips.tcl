# Pin clusters by strip of ime

# The SRAM columns split the west arm into the strips WA, S1, WB, S2 and C,
# and the south arm lies east of them. Wires between strips cross an SRAM
# column on M6 or M7 only, so the clock leaves and the scan enable tree
# group their pins within a strip first.

# Strip boundaries in x, from the SRAM columns' edges
proc strip_edges {} {
  global block sram_master
  set edges {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set box [$inst getBBox]
    lappend edges [$box xMin] [$box xMax]
  }
  return [lsort -integer -unique $edges]
}

# Index of the strip that holds x
proc strip_of {x edges} {
  set index 0
  foreach edge $edges {
    if {$x >= $edge} {
      incr index
    }
  }
  return $index
}

# Halve a cluster of {x y iterm} along its longer side until it fits
proc halve {items size span} {
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 0]
    lappend ys [lindex $item 1]
  }
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $size && $dx + $dy <= $span} {
    return [list $items]
  }
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [halve [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [halve [lrange $sorted $half end] $size $span]]
}

# Part cell pins into clusters by strip
# A cluster holds at most size pins within span_um um (half perimeter).
proc clusters_of {iterms size span_um} {
  global block
  set edges [strip_edges]
  set span [expr {$span_um * [$block getDbUnitsPerMicron]}]
  set by_strip {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    dict lappend by_strip [strip_of $x $edges] [list $x $y $iterm]
  }
  set clusters {}
  dict for {strip items} $by_strip {
    foreach cluster [halve $items $size $span] {
      set pins {}
      foreach item $cluster {
        lappend pins [lindex $item 2]
      }
      lappend clusters $pins
    }
  }
  return $clusters
}
