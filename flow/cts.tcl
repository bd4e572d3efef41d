# lirone_pri clock tree

source flow/common.tcl
source flow/report.tcl
set start [clock seconds]
read_db $stage_dir/3_3_place.odb
read_corners
source $platform/setRC.tcl
read_sdc constraints/func.sdc
set_dont_use $flow_dont_use

set block [ord::get_db_block]
set trunk_cell BUFx12f_ASAP7_75t_L
set delay_cell BUFx4_ASAP7_75t_L

# Estimate clock wires on M5 and route them on M4 to M7
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

# Take the register files off the clock, to hang them on the trunk after the tree
set table [macros_of fakeregfile_64x64]
set banks [macros_of fakeregfile_128x64]
set lanes [expr {[llength $banks] / 2}]
foreach macro [concat $table $banks] {
  foreach pin {rclk wclk} {
    [$macro findITerm $pin] disconnect
  }
}

# Cut the strip into the west block (column 0) and one column a lane, at each bank B
foreach bank $banks {
  lassign [bank_of $bank] lane side
  set bank_at($lane,$side) $bank
}
set column_edges {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  lappend column_edges [[$bank_at($lane,b) getBBox] xMin]
}
set columns [expr {$lanes + 1}]

proc column_at {x} {
  global column_edges
  set column 0
  foreach edge $column_edges {
    if {$x >= $edge} {
      incr column
    }
  }
  return $column
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc column_name {column} {
  return [expr {$column == 0 ? "west" : "lane[expr {$column - 1}]"}]
}

proc macros_in {column} {
  global table bank_at
  if {$column == 0} {
    return $table
  }
  return [list $bank_at([expr {$column - 1}],b) $bank_at([expr {$column - 1}],a)]
}

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# Place a clock buffer centred on x, y (dbu) behind the input net, and give it a new output net
proc add_clock_buffer {name master x y input} {
  global block
  set master [[ord::get_db] findMaster $master]
  set core [$block getCoreArea]
  set inst [odb::dbInst_create $block $master $name]
  set x [expr {min(max([$core xMin], round($x - [$master getWidth] / 2)), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$core yMin], round($y - [$master getHeight] / 2)), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block "${name}_out"]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $inst
}

proc output_net {inst} {
  return [[$inst findITerm Y] getNet]
}

# Registers and gates behind a clock gate
proc gated_loads {gate} {
  set loads {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Move each clock gate that stands more than 15 um from the registers it gates to their
# centre, so that its own tree stays short
set moved 0
foreach inst [$block getInsts] {
  if {![is_gate $inst] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set loads [gated_loads $inst]
  if {![llength $loads]} {
    continue
  }
  set x 0.0
  set y 0.0
  foreach iterm $loads {
    lassign [centre [$iterm getInst]] load_x load_y
    set x [expr {$x + $load_x / [llength $loads]}]
    set y [expr {$y + $load_y / [llength $loads]}]
  }
  lassign [centre $inst] gate_x gate_y
  if {abs($x - $gate_x) + abs($y - $gate_y) > 15 * [dbu]} {
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    incr moved
  }
}
puts "Clock gates moved beside their registers: $moved"

# Sort the clk sinks into columns, gates apart from registers
set clk_net [$block findNet clk]
for {set column 0} {$column < $columns} {incr column} {
  set gate_sinks($column) {}
  set flop_sinks($column) {}
}
foreach iterm [$clk_net getITerms] {
  set inst [$iterm getInst]
  lassign [centre $inst] x y
  set column [column_at $x]
  if {[is_gate $inst]} {
    lappend gate_sinks($column) $iterm
  } else {
    lappend flop_sinks($column) $iterm
  }
}

proc centre_of {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [centre [$iterm getInst]] sink_x sink_y
    set x [expr {$x + $sink_x / [llength $iterms]}]
    set y [expr {$y + $sink_y / [llength $iterms]}]
  }
  return [list $x $y]
}

# Drive the trunk from a root buffer at the clk pin on the west edge, and repeat it once a
# column at the middle of the strip. Each column hangs its register files, a tap for its
# clock gates and a tap for its other registers on the repeater's output.
set port_box [[$block findBTerm clk] getBBox]
set root [add_clock_buffer clk_root $trunk_cell [expr {[[$block getCoreArea] xMin] + [dbu]}] \
  [expr {([$port_box yMin] + [$port_box yMax]) / 2}] $clk_net]
set feed [output_net $root]
set trunk_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set taps {}
for {set column 0} {$column < $columns} {incr column} {
  lassign [centre_of [concat $gate_sinks($column) $flop_sinks($column)]] x y
  set repeater($column) [add_clock_buffer clk_trunk_$column $trunk_cell $x $trunk_y $feed]
  set feed [output_net $repeater($column)]
  set hang($column) $feed
  foreach {kind sinks} [list tap $gate_sinks($column) flop $flop_sinks($column)] {
    if {![llength $sinks]} {
      continue
    }
    lassign [centre_of $sinks] x y
    set tap [add_clock_buffer clk_${kind}_$column $trunk_cell $x $y $feed]
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect [output_net $tap]
    }
    lappend taps [[output_net $tap] getName]
  }
  puts [format "Column %-6s %4d clock gates, %4d other clk sinks" [column_name $column] \
    [llength $gate_sinks($column)] [llength $flop_sinks($column)]]
}

# Legalize the trunk and the gates, then hold them in place for the tree builder, which
# would otherwise clone a driver whose loads spread wider than its longest wire
detailed_placement
set held {}
foreach inst [$block getInsts] {
  if {([is_gate $inst] || [string match clk_* [$inst getName]]) && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}

# Build a tree below every tap, every clock gate and hclk. A net behind a gate gets a tree
# only when named here. Dummy loads are left out, because with both corners loaded the
# builder picks a fast-corner cell that has no master (CTS-0118).
set tree_nets [concat $taps hclk]
foreach inst [$block getInsts] {
  if {[is_gate $inst]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
puts "Clock trees on [llength $tree_nets] nets"
clock_tree_synthesis \
  -clk_nets [join $tree_nets " "] \
  -root_buf $trunk_cell \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -repair_clock_nets
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Hang each register file on its column's repeater, through a buffer of its own beside its
# clock pins, so that each can be set ahead of its own slice registers
set macro_drivers {}
for {set column 0} {$column < $columns} {incr column} {
  foreach macro [macros_in $column] {
    set pins [list [$macro findITerm rclk] [$macro findITerm wclk]]
    set x 0.0
    set y 0.0
    foreach iterm $pins {
      lassign [$iterm getAvgXY] found pin_x pin_y
      set x [expr {$x + $pin_x / [llength $pins]}]
      set y [expr {$y + $pin_y / [llength $pins]}]
    }
    if {[[$macro getMaster] getName] eq "fakeregfile_64x64"} {
      set suffix table
    } else {
      set suffix [join [bank_of $macro] ""]
    }
    set driver [add_clock_buffer clk_macro_$suffix $trunk_cell $x $y $hang($column)]
    foreach iterm $pins {
      $iterm connect [output_net $driver]
    }
    dict set macro_drivers $driver $macro
  }
}

# Give the sinks that lie far from their tree buffer a buffer of their own, one each side of
# it. Where a clock gate's registers sit in two places, the tree left leaf nets up to 95 um
# long, and the far registers saw a clock slew near 170 ps.
set far_limit [expr {40.0 * [dbu]}]
set near 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set net [output_net $inst]
  lassign [centre $inst] driver_x driver_y
  set sides {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [centre [$iterm getInst]] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $far_limit} {
      dict lappend sides [expr {$x < $driver_x ? "west" : "east"}] $iterm
    }
  }
  dict for {side sinks} $sides {
    lassign [centre_of $sinks] x y
    set buffer [add_clock_buffer clk_near_[incr near] BUFx4_ASAP7_75t_L $x $y $net]
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect [output_net $buffer]
    }
  }
}
puts "Buffers beside far clock sinks: $near"

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc sta_pin {inst pin} {
  return [lindex [get_pins "[$inst getName]/$pin"] 0]
}

# Group each clk register by the tap or clock gate at the root of its branch
proc branch_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set upstream [$driver getInst]
    if {[is_gate $upstream] || [regexp {^clk_(tap|flop)_} [$upstream getName]]} {
      return $upstream
    }
    set net [[$upstream findITerm A] getNet]
  }
}

