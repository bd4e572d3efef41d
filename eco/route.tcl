# lirone_pri ECO routing of the changed nets

source flow/common.tcl
set start [clock seconds]
set work $::env(ECO_ROUTE_WORK)
file mkdir $work
set names_file $work/eco_route_nets.txt
set in_def $work/eco_route_in.def
set fixed_def $work/eco_route_fixed.def
set routed_def $work/eco_route_routed.def
set splice_def $work/eco_route_splice.def
set names_def $work/eco_route_splice_names.def
set figures_file $work/eco_route_figures.txt
set guides_file $work/eco_route_guides.txt
set splice_tool [file join [file dirname [file normalize [info script]]] splice_def.py]
set check_file $work/eco_route_check.rpt
source [file join [file dirname [file normalize [info script]]] markers.tcl]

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

# Extent of a net's terminals, empty for a net that has none
proc net_extent {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [[$iterm getInst] getBBox]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      lappend boxes [$bpin getBBox]
    }
  }
  if {![llength $boxes]} {
    return {{} {} {} {}}
  }
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  return [list $x0 $y0 $x1 $y1]
}

# Scratch session, started below: hold every other net's wiring, fixed near the listed nets and
# special elsewhere, and route the list
if {[info exists ::env(ECO_ROUTE_SCRATCH)]} {

  # Read the block from its DEF, whose held nets carry the FIXED wiring type
  set lef_dir $platform/lef
  foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
               fakeregfile_128x64.lef fakeregfile_64x64.lef} {
    read_lef $lef_dir/$lef
  }
  read_def $fixed_def
  set block [ord::get_db_block]

  # Clear the listed nets. Every other net's wiring is FIXED in this DEF: the detailed router
  # keeps it as it is, judges the new wiring against it with every rule, and rips up only
  # the listed nets.
  set listed {}
  foreach name [read_names $names_file] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "net $name is not in $fixed_def"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set listed $net 1
  }
  set held 0
  set bare 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $listed $net]} {
      continue
    }
    incr held
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr bare
    }
  }

  # Route globally with the settings of the routing stage. The global router finds clock
  # nets through the timer, so the views and constraints are read for that alone.
  read_corners
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -congestion_iterations 100 -congestion_report_file $work/eco_route_congestion.rpt -verbose

  # Held nets whose terminals lie apart from every listed net's guides, by 3 um or more, cannot
  # meet new wiring. The router would load and check their fixed wiring in every pass, so they
  # are held as special wiring instead, copied shape by shape, which it only keeps off. Near the
  # listed nets, held wiring stays fixed and is checked with every rule.
  set reach [expr {round(3 * [dbu])}]
  set tile [expr {10 * [dbu]}]
  set near_boxes {}
  set guide_boxes {}
  dict for {net -} $listed {
    foreach guide [$net getGuides] {
      set rect [$guide getBox]
      lappend guide_boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  foreach guide $guide_boxes {
    lassign $guide x0 y0 x1 y1
    set box [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
    for {set tx [expr {[lindex $box 0] / $tile}]} {$tx <= [lindex $box 2] / $tile} {incr tx} {
      for {set ty [expr {[lindex $box 1] / $tile}]} {$ty <= [lindex $box 3] / $tile} {incr ty} {
        dict lappend near_boxes "$tx,$ty" $box
      }
    }
  }
  set far {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $listed $net]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    lassign [net_extent $net] x0 y0 x1 y1
    set near 0
    if {$x0 ne ""} {
      for {set tx [expr {$x0 / $tile}]} {!$near && $tx <= $x1 / $tile} {incr tx} {
        for {set ty [expr {$y0 / $tile}]} {!$near && $ty <= $y1 / $tile} {incr ty} {
          if {![dict exists $near_boxes "$tx,$ty"]} continue
          foreach box [dict get $near_boxes "$tx,$ty"] {
            lassign $box bx0 by0 bx1 by1
            if {$x0 <= $bx1 && $x1 >= $bx0 && $y0 <= $by1 && $y1 >= $by0} {
              set near 1
              break
            }
          }
        }
      }
    }
    if {!$near} {
      dict set far $net [wire_shapes $wire]
    }
  }

  set special_nets 0
  set shapes 0
  dict for {net wiring} $far {
    lassign $wiring segments vias
    set special [odb::dbSWire_create $net ROUTED]
    foreach segment $segments {
      odb::dbSBox_create $special {*}$segment NONE
    }
    foreach via $vias {
      odb::dbSBox_create $special {*}$via NONE
    }
    incr shapes [expr {[llength $segments] + [llength $vias]}]
    odb::dbWire_destroy [$net getWire]
    $net setSpecial
    incr special_nets
  }
  puts "Held $held nets, $bare of them with pins but no wiring: [expr {$held - $special_nets}] with fixed wiring near the listed nets, $special_nets apart from them as special wiring with $shapes shapes"

  # Route in detail. The router picks access points from the cells alone, blind to the
  # fixed wiring, so a pin under busy M2 tracks needs more candidates than the default. The
  # session stops after five passes, since a marker left then sits on fixed wiring that no
  # further pass can move.
  detailed_route \
    -output_drc $work/eco_route_drc.rpt \
    -droute_end_iter 5 \
    -min_access_points 8 \
    -verbose 1
  set violations 0
  if {[file exists $work/eco_route_drc.rpt]} {
    set violations [regexp -all -line {^\s*violation type} [exec cat $work/eco_route_drc.rpt]]
  } else {
    close [open $work/eco_route_drc.rpt w]
  }
  puts "Detailed routing markers: $violations"
  set antennas [check_antennas -report_file $work/eco_route_antenna.rpt]
  puts "Nets with antenna violations: $antennas"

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

  # The router leaves out a marker between two shapes that it did not route: a held wire and a
  # new cell's pin, say, where the cell was placed by the end of a held wire (run 09b: eight M2
  # end-of-line markers that only sign-off found). Its checker then runs again over the listed
  # nets' guides, grown by 1 um, and judges every shape there.
  set grow [dbu]
  set area [list [expr {[tcl::mathfunc::min {*}[lmap box $guide_boxes {lindex $box 0}]] - $grow}] \
    [expr {[tcl::mathfunc::min {*}[lmap box $guide_boxes {lindex $box 1}]] - $grow}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $guide_boxes {lindex $box 2}]] + $grow}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $guide_boxes {lindex $box 3}]] + $grow}]]
  drt::check_drc -box $area -output_file $check_file -marker_name eco_check
  set category [$block findMarkerCategory eco_check]
  set checked [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
  if {$checked && ![file exists $check_file]} {
    error "the check found $checked markers and wrote no report"
  }
  if {![file exists $check_file]} {
    close [open $check_file w]
  }
  puts "Markers of the check over the listed nets' area ($area): $checked"

  set figures [open $figures_file w]
  puts $figures "held $held bare $bare violations $violations antennas $antennas checked $checked"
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

# Free the held nets whose wiring on M1 or M2 lies on a shape of a cell that release 1.0 lacks,
# or closer to it than the layer's spacing. The cell went where only filler was, and fixed
# wiring over its pin or obstruction is a short that the router cannot mend. A net's wiring is
# looked at only where its terminals' extent meets the new cells'.
proc cell_shapes {inst layers} {
  set shapes {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {[$layer getName] in $layers} {
        lappend shapes [list $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  foreach obstruction [$master getObstructions] {
    set layer [$obstruction getTechLayer]
    if {$layer eq "NULL" || [$layer getName] ni $layers} continue
    set x0 [$obstruction xMin]
    set x1 [$obstruction xMax]
    set y0 [$obstruction yMin]
    set y1 [$obstruction yMax]
    if {$orient in {MY R180}} {
      lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
    }
    if {$orient in {MX R180}} {
      lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
    }
    if {$orient ni {R0 MX MY R180}} {
      error "[$inst getName] has orientation $orient"
    }
    lappend shapes [list $layer [expr {[$box xMin] + $x0}] [expr {[$box yMin] + $y0}] \
      [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}]]
  }
  return $shapes
}

proc crossing_held_nets {block start_file listed} {
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $start_file
  set start_block [[$start_db getChip] getBlock]
  set layers {M1 M2}

  # New cells' shapes, grown by the spacing, in tiles of 2 um
  set tile [expr {2 * [dbu]}]
  set shapes {}
  set new_cells 0
  set ::new_cells {}
  foreach inst [$block getInsts] {
    if {[$start_block findInst [$inst getName]] eq "NULL"} {
      dict set ::new_cells [$inst getName] 1
    }
    if {[[$inst getMaster] getType] ne "CORE" || [$start_block findInst [$inst getName]] ne "NULL"} continue
    incr new_cells
    set box [$inst getBBox]
    if {$new_cells == 1} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ex0 ey0 ex1 ey1
    } else {
      set ex0 [expr {min($ex0, [$box xMin])}]
      set ey0 [expr {min($ey0, [$box yMin])}]
      set ex1 [expr {max($ex1, [$box xMax])}]
      set ey1 [expr {max($ey1, [$box yMax])}]
    }
    foreach shape [cell_shapes $inst $layers] {
      lassign $shape layer x0 y0 x1 y1
      set grow [$layer getSpacing]
      set shape [list [$layer getName] [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
      lappend shapes $shape
      for {set tx [expr {([lindex $shape 1]) / $tile}]} {$tx <= [lindex $shape 3] / $tile} {incr tx} {
        for {set ty [expr {([lindex $shape 2]) / $tile}]} {$ty <= [lindex $shape 4] / $tile} {incr ty} {
          dict lappend tiles "$tx,$ty" $shape
        }
      }
    }
  }
  odb::dbDatabase_destroy $start_db
  if {!$new_cells} {
    return {}
  }

  set crossing {}
  set looked 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $listed $net] || [$net getWire] eq "NULL"} continue
    lassign [net_extent $net] x0 y0 x1 y1
    if {$x0 eq "" || $x0 > $ex1 || $x1 < $ex0 || $y0 > $ey1 || $y1 < $ey0} continue
    incr looked
    lassign [wire_shapes [$net getWire]] segments vias
    set metal {}
    foreach segment $segments {
      lassign $segment layer sx0 sy0 sx1 sy1
      lappend metal [list [$layer getName] $sx0 $sy0 $sx1 $sy1]
    }
    foreach via $vias {
      lassign $via object vx vy
      foreach box [$object getBoxes] {
        lappend metal [list [[$box getTechLayer] getName] [expr {$vx + [$box xMin]}] [expr {$vy + [$box yMin]}] \
          [expr {$vx + [$box xMax]}] [expr {$vy + [$box yMax]}]]
      }
    }
    set hit 0
    foreach shape $metal {
      lassign $shape layer sx0 sy0 sx1 sy1
      if {$layer ni $layers} continue
      for {set tx [expr {$sx0 / $tile}]} {!$hit && $tx <= $sx1 / $tile} {incr tx} {
        for {set ty [expr {$sy0 / $tile}]} {!$hit && $ty <= $sy1 / $tile} {incr ty} {
          if {![dict exists $tiles "$tx,$ty"]} continue
          foreach other [dict get $tiles "$tx,$ty"] {
            lassign $other olayer ox0 oy0 ox1 oy1
            if {$olayer eq $layer && $sx0 < $ox1 && $sx1 > $ox0 && $sy0 < $oy1 && $sy1 > $oy0} {
              set hit 1
              break
            }
          }
        }
      }
      if {$hit} break
    }
    if {$hit} {
      lappend crossing $net
    }
  }
  puts "New cells: $new_cells; held nets near them: $looked, with M1 or M2 wiring on their shapes: [llength $crossing]"
  return $crossing
}

set crossing [crossing_held_nets $block $::env(ECO_ROUTE_START) $listed]
set freed {}
foreach net $crossing {
  dict set listed $net 1
  lappend freed [$net getName]
}
puts "Freed [llength $crossing] held nets whose wiring lies on new cells: [join $freed { }]"

# Free the held nets that earlier runs of this stage had to free, each with its reason in the file
if {[info exists ::env(ECO_ROUTE_FREE)]} {
  set named {}
  foreach line [split [exec cat $::env(ECO_ROUTE_FREE)] "\n"] {
    set name [lindex [split $line "#"] 0]
    set name [string trim $name]
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      error "$::env(ECO_ROUTE_FREE) names $name, which is no signal net"
    }
    if {![dict exists $listed $net]} {
      dict set listed $net 1
      lappend freed [$net getName]
      lappend named [$net getName]
    }
  }
  puts "Freed [llength $named] held nets named in $::env(ECO_ROUTE_FREE): [join $named { }]"
}

