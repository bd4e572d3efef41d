# lirone_pri floorplan and scan check

source flow/common.tcl
set placed_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$stage_dir/3_3_place.odb"}]
set target_aspect 5.0
set target_utilization 54.0
set utilization_tolerance 1.0
set aspect_tolerance 0.01
foreach file [list $placed_db $netlist flow/floorplan.tcl flow/route.tcl] {
  if {![file exists $file]} {
    error "missing $file"
  }
}
puts "Placed database: $placed_db"
read_db $placed_db
set block [ord::get_db_block]
set um [expr {double([dbu])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "  FAIL $message"
}

# Outline: exactly the one fixed at RTL freeze
set expected [list 0 0 [expr {round($die_width * $um)}] [expr {round($die_height * $um)}]]
set found [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
puts [format "Die %s, fixed outline %s (dbu)" $found $expected]
if {$found ne $expected} {
  fail "die $found differs from the fixed outline $expected"
}
set margin [expr {round($core_margin * $um)}]
set expected [list $margin $margin [expr {round($die_width * $um) - $margin}] [expr {round($die_height * $um) - $margin}]]
set found [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
if {$found ne $expected} {
  fail "core $found differs from the fixed core $expected"
}

# Outline: a 5:1 strip
set width [expr {[$die dx] / $um}]
set height [expr {[$die dy] / $um}]
set aspect [expr {$width / $height}]
puts [format "Die %.3f x %.3f um, aspect %.4f (%.1f within %.0f %%)" $width $height $aspect $target_aspect \
  [expr {100 * $aspect_tolerance}]]
if {abs($aspect - $target_aspect) > $target_aspect * $aspect_tolerance} {
  fail [format "aspect %.4f" $aspect]
}

# Starting utilization: the synthesized cells and the macros over the core
set cell_area 0.0
set cells 0
set text [exec cat $netlist]
foreach {match master} [regexp -all -inline -line {^\s*([A-Za-z0-9_]+_ASAP7_75t_S?L)\s+\S+\s*\(} $text] {
  set found [[ord::get_db] findMaster $master]
  if {$found eq "NULL"} {
    error "$master of the netlist has no LEF"
  }
  set cell_area [expr {$cell_area + [$found getWidth] * [$found getHeight] / ($um * $um)}]
  incr cells
}
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / ($um * $um)}]
  }
}
set core_area [expr {[$core dx] * [$core dy] / ($um * $um)}]
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
puts [format "Starting utilization %.2f %% (%d cells %.1f um2, %d macros %.1f um2, core %.1f um2), target %.0f +- %.1f %%" \
  $utilization $cells $cell_area [llength $macros] $macro_area $core_area $target_utilization $utilization_tolerance]
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
  fail [format "starting utilization %.2f %%" $utilization]
}

# Macro keep-outs: no row and no cell within the halo of a macro
set halo_x [expr {round($macro_halo_x * $um)}]
set halo_y [expr {round($macro_halo_y * $um)}]
proc overlaps {box area} {
  lassign $area x0 y0 x1 y1
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set keep_out [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $keep_out]} {
      fail "row [$row getName] enters the keep-out of [plain_name $macro]"
      incr intruders
    }
  }
  foreach inst [$block getInsts] {
    if {$inst eq $macro || [[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    if {[overlaps [$inst getBBox] $keep_out]} {
      fail "[plain_name $inst] stands in the keep-out of [plain_name $macro]"
      incr intruders
    }
  }
}
puts [format "Macro keep-outs %.2f x %.2f um around %d macros: %d intruders" $macro_halo_x $macro_halo_y \
  [llength $macros] $intruders]

# Macro orientations: bank B mirrored west of its channel, bank A east, the table R0
foreach macro $macros {
  set name [plain_name $macro]
  if {[[$macro getMaster] getName] eq "fakeregfile_64x64"} {
    set expected R0
  } else {
    lassign [bank_of $macro] lane side
    set bank_at($lane,$side) $macro
    set expected [expr {$side eq "b" ? "MY" : "R0"}]
  }
  puts [format "  %-28s %-3s x %8.3f .. %8.3f" $name [$macro getOrient] \
    [expr {[[$macro getBBox] xMin] / $um}] [expr {[[$macro getBBox] xMax] / $um}]]
  if {[$macro getOrient] ne $expected} {
    fail "$name is [$macro getOrient], expected $expected"
  }
}
set lanes 0
while {[info exists bank_at($lanes,a)] && [info exists bank_at($lanes,b)]} {
  if {[[$bank_at($lanes,b) getBBox] xMax] >= [[$bank_at($lanes,a) getBBox] xMin]} {
    fail "bank B of lane $lanes is not west of bank A"
  }
  incr lanes
}
if {$lanes == 0 || 2 * $lanes + 1 != [llength $macros]} {
  fail "found [llength $macros] macros for $lanes lanes"
}

# Pin sides
proc pin_box {bterm} {
  return [[lindex [$bterm getBPins] 0] getBBox]
}
set sides {north 0 south 0 west 0}
set data_x {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![llength [$bterm getBPins]]} {
    fail "port $name has no pin"
    continue
  }
  set box [pin_box $bterm]
  if {[string match vis_* $name]} {
    set side north
  } elseif {[string match dump_* $name]} {
    set side south
  } elseif {[regexp {^(ahb_|scan_)} $name] || $name in {clk hclk rst_n hresetn}} {
    set side west
  } else {
    fail "port $name belongs to no side"
    continue
  }
  switch $side {
    north {set on_side [expr {[$box yMax] == [$die yMax]}]}
    south {set on_side [expr {[$box yMin] == [$die yMin]}]}
    west {set on_side [expr {[$box xMin] == [$die xMin]}]}
  }
  if {!$on_side} {
    fail "port $name is not on the $side edge"
  } else {
    dict incr sides $side
  }
  if {[regexp {^vis_data\[(\d+)\]$} $name -> bit]} {
    dict set data_x $bit [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
puts "Pins on the north, south and west edges: [dict get $sides north], [dict get $sides south], [dict get $sides west]"

# The visibility data in lane order: each lane's 32 bits over its own column, west to east
set previous -1
for {set bit 0} {$bit < [dict size $data_x]} {incr bit} {
  set x [dict get $data_x $bit]
  set lane [expr {$bit / 32}]
  if {$x <= $previous} {
    fail "vis_data\[$bit\] is not east of vis_data\[[expr {$bit - 1}]\]"
  }
  set west [expr {[[$bank_at($lane,b) getBBox] xMin] - $halo_x}]
  set east [expr {[info exists bank_at([expr {$lane + 1}],b)] ?
                  [[$bank_at([expr {$lane + 1}],b) getBBox] xMin] - $halo_x : [$die xMax]}]
  if {$x < $west || $x > $east} {
    fail "vis_data\[$bit\] is outside the column of lane $lane"
  }
  set previous $x
}
if {[dict size $data_x] != 32 * $lanes} {
  fail "found [dict size $data_x] vis_data pins for $lanes lanes"
}
puts "Visibility data pins in lane order: [dict size $data_x]"

# Scan chains: trace each from scan_in through SI and QN to scan_out
proc clock_port_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set upstream [$driver getInst]
    set input [expr {[string match ICG* [[$upstream getMaster] getName]] ? "CLK" : "A"}]
    if {[$upstream findITerm $input] eq "NULL"} {
      return ""
    }
    set net [[$upstream findITerm $input] getNet]
  }
  return ""
}

# Scan inputs on a net, looking through buffers
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      lappend found {*}[scan_loads [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] &&
        [reaches_port [[$inst findITerm Y] getNet] $port]} {
      return 1
    }
  }
  return 0
}

