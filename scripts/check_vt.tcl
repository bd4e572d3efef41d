# lirone_pri Vt mix and utilization check

source flow/common.tcl
set final_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "[file join [file dirname $stage_dir] final lirone_pri.odb]"}]
set slvt_limit 28.0
set utilization_limit $::env(MAX_UTILIZATION)
if {![file exists $final_db]} {
  error "missing $final_db"
}
puts "Database: $final_db"
read_db $final_db
set block [ord::get_db_block]
set um2 [expr {double([dbu]) * [dbu]}]

# Count the cells by Vt, leaving out fill and decap; taps count in area only
set cells 0
set slvt 0
set lvt 0
set other 0
set slvt_registers 0
set slvt_clock_cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / $um2}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* $name]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
    if {[regexp {^(SDF|DFF|ICG)} $name]} {
      incr slvt_registers
    }
    if {[regexp {^clk} [$inst getName]]} {
      incr slvt_clock_cells
    }
  } elseif {[string match *_ASAP7_75t_L $name]} {
    incr lvt
  } else {
    incr other
  }
}
if {!$cells} {
  error "no standard cells in $final_db"
}
set share [expr {100.0 * $slvt / $cells}]
set core [$block getCoreArea]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ([$core dx] * [$core dy] / $um2)}]
puts [format "Cells %d: LVT %d, SLVT %d (%.2f %%, limit %.1f %%), other %d" $cells $lvt $slvt $share $slvt_limit $other]
puts "SLVT registers and clock gates: $slvt_registers; SLVT clock-tree buffers: $slvt_clock_cells"
puts [format "Utilization %.2f %% (cells and taps %.1f um2, macros %.1f um2), limit %.1f %%" \
  $utilization $cell_area $macro_area $utilization_limit]

set failures 0
if {$share > $slvt_limit} {
  puts [format "FAIL: SLVT share %.2f %% is over %.1f %%" $share $slvt_limit]
  incr failures
}
if {$other} {
  puts "FAIL: $other cells are neither LVT nor SLVT"
  incr failures
}
if {$utilization > $utilization_limit} {
  puts [format "FAIL: utilization %.2f %% is over %.1f %%" $utilization $utilization_limit]
  incr failures
}
if {$failures} {
  exit 1
}
puts "PASS: Vt mix and utilization"
