# lirone_pri spare cell check

source flow/common.tcl
set final_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "[file join [file dirname $stage_dir] final lirone_pri.odb]"}]
if {![file exists $final_db]} {
  error "missing $final_db"
}
puts "Final database: $final_db"
read_db $final_db
set block [ord::get_db_block]
set um [expr {double([dbu])}]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "  FAIL $message"
}

# Boxes are lists {x0 y0 x1 y1} in database units
proc box_of {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $ax1 > $bx0 && $ay0 < $by1 && $ay1 > $by0}]
}

proc grow {box dx dy} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $dx}] [expr {$y0 - $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]]
}

# Manhattan gap between two boxes, 0 where they touch or overlap
proc gap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {max(0, $bx0 - $ax1, $ax0 - $bx1) + max(0, $by0 - $ay1, $ay0 - $by1)}]
}

proc bound {boxes} {
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  return [list $x0 $y0 $x1 $y1]
}

proc microns {value} {
  global um
  return [format %.2f [expr {$value / $um}]]
}

# Find the banks, the columns and each lane's slice channel
foreach bank [macros_of fakeregfile_128x64] {
  lassign [bank_of $bank] lane side
  set bank_at($lane,$side) [box_of $bank]
}
set lanes 0
while {[info exists bank_at($lanes,a)] && [info exists bank_at($lanes,b)]} {
  incr lanes
}
if {$lanes == 0} {
  error "no lane banks in $final_db"
}
set core [$block getCoreArea]
set edges [list [$core xMin]]
set columns {west}
for {set lane 0} {$lane < $lanes} {incr lane} {
  lassign $bank_at($lane,b) west_x0 bottom west_x1 top
  lappend edges $west_x0
  lappend columns "lane $lane"
  set channel($lane) [list $west_x1 $bottom [lindex $bank_at($lane,a) 0] $top]
}
lappend edges [$core xMax]

proc column_of {box} {
  global edges columns
  set x [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
  for {set index 0} {$index < [llength $columns]} {incr index} {
    if {$x >= [lindex $edges $index] && $x < [lindex $edges $index+1]} {
      return [lindex $columns $index]
    }
  }
  return outside
}

# Find the bit-slice rows of each lane from its sliced registers
set pattern {^u_lane\[(\d+)\]\..*\.(?:u_accumulate|u_rotator)\.(rd_[ab]_q|wb_[ab]_n_q|acc_[iq]_q|hist_q|rot_[iq]_q)\[(\d+)\]\$}
set slice_rows {}
foreach inst [$block getInsts] {
  if {[regexp $pattern [plain_name $inst] -> lane]} {
    lassign [box_of $inst] -> y0 -> y1
    dict set slice_rows $lane [list $y0 $y1] 1
  }
}
for {set lane 0} {$lane < $lanes} {incr lane} {
  if {![dict exists $slice_rows $lane]} {
    error "no sliced registers found in lane $lane"
  }
  set slice_top($lane) [tcl::mathfunc::max {*}[lmap row [dict keys [dict get $slice_rows $lane]] {lindex $row 1}]]
  puts "Lane $lane: slice channel x [microns [lindex $channel($lane) 0]] .. [microns [lindex $channel($lane) 2]],\
    [dict size [dict get $slice_rows $lane]] bit-slice rows up to y [microns $slice_top($lane)]"
}

# Collect the spares by group
set mix {
  sdfh SDFHx1 2
  nand2 NAND2x1 2
  nor2 NOR2x1 2
  inv INVx1 2
  aoi22 AOI22x1 1
  oai22 OAI22x1 1
  xor2 XOR2x1 1
  buf BUFx2 1
  tielo TIELOx1 1
}
set masters {}
foreach {kind cell count} $mix {
  dict set masters $kind ${cell}_ASAP7_75t_L
}
set group_count [expr {12 + 6 * $lanes}]
set groups {}
set kinds {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare* $name]} {
    continue
  }
  if {![regexp {^spare_g(\d\d)_([a-z0-9]+)_(\d+)$} $name -> group kind index] || ![dict exists $masters $kind]} {
    fail "$name does not follow spare_gNN_KIND_K with a known kind"
    continue
  }
  dict lappend groups $group $inst
  dict incr kinds $kind
  if {[[$inst getMaster] getName] ne [dict get $masters $kind]} {
    fail "$name is [[$inst getMaster] getName], expected [dict get $masters $kind]"
  }
}
set spare_count [tcl::mathop::+ 0 {*}[dict values $kinds]]
if {!$spare_count} {
  error "no spare cells in $final_db"
}
puts "Spare cells found: $spare_count in [dict size $groups] groups"

