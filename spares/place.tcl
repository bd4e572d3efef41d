# lirone_pri spare groups

source flow/common.tcl
set spare_dir build/spares/stages
set spare_reports build/spares/reports
read_db $spare_dir/s1_unfill.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set um [expr {double([dbu])}]
set site_width [expr {round(0.054 * $um)}]
set row_height [expr {round(0.27 * $um)}]

# Group mix, widest first, and the regions' group counts
set mix {sdfh SDFHx1 2 xor2 XOR2x1 1 aoi22 AOI22x1 1 oai22 OAI22x1 1 nand2 NAND2x1 2 nor2 NOR2x1 2
         buf BUFx2 1 inv INVx1 2 tielo TIELOx1 1}
set west_groups 12
set lane_groups 6
set box_width [expr {round(6.0 * $um)}]
set box_rows 7

# Clearances, in um, beyond the layers' spacing: the thin paths' clock nets, their data nets and the
# register-file clock buffers
set clearance {clock 0.5 data 0.25}

# Rows by their lower edge, with their orientation and site origin
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $rows]]
set first_row [lindex $row_ys 0]
proc row_index {y} {
  global first_row row_height
  return [expr {($y - $first_row) / $row_height}]
}

# Interval lists: sorted, disjoint {x0 x1} pairs
proc merge_intervals {intervals} {
  set merged {}
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval x0 x1
    if {[llength $merged] && $x0 <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $x1)}]
    } else {
      lappend merged [list $x0 $x1]
    }
  }
  return $merged
}
proc subtract_intervals {free used} {
  set left {}
  set used [merge_intervals $used]
  foreach interval $free {
    lassign $interval x0 x1
    foreach cut $used {
      lassign $cut c0 c1
      if {$c1 <= $x0 || $c0 >= $x1} continue
      if {$c0 > $x0} {
        lappend left [list $x0 $c0]
      }
      set x0 [expr {max($x0, $c1)}]
    }
    if {$x0 < $x1} {
      lappend left [list $x0 $x1]
    }
  }
  return $left
}

# Block a box, grown by a margin, in every row that it meets
array set blocked {}
array set near_clock {}
array set near_data {}
proc block_box {x0 y0 x1 y1 margin {target blocked}} {
  upvar #0 $target blocked
  global row_ys row_height first_row
  set low [expr {max(0, ($y0 - $margin - $first_row) / $row_height)}]
  set high [expr {min([llength $row_ys] - 1, ($y1 + $margin - $first_row) / $row_height)}]
  for {set index $low} {$index <= $high} {incr index} {
    set y [lindex $row_ys $index]
    if {$y1 + $margin <= $y || $y0 - $margin >= $y + $row_height} continue
    lappend blocked($index) [list [expr {$x0 - $margin}] [expr {$x1 + $margin}]]
  }
}

# Regions from the macros: the west block, each lane column and its slice channel
set banks {}
foreach bank [macros_of fakeregfile_128x64] {
  lassign [bank_of $bank] lane side
  dict set banks $lane $side [$bank getBBox]
}
set core [$block getCoreArea]
set lanes [lsort -integer [dict keys $banks]]
set regions [list west [list [$core xMin] [[dict get $banks 0 b] xMin]]]
foreach lane $lanes {
  set x0 [[dict get $banks $lane b] xMin]
  set next [expr {$lane + 1}]
  set x1 [expr {[dict exists $banks $next] ? [[dict get $banks $next b] xMin] : [$core xMax]}]
  lappend regions lane$lane [list $x0 $x1]
}

# The bit-slice rows: from the channel floor up to the highest sliced register
set pattern {^u_lane\[(\d+)\]\..*\.(?:u_accumulate|u_rotator)\.(rd_[ab]_q|wb_[ab]_n_q|acc_[iq]_q|hist_q|rot_[iq]_q)\[(\d+)\]\$}
set slice_top {}
foreach inst [$block getInsts] {
  if {[regexp $pattern [plain_name $inst] -> lane]} {
    set top [[$inst getBBox] yMax]
    if {![dict exists $slice_top $lane] || $top > [dict get $slice_top $lane]} {
      dict set slice_top $lane $top
    }
  }
}
set channels {}
foreach lane $lanes {
  set west [[dict get $banks $lane b] xMax]
  set east [[dict get $banks $lane a] xMin]
  set floor [[dict get $banks $lane a] yMin]
  set top [dict get $slice_top $lane]
  dict set channels $lane [list $west $top $east [[dict get $banks $lane a] yMax]]
  block_box $west $floor $east $top 0
  puts [format "Lane %d: column %.2f to %.2f um, slice channel %.2f to %.2f um, slice rows up to %.2f um" $lane \
    [expr {[lindex [dict get $regions lane$lane] 0] / $um}] [expr {[lindex [dict get $regions lane$lane] 1] / $um}] \
    [expr {$west / $um}] [expr {$east / $um}] [expr {$top / $um}]]
}

