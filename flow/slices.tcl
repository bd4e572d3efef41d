# lirone_pri bit slices

source flow/common.tcl
read_db $stage_dir/3_1_scan.odb

set block [ord::get_db_block]
set um [expr {double([dbu])}]
set site [expr {round(0.054 * [dbu])}]
set row_height [expr {round(0.27 * [dbu])}]

# Index the sliced registers by lane, register and bit
set pattern {^u_lane\[(\d+)\]\..*\.(?:u_accumulate|u_rotator)\.(rd_[ab]_q|wb_[ab]_n_q|acc_[iq]_q|hist_q|rot_[iq]_q)\[(\d+)\]\$}
set sliced {}
foreach inst [$block getInsts] {
  if {[regexp $pattern [plain_name $inst] -> lane register bit]} {
    dict set sliced $lane $register $bit $inst
  }
}

# Record the row segments and the cells already standing in them
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# Row origin of the row that holds y
proc row_of {y} {
  global block row_height
  set core_y0 [[$block getCoreArea] yMin]
  return [expr {$core_y0 + $row_height * (($y - $core_y0) / $row_height)}]
}

# Place a flop in the row at y, in the segment that spans x_low to x_high. It goes
# to the first free sites from x: westward for -1, eastward for 1.
proc place_slice {inst y x_low x_high x direction} {
  global segments taken site
  set row_y [row_of $y]
  set found {}
  foreach segment [dict get $segments $row_y] {
    lassign $segment start end orient
    if {$start < $x_high && $end > $x_low} {
      set found $segment
    }
  }
  if {$found eq ""} {
    error "no row at y [expr {$y / 1000.0}] between [expr {$x_low / 1000.0}] and [expr {$x_high / 1000.0}]"
  }
  lassign $found start end orient
  set width [[$inst getMaster] getWidth]
  set x [expr {min(max($x, $start), $end)}]
  if {$direction < 0} {
    set left [expr {$start + $site * (($x - $width - $start) / $site)}]
  } else {
    set left [expr {$start + $site * (($x - $start + $site - 1) / $site)}]
  }
  set busy [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]
  while {$left >= $start && $left + $width <= $end} {
    set free 1
    foreach span $busy {
      if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} {
        set free 0
        break
      }
    }
    if {$free} {
      $inst setOrient $orient
      $inst setLocation $left $row_y
      $inst setPlacementStatus FIRM
      dict lappend taken $row_y [list $left [expr {$left + $width}]]
      return [expr {$direction < 0 ? $left : $left + $width}]
    }
    incr left [expr {$direction * $site}]
  }
  error "no free sites for [plain_name $inst] in row [expr {$row_y / 1000.0}]"
}

# Check that a register bit is the only cell on its macro pin's net
proc check_pin_net {macro pin flop term} {
  set net [[$macro findITerm $pin] getNet]
  if {$net ne [[$flop findITerm $term] getNet]} {
    error "[plain_name $flop]/$term is not on [plain_name $macro]/$pin"
  }
  if {[llength [$net getITerms]] != 2} {
    puts "Note: net of [plain_name $macro]/$pin has [llength [$net getITerms]] pins"
  }
}