# Count the spares by kind and look for each by name
puts "Spare cells by kind, $group_count groups"
foreach {kind cell count} $mix {
  set found [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
  puts [format "  %-6s %-8s %4d of %4d" $kind $cell $found [expr {$count * $group_count}]]
}
for {set number 1} {$number <= $group_count} {incr number} {
  set group [format %02d $number]
  foreach {kind cell count} $mix {
    for {set index 1} {$index <= $count} {incr index} {
      if {[$block findInst spare_g${group}_${kind}_$index] eq "NULL"} {
        fail "spare_g${group}_${kind}_$index is missing"
      }
    }
  }
}
dict for {group cells} $groups {
  if {[scan $group %d] < 1 || [scan $group %d] > $group_count || [llength $cells] != 13} {
    fail "group $group has [llength $cells] cells, expected 13 in each of groups 01 to $group_count"
  }
}

# Check each group's box and column. Groups 01 to 12 belong to the west block, and each
# lane takes the next six.
puts "Group boxes, limit 6 x 2 um"
set box_limit [list [expr {round(6.0 * $um)}] [expr {round(2.0 * $um)}]]
set in_column {}
set in_channel {}
foreach group [lsort [dict keys $groups]] {
  set box [bound [lmap inst [dict get $groups $group] {box_of $inst}]]
  set group_box($group) $box
  lassign $box x0 y0 x1 y1
  set column [column_of $box]
  set number [scan $group %d]
  set expected [expr {$number <= 12 ? "west" : "lane [expr {($number - 13) / 6}]"}]
  dict lappend in_column $column $group
  set where ""
  if {[regexp {^lane (\d+)$} $column -> lane]} {
    lassign $channel($lane) cx0 cy0 cx1 cy1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    if {$x > $cx0 && $x < $cx1 && $y > $cy0 && $y < $cy1} {
      dict lappend in_channel $lane $group
      set where ", slice channel"
    }
  }
  puts [format "  g%s %-7s x %7s y %6s  %5s x %4s um%s" $group $column [microns $x0] [microns $y0] \
    [microns [expr {$x1 - $x0}]] [microns [expr {$y1 - $y0}]] $where]
  if {$x1 - $x0 > [lindex $box_limit 0] || $y1 - $y0 > [lindex $box_limit 1]} {
    fail "group $group spans [microns [expr {$x1 - $x0}]] x [microns [expr {$y1 - $y0}]] um"
  }
  if {$column ne $expected} {
    fail "group $group stands in the $column column, expected $expected"
  }
}

# Count the groups of each column and each channel
foreach column $columns {
  set found [expr {[dict exists $in_column $column] ? [llength [dict get $in_column $column]] : 0}]
  set expected [expr {$column eq "west" ? 12 : 6}]
  puts "  $column: $found groups of $expected"
  if {$found != $expected} {
    fail "$found groups in the $column column, expected $expected"
  }
}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set found [expr {[dict exists $in_channel $lane] ? [dict get $in_channel $lane] : {}}]
  if {[llength $found] != 1} {
    fail "lane $lane has [llength $found] groups in its slice channel, expected 1"
    continue
  }
  lassign $group_box($found) x0 y0 x1 y1
  lassign $channel($lane) cx0 cy0 cx1 cy1
  if {$x0 < $cx0 || $x1 > $cx1 || $y0 < $slice_top($lane)} {
    fail "group $found is not wholly in lane $lane's slice channel above its bit-slice rows"
  }
}

