# lirone_pri ECO changed-net list

# Pins of a net, as instance/pin and port names
proc pins_of {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Write the nets of the open database whose pins differ from those in a start database, which
# alone the routing stage routes, and return their count
proc write_changed_nets {start_file out_file} {
  set start_block [[[odb::read_db [odb::dbDatabase_create] $start_file] getChip] getBlock]
  set out [open $out_file w]
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set twin [$start_block findNet [$net getName]]
    if {$twin eq "NULL" || [pins_of $net] ne [pins_of $twin]} {
      puts $out [$net getName]
      incr count
    }
  }
  close $out
  return $count
}