set branch_pins {}
foreach pin [register_clock_pins clk] {
  set branch [branch_of [sta::sta_to_db_inst [$pin instance]]]
  if {$branch ne ""} {
    dict lappend branch_pins $branch $pin
  }
}
dict for {driver macro} $macro_drivers {
  dict set branch_pins $driver [list [sta_pin $macro rclk] [sta_pin $macro wclk]]
}

# Slice registers of each bank, found by their nets to its data pins
proc slice_registers {bank} {
  set found {}
  foreach iterm [$bank getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {(![string match {rdata_out*} $pin] && ![string match {wdata_in*} $pin]) || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      set inst [$other getInst]
      if {$inst ne $bank && [[$other getMTerm] getName] in {D QN}} {
        dict set found [$inst getName] $inst
      }
    }
  }
  return [dict values $found]
}

# Clock pins of the registers on each bank's data pins
set slice_pins {}
dict for {driver macro} $macro_drivers {
  if {[[$macro getMaster] getName] eq "fakeregfile_128x64"} {
    dict set slice_pins $driver [lmap inst [slice_registers $macro] {sta_pin $inst CLK}]
  }
}

# Input pin in front of which a branch takes its delay
proc branch_input {branch} {
  return [$branch findITerm [expr {[is_gate $branch] ? "CLK" : "A"}]]
}

