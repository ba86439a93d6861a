# List placed instance boxes of ime for the layout picture

set out $::env(IME_OUT)
read_db $out/6_dpl.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set file [open $out/boxes.txt w]

# Write the die and notch corner first
set die [$block getDieArea]
set notch_x [[odb::dbStringProperty_find $block ime_notch_x] getValue]
set notch_y [[odb::dbStringProperty_find $block ime_notch_y] getValue]
puts $file "die [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}] $notch_x $notch_y"

# Write one line per instance: name, class and box in um
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set class [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
  puts $file [format "%s %s %.3f %.3f %.3f %.3f" [$inst getName] $class \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $file
