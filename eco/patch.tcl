# lirone_pri ECO netlist patch

source flow/common.tcl
set eco_dir build/eco/stages
set eco_reports build/eco/reports
file mkdir $eco_reports
read_db build/flow/final/lirone_pri.odb
source $eco_dir/e1_cones.tcl
set db [ord::get_db]
set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "release 1.0 has no cell $name"
  }
  return $inst
}

# Aim the new logic at the changed registers
set changed_insts [lsort -unique [lmap entry $eco_changed {find_inst [lindex $entry 0]}]]
set sum_x 0
set sum_y 0
foreach inst $changed_insts {
  lassign [centre $inst] x y
  incr sum_x $x
  incr sum_y $y
}
set target [list [expr {$sum_x / [llength $changed_insts]}] [expr {$sum_y / [llength $changed_insts]}]]
puts [format "Changed registers: %d, centred at (%.2f, %.2f) um" [llength $changed_insts] \
  [expr {[lindex $target 0] / double([dbu])}] [expr {[lindex $target 1] / double([dbu])}]]

# Nets that carry the same value as a net, through the repair and hold buffers on it
proc copies_of {net} {
  set found [list $net]
  for {set index 0} {$index < [llength $found]} {incr index} {
    foreach iterm [[lindex $found $index] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)[0-9x]} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found [$output getNet]
        }
      }
    }
  }
  return $found
}

# Distance from a point to the nearest pin of a net
proc net_distance {net point} {
  lassign $point x y
  set best {}
  foreach iterm [$net getITerms] {
    lassign [centre [$iterm getInst]] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

proc nearest_copy {net point} {
  set best NULL
  set best_distance {}
  foreach copy [copies_of $net] {
    set distance [net_distance $copy $point]
    if {$distance ne "" && ($best_distance eq "" || $distance < $best_distance)} {
      set best $copy
      set best_distance $distance
    }
  }
  return $best
}

# Clock branch of the nearest released clock gate that hangs on the clk tree itself
proc clock_branch {point} {
  set tree [copies_of [[[ord::get_db_block] findBTerm clk] getNet]]
  foreach net $tree {
    set on_tree($net) 1
  }
  lassign $point x y
  set best NULL
  set best_distance {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || ![info exists on_tree($net)]} continue
    lassign [centre $inst] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
      set ::clock_neighbour [plain_name $inst]
    }
  }
  return $best
}

# Map every net of the patch onto the database
set report [open $eco_reports/patch.txt w]
set net_of {}
set boundary {}
foreach entry $eco_nets {
  lassign $entry key kind first second
  switch $kind {
    new {
      if {[$block findNet $first] ne "NULL"} {
        error "net $first exists already"
      }
      set net [odb::dbNet_create $block $first]
    }
    pin {
      set released [[find_inst $first] findITerm $second]
      if {[$released getNet] eq "NULL"} {
        error "$first/$second drives no net in release 1.0"
      }
      set net [nearest_copy [$released getNet] $target]
      puts $report "boundary $key: [$net getName] (copy of $first/$second)"
    }
    net {
      set net [nearest_copy [$block findNet $first] $target]
      puts $report "boundary $key: [$net getName] (copy of net $first)"
    }
    port {
      if {$first eq "clk"} {
        set net [clock_branch $target]
        puts $report "boundary clk: [$net getName], the branch of $::clock_neighbour"
      } else {
        set net [nearest_copy [[$block findBTerm $first] getNet] $target]
        puts $report "boundary $key: [$net getName] (copy of port $first)"
      }
    }
    default {
      error "unknown net kind $kind"
    }
  }
  if {$net eq "NULL"} {
    error "no net found for $key"
  }
  dict set net_of $key $net
  if {$kind ne "new" && $key ne "clk"} {
    lappend boundary $net
  }
}

proc connect_pins {inst pins} {
  global net_of
  foreach {pin key} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "[$inst getName] has no pin $pin"
    }
    if {![dict exists $net_of $key]} {
      error "pin [$inst getName]/$pin is on net $key, which the patch does not map"
    }
    $iterm connect [dict get $net_of $key]
  }
}

# Add the new registers as scan flops and the new clock gate as it is. The chains are
# stitched once the flops are placed.
set added {}
foreach entry $eco_sequential {
  lassign $entry name master pins
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(L|SL)$} $master -> size vt]} {
    set master SDFHx${size}_ASAP7_75t_$vt
  } elseif {![string match ICG* $master]} {
    error "no scan twin for $name ($master)"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "cell $name exists already"
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  connect_pins $inst $pins
  if {[string match SDF* $master]} {
    [$inst findITerm SE] connect [dict get $net_of scan_en]
  }
  lappend added $inst
}

# Add the gates of the cones
foreach entry $eco_cells {
  lassign $entry name master pins
  if {[$block findInst $name] ne "NULL"} {
    error "cell $name exists already"
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  connect_pins $inst $pins
  lappend added $inst
}

# Give the new loads on a released net a buffer of their own where they are many, so that
# the released pins keep their slew and repair never needs to buffer a released net
set taps 0
foreach net [lsort -unique $boundary] {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $added [$iterm getInst]] >= 0} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= 4} continue
  set tap [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] eco_tap_$taps]
  set tap_net [odb::dbNet_create $block eco_tap_net_$taps]
  [$tap findITerm A] connect $net
  [$tap findITerm Y] connect $tap_net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $tap_net
  }
  lappend added $tap
  puts $report "tap eco_tap_$taps on [$net getName] for [llength $loads] new loads"
  incr taps
}

# Move the changed registers' inputs to their new cones
set loose {}
foreach entry $eco_changed {
  lassign $entry name pin key
  set iterm [[find_inst $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $net_of $key]
  if {$old ne "NULL"} {
    lappend loose $old
  }
}

# Sweep the gates left driving nothing, back through their inputs. Registers, macros and
# physical cells stay.
proc drives_nothing {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        return 0
      }
    }
  }
  return 1
}

set removed {}
set removed_nets 0
while {[llength $loose]} {
  set net [lindex $loose 0]
  set loose [lrange $loose 1 end]
  if {[info exists gone($net)]} continue
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {![$master isBlock] && [$master findMTerm CLK] eq "NULL" && [$master getType] eq "CORE" \
        && [drives_nothing $inst]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend loose [$iterm getNet]
        }
      }
      lappend removed [list [plain_name $inst] [$master getName]]
      odb::dbInst_destroy $inst
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    set gone($net) 1
    odb::dbNet_destroy $net
    incr removed_nets
  }
}

foreach inst $added {
  puts $report "added [plain_name $inst] [[$inst getMaster] getName]"
}
foreach entry [lsort -index 0 $removed] {
  puts $report "removed [join $entry { }]"
}
close $report
puts "Added [llength $added] cells, swept [llength $removed] cells and $removed_nets nets"
puts "FIGURE eco_patch added [llength $added] removed [llength $removed]"

write_db $eco_dir/e2_patch.odb