# Class of a net that a marker names: listed, held, or other for supply nets. The name is
# taken as the report spells it, then without its escapes.
proc eco_net_class {block listed name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    error "a marker names net $name, which is not in the database"
  }
  if {[dict exists $listed $net]} {
    return listed
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    return other
  }
  return held
}

# Route in a scratch session read from the DEF. Where markers of the ECO are left, they sit on pins whose
# access the held wiring blocks, or by the end of a held wire. The held nets that each marker names
# are then freed and routed too, and the session runs again, five sessions at most. The block is
# never routed again as a whole.
set state_before [database_state $block]
write_def $in_def
set attempts 5
for {set attempt 1} {1} {incr attempt} {
  set names [open $names_file w]
  foreach net [dict keys $listed] {
    puts $names [$net getName]
  }
  close $names
  exec python3 $splice_tool fix $in_def $names_file $fixed_def >@ stdout
  puts "Nets to route: [dict size $listed], attempt $attempt"
  puts "Starting the scratch routing session, log in $work/eco_route_scratch_$attempt.log"
  file delete $work/eco_route_drc.rpt
  set ::env(ECO_ROUTE_SCRATCH) 1
  set failed [catch {exec [info nameofexecutable] -no_init -exit [file normalize [info script]] \
    |& tee $work/eco_route_scratch_$attempt.log >@ stdout} message]
  unset ::env(ECO_ROUTE_SCRATCH)

  # A pin left without an access point stops the router (DRT-1231). Its net is freed, so that
  # the held wiring round it stays fixed, which pin access does not count as a blockage.
  if {$failed} {
    set log [exec cat $work/eco_route_scratch_$attempt.log]
    if {$attempt == $attempts || ![regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $log -> cell pin]} {
      error "scratch routing session $attempt failed: $message"
    }
    set net [[[$block findInst $cell] findITerm $pin] getNet]
    if {[dict exists $listed $net]} {
      error "listed net [$net getName] has a pin without access point, $cell/$pin"
    }
    dict set listed $net 1
    lappend freed [$net getName]
    puts "Freed [$net getName], whose pin $cell/$pin had no access point in attempt $attempt"
    continue
  }
  lassign [exec cat $figures_file] - held - bare - violations - antennas - checked

  # Sort the markers. One of the router's that names a listed net or a new cell, or names
  # nothing, is the ECO's. One between held nets alone lies in wiring that neither the ECO nor
  # the router changed, as release 1.0 has it. Of the check's markers, those that name a held
  # net and a listed net or a new cell are the ECO's too; those that name only listed nets or
  # new cells are the router's to judge, and it reported them or found none there.
  set router_markers [read_markers $work/eco_route_drc.rpt]
  set check_markers [read_markers $check_file]
  if {[llength $router_markers] != $violations || [llength $check_markers] != $checked} {
    error "attempt $attempt: the reports hold [llength $router_markers] and [llength $check_markers] markers, the sessions counted $violations and $checked"
  }
  set eco_markers {}
  set held_markers 0
  set check_held 0
  set check_ours 0
  set net_class [list eco_net_class $block $listed]
  foreach marker $router_markers {
    lassign $marker type sources layer x0 y0 x1 y1
    lassign [sort_marker $sources $net_class $::new_cells] ours held_nets
    if {$ours || ![llength [marker_objects $sources]]} {
      lappend eco_markers [list $sources $x0 $y0 $x1 $y1]
    } else {
      incr held_markers
    }
  }
  foreach marker $check_markers {
    lassign $marker type sources layer x0 y0 x1 y1
    lassign [sort_marker $sources $net_class $::new_cells] ours held_nets
    if {$ours && [llength $held_nets]} {
      lappend eco_markers [list $sources $x0 $y0 $x1 $y1]
      puts "Check marker of the ECO: $type on $layer at ($x0, $y0) - ($x1, $y1): $sources"
    } elseif {$ours} {
      incr check_ours
    } else {
      incr check_held
    }
  }
  puts "Markers of attempt $attempt: router [llength $router_markers], check [llength $check_markers];\
    [llength $eco_markers] of the ECO, $held_markers of the router's and $check_held of the check's between held\
    nets alone, $check_ours of the check's on listed nets or new cells alone"
  if {![llength $eco_markers] || $attempt == $attempts} {
    break
  }

  # Free the held nets that an ECO marker names. A marker between a listed net and the supply
  # names none, so the held nets of the cells within 0.3 um of it are freed instead.
  set blocking {}
  set reach [expr {round(0.3 * [dbu])}]
  foreach marker $eco_markers {
    lassign $marker sources x0 y0 x1 y1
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
    puts "The [llength $eco_markers] markers name no held net to free"
    break
  }
  foreach net [dict keys $blocking] {
    dict set listed $net 1
    lappend freed [$net getName]
  }
  puts "Freed [dict size $blocking] held nets named by [llength $eco_markers] markers: [join [lmap net [dict keys $blocking] {$net getName}] { }]"
}
puts "FIGURE eco_route freed [llength $freed] attempts $attempt"
set out [open $work/eco_route_freed.txt w]
foreach name $freed {
  puts $out $name
}
close $out
if {[llength $eco_markers]} {
  error "detailed routing left [llength $eco_markers] markers on listed nets or new cells (see $work/eco_route_drc.rpt)"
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

puts [format "FIGURE eco_route nets_routed %d held %d drc %d held_only_markers %d runtime %d s" $routed $held \
  [llength $eco_markers] $held_markers \
  [expr {[clock seconds] - $start}]]
