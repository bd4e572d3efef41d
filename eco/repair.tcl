# lirone_pri ECO timing repair

source flow/common.tcl
source eco/changed_nets.tcl
source flow/report.tcl
source flow/hold_buffers.tcl
set eco_dir build/eco/stages
set eco_reports build/eco/reports
set start [clock seconds]

# Extract the routed design as release 1.0's finish does, with sign-off's cut resistances, in a
# session of its own. The extractor rewrites the wires it reads and drops their patches, so the
# database that it has read is never written.
if {[info exists ::env(ECO_EXTRACT)]} {
  read_db $eco_dir/e4_route.odb
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    set cut [[ord::get_db_tech] findLayer $layer]
    if {$cut ne "NULL"} {
      $cut setResistance $ohms
    }
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $eco_dir/e4_route.spef
  exit
}
set ::env(ECO_EXTRACT) 1
exec [info nameofexecutable] -no_init -exit [file normalize [info script]] >@ stdout 2>@ stderr
unset ::env(ECO_EXTRACT)

read_db $eco_dir/e4_route.odb
read_corners
set block [ord::get_db_block]
read_spef -corner slow $eco_dir/e4_route.spef
read_spef -corner fast $eco_dir/e4_route.spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Record the ten worst paths of each kind before the repair
proc report_worst {file} {
  set out [open $file w]
  foreach {kind corner} {max slow min fast} {
    puts $out "# ten worst [expr {$kind eq "max" ? "setup" : "hold"}] endpoints at the $corner corner"
    foreach path_end [find_timing_paths -path_delay $kind -corner $corner -group_path_count 10 -endpoint_path_count 1] {
      puts $out [format "%9.1f ps  %s" [expr {[$path_end slack] * 1e12}] [get_full_name [$path_end pin]]]
    }
  }
  close $out
  puts [exec cat $file]
}
report_figures eco_routed
report_worst $eco_reports/repair_before.txt

# Footprint and place of every cell before the repair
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

# Mend setup below the target by swapping the logic of each failing path to SLVT, worst
# endpoint first. A swap between flavors keeps the footprint and the pins, so no route
# changes. Registers and clock cells keep their flavor.
set setup_target 2.0
set swapped {}
set swapped_registers {}
for {set round 0} {$round < 60} {incr round} {
  set path_end [lindex [find_timing_paths -path_delay max -corner slow -slack_max $setup_target \
                          -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path_end eq ""} {
    break
  }
  set endpoint [get_full_name [$path_end pin]]
  set slack [expr {[$path_end slack] * 1e12}]
  set changed 0
  foreach pin [[$path_end path] pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [slvt_master $inst]
    if {$master eq "NULL" || [regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]] || [string match clk* [$inst getName]]} {
      continue
    }
    $inst swapMaster $master
    lappend swapped [plain_name $inst]
    incr changed
  }

  # Swap the path's own flip-flops once its logic is all SLVT. The architecture keeps
  # registers LVT, so each such swap is listed as a deviation.
  if {!$changed} {
    foreach pin [concat [[$path_end path] pins] [list [$path_end pin]]] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || !([$iterm isOutputSignal] || $pin eq [$path_end pin])} continue
      set inst [$iterm getInst]
      set master [slvt_master $inst]
      if {$master eq "NULL" || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
      $inst swapMaster $master
      lappend swapped [plain_name $inst]
      lappend swapped_registers [plain_name $inst]
      incr changed
    }
  }
  puts [format "Setup %.1f ps at %s: %d cells to SLVT" $slack $endpoint $changed]
  if {!$changed} {
    puts "No LVT cell is left on the worst setup path"
    break
  }
}
puts "Registers swapped to SLVT: [llength $swapped_registers] [join $swapped_registers { }]"
puts "FIGURE eco_repair setup swaps [llength $swapped]"

# Buffer every hold endpoint below 2 ps, as release 1.0's routed ECO did
set hold_buffers [insert_hold_buffers 2.0 0 eco_count_hold]
puts "FIGURE eco_repair hold buffers $hold_buffers"
report_figures eco_repaired

# Legalize the hold buffers with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# List the nets whose pins changed, for the routing stage
set count [write_changed_nets $eco_dir/e4_route.odb $eco_dir/e5_repair_nets.txt]

set report [open $eco_reports/repair.txt w]
foreach name [lsort -unique $swapped] {
  puts $report "swapped $name"
}
foreach inst [$block getInsts] {
  if {![dict exists $before $inst]} {
    puts $report "added [plain_name $inst] [[$inst getMaster] getName]"
  }
}
close $report
puts "FIGURE eco_repair nets_changed $count"
puts [format "FIGURE eco_repair runtime %d s" [expr {[clock seconds] - $start}]]

write_db $eco_dir/e5_repair.odb