set placed 0
foreach bank [macros_of fakeregfile_128x64] {
  lassign [bank_of $bank] lane side
  dict set banks $lane $side $bank
}
dict for {lane sides} $banks {
  set bank_a [dict get $sides a]
  set bank_b [dict get $sides b]
  set registers [dict get $sliced $lane]
  set west [[$bank_b getBBox] xMax]
  set east [[$bank_a getBBox] xMin]

  # Stand each read and write-back bit in the row of its pin, packed toward the pin
  foreach {macro read write direction edge} [list $bank_a rd_a_q wb_a_n_q -1 $east $bank_b rd_b_q wb_b_n_q 1 $west] {
    set cursor {}
    for {set bit 0} {$bit < 64} {incr bit} {
      foreach {register pin term} [list $read rdata_out D $write wdata_in QN] {
        set flop [dict get $registers $register $bit]
        check_pin_net $macro "$pin\[$bit\]" $flop $term
        set box [[$macro findITerm "$pin\[$bit\]"] getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set row_y [row_of $y]
        set from [expr {[dict exists $cursor $row_y] ? [dict get $cursor $row_y] : $edge}]
        dict set cursor $row_y [place_slice $flop $y $west $east $from $direction]
        incr placed
      }
    }
  }

  # Spread the accumulate, history and rotator bits over the rows of the pins, in
  # bit order, centred in the channel with the accumulate register in the middle
  set low [row_of [[[$bank_a findITerm "rdata_out\[0\]"] getBBox] yMin]]
  set high [row_of [[[$bank_a findITerm "wdata_in\[63\]"] getBBox] yMin]]
  set rows [expr {($high - $low) / $row_height + 1}]
  set middle [expr {($west + $east) / 2}]
  for {set bit 0} {$bit < 64} {incr bit} {
    set half [expr {$bit < 32 ? "i" : "q"}]
    set part [expr {$bit % 32}]
    set group {}
    foreach copy {2 1 0} {
      lappend group [dict get $registers hist_q [expr {64 * $copy + $bit}]]
    }
    set accumulate [dict get $registers acc_${half}_q $part]
    lappend group $accumulate
    if {[dict exists $registers rot_${half}_q $part]} {
      lappend group [dict get $registers rot_${half}_q $part]
    }
    set before 0
    foreach flop [lrange $group 0 2] {
      incr before [[$flop getMaster] getWidth]
    }
    set y [expr {$low + $row_height * (($bit * 2 + 1) * $rows / 128)}]
    set cursor [expr {$middle - $before - [[$accumulate getMaster] getWidth] / 2}]
    foreach flop $group {
      set cursor [place_slice $flop $y $west $east $cursor 1]
      incr placed
    }
  }
}
puts "Placed and fixed $placed sliced registers"

# Index each lane's broadcast receivers by register and bit
set pattern {^u_lane\[(\d+)\]\.u_lane\.(phi_e2_q|delta_e2_q|op_e2_q|tag_e2_q|bank_e2_q)(?:\[(\d+)\])?\$}
set receivers {}
foreach inst [$block getInsts] {
  if {[regexp $pattern [plain_name $inst] -> lane register bit]} {
    dict set receivers $lane $register [expr {$bit eq "" ? 0 : $bit}] $inst
  }
}

# Stand the receivers in the band above the banks, over the middle of the channel. Left
# free, the placer pulled every lane's phase words and phase accumulator toward the model
# unit, up to 130 um west of their lane, and the lane's clock gates then drove registers
# at both ends of the strip. Phase and increment go in bit order, low half eastward and
# high half back westward above it, so that the accumulator's carry runs along the rows.
set pitch [expr {round(1.62 * $um)}]
set received 0
dict for {lane sides} $banks {
  set west [[dict get $sides b] getBBox]
  set east [[dict get $sides a] getBBox]
  set middle [expr {([$west xMax] + [$east xMin]) / 2}]
  set band [row_of [expr {[$east yMax] + round(8.0 * $um)}]]
  set start [expr {$middle - 8 * $pitch}]
  set registers [dict get $receivers $lane]
  foreach {register half offset} {phi_e2_q 0 0 delta_e2_q 0 3 phi_e2_q 1 7 delta_e2_q 1 10} {
    set y [expr {$band + $offset * $row_height}]
    for {set step 0} {$step < 16} {incr step} {
      set bit [expr {$half ? 31 - $step : $step}]
      if {![dict exists $registers $register $bit]} {
        continue
      }
      set x [expr {$start + ($half ? 15 - $step : $step) * $pitch}]
      place_slice [dict get $registers $register $bit] $y [expr {$x - 1}] [expr {$x + 1}] $x 1
      incr received
    }
  }

  # Put tag, bank and operation in one row above them
  set y [expr {$band + 14 * $row_height}]
  set cursor [expr {$middle - 5 * $pitch}]
  foreach {register bits} {tag_e2_q 7 bank_e2_q 1 op_e2_q 2} {
    for {set bit 0} {$bit < $bits} {incr bit} {
      if {[dict exists $registers $register $bit]} {
        place_slice [dict get $registers $register $bit] $y [expr {$cursor - 1}] [expr {$cursor + 1}] $cursor 1
        incr cursor $pitch
        incr received
      }
    }
  }
}
puts "Placed and fixed $received broadcast receivers"

report_channels $report_dir/channels_slices.txt

write_db $stage_dir/3_2_slices.odb
