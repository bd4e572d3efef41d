# lirone_pri ECO routing of the changed nets

source flow/common.tcl
set start [clock seconds]
set work $::env(ECO_ROUTE_WORK)
file mkdir $work
set names_file $work/eco_route_nets.txt
set in_def $work/eco_route_in.def
set routed_def $work/eco_route_routed.def
set splice_def $work/eco_route_splice.def
set names_def $work/eco_route_splice_names.def
set figures_file $work/eco_route_figures.txt
set guides_file $work/eco_route_guides.txt
set splice_tool [file join [file dirname [file normalize [info script]]] splice_def.py]

# Shapes of a wire: segments as {layer x0 y0 x1 y1} and vias as {via x y}. The path iterator
# leaves out the router's patches, so they are taken from the wire's encoding, where each
# RECT opcode (14) carries four offsets from the decoder's current point.
proc wire_shapes {wire} {
  set segments {}
  set vias {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set point [odb::dbWirePathShape_point_get $path_shape]
        lappend vias [list $via [$point getX] [$point getY]]
      } else {
        set box [$shape getBox]
        lappend segments [list [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  set offsets {}
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    if {([$wire getOpcode $i] & 31) == 14} {
      lappend offsets [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
        [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
      incr i 3
    }
  }
  if {[llength $offsets]} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set patch 0
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $::odb::dbWireDecoder_RECT} {
        lassign [$decoder getPoint] x y
        lassign [lindex $offsets $patch] x0 y0 x1 y1
        lappend segments [list [$decoder getLayer] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
        incr patch
      }
    }
    if {$patch != [llength $offsets]} {
      error "[[$wire getNet] getName]: decoded $patch patches of [llength $offsets]"
    }
  }
  return [list $segments $vias]
}

# Names of the nets to route, as the database spells them
proc read_names {file} {
  set names {}
  foreach line [split [exec cat $file] "\n"] {
    set name [string trim $line]
    if {$name ne ""} {
      lappend names $name
    }
  }
  return $names
}

# Scratch session, started below: hold every other net as special wiring and route the list
if {[info exists ::env(ECO_ROUTE_SCRATCH)]} {

  # Read the block from its DEF. The router crashes on nets made special in a database read
  # from the .odb.
  set lef_dir $platform/lef
  foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
               fakeregfile_128x64.lef fakeregfile_64x64.lef} {
    read_lef $lef_dir/$lef
  }
  read_def $in_def
  set block [ord::get_db_block]

  # Clear the listed nets
  set listed {}
  foreach name [read_names $names_file] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "net $name is not in $in_def"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set listed $net 1
  }

  # Make every other net special, with its wiring copied shape by shape into special wires.
  # Both routers then leave it alone, and the detailed router keeps off its shapes.
  set held 0
  set bare 0
  set shapes 0
  set widened 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $listed $net]} {
      continue
    }
    incr held
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr bare
      }
      $net setSpecial
      continue
    }
    lassign [wire_shapes $wire] segments vias
    set special [odb::dbSWire_create $net ROUTED]
    foreach segment $segments {
      odb::dbSBox_create $special {*}$segment NONE
    }
    foreach via $vias {
      odb::dbSBox_create $special {*}$via NONE
    }
    incr shapes [expr {[llength $segments] + [llength $vias]}]

    # Keep new wiring at the wider spacing of a held clock net. Special wiring carries no
    # non-default rule, so each of the net's metal shapes gets an obstruction grown by the
    # spacing that the rule adds.
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      set metal $segments
      foreach via $vias {
        lassign $via object x y
        foreach box [$object getBoxes] {
          lappend metal [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
      foreach shape $metal {
        lassign $shape layer x0 y0 x1 y1
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule eq "NULL" || [$layer_rule getSpacing] <= [$layer getSpacing]} {
          continue
        }
        set extra [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
        odb::dbObstruction_create $block $layer [expr {$x0 - $extra}] [expr {$y0 - $extra}] \
          [expr {$x1 + $extra}] [expr {$y1 + $extra}]
        incr widened
      }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
  }
  puts "Held $held nets as special wiring with $shapes shapes, $bare of them with pins but no wiring"
  puts "Obstructions for the spacing rules of held clock nets: $widened"

  # Route globally with the settings of the routing stage. The global router finds clock
  # nets through the timer, so the views and constraints are read for that alone.
  read_corners
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -congestion_iterations 100 -congestion_report_file $work/eco_route_congestion.rpt -verbose

  # Repair antennas on the global routes of the listed nets, the only ones checked here.
  # Only the wiring is spliced back, so a repair that adds cells stops the stage.
  set cells [llength [$block getInsts]]
  if {[check_antennas]} {
    repair_antennas -iterations 5
    if {[llength [$block getInsts]] != $cells} {
      error "antenna repair added [expr {[llength [$block getInsts]] - $cells}] cells"
    }
  }

  # Route in detail. The router picks access points from the cells alone, blind to the held
  # wiring, so a pin under busy M2 tracks needs more candidates than the default to find a
  # free one. Markers left after ten iterations are such pins, which more iterations do not clear.
  detailed_route \
    -output_drc $work/eco_route_drc.rpt \
    -droute_end_iter 10 \
    -min_access_points 8 \
    -verbose 1
  set violations 0
  if {[file exists $work/eco_route_drc.rpt]} {
    set violations [regexp -all -line {^\s*violation type} [exec cat $work/eco_route_drc.rpt]]
  }
  puts "Detailed routing markers: $violations"
  set antennas [check_antennas -report_file $work/eco_route_antenna.rpt]
  puts "Routed nets with antenna violations: $antennas"

  # Write the routed DEF and the listed nets' guides
  write_def $routed_def
  set guides [open $guides_file w]
  dict for {net -} $listed {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      puts $guides [list [$net getName] [[$guide getLayer] getName] [[$guide getViaLayer] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
  }
  close $guides
  set figures [open $figures_file w]
  puts $figures "held $held bare $bare violations $violations antennas $antennas"
  close $figures
  exit
}

file delete $::env(ECO_ROUTE_OUT)
read_db $::env(ECO_ROUTE_IN)
set block [ord::get_db_block]

# Find the listed nets, with the escapes of a flat netlist where the name lacks them
set listed {}
foreach name [read_names $::env(ECO_ROUTE_NETS)] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\[ \\[ \] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "listed net $name is not in $::env(ECO_ROUTE_IN)"
  }
  if {[$net isSpecial]} {
    error "listed net $name is a special net"
  }
  dict set listed $net 1
}
if {![dict size $listed]} {
  error "no nets listed in $::env(ECO_ROUTE_NETS)"
}

# Record what the splice must leave alone and the DEF that the scratch session reads
proc database_state {block} {
  set state {}
  foreach inst [$block getInsts] {
    lappend state [list [$inst getName] [[$inst getMaster] getName] [$inst getPlacementStatus] \
      [$inst getLocation] [$inst getOrient] [$inst isDoNotTouch]]
  }
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    lappend state [list [$net getName] [$net getSigType] [$net isSpecial] [$net isDoNotTouch] \
      [expr {$rule eq "NULL" ? "" : [$rule getName]}] [llength [$net getITerms]] [llength [$net getBTerms]]]
  }
  foreach group [$block getGroups] {
    lappend state [list group [$group getName] [llength [$group getInsts]]]
  }
  lappend state [list rows [llength [$block getRows]] regions [llength [$block getRegions]] \
    blockages [llength [$block getBlockages]] obstructions [llength [$block getObstructions]] \
    rules [llength [$block getNonDefaultRules]] pins [llength [$block getBTerms]]]
  return $state
}

# Route in a scratch session read from the DEF. Where markers are left, they sit on pins whose
# access the held wiring blocks. The held nets that each marker names are then freed and routed
# too, and the session runs again, at most three times. The block is never routed again as a whole.
set state_before [database_state $block]
write_def $in_def
set freed {}
for {set attempt 1} {1} {incr attempt} {
  set names [open $names_file w]
  foreach net [dict keys $listed] {
    puts $names [$net getName]
  }
  close $names
  puts "Nets to route: [dict size $listed], attempt $attempt"
  puts "Starting the scratch routing session, log in $work/eco_route_scratch_$attempt.log"
  file delete $work/eco_route_drc.rpt
  set ::env(ECO_ROUTE_SCRATCH) 1
  exec [info nameofexecutable] -no_init -exit [file normalize [info script]] |& tee $work/eco_route_scratch_$attempt.log >@ stdout
  unset ::env(ECO_ROUTE_SCRATCH)
  lassign [exec cat $figures_file] - held - bare - violations - antennas
  if {$violations == 0 || $attempt == 4} {
    break
  }

  # Free the held nets that a marker names. A marker between a listed net and the supply
  # names none, so the held nets of the cells within 0.3 um of it are freed instead.
  set blocking {}
  set reach [expr {round(0.3 * [dbu])}]
  foreach {match sources x0 y0 x1 y1} [regexp -all -inline \
      {srcs: ([^\n]*)\n\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} \
      [exec cat $work/eco_route_drc.rpt]] {
    set named 0
    foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $listed $net]} {
        dict set blocking $net 1
        incr named
      }
    }
    if {$named} continue
    set window [list [expr {round($x0 * [dbu]) - $reach}] [expr {round($y0 * [dbu]) - $reach}] \
      [expr {round($x1 * [dbu]) + $reach}] [expr {round($y1 * [dbu]) + $reach}]]
    lassign $window wx0 wy0 wx1 wy1
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMin] > $wx1 || [$box xMax] < $wx0 || [$box yMin] > $wy1 || [$box yMax] < $wy0} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $listed $net]} {
          dict set blocking $net 1
        }
      }
    }
  }
  if {![dict size $blocking]} {
    puts "The $violations markers name no held net to free"
    break
  }
  foreach net [dict keys $blocking] {
    dict set listed $net 1
    lappend freed [$net getName]
  }
  puts "Freed [dict size $blocking] held nets named by $violations markers: [join [lmap net [dict keys $blocking] {$net getName}] { }]"
}
puts "FIGURE eco_route freed [llength $freed] attempts $attempt"
set out [open $work/eco_route_freed.txt w]
foreach name $freed {
  puts $out $name
}
close $out
if {$violations != 0} {
  error "detailed routing left $violations DRC markers (see $work/eco_route_drc.rpt)"
}
if {$antennas != 0} {
  error "$antennas routed nets break antenna rules (see $work/eco_route_antenna.rpt)"
}

