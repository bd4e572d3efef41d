# lirone_pri timing ECO on the routed design

source flow/common.tcl
source flow/report.tcl
source flow/hold_buffers.tcl
set start [clock seconds]
read_db $stage_dir/5_1_route.odb
read_corners
set block [ord::get_db_block]

# Time the routed design on its extracted parasitics. No estimate is made in this session,
# since the timer takes no mix of extracted and estimated nets (EST-0104).
read_spef -corner slow $stage_dir/5_1_route_slow.spef
read_spef -corner fast $stage_dir/5_1_route_fast.spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
report_figures eco_extracted

# Record each cell's footprint and place before the changes. A swap between flavors keeps
# the footprint.
proc footprint {inst} {
  return [list [string map {_ASAP7_75t_SL _ASAP7_75t_L} [[$inst getMaster] getName]] [$inst getLocation]]
}
set before {}
foreach inst [$block getInsts] {
  dict set before $inst [footprint $inst]
}

# SLVT twin of an LVT cell, or NULL
proc slvt_master {inst} {
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $name]} {
    return NULL
  }
  return [[ord::get_db] findMaster [string range $name 0 end-1]SL]
}

# Cells that drive a pin on a reported path, read from the report
proc path_cells {args} {
  global report_dir
  set file $report_dir/eco_path.txt
  report_checks {*}$args -format full > $file
  set cells {}
  foreach line [split [exec cat $file] "\n"] {
    if {[regexp {^\s*-?[0-9.]+\s+-?[0-9.]+\s+[v^]\s+(\S+)/(\S+)\s+\(} $line -> name pin]} {
      set inst [[ord::get_db_block] findInst $name]
      if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {\[ \\[ \] \\]} $name]]
      }
      if {$inst ne "NULL" && [[$inst findITerm $pin] isOutputSignal]} {
        lappend cells $inst
      }
    }
  }
  return $cells
}

# Mend setup by swapping the logic on the worst path to SLVT, path by path. A swap between
# flavors keeps the footprint and the pins, so the routes stay as they are. Registers and
# clock cells keep LVT.
set setup_target 2.0
set swapped 0
for {set round 0} {$round < 40} {incr round} {
  if {[sta::worst_slack_scene slow max] * 1e12 >= $setup_target} {
    break
  }
  set changed 0
  foreach inst [path_cells -path_delay max -corner slow] {
    set master [slvt_master $inst]
    if {$master eq "NULL" || [regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]] || [string match clk* [$inst getName]]} {
      continue
    }
    $inst swapMaster $master
    incr changed
  }
  if {!$changed} {
    puts "No LVT logic is left on the worst setup path"
    break
  }
  incr swapped $changed
}
puts "FIGURE eco setup swaps $swapped"
puts [format "Worst setup slack at SS after the swaps: %.1f ps" [expr {[sta::worst_slack_scene slow max] * 1e12}]]

