# lirone_pri bit-slice check

source flow/common.tcl
set routed_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "[file join [file dirname $stage_dir] final lirone_pri.odb]"}]
set scripted_db [expr {[info exists ::env(CHECK_SLICES_DB)] ? $::env(CHECK_SLICES_DB) : "$stage_dir/3_2_slices.odb"}]
set limit_um 20.0
foreach file [list $routed_db $scripted_db] {
  if {![file exists $file]} {
    error "missing $file"
  }
}
puts "Routed database: $routed_db"
puts "Scripted sites: $scripted_db"
read_db $routed_db
set routed [ord::get_db_block]
set scripted [[[odb::read_db [odb::dbDatabase_create] $scripted_db] getChip] getBlock]
set um [expr {double([dbu])}]

# Sum the routed segments of a wire, in database units
# dbWire getLength returns an unusable pointer in this build, so the path points are walked instead.
proc wire_length {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  set last {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set last {}
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $last]} {
        incr length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    }
  }
  return $length
}


# Index the sliced registers of a block by lane, register and bit
set pattern {^u_lane\[(\d+)\]\..*\.(?:u_accumulate|u_rotator)\.(rd_[ab]_q|wb_[ab]_n_q|acc_[iq]_q|hist_q|rot_[iq]_q)\[(\d+)\]\$}
proc sliced_registers {block} {
  global pattern
  set found {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [plain_name $inst] -> lane register bit]} {
      dict set found [list $lane $register $bit] $inst
    }
  }
  return $found
}
set now [sliced_registers $routed]
set planned [sliced_registers $scripted]

# Count them by lane and register; each lane has 548
set offenders {}
set counts {}
dict for {key inst} $now {
  lassign $key lane register bit
  dict incr counts "$lane [regsub {_[ab]_} $register _x_]"
}
foreach key [lsort [dict keys $counts]] {
  puts [format "lane %s %-9s %4d bits" {*}$key [dict get $counts $key]]
}
set lanes [llength [lsort -unique [lmap key [dict keys $now] {lindex $key 0}]]]
if {$lanes == 0 || [dict size $now] != 548 * $lanes} {
  lappend offenders "found [dict size $now] sliced registers in $lanes lanes, expected [expr {548 * max($lanes, 1)}]"
}

# Hold every register to its scripted site
set moved 0
dict for {key inst} $planned {
  if {![dict exists $now $key]} {
    lappend offenders "[plain_name $inst] is missing from the routed database"
    continue
  }
  set site [dict get $now $key]
  if {[$site getLocation] ne [$inst getLocation] || [$site getOrient] ne [$inst getOrient] ||
      [$site getPlacementStatus] ni {FIRM LOCKED}} {
    lassign [$site getLocation] x y
    lassign [$inst getLocation] x0 y0
    lappend offenders [format "%s at %.3f %.3f %s %s, scripted %.3f %.3f %s" [plain_name $site] \
      [expr {$x / $um}] [expr {$y / $um}] [$site getOrient] [$site getPlacementStatus] \
      [expr {$x0 / $um}] [expr {$y0 / $um}] [$inst getOrient]]
    incr moved
  }
}
puts "Sliced registers off their scripted site: $moved of [dict size $planned]"

# Find each lane's banks
foreach bank [macros_of fakeregfile_128x64] {
  lassign [bank_of $bank] lane side
  set bank_at($lane,$side) $bank
}

# Whether a hold buffer starts a chain of hold buffers that ends at one scan flop's SI
proc hold_chain_to_scan_input {inst} {
  while {[regexp {^(route|eco)_hold_[0-9]+$} [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
    set loads {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      return 0
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {[[$load getMTerm] getName] eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Check each read and write-back register's net to its bank pin: the pin, the register,
# at most the next scan flop's SI or a chain of hold buffers in front of it, and under 20 um
# of routed wire
set lengths {}
dict for {key inst} $now {
  lassign $key lane register bit
  if {![regexp {^(rd|wb)_([ab])_} $register -> kind side]} {
    continue
  }
  set term [expr {$kind eq "rd" ? "D" : "QN"}]
  set pin [expr {$kind eq "rd" ? "rdata_out\[$bit\]" : "wdata_in\[$bit\]"}]
  set name [plain_name $inst]
  set net [[$inst findITerm $term] getNet]
  if {$net eq "NULL"} {
    lappend offenders "$name/$term is unconnected"
    continue
  }
  set bank $bank_at($lane,$side)
  if {[[$bank findITerm $pin] getNet] ne $net} {
    lappend offenders "$name/$term is not on [plain_name $bank]/$pin"
  }
  set scan_inputs 0
  foreach iterm [$net getITerms] {
    set other [$iterm getInst]
    set other_pin [[$iterm getMTerm] getName]
    if {$other eq $bank || ($other eq $inst && $other_pin eq $term)} {
      continue
    }
    if {$other_pin eq "SI" && [string match SDF* [[$other getMaster] getName]] && [incr scan_inputs] == 1} {
      continue
    }
    if {$other_pin eq "A" && [hold_chain_to_scan_input $other] && [incr scan_inputs] == 1} {
      continue
    }
    lappend offenders "[plain_name $other]/$other_pin ([[$other getMaster] getName]) sits on the net of $name/$term"
  }
  if {[llength [$net getBTerms]]} {
    lappend offenders "the net of $name/$term reaches a port"
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend offenders "the net of $name/$term has no routed wire"
    continue
  }
  set length [expr {[wire_length $wire] / $um}]
  lappend lengths $length
  if {$length >= $limit_um} {
    lappend offenders [format "the net of %s/%s is %.2f um long" $name $term $length]
  }
}
if {[llength $lengths]} {
  set total [tcl::mathop::+ {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  puts [format "Read and write-back nets: %d, routed length mean %.2f um, longest %.2f um, limit %.1f um" \
    [llength $lengths] [expr {$total / [llength $lengths]}] $longest $limit_um]
}

if {[llength $offenders]} {
  puts "FAIL: [llength $offenders] offenders"
  foreach line [lrange $offenders 0 99] {
    puts "  $line"
  }
  if {[llength $offenders] > 100} {
    puts "  ... and [expr {[llength $offenders] - 100}] more"
  }
  exit 1
}
puts "PASS: every sliced register is at its scripted site, and every read and write-back net is clean and under $limit_um um"
