# lirone_pri hold buffers

# Put delay buffers in front of each hold endpoint below the target, placed at its pin, and
# return their count. A BUFx2 adds about 12 ps at the fast corner and 25 ps at the slow one.
# Endpoints on register files and ports are left, and so are those without the setup slack
# for the buffers. With dont_touch_only set, only endpoints on dont_touch nets are taken,
# since repair_timing reaches the rest. On such a net only the next flop's scan input takes
# buffers, never the register on the bank pin. The net is released for the insertion and
# kept again after it, so the bank pin stays on the register's side of the buffer.
proc insert_hold_buffers {target dont_touch_only prefix} {
  set per_buffer {fast 12.0 slow 25.0}

  # Collect the endpoints below the target, with the worst slack at each corner
  set endpoints {}
  foreach corner {slow fast} {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max $target \
                        -group_path_count 100000 -endpoint_path_count 1] {
      set name [get_full_name [$path_end pin]]
      set slack [expr {[$path_end slack] * 1e12}]
      if {![dict exists $endpoints $name $corner] || [dict get $endpoints $name $corner] > $slack} {
        dict set endpoints $name $corner $slack
      }
    }
  }
  puts [format "Hold endpoints below %.1f ps: %d" $target [dict size $endpoints]]

  # Sort out the endpoints that buffers cannot serve
  set chosen {}
  dict for {name corners} $endpoints {
    set fast [expr {[dict exists $corners fast] ? [dict get $corners fast] : $target}]
    set slow [expr {[dict exists $corners slow] ? [dict get $corners slow] : $target}]
    set pin [get_pins -quiet $name]
    set iterm [expr {$pin eq "" ? "NULL" : [sta::sta_to_db_pin $pin]}]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
      puts [format "  left: %s fast %.1f ps slow %.1f ps, a port or register file" $name $fast $slow]
      continue
    }
    set kept [[$iterm getNet] isDoNotTouch]
    if {$dont_touch_only && !$kept} {
      continue
    }
    if {$kept && [[$iterm getMTerm] getName] ne "SI"} {
      puts [format "  left: %s fast %.1f ps slow %.1f ps, a register on a bank data pin" $name $fast $slow]
      continue
    }
    set count [expr {max(int(ceil(($target - $fast) / [dict get $per_buffer fast])),
                         int(ceil(($target - $slow) / [dict get $per_buffer slow])), 1)}]
    set setup [expr {[[lindex [find_timing_paths -path_delay max -to $pin] 0] slack] * 1e12}]
    if {$setup < $count * [dict get $per_buffer slow] + 10.0} {
      puts [format "  left: %s fast %.1f ps slow %.1f ps, setup slack %.1f ps" $name $fast $slow $setup]
      continue
    }
    dict set chosen $name [list $iterm $fast $slow $count $kept]
  }

  # Insert the buffers
  set added 0
  dict for {name entry} $chosen {
    lassign $entry iterm fast slow count kept
    set net [$iterm getNet]
    $net setDoNotTouch 0
    set x [expr {[[$iterm getBBox] xMin] / double([dbu])}]
    set y [expr {[[$iterm getBBox] yMin] / double([dbu])}]
    for {set stage 0} {$stage < $count} {incr stage} {
      incr added
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $name] \
        -buffer_name ${prefix}_$added -net_name ${prefix}_net_$added -location [list $x $y]
    }
    $net setDoNotTouch $kept
    puts [format "  %s fast %.1f ps slow %.1f ps: %d buffers%s" $name $fast $slow $count \
      [expr {$kept ? ", dont_touch net" : ""}]]
  }
  puts "Hold buffers inserted: $added on [dict size $chosen] endpoints"
  return $added
}