# Clock a register file earlier where hold misses at its data pins, by swapping the buffer
# that hangs it on the trunk to SLVT. The sliced data nets may take no delay cell.
foreach path_end [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 1000 -endpoint_path_count 1] {
  set iterm [sta::sta_to_db_pin [$path_end pin]]
  if {$iterm eq "NULL" || ![[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set driver [[[[$iterm getInst] findITerm wclk] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set master [slvt_master $inst]
  if {[string match clk_macro_* [$inst getName]] && $master ne "NULL"} {
    $inst swapMaster $master
    puts [format "Swapped %s to %s for a hold miss of %.1f ps at %s" [$inst getName] [$master getName] \
      [expr {[$path_end slack] * 1e12}] [get_full_name [$path_end pin]]]
  }
}
report_figures eco_swapped

remove_fillers
global_route -start_incremental

# Mend slew over the Liberty limit with a buffer beside the late pins of each net. Extraction
# put two clock-gate SE pins of the scan_en tree at 342 ps, at the far end of a long wire,
# which the estimates had kept under 320 ps. repair_design takes no extracted parasitics
# (EST-0027).
report_check_types -max_slew -violators > $report_dir/eco_slew.txt
set late {}
foreach line [split [exec cat $report_dir/eco_slew.txt] "\n"] {
  if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
    set pin [get_pins -quiet $name]
    set iterm [expr {$pin eq "" ? "NULL" : [sta::sta_to_db_pin $pin]}]
    if {$iterm ne "NULL" && [$iterm isInputSignal] && ![[$iterm getNet] isDoNotTouch]} {
      dict lappend late [$iterm getNet] $iterm
    }
  }
}
set slew_buffers 0
dict for {net iterms} $late {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set x [expr {$x + [[$iterm getBBox] xMin] / double([dbu]) / [llength $iterms]}]
    set y [expr {$y + [[$iterm getBBox] yMin] / double([dbu]) / [llength $iterms]}]
  }
  set pins [lmap iterm $iterms {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins -buffer_name eco_slew_[incr slew_buffers] \
    -net_name eco_slew_net_$slew_buffers -location [list $x $y]
  puts "Buffered [llength $iterms] pins of [$net getName] for slew"
}
puts "FIGURE eco slew buffers $slew_buffers"

# Buffer every hold endpoint below 2 ps. Sign-off reads the same extraction, and the routing
# stage has already buffered to 10 ps on its estimates.
set added [insert_hold_buffers 2.0 0 eco_hold]
puts "FIGURE eco hold buffers $added"
set changed {}
foreach inst [$block getInsts] {
  if {![dict exists $before $inst] || [dict get $before $inst] ne [footprint $inst]} {
    lappend changed $inst
  }
}
puts "Cells added, resized or moved: [llength $changed]"

# Route again only where cells were added, resized or moved
if {[llength $changed]} {

  # Legalize with every unchanged cell locked, so that only the new cells move
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $before $inst] && [$inst getPlacementStatus] eq "PLACED" &&
        [dict get $before $inst] eq [footprint $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Take the wires off the nets of the changed cells and route them again. Elsewhere the
  # routes stay as they are.
  set touched {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched $net 1
      }
    }
  }
  foreach net [dict keys $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "Nets routed again: [dict size $touched]"
  global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

  # Route, and where the router stops with DRT-1231 on a pin left without an access point by
  # the routes kept around it, take the wires off every net of that cell and of the cells
  # beside it, and route again. After three such stops the whole block is routed again on
  # its guides.
  set reach [expr {round(2.0 * [dbu])}]
  set routed 0
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    if {$attempt == 4} {
      puts "Routing every signal net again on its guides"
      foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
    set log $report_dir/eco_droute_$attempt.log
    if {![catch {tee -file $log {detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter 10 -verbose 1}} message]} {
      set routed 1
      break
    }
    set blocked [regexp -all -inline {Pin (\S+)/\S+ does not have access point} [exec cat $log]]
    if {![string match *DRT-1231* $message] || ![llength $blocked]} {
      error "detailed routing stopped: $message"
    }
    set freed 0
    foreach {match name} $blocked {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "no cell $name for the pin that DRT-1231 named"
      }
      set box [$inst getBBox]
      foreach other [$block getInsts] {
        set near [$other getBBox]
        if {[$near xMax] < [$box xMin] - $reach || [$near xMin] > [$box xMax] + $reach ||
            [$near yMax] < [$box yMin] - $reach || [$near yMin] > [$box yMax] + $reach} {
          continue
        }
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr freed
          }
        }
      }
      puts "DRT-1231 at $name: took the wires off $freed nets around it"
    }
  }
  if {!$routed} {
    error "detailed routing stopped with DRT-1231 on every attempt"
  }
  puts "FIGURE eco droute attempts $attempt"
  set violations 0
  if {[file exists $report_dir/eco_drc.rpt]} {
    set violations [regexp -all -line {^\s*violation type} [exec cat $report_dir/eco_drc.rpt]]
  }
  puts "FIGURE eco droute violations $violations"
  check_antennas
}

# Fill every row again
set fill {}
foreach vt {L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill
check_placement
global_connect

puts [format "FIGURE eco runtime %d s" [expr {[clock seconds] - $start}]]
write_db $stage_dir/6_1_eco.odb