# Measure each placed standard cell's distance to the nearest cell centre of any group.
# Fill and decap cells (CORE_SPACER) and well taps (CORE_WELLTAP) are left out, because they
# hold no logic that a fix could change.
set cover_limit [expr {25.0 * $um}]
set centres {}
foreach group [dict keys $groups] {
  set points {}
  foreach inst [dict get $groups $group] {
    lassign [box_of $inst] x0 y0 x1 y1
    lappend points [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
  }
  set xs [lmap {x y} $points {set x}]
  set ys [lmap {x y} $points {set y}]
  dict set centres $group [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys] $points]
}
set covered 0
set worst {-1 "" ""}
set far {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced] || [$master getType] in {CORE_SPACER CORE_WELLTAP} ||
      [string match spare_g* [$inst getName]]} {
    continue
  }
  lassign [box_of $inst] x0 y0 x1 y1
  set px [expr {($x0 + $x1) / 2}]
  set py [expr {($y0 + $y1) / 2}]

  # The gap to a group's box of centres bounds its distance from below
  set best inf
  set nearest ""
  set bounds {}
  dict for {group entry} $centres {
    lassign $entry gx0 gy0 gx1 gy1
    lappend bounds [list [expr {max(0, $gx0 - $px, $px - $gx1) + max(0, $gy0 - $py, $py - $gy1)}] $group]
  }
  foreach item [lsort -integer -index 0 $bounds] {
    lassign $item lower group
    if {$lower >= $best} {
      break
    }
    foreach {x y} [lindex [dict get $centres $group] 4] {
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$distance < $best} {
        set best $distance
        set nearest $group
      }
    }
  }
  incr covered
  if {$best > [lindex $worst 0]} {
    set worst [list $best [plain_name $inst] $nearest]
  }
  if {$best > $cover_limit} {
    lappend far [list $best [plain_name $inst] $nearest]
  }
}
lassign $worst distance name group
puts "Coverage of $covered placed standard cells, limit 25 um: worst $name, [microns $distance] um from group $group"
# A coverage miss listed in signoff/pending is reported as open; a row with nothing to cover fails
set pending_row ""
if {[file exists signoff/pending]} {
  foreach line [split [exec cat signoff/pending] "\n"] {
    if {[regexp {^spare_coverage\s} $line]} {
      set pending_row $line
    }
  }
}
set open_items {}
if {[llength $far] && $pending_row ne ""} {
  lappend open_items "coverage: [llength $far] cells more than 25 um from every spare group"
  puts "  OPEN [llength $far] cells are more than 25 um from every spare group (signoff/pending: spare_coverage)"
} elseif {[llength $far]} {
  fail "[llength $far] cells are more than 25 um from every spare group"
} elseif {$pending_row ne ""} {
  fail "signoff/pending lists spare_coverage, but every cell is within 25 um of a group"
}
if {[llength $far]} {
  foreach item [lrange [lsort -integer -decreasing -index 0 $far] 0 9] {
    lassign $item distance name group
    puts "    $name [microns $distance] um from group $group"
  }
}

# Find the ungated clock leaves. A leaf net drives the clock pins of function flip-flops,
# and it is ungated when every driver back to the clk or hclk port is a buffer or inverter.
proc ungated_source {net} {
  set seen {}
  while {![dict exists $seen $net]} {
    dict set seen $net 1
    if {[llength [$net getBTerms]]} {
      set port [[lindex [$net getBTerms] 0] getName]
      return [expr {$port in {clk hclk} ? $port : ""}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [$inst findITerm A] eq "NULL"} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc net_shapes {net} {
  set boxes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

set leaves {clk {} hclk {}}
set leaf_nets {clk 0 hclk 0}
foreach net [$block getNets] {
  set flops 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]] &&
        ![string match spare_g* [$inst getName]]} {
      incr flops
    }
  }
  if {!$flops} {
    continue
  }
  set port [ungated_source $net]
  if {$port eq ""} {
    continue
  }
  dict incr leaf_nets $port
  foreach box [net_shapes $net] {
    dict lappend leaves $port [list $box [$net getName]]
  }
}
puts "Ungated clock leaf nets: clk [dict get $leaf_nets clk], hclk [dict get $leaf_nets hclk]"