set chained {}
for {set chain 0} {$chain < 16} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    fail "scan_in\[$chain\] is missing or unconnected"
    continue
  }
  set flops {}
  set loads [scan_loads [$input getNet]]
  set ended 0
  while {[llength $loads] == 1} {
    set flop [lindex $loads 0]
    if {[dict exists $chained $flop]} {
      fail "chain $chain runs into [plain_name $flop] again"
      break
    }
    dict set chained $flop $chain
    lappend flops $flop
    set output [[$flop findITerm QN] getNet]
    if {$output eq "NULL"} {
      break
    }
    if {[reaches_port $output "scan_out\[$chain\]"]} {
      set ended 1
      break
    }
    set loads [scan_loads $output]
  }
  if {[llength $loads] > 1} {
    fail "chain $chain forks after [llength $flops] flops"
  }
  if {!$ended} {
    fail "chain $chain does not reach scan_out\[$chain\]"
  }
  set clocks {}
  foreach flop $flops {
    dict incr clocks [clock_port_of $flop]
  }
  set expected [expr {$chain == 15 ? "hclk" : "clk"}]
  puts [format "  chain %2d: %4d flops, clocks %s" $chain [llength $flops] $clocks]
  if {[dict keys $clocks] ne [list $expected]} {
    fail "chain $chain holds flops of [dict keys $clocks], expected only $expected"
  }
}

# Spare flops hold no state and belong to no chain, but only while D, SI, SE and CLK all stay
# on their own group's tie net. One with any of them on another net counts as unchained.
proc tied_spare {inst} {
  if {![regexp {^spare_g(\d+)_} [$inst getName] -> group]} {
    return 0
  }
  foreach pin {D SI SE CLK} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [$net getName] ne "spare_g${group}_tie"} {
      return 0
    }
  }
  return 1
}

set unchained 0
set spares 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $chained $inst]} {
    if {[tied_spare $inst]} {
      incr spares
    } else {
      incr unchained
    }
  }
}
puts "Tied spare flops left out of the chains: $spares"
puts "Scan flops on the 16 chains: [dict size $chained], on none: $unchained"
if {$unchained} {
  fail "$unchained scan flops are on no chain"
}

# Routing layers: the flow routes signals on M2 to M7, and every signal pin lies on them
set route [exec cat flow/route.tcl]
if {![regexp -line {^set_routing_layers -signal M2-M7 } $route]} {
  fail "flow/route.tcl does not route signals on M2 to M7"
}
set allowed {M2 M3 M4 M5 M6 M7}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ni $allowed} {
        fail "port [$bterm getName] has a pin on [[$box getTechLayer] getName]"
      }
    }
  }
}
puts "Signal routing layers M2 to M7, checked on the flow's settings and the port pins"

if {[llength $failures]} {
  puts "FAIL: [llength $failures] problems"
  exit 1
}
puts "PASS: outline, utilization, keep-outs, pin sides, macro orientations, scan chains and routing layers"