# Free sites: rows less every placed cell
array set free {}
array set occupied {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    lappend occupied([row_index $y]) [list [$box xMin] [$box xMax]]
  }
}
foreach y $row_ys {
  set index [row_index $y]
  set spans [lmap row [dict get $rows $y] {lrange $row 0 1}]
  set free($index) [subtract_intervals [merge_intervals $spans] \
    [expr {[info exists occupied($index)] ? $occupied($index) : {}}]]
}

# Held signal wiring: M1 shapes block whole rows, M2 shapes the track that they lie on
set spacing [[$tech findLayer M2] getSpacing]
set track_offsets {45 81 117 153 189 225}
set track_half 9
proc wire_boxes {net layers} {
  set boxes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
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
        set vx [$point getX]
        set vy [$point getY]
        foreach box [$via getBoxes] {
          set layer [[$box getTechLayer] getName]
          if {$layer in $layers} {
            lappend boxes [list $layer [expr {$vx + [$box xMin]}] [expr {$vy + [$box yMin]}] \
              [expr {$vx + [$box xMax]}] [expr {$vy + [$box yMax]}]]
          }
        }
      } else {
        set layer [[$shape getTechLayer] getName]
        if {$layer in $layers} {
          set box [$shape getBox]
          lappend boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $boxes
}

# Tracks of a row that a box, grown by the spacing, comes within spacing of
proc tracks_met {index y0 y1} {
  global row_ys track_offsets track_half spacing
  set y [lindex $row_ys $index]
  set met {}
  foreach offset $track_offsets {
    if {$y0 - $spacing < $y + $offset + $track_half && $y1 + $spacing > $y + $offset - $track_half} {
      lappend met $offset
    }
  }
  return $met
}

array set m2_used {}
set held_shapes 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach box [wire_boxes $net {M1 M2}] {
    lassign $box layer x0 y0 x1 y1
    incr held_shapes
    if {$layer eq "M1"} {
      block_box $x0 $y0 $x1 $y1 $spacing
      continue
    }
    set low [expr {max(0, ($y0 - $spacing - $first_row) / $row_height)}]
    set high [expr {min([llength $row_ys] - 1, ($y1 + $spacing - $first_row) / $row_height)}]
    for {set index $low} {$index <= $high} {incr index} {
      foreach offset [tracks_met $index $y0 $y1] {
        lappend m2_used($index,$offset) [list [expr {$x0 - $spacing}] [expr {$x1 + $spacing}]]
      }
    }
  }
}
foreach key [array names m2_used] {
  set m2_used($key) [merge_intervals $m2_used($key)]
}
puts "Held M1 and M2 shapes: $held_shapes"

# Wiring of the thin paths' data and clock nets, M1 to M4
set critical_nets 0
set critical_shapes 0
foreach corner {slow fast} {
  set file $spare_reports/critical_$corner.txt
  if {![file exists $file]} {
    error "missing $file"
  }
  foreach line [split [exec cat $file] "\n"] {
    if {![regexp {^net (\S+) (.*)$} $line -> kind name]} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "$file names $name, which is not in the database"
    }
    incr critical_nets
    foreach box [wire_boxes $net {M1 M2 M3 M4}] {
      block_box {*}[lrange $box 1 end] [expr {round([dict get $clearance $kind] * $um)}] near_$kind
      incr critical_shapes
    }
  }
}
puts "Thin paths' nets kept clear: $critical_nets, with $critical_shapes shapes"

# Register-file clock buffers
foreach inst [$block getInsts] {
  if {[string match clk_macro_* [$inst getName]]} {
    set box [$inst getBBox]
    block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax] [expr {round(1.0 * $um)}]
  }
}

# Sites left for spares: clear of the thin paths, clear of their clock nets only, and at spacing
proc row_intervals {name index} {
  upvar #0 $name intervals
  return [expr {[info exists intervals($index)] ? $intervals($index) : {}}]
}
array set clean {}
array set clean_of_clocks {}
array set clean_at_spacing {}
set clean_length 0
foreach y $row_ys {
  set index [row_index $y]
  set clean_at_spacing($index) [subtract_intervals $free($index) [row_intervals blocked $index]]
  set clean_of_clocks($index) [subtract_intervals $clean_at_spacing($index) [row_intervals near_clock $index]]
  set clean($index) [subtract_intervals $clean_of_clocks($index) [row_intervals near_data $index]]
  foreach interval $clean($index) {
    incr clean_length [expr {[lindex $interval 1] - [lindex $interval 0]}]
  }
}
puts [format "Clean row length: %.1f um" [expr {$clean_length / $um}]]