# Put a chain of delay buffers in front of an input pin
proc delay_input {name input count} {
  global delay_cell
  lassign [centre [$input getInst]] x y
  set net [$input getNet]
  for {set stage 0} {$stage < $count} {incr stage} {
    set net [output_net [add_clock_buffer ${name}_$stage $delay_cell $x $y $net]]
  }
  $input disconnect
  $input connect $net
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Balance every branch to the latest one in six rounds, then trim the register files alone
# in up to four more, once the register branches have settled. Each bank is delayed until
# it leads the earliest of its own slice registers by about 55 ps at FF and at most about
# 95 ps at SS, to the nearest delay buffer, but by no less than 46 ps at FF. The lead keeps
# hold on the sliced write data nets, which may take no cell, and routing took 2 to 9 ps of
# it. Too large a lead breaks hold at SS on the read data nets, which may take no cell
# either (5 ps left at a lead of 109 ps). The model table leads the latest register branch
# by 50 ps. Each step is one delay buffer, weighed at both corners and measured from the
# round before; chains grow from below.
set macro_lead 50.0
set bank_lead(fast) 55.0
set bank_lead(slow) 95.0
set bank_floor 46.0
set step(slow) 20.0
set step(fast) 12.0
for {set round 0} {$round < 10} {incr round} {
  set trim [expr {$round >= 6}]
  set arrivals [clock_arrivals [concat {*}[dict values $branch_pins] {*}[dict values $slice_pins]]]
  foreach corner {slow fast} {
    set latest($corner) -1e9
    dict for {branch pins} $branch_pins {
      set times [lmap pin $pins {dict get $arrivals $pin $corner}]
      set arrival($branch,$corner) [mean $times]
      if {[string match clk_macro_* [$branch getName]]} {
        continue
      }
      set latest($corner) [expr {max($latest($corner), $arrival($branch,$corner))}]
    }
  }
  set gains {}
  set inserted 0
  dict for {branch pins} $branch_pins {
    foreach corner {slow fast} {
      if {[info exists added($branch)] && $added($branch) > 0} {
        dict lappend gains $corner [expr {($arrival($branch,$corner) - $before($branch,$corner)) / $added($branch)}]
      }
      set before($branch,$corner) $arrival($branch,$corner)
    }
    set added($branch) 0
    if {[dict exists $slice_pins $branch]} {
      set units 0.0
      foreach corner {slow fast} {
        set earliest($corner) [tcl::mathfunc::min {*}[lmap pin [dict get $slice_pins $branch] {dict get $arrivals $pin $corner}]]
        set units [expr {max($units, ($earliest($corner) - $bank_lead($corner) - $arrival($branch,$corner)) / $step($corner))}]
      }
      if {$trim} {
        set units [expr {round($units)}]
      }
      set units [expr {min($units, floor(($earliest(fast) - $bank_floor - $arrival($branch,fast)) / $step(fast)))}]
    } elseif {[string match clk_macro_* [$branch getName]]} {
      set units [expr {($latest(fast) - $macro_lead - $arrival($branch,fast)) / $step(fast)}]
    } elseif {$trim} {
      continue
    } else {
      set units [expr {(($latest(slow) - $arrival($branch,slow)) / $step(slow) + \
                        ($latest(fast) - $arrival($branch,fast)) / $step(fast)) / 2.0}]
    }
    if {$units >= 1.0} {
      set added($branch) [expr {$trim ? int($units) : max(1, int(0.8 * $units))}]
      delay_input clk_delay_${round}_[incr inserted] [branch_input $branch] $added($branch)
    }
  }
  puts [format "Round %d: latest branch at SS %.1f ps, at FF %.1f ps; %d branches delayed%s" \
    $round $latest(slow) $latest(fast) $inserted [expr {$trim ? ", register files only" : ""}]]
  foreach corner {slow fast} {
    if {[dict exists $gains $corner]} {
      set measured [lmap gain [dict get $gains $corner] {expr {$gain > 2.0 ? $gain : [continue]}}]
      if {[llength $measured] > 3} {
        set step($corner) [mean $measured]
      }
    }
  }
  if {!$inserted && $trim} {
    break
  }
  if {!$inserted} {
    set round 5
  }
  estimate_parasitics -placement
}

# Legalize the tree
detailed_placement
global_connect
estimate_parasitics -placement

# Registers that launch into or capture from the model table's data pins
proc table_registers {table} {
  set name [$table getName]
  set found {}
  foreach inst [concat \
      [get_fanin -to [get_pins "$name/wdata_in*"] -startpoints_only -flat -only_cells] \
      [get_fanout -from [get_pins "$name/rdata_out*"] -endpoints_only -flat -only_cells]] {
    set inst [sta::sta_to_db_inst $inst]
    if {$inst ne $table} {
      dict set found [$inst getName] $inst
    }
  }
  return [dict values $found]
}

# Report the lead of each register file over the registers on its data pins, and the port
# registers of each column
foreach macro [concat $table $banks] {
  set macro_pins [list [sta_pin $macro rclk] [sta_pin $macro wclk]]
  if {$macro eq $table} {
    set register_pins [lmap inst [table_registers $macro] {sta_pin $inst CLK}]
  } else {
    set register_pins [lmap inst [slice_registers $macro] {sta_pin $inst CLK}]
  }
  set arrivals [clock_arrivals [concat $macro_pins $register_pins]]
  foreach corner {slow fast} {
    set macro_time [tcl::mathfunc::max {*}[lmap pin $macro_pins {dict get $arrivals $pin $corner}]]
    set register_time [tcl::mathfunc::min {*}[lmap pin $register_pins {dict get $arrivals $pin $corner}]]
    set lead($corner) [expr {$register_time - $macro_time}]
  }
  puts [format "FIGURE cts lead %s at FF %.1f ps, at SS %.1f ps" [plain_name $macro] $lead(fast) $lead(slow)]
}

set registers {}
foreach inst [all_registers -cells] {
  dict set registers [sta::sta_to_db_inst $inst] 1
}
set port_pins {}
foreach inst [concat \
    [get_fanout -from [get_ports {vis_valid vis_bin[*] vis_data[*] dump_ready}] -endpoints_only -flat -only_cells] \
    [get_fanin -to [get_ports {vis_ready dump_valid dump_last dump_data[*]}] -startpoints_only -flat -only_cells]] {
  set inst [sta::sta_to_db_inst $inst]
  if {[dict exists $registers $inst]} {
    lappend port_pins [sta_pin $inst CLK]
  }
}
set arrivals [clock_arrivals [lsort -unique $port_pins]]
foreach corner {slow fast} {
  set all {}
  dict for {pin corners} $arrivals {
    lassign [centre [sta::sta_to_db_inst [$pin instance]]] x y
    dict lappend by_column [column_at $x] [dict get $corners $corner]
    lappend all [dict get $corners $corner]
  }
  dict for {column times} $by_column {
    puts [format "FIGURE cts port registers %s at %s mean %.1f ps, %.1f to %.1f ps from the mean of all" \
      [column_name $column] $corner [mean $times] [expr {[tcl::mathfunc::min {*}$times] - [mean $all]}] \
      [expr {[tcl::mathfunc::max {*}$times] - [mean $all]}]]
  }
  unset by_column
}
report_figures cts_tree

# Time against the tree from here on
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement

# Keep every cell off the sliced data nets. The registers on them stay FIRM at their sites;
# marking them dont_touch as well stops hold repair on their other pins (RSZ-3009).
foreach bank $banks {
  foreach iterm [$bank getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {([string match {rdata_out*} $pin] || [string match {wdata_in*} $pin]) && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}

# Repair setup, then hold with a margin
set max_utilization $::env(MAX_UTILIZATION)
repair_timing -setup -setup_margin 10 -max_utilization $max_utilization
repair_timing -hold -hold_margin 10 -max_utilization $max_utilization

# Repair hold in scan shift too. The shift constraints replace the functional ones for
# this step, and the functional ones are read again after it.
read_sdc constraints/shift.sdc
estimate_parasitics -placement
repair_timing -hold -hold_margin 10 -max_utilization $max_utilization
read_sdc constraints/func.sdc

# Legalize the repairs
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_cts
report_figures cts
puts [format "FIGURE cts runtime %d s" [expr {[clock seconds] - $start}]]
write_db $stage_dir/4_1_cts.odb
