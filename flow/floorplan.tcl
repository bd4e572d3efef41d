# lirone_pri floorplan

source flow/common.tcl

# Read the synthesized netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_corners
read_verilog $netlist
link_design lirone_pri
source $platform/setRC.tcl

# Count the synthesized cells
set um2 [expr {double([dbu]) * [dbu]}]
array set count {logic 0 flop 0 buffer 0 inverter 0 gate 0 tie 0 macro 0 slvt 0}
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / $um2}]
  if {[$master isBlock]} {
    incr count(macro)
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL $name]} {
    incr count(slvt)
  }
  switch -glob $name {
    DFF* - SDF* {incr count(flop)}
    ICG* {incr count(gate)}
    BUF* {incr count(buffer)}
    INV* {incr count(inverter)}
    TIE* {incr count(tie)}
    default {incr count(logic)}
  }
}
set cells [expr {$count(logic) + $count(flop) + $count(buffer) + $count(inverter) + $count(gate) + $count(tie)}]

set report [open $report_dir/synth.txt w]
puts $report "Synthesized netlist $netlist"
puts $report [format "cells            %6d" $cells]
puts $report [format "  logic          %6d" $count(logic)]
puts $report [format "  flops          %6d" $count(flop)]
puts $report [format "  buffers        %6d" $count(buffer)]
puts $report [format "  inverters      %6d" $count(inverter)]
puts $report [format "  clock gates    %6d" $count(gate)]
puts $report [format "  ties           %6d" $count(tie)]
puts $report [format "SLVT share       %6.1f %%" [expr {100.0 * $count(slvt) / $cells}]]
puts $report [format "cell area        %8.1f um2" $cell_area]
puts $report [format "macros           %6d, %.1f um2" $count(macro) $macro_area]
close $report
puts [exec cat $report_dir/synth.txt]

# Take the outline fixed at RTL freeze. It was sized once from the synthesized area for a
# 5:1 strip at 54% starting utilization (lirone-PRI specification, Sizes and margins), and
# a new synthesis must not move it.
set core_width [expr {$die_width - 2.0 * $core_margin}]
set core_height [expr {$die_height - 2.0 * $core_margin}]
puts [format "Die %.3f x %.3f um, core %.3f x %.3f um, %d rows, starting utilization %.1f %%" \
  $die_width $die_height $core_width $core_height [expr {int(round($core_height / 0.27))}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site asap7sc7p5t

# Make routing tracks
source $platform/openRoad/make_tracks.tcl

# Drop the synthesis buffers
set_dont_use $flow_dont_use
remove_buffers

write_db $stage_dir/2_1_floorplan.odb
