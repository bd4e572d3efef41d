# lirone_pri spare ties

source flow/common.tcl
set spare_dir build/spares/stages
read_db $spare_dir/s2_place.odb
set block [ord::get_db_block]

# Gather each group's cells
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_g(\d+)_} [$inst getName] -> group]} {
    dict lappend groups $group $inst
  }
}

# Tie every input of a group, flip-flops' clock and scan pins included, to its own tie cell
set tied 0
set names {}
foreach group [lsort [dict keys $groups]] {
  set tie [$block findInst spare_g${group}_tielo_1]
  if {$tie eq "NULL"} {
    error "group $group has no tie cell"
  }
  set net [odb::dbNet_create $block spare_g${group}_tie]
  $net setSigType SIGNAL
  [$tie findITerm L] connect $net
  foreach inst [dict get $groups $group] {
    if {$inst eq $tie} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
        incr tied
      }
    }
  }
  lappend names [$net getName]
}
puts "Tied $tied inputs of [dict size $groups] groups"

# List the tie nets, which alone are routed
set out [open $spare_dir/s3_tie_nets.txt w]
puts $out [join $names "\n"]
close $out
write_db $spare_dir/s3_tie.odb
