# lirone_pri ECO placement and scan stitching

source flow/common.tcl
source eco/changed_nets.tcl
set eco_dir build/eco/stages
set eco_reports build/eco/reports
read_db $eco_dir/e2_patch.odb
read_corners
source $platform/setRC.tcl
set_dont_use $flow_dont_use
set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Lock every placed cell, so that only the new ones move
remove_fillers
set released {}
set new_cells {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    dict set released $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  } else {
    lappend new_cells $inst
  }
}
puts "[llength $new_cells] new cells to place among [dict size $released] locked ones"

# Seed each new cell at the mean of its placed neighbours, then let the new cells settle
# among themselves for a few rounds
proc neighbour_mean {inst {fanout 40}} {
  global seat
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > $fanout} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} continue
      if {[info exists seat($neighbour)]} {
        lassign $seat($neighbour) x y
      } elseif {[$neighbour isPlaced]} {
        lassign [centre $neighbour] x y
      } else {
        continue
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_cells {
    set mean [neighbour_mean $inst]
    if {[llength $mean]} {
      set seat($inst) $mean
    }
  }
}

# The clock gate sits among its flops
set gate [$block findInst u_ahb.u_gate_count.u_icg]
set flops [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {$iterm getInst}]
set sum_x 0.0
set sum_y 0.0
set count 0
foreach flop $flops {
  if {$flop eq $gate || ![info exists seat($flop)]} continue
  lassign $seat($flop) x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  incr count
}
set seat($gate) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]

# Drive the flops through a clock buffer of their own beside them, as the clock tree drives
# every other gated group. The gate alone gave them over 100 ps of clock slew.
set gated [[$gate findITerm GCLK] getNet]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] clkbuf_0_u_ahb.count_clk]
set leaf [odb::dbNet_create $block clknet_0_u_ahb.count_clk]
foreach iterm [$gated getITerms] {
  if {[$iterm getInst] ne $gate} {
    $iterm disconnect
    $iterm connect $leaf
  }
}
[$buffer findITerm A] connect $gated
[$buffer findITerm Y] connect $leaf
$gated setSigType CLOCK
$leaf setSigType CLOCK
set seat($buffer) $seat($gate)
lappend new_cells $buffer

# A cell whose every net fans out widely takes all its neighbours
foreach inst $new_cells {
  if {![info exists seat($inst)]} {
    set seat($inst) [neighbour_mean $inst 1000000]
  }
  if {![llength $seat($inst)]} {
    error "no neighbour places [$inst getName]"
  }
  lassign $seat($inst) x y
  set box [[$inst getMaster] getWidth]
  $inst setLocation [expr {int($x) - $box / 2}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Legalize the new cells into free sites
detailed_placement
check_placement -verbose

# Mend slew, capacitance and fanout on the new nets only. Every released cell is
# dont_touch here, so nothing of release 1.0 is resized or removed.
foreach inst [dict keys $released] {
  $inst setDoNotTouch 1
}
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/func.sdc
repair_design
detailed_placement
check_placement -verbose

# Size and buffer the new cones for setup, with a margin for routing
estimate_parasitics -placement
report_checks -path_delay max -through [get_pins eco_*/Y] -format end -group_path_count 5 -corner slow
repair_timing -setup -setup_margin 20 -skip_pin_swap -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_checks -path_delay max -through [get_pins eco_*/Y] -format end -group_path_count 5 -corner slow
report_checks -path_delay max -to [get_pins {u_ahb.integ_count_q*/D}] -corner slow
foreach inst [dict keys $released] {
  $inst setDoNotTouch 0
}

# Hang each new scan flop on the scan enable of its nearest released scan flop, so that
# no leaf of the enable tree takes all of them
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
set new_flops [lmap inst $new_cells {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set inst
}]

proc nearest_released {inst candidates} {
  global released
  lassign [centre $inst] x y
  set best NULL
  set best_distance {}
  foreach other $candidates {
    if {![dict exists $released $other]} continue
    lassign [centre $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}

foreach flop [concat $new_flops [list $gate]] {
  set neighbour [nearest_released $flop $scan_flops]
  set enable [$flop findITerm SE]
  $enable disconnect
  $enable connect [[$neighbour findITerm SE] getNet]
}

# Trace the released clk chains link by link, from scan_in through SI and QN, with any
# buffers between
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
    if {[regexp {^(BUF|HB|INV)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [next_flop [$output getNet]]
          if {$found ne "NULL"} {
            return $found
          }
        }
      }
    }
  }
  return NULL
}

set links {}
for {set chain 0} {$chain < 15} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous {}
  while {1} {
    set si [next_flop $net]
    if {$si eq "NULL"} break
    set flop [$si getInst]
    if {$previous ne ""} {
      lappend links [list $chain $previous $flop $si]
    }
    set previous $flop
    set net [[$flop findITerm QN] getNet]
  }
}

# Order the new flops along their rows, west to east and back
set ordered [lsort -command {apply {{a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  expr {$ay != $by ? ($ay < $by ? -1 : 1) : ($ax < $bx ? -1 : ($ax > $bx ? 1 : 0))}
}}} $new_flops]

# Join the link whose detour through the new flops is shortest
proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
set first [lindex $ordered 0]
set last [lindex $ordered end]
set best {}
set best_cost {}
foreach link $links {
  lassign $link chain from to si
  foreach {head tail} [list $first $last $last $first] {
    set cost [expr {[distance $from $head] + [distance $tail $to] - [distance $from $to]}]
    if {$best_cost eq "" || $cost < $best_cost} {
      set best [list {*}$link $head]
      set best_cost $cost
    }
  }
}
lassign $best chain from to si head
if {$head ne $first} {
  set ordered [lreverse $ordered]
}
set tail_net [$si getNet]
$si disconnect
foreach flop $ordered {
  [$flop findITerm SI] connect $tail_net
  set output [$flop findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "[$flop getName]_scan"]
  }
  set tail_net [$output getNet]
}
$si connect $tail_net
puts [format "Joined %d flops to chain %d between %s and %s, %.1f um more chain" [llength $ordered] $chain \
  [plain_name $from] [plain_name $to] [expr {$best_cost / double([dbu])}]]

# Restore the released cells' status
dict for {inst status} $released {
  $inst setPlacementStatus $status
}

# List the nets whose pins differ from release 1.0's, which alone are routed
set count [write_changed_nets build/flow/final/lirone_pri.odb $eco_dir/e3_place_nets.txt]
puts "FIGURE eco_place nets_changed $count nets [llength [$block getNets]]"

write_db $eco_dir/e3_place.odb