# Intersection of two interval lists
proc intersect_intervals {a b} {
  set both {}
  foreach first $a {
    lassign $first a0 a1
    foreach second $b {
      lassign $second b0 b1
      set x0 [expr {max($a0, $b0)}]
      set x1 [expr {min($a1, $b1)}]
      if {$x0 <= $x1} {
        lappend both [list $x0 $x1]
      }
    }
  }
  return $both
}

# M2 shapes of a master, pins and obstructions, as {x0 y0 x1 y1} in its own frame
proc master_m2 {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M2"} {
          lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M2"} {
      lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}

# Origins in a row where a master's M2 shapes clear the held M2 wiring by its spacing, and where
# some of its tracks stay free over the whole cell for the tie wiring
proc track_free {index offset} {
  global m2_used
  set used [expr {[info exists m2_used($index,$offset)] ? $m2_used($index,$offset) : {}}]
  return [subtract_intervals [list {-1000000 1000000000}] $used]
}
proc feasible_origins {index master} {
  global track_offsets row_ys rows row_height min_free_tracks
  set y [lindex $row_ys $index]
  set flipped [expr {[lindex [dict get $rows $y] 0 2] eq "MX"}]
  set width [$master getWidth]
  set height [$master getHeight]
  set allowed {{-1000000 1000000000}}
  foreach shape [master_m2 $master] {
    lassign $shape x0 y0 x1 y1
    if {$flipped} {
      lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
    }
    foreach offset [tracks_met $index [expr {$y + $y0}] [expr {$y + $y1}]] {
      set ranges {}
      foreach interval [track_free $index $offset] {
        lassign $interval f0 f1
        lappend ranges [list [expr {$f0 - $x0}] [expr {$f1 - $x1}]]
      }
      set allowed [intersect_intervals $allowed $ranges]
    }
  }
  set events {}
  foreach offset $track_offsets {
    foreach interval [track_free $index $offset] {
      lassign $interval f0 f1
      set low $f0
      set high [expr {$f1 - $width}]
      if {$low <= $high} {
        lappend events [list $low 1] [list [expr {$high + 1}] -1]
      }
    }
  }
  if {$min_free_tracks == 0} {
    return $allowed
  }
  set corridors {}
  set depth 0
  set opened {}
  foreach event [lsort -integer -index 0 $events] {
    lassign $event x step
    set was $depth
    incr depth $step
    if {$was < $min_free_tracks && $depth >= $min_free_tracks} {
      set opened $x
    } elseif {$was >= $min_free_tracks && $depth < $min_free_tracks} {
      lappend corridors [list $opened [expr {$x - 1}]]
    }
  }
  return [intersect_intervals $allowed $corridors]
}

# Lowest site at or above a coordinate
proc snap_up {x origin} {
  global site_width
  return [expr {$origin + (($x - $origin + $site_width - 1) / $site_width) * $site_width}]
}

# Place one group's cells in a box, widest first; returns {kind master copy x row} for each or nothing
array set origins {}
proc pack_group {bx by_index} {
  global mix box_width box_rows row_ys rows origins sites
  upvar #0 $sites clean
  set masters [ord::get_db]
  set spans {}
  for {set index $by_index} {$index < $by_index + $box_rows} {incr index} {
    if {$index >= [llength $row_ys]} {
      return {}
    }
    foreach interval $clean($index) {
      lassign $interval x0 x1
      set x0 [expr {max($x0, $bx)}]
      set x1 [expr {min($x1, $bx + $box_width)}]
      if {$x1 > $x0} {
        lappend spans [list $index $x0 $x1]
      }
    }
  }
  set placed {}
  foreach {kind cell count} $mix {
    set master [$masters findMaster ${cell}_ASAP7_75t_L]
    set width [$master getWidth]
    for {set copy 1} {$copy <= $count} {incr copy} {
      set found 0
      for {set i 0} {$i < [llength $spans] && !$found} {incr i} {
        lassign [lindex $spans $i] index x0 x1
        if {$x1 - $x0 < $width} continue
        set key $index,$cell,$::min_free_tracks
        if {![info exists origins($key)]} {
          set origins($key) [feasible_origins $index $master]
        }
        set origin [lindex [dict get $rows [lindex $row_ys $index]] 0 0]
        foreach range [intersect_intervals $origins($key) [list [list $x0 [expr {$x1 - $width}]]]] {
          lassign $range low high
          set x [snap_up $low $origin]
          if {$x <= $high} {
            lappend placed [list $kind $cell $copy $x $index]
            lset spans $i [list $index $x0 $x]
            lappend spans [list $index [expr {$x + $width}] $x1]
            set found 1
            break
          }
        }
      }
      if {!$found} {
        return {}
      }
    }
  }
  return $placed
}