# Measure a group's distance to the nearest ungated leaf. A shape's gap to the group's box
# is within the box's width plus height of its gap to the nearest cell, so only shapes that
# close to the nearest one are measured cell by cell.
proc leaf_distance {group clock} {
  global groups group_box leaves
  set box $group_box($group)
  set slack [expr {[lindex $box 2] - [lindex $box 0] + [lindex $box 3] - [lindex $box 1]}]
  set rough {}
  set lowest inf
  foreach item [dict get $leaves $clock] {
    set distance [gap $box [lindex $item 0]]
    lappend rough [list $distance {*}$item]
    set lowest [expr {min($lowest, $distance)}]
  }
  set best inf
  set nearest ""
  foreach item $rough {
    lassign $item distance shape net
    if {$distance > $lowest + $slack} {
      continue
    }
    foreach inst [dict get $groups $group] {
      set distance [gap [box_of $inst] $shape]
      if {$distance < $best} {
        set best $distance
        set nearest $net
      }
    }
  }
  return [list $best $nearest]
}

puts "Distance of each group to the nearest ungated clock leaf"
foreach group [lsort [dict keys $groups]] {
  set clocks [expr {[column_of $group_box($group)] eq "west" ? {clk hclk} : {clk}}]
  set line "  g$group"
  foreach clock $clocks {
    if {![llength [dict get $leaves $clock]]} {
      fail "group $group has no ungated $clock leaf"
      continue
    }
    lassign [leaf_distance $group $clock] distance net
    append line [format "  %-4s %6s um (%s)" $clock [microns $distance] $net]
  }
  puts $line
}

# Check the ties: every input of a group on its own tie net, driven by its own TIELO alone
set tied 0
set inputs 0
foreach group [lsort [dict keys $groups]] {
  set group_inputs {}
  foreach inst [dict get $groups $group] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend group_inputs $iterm
      }
    }
  }
  incr inputs [llength $group_inputs]
  set name spare_g${group}_tie
  set tie [$block findNet $name]
  if {$tie eq "NULL"} {
    fail "$name is missing"
    continue
  }
  set drivers [lmap iterm [$tie getITerms] {
    if {![$iterm isOutputSignal]} continue
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
  if {$drivers ne [list spare_g${group}_tielo_1/L]} {
    fail "$name is driven by [expr {[llength $drivers] ? [join $drivers {, }] : {nothing}}], expected spare_g${group}_tielo_1/L alone"
  }
  if {[llength [$tie getBTerms]]} {
    fail "$name reaches a port"
  }
  foreach iterm [$tie getITerms] {
    if {[$iterm isInputSignal] && ![string match spare_g${group}_* [[$iterm getInst] getName]]} {
      fail "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName] is a load of $name outside group $group"
    }
  }
  foreach iterm $group_inputs {
    set net [$iterm getNet]
    if {$net eq $tie} {
      incr tied
    } else {
      fail "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is off its tie net\
        ([expr {$net eq "NULL" ? "unconnected" : "on [$net getName]"}])"
    }
  }
}
puts "Spare inputs on their own tie net: $tied of $inputs"

# Check that no spare output drives a load
set outputs 0
foreach inst [concat {*}[dict values $groups]] {
  if {[[$inst getMaster] getType] eq "CORE_TIELOW"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads [llength [$net getBTerms]]
    foreach other [$net getITerms] {
      if {$other ne $iterm} {
        incr loads
      }
    }
    if {$loads} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] drives $loads loads on [$net getName]"
    }
  }
}
puts "Spare outputs checked open: $outputs"