# Splice the routed nets into the input database. In floorplan mode read_def replaces the
# wiring of nets that exist and takes no cells, pins or special nets from the file, which
# holds only the listed nets and the vias that the router made. Each such read reverses a
# net's terminal list, so the nets are read once bare and then with their wiring, which puts
# the terminals back in the input's order.
exec python3 $splice_tool splice $in_def $routed_def $names_file $names_def $splice_def >@ stdout
dict for {net -} $listed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
read_def -floorplan_initialize $names_def
read_def -floorplan_initialize $splice_def

# Replace the listed nets' guides by those of the scratch session
set tech [ord::get_db_tech]
dict for {net -} $listed {
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
}
foreach line [split [string trim [exec cat $guides_file]] "\n"] {
  lassign $line name layer via_layer x0 y0 x1 y1 congested connected jumper
  set box [odb::Rect]
  $box init $x0 $y0 $x1 $y1
  set guide [odb::dbGuide_create [$block findNet $name] [$tech findLayer $layer] [$tech findLayer $via_layer] $box $congested]
  $guide setIsConnectedToTerm $connected
  $guide setIsJumper $jumper
}

# Group a net's terminals by the wiring that joins them. Shapes on one layer that overlap or
# touch are joined, and each via joins its own boxes.
proc terminal_groups {net} {
  set boxes {}
  set node 0
  set terminals {}
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend boxes [list $node $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    lappend terminals $node
    incr node
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list $node [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend terminals $node
    incr node
  }
  if {[$net getWire] ne "NULL"} {
    lassign [wire_shapes [$net getWire]] segments vias
    foreach segment $segments {
      lappend boxes [list $node {*}$segment]
      incr node
    }
    foreach via $vias {
      lassign $via object x y
      foreach box [$object getBoxes] {
        lappend boxes [list $node [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
      incr node
    }
  }

  # Join by union-find over the pairs of boxes on a layer
  for {set i 0} {$i < $node} {incr i} {
    set parent($i) $i
  }
  set root {{i} {
    upvar parent parent
    while {$parent($i) != $i} {
      set i $parent($i)
    }
    return $i
  }}
  set count [llength $boxes]
  for {set a 0} {$a < $count} {incr a} {
    lassign [lindex $boxes $a] node_a layer_a ax0 ay0 ax1 ay1
    for {set b [expr {$a + 1}]} {$b < $count} {incr b} {
      lassign [lindex $boxes $b] node_b layer_b bx0 by0 bx1 by1
      if {$layer_a ne $layer_b || $bx0 > $ax1 || $bx1 < $ax0 || $by0 > $ay1 || $by1 < $ay0} {
        continue
      }
      set parent([apply $root $node_a]) [apply $root $node_b]
    }
  }
  set groups {}
  foreach terminal $terminals {
    dict set groups [apply $root $terminal] 1
  }
  return [dict size $groups]
}

# Check every listed net for opens
set routed 0
set opens {}
dict for {net -} $listed {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  set groups [terminal_groups $net]
  if {$groups != 1} {
    lappend opens "[$net getName] ($groups groups)"
  } else {
    incr routed
  }
}
puts "Listed nets with every terminal joined: $routed, open: [llength $opens]"
if {[llength $opens]} {
  error "listed nets left open: [join [lrange $opens 0 9] {, }]"
}

# Check that nothing but the listed nets' wiring changed, first in the database and then
# net by net in the DEF
set state_after [database_state $block]
if {$state_after ne $state_before} {
  set changed 0
  foreach before $state_before after $state_after {
    if {$before ne $after} {
      puts "Changed by the splice: $before -> $after"
      if {[incr changed] == 10} {
        break
      }
    }
  }
  error "the splice changed cells, nets or the floorplan of the database"
}
write_def $work/eco_route_out.def
exec python3 $splice_tool compare $in_def $work/eco_route_out.def $routed_def $names_file >@ stdout
write_db $::env(ECO_ROUTE_OUT)

puts [format "FIGURE eco_route nets_routed %d held %d drc %d runtime %d s" $routed $held $violations \
  [expr {[clock seconds] - $start}]]
