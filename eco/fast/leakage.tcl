# Cell leakage of the speed grade's rounds

# Mean leakage of each cell over its states at a corner, in pW
proc leakage_table {corner flavours} {
  set table {}
  foreach lib [liberty_files $corner $flavours] {
    if {[string match *.gz $lib]} {
      set text [exec zcat $lib]
    } else {
      set file [open $lib]
      set text [read $file]
      close $file
    }
    set cell ""
    set in_group 0
    foreach line [split $text \n] {
      if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} {
        set cell $name
      } elseif {[regexp {^\s*leakage_power\s*\(\s*\)} $line]} {
        set in_group 1
      } elseif {$in_group && [regexp {^\s*value\s*:\s*([-0-9.eE+]+)} $line -> value]} {
        set in_group 0
        if {$value > 0} {
          dict lappend table $cell $value
        }
      }
    }
  }
  set means {}
  dict for {cell values} $table {
    dict set means $cell [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}
