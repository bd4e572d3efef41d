# Shapes for the picture of the ECO's area: cells and the wiring of the routed nets
# Run from the ECO's root as: ECO_IMAGE_OUT=FILE openroad -no_init -exit scripts/eco_image.tcl
# with ECO_IMAGE_START (release 1.0's database), ECO_IMAGE_FINAL (the ECO's) and ECO_IMAGE_NETS
# (the routed nets' lists, separated by spaces).

source flow/common.tcl
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(ECO_IMAGE_START)
set start_block [[$start_db getChip] getBlock]
read_db $::env(ECO_IMAGE_FINAL)
set block [ord::get_db_block]
set out [open $::env(ECO_IMAGE_OUT) w]

# The area: the new cells' extent, with 4 um round it
set margin [expr {4 * [dbu]}]
set new {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [$start_block findInst [$inst getName]] eq "NULL"} {
    lappend new $inst
  }
}
if {![llength $new]} {
  error "no new cell in $::env(ECO_IMAGE_FINAL)"
}
set box [[lindex $new 0] getBBox]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
foreach inst $new {
  set box [$inst getBBox]
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}
lassign [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] x0 y0 x1 y1
puts $out "area $x0 $y0 $x1 $y1 [dbu]"

# Cells in the area, fill and taps aside
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type ne "CORE" && $type ne "BLOCK"} continue
  set box [$inst getBBox]
  if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
  set kind [expr {[$start_block findInst [$inst getName]] eq "NULL" ? "new" : "old"}]
  puts $out "cell $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Wiring of the routed nets, as path segments
set routed 0
foreach file [split $::env(ECO_IMAGE_NETS)] {
  if {$file eq ""} continue
  foreach name [split [string trim [exec cat $file]] "\n"] {
    # The fill stage renames a net that bears a cell's name with the suffix _net
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet ${name}_net]
    }
    if {$net eq "NULL"} {
      error "routed net $name is not in the final database"
    }
    if {[$net getWire] eq "NULL"} continue
    incr routed
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin [$net getWire]
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} continue
        set rect [$shape getBox]
        puts $out "wire [[$shape getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
      }
    }
  }
}
close $out
puts "ECO picture: [llength $new] new cells, $routed routed nets"