# Nearest box to a target, within a search window and a region, whose sites hold the whole group
proc find_box {tx ty x_low x_high y_low y_high} {
  global search_um um site_width row_ys row_height first_row box_width box_rows
  set reach [expr {round($search_um * $um)}]
  set step [expr {4 * $site_width}]
  set candidates {}
  for {set index 0} {$index + $box_rows <= [llength $row_ys]} {incr index} {
    set by [lindex $row_ys $index]
    set cy [expr {$by + $box_rows * $row_height / 2}]
    if {abs($cy - $ty) > $reach || $by < $y_low || $by + $box_rows * $row_height > $y_high} continue
    for {set bx [expr {$x_low + (($tx - $box_width / 2 - $reach - $x_low) / $step) * $step}]} \
        {$bx <= $tx + $reach} {incr bx $step} {
      if {$bx < $x_low || $bx + $box_width > $x_high} continue
      set cx [expr {$bx + $box_width / 2}]
      set distance [expr {abs($cx - $tx) + abs($cy - $ty)}]
      if {$distance <= $reach} {
        lappend candidates [list $distance $bx $index]
      }
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance bx index
    set placed [pack_group $bx $index]
    if {[llength $placed]} {
      return $placed
    }
  }
  return {}
}

# Cell centres of each region
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set points {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced] || [$master isBlock] || [$master getType] ne "CORE"} continue
  lassign [centre $inst] x y
  dict for {region span} $regions {
    if {$x >= [lindex $span 0] && $x < [lindex $span 1]} {
      dict lappend points $region [list $x $y]
      break
    }
  }
}

# Place one group near a target, taking its sites out of the free ones; returns its box
set masters [ord::get_db]
set report [open $spare_reports/spare_place.txt w]
puts $report "group  region  target_x  target_y  box_x0  box_y0  box_x1  box_y1  offset_um  search_um  free_tracks  sites"
proc place_group {group region tx ty x_low x_high y_low y_high} {
  global block masters rows row_ys row_height report um clean clean_of_clocks clean_at_spacing sites search_um \
    min_free_tracks

  # Search near the target with two free tracks over each cell, then wider, then with one. Where
  # the thin paths leave no room, nearer their data nets, and only then nearer their clock nets;
  # timing after routing must show such a group.
  foreach {sites search_um min_free_tracks} {clean 12.0 2 clean 24.0 2 clean 12.0 1 clean 24.0 1
                                              clean_of_clocks 24.0 2 clean_of_clocks 24.0 1
                                              clean_at_spacing 24.0 1 clean_at_spacing 24.0 0} {
    set placed [find_box $tx $ty $x_low $x_high $y_low $y_high]
    if {[llength $placed]} break
  }
  if {![llength $placed]} {
    puts [format "No sites for a group of %s within %.0f um of %.2f %.2f um" $region $search_um \
      [expr {$tx / $um}] [expr {$ty / $um}]]
    return {}
  }
  set name [format "spare_g%02d" $group]
  set xs {}
  set ys {}
  foreach cell $placed {
    lassign $cell kind master copy x index
    set y [lindex $row_ys $index]
    set inst [odb::dbInst_create $block [$masters findMaster ${master}_ASAP7_75t_L] ${name}_${kind}_$copy]
    $inst setOrient [lindex [dict get $rows $y] 0 2]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set width [[$inst getMaster] getWidth]
    foreach set {clean clean_of_clocks clean_at_spacing} {
      set ${set}($index) [subtract_intervals [set ${set}($index)] [list [list $x [expr {$x + $width}]]]]
    }
    lappend xs $x [expr {$x + $width}]
    lappend ys $y [expr {$y + $row_height}]
  }
  lassign [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] \
    [tcl::mathfunc::max {*}$ys]] x0 y0 x1 y1
  set offset [expr {(abs(($x0 + $x1) / 2 - $tx) + abs(($y0 + $y1) / 2 - $ty)) / $um}]
  puts $report [format "%5s  %6s  %8.2f  %8.2f  %6.2f  %6.2f  %6.2f  %6.2f  %9.2f  %9.1f  %11d  %s" $name $region \
    [expr {$tx / $um}] [expr {$ty / $um}] [expr {$x0 / $um}] [expr {$y0 / $um}] [expr {$x1 / $um}] [expr {$y1 / $um}] \
    $offset $search_um $min_free_tracks [dict get {clean clear clean_of_clocks near_data clean_at_spacing near_clock} $sites]]
  return [list $x0 $y0 $x1 $y1]
}