# Index the placed cells by row band, for the overlap check
set band_height [[[lindex [$block getRows] 0] getBBox] dy]
set bands {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [box_of $inst]
  for {set band [expr {[lindex $box 1] / $band_height}]} {$band * $band_height < [lindex $box 3]} {incr band} {
    dict lappend bands $band [list $inst $box]
  }
}

# Index the rows by their origin, for the site grid
set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set spacing [$row getSpacing]
  dict lappend rows $y [list $x [expr {$x + $spacing * [$row getSiteCount]}] $spacing [$row getOrient]]
}

# Collect the keep-outs: macro halos, 1 um around each register-file clock buffer, and the
# bit-slice rows across each slice channel
set halo_x [expr {round($macro_halo_x * $um)}]
set halo_y [expr {round($macro_halo_y * $um)}]
set keep_outs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend keep_outs [list [grow [box_of $inst] $halo_x $halo_y] "the halo of [plain_name $inst]"]
  } elseif {[string match clk_macro_* [$inst getName]]} {
    lappend keep_outs [list [grow [box_of $inst] [expr {round($um)}] [expr {round($um)}]] "1 um of [$inst getName]"]
  }
}
for {set lane 0} {$lane < $lanes} {incr lane} {
  lassign $channel($lane) cx0 -> cx1
  foreach row [dict keys [dict get $slice_rows $lane]] {
    lappend keep_outs [list [list $cx0 [lindex $row 0] $cx1 [lindex $row 1]] "the bit-slice rows of lane $lane"]
  }
}
puts "Keep-outs of the spares: [llength $keep_outs] boxes"

# Check each spare's status, keep-outs, neighbours and site
set allowed {R0 {R0 MY} MX {MX R180}}
set clean 0
foreach inst [concat {*}[dict values $groups]] {
  set name [$inst getName]
  set misses [llength $failures]
  set status [$inst getPlacementStatus]
  if {$status ni {PLACED FIRM LOCKED}} {
    fail "$name is $status"
    continue
  }
  set box [box_of $inst]
  foreach keep_out $keep_outs {
    if {[overlaps $box [lindex $keep_out 0]]} {
      fail "$name stands in [lindex $keep_out 1]"
    }
  }
  set others {}
  for {set band [expr {[lindex $box 1] / $band_height}]} {$band * $band_height < [lindex $box 3]} {incr band} {
    foreach item [dict get $bands $band] {
      lassign $item other other_box
      if {$other ne $inst && [overlaps $box $other_box]} {
        dict set others [plain_name $other] 1
      }
    }
  }
  if {[dict size $others]} {
    fail "$name overlaps [join [dict keys $others] {, }]"
  }
  lassign [$inst getLocation] x y
  set on_grid 0
  if {[dict exists $rows $y]} {
    foreach row [dict get $rows $y] {
      lassign $row x0 x1 spacing orient
      if {$x >= $x0 && [lindex $box 2] <= $x1 && ($x - $x0) % $spacing == 0 &&
          [$inst getOrient] in [dict get $allowed $orient]} {
        set on_grid 1
      }
    }
  }
  if {!$on_grid} {
    fail "$name at [microns $x] [microns $y] [$inst getOrient] is off the site grid"
  }
  if {[llength $failures] == $misses} {
    incr clean
  }
}
puts "Spares placed on the site grid, clear of every keep-out and cell: $clean of $spare_count"

if {[llength $failures]} {
  puts "FAIL: [llength $failures] problems"
  exit 1
}
if {[llength $open_items]} {
  puts "OPEN: [join $open_items {; }]; every other item passed"
  exit 0
}
puts "PASS: $spare_count spare cells in $group_count groups, kinds, boxes, columns and channels, coverage,\
  clock leaves, ties, open outputs, keep-outs and placement"