# Distance from a point to a box, Manhattan
proc box_distance {x y box} {
  lassign $box x0 y0 x1 y1
  set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
  set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
  return [expr {$dx + $dy}]
}

# In each region, the lane's channel group first, then each next group near the cell farthest
# from every group so far, so that the worst distance shrinks with each group
set group 0
set placed_boxes {}
dict for {region span} $regions {
  lassign $span x_low x_high
  set cells [dict get $points $region]
  if {$region eq "west"} {
    set count $west_groups
  } else {
    set lane [string range $region 4 end]
    lassign [dict get $channels $lane] cx0 cy0 cx1 cy1
    set box [place_group [incr group] $region [expr {($cx0 + $cx1) / 2}] [expr {$cy0 + round(1.0 * $um)}] \
      $cx0 $cx1 $cy0 $cy1]
    if {![llength $box]} {
      error "no sites for the slice channel group of lane $lane"
    }
    lappend placed_boxes $box
    set count [expr {$lane_groups - 1}]
  }
  set distances [lmap point $cells {
    set nearest 1000000000
    foreach box $placed_boxes {
      set nearest [expr {min($nearest, [box_distance {*}$point $box])}]
    }
    set nearest
  }]
  set unreachable [lmap point $cells {expr 0}]
  for {set i 0} {$i < $count} {} {
    set far -1
    for {set j 0} {$j < [llength $cells]} {incr j} {
      if {![lindex $unreachable $j] && ($far < 0 || [lindex $distances $j] > [lindex $distances $far])} {
        set far $j
      }
    }
    if {$far < 0} {
      error "no sites for the groups of $region"
    }
    lassign [lindex $cells $far] tx ty
    set box [place_group [expr {$group + 1}] $region $tx $ty $x_low $x_high [$core yMin] [$core yMax]]

    # Where no group fits near a cell, leave it and the cells around it to the others
    if {![llength $box]} {
      set reach [expr {round(3.0 * $um)}]
      set unreachable [lmap point $cells flag $unreachable {
        expr {$flag || abs([lindex $point 0] - $tx) + abs([lindex $point 1] - $ty) <= $reach}
      }]
      continue
    }
    incr group
    incr i
    lappend placed_boxes $box
    set distances [lmap point $cells distance $distances {expr {min($distance, [box_distance {*}$point $box])}}]
  }
}
close $report
puts [exec cat $spare_reports/spare_place.txt]

# Coverage: each cell's distance to the nearest spare, through the three nearest groups' boxes
set group_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_g(\d+)_} [$inst getName] -> number]} {
    dict lappend group_cells $number [centre $inst]
  }
}
set group_boxes {}
dict for {number centres} $group_cells {
  set xs [lmap point $centres {lindex $point 0}]
  set ys [lmap point $centres {lindex $point 1}]
  dict set group_boxes $number [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}
set worst 0
set worst_cell {}
set worst_group {}
dict for {region cells} $points {
  foreach point $cells {
    lassign $point x y
    set near {}
    dict for {number box} $group_boxes {
      lassign $box x0 y0 x1 y1
      set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
      set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
      lappend near [list [expr {$dx + $dy}] $number]
    }
    set best {}
    set best_group {}
    foreach candidate [lrange [lsort -integer -index 0 $near] 0 2] {
      set number [lindex $candidate 1]
      foreach centre [dict get $group_cells $number] {
        set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set best_group $number
        }
      }
    }
    if {$best > $worst} {
      set worst $best
      set worst_cell $point
      set worst_group $best_group
    }
  }
}
puts [format "Coverage: worst cell at %.2f %.2f um is %.2f um from group %s" [expr {[lindex $worst_cell 0] / $um}] \
  [expr {[lindex $worst_cell 1] / $um}] [expr {$worst / $um}] $worst_group]

# Supplies of the new cells, then a legality check with nothing moved
global_connect
check_placement -verbose
write_db $spare_dir/s2_place.odb
