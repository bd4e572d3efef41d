# lirone_pri ECO cone extraction

source flow/common.tcl
set eco_dir build/eco/stages
set reference build/eco/flow/results/asap7/lirone_pri/base/1_synth.v
set released build/flow/final/lirone_pri.odb
set cone_file $eco_dir/e1_cones.tcl
file mkdir $eco_dir

# The new registers take a copy of their whole fan-in cone. The registers whose next state the
# patch changes keep release 1.0's cone and get a rectifying term in front of their D pins,
# which eco/rectify.tcl derives from the RTL change.
source eco/rectify.tcl

# Read the reference netlist of the patched RTL
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_verilog $reference
link_design lirone_pri
set block [ord::get_db_block]

# Open release 1.0's final database beside it, for its names only
set released_db [odb::dbDatabase_create]
odb::read_db $released_db $released
set released_block [[$released_db getChip] getBlock]
puts "Reference netlist: [llength [$block getInsts]] cells; release 1.0: [llength [$released_block getInsts]] cells"

# Sequential cells and macros end a cone
proc is_stop {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL"}]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)[0-9x]} [[$inst getMaster] getName]]
}

proc signal_iterms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
      lappend found $iterm
    }
  }
  return $found
}

# Find the new sequential cells
set new_stops {}
foreach inst [$block getInsts] {
  if {[is_stop $inst] && [$released_block findInst [$inst getName]] eq "NULL"} {
    lappend new_stops $inst
    set is_new($inst) 1
  }
}
puts "New sequential cells: [llength $new_stops]"
if {![llength $new_stops]} {
  error "no new sequential cell found"
}

# A register of one bit, by its RTL name, in the reference or in release 1.0. Synthesis
# appends its cell type after a $ to the name.
proc register_of {search_block name} {
  global register_index
  if {![info exists register_index($search_block)]} {
    set index {}
    foreach inst [$search_block getInsts] {
      if {[is_stop $inst] && [regexp {^([^$]+)\$} [plain_name $inst] -> stem]} {
        dict lappend index $stem $inst
      }
    }
    set register_index($search_block) $index
  }
  if {![dict exists $register_index($search_block) $name]
      || [llength [dict get $register_index($search_block) $name]] != 1} {
    error "no single register named $name in [$search_block getName]"
  }
  return [lindex [dict get $register_index($search_block) $name] 0]
}

# Look through the synthesis buffers, which release 1.0's floorplan removed too
proc through_buffers {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return $net
    }
    set net [[lindex [signal_iterms [$driver getInst] in] 0] getNet]
  }
}

# Whether a net's fan-in reaches a new sequential cell
proc reaches_new {net} {
  global is_new reach
  set net [through_buffers $net]
  if {[info exists reach($net)]} {
    return $reach($net)
  }
  set reach($net) 0
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  set inst [$driver getInst]
  if {[info exists is_new($inst)]} {
    set reach($net) 1
  } elseif {![is_stop $inst]} {
    foreach iterm [signal_iterms $inst in] {
      if {[reaches_new [$iterm getNet]]} {
        set reach($net) 1
        break
      }
    }
  }
  return $reach($net)
}

# A released net of the same RTL name carries the same value when its fan-in reaches
# nothing new. Names that synthesis makes up never match.
proc released_twin {net} {
  global released_block
  set name [$net getName]
  if {[regexp {^_\d+_$} $name] || [reaches_new $net]} {
    return NULL
  }
  set twin [$released_block findNet $name]
  if {$twin eq "NULL" || [$twin getFirstOutput] eq "NULL" && [llength [$twin getBTerms]] == 0} {
    return NULL
  }
  return $twin
}

# Walk each cone back to released nets, registers, macros and ports
set cells {}
set nets {}
proc visit {net} {
  global cells nets is_new is_cell
  set net [through_buffers $net]
  if {[dict exists $nets $net]} {
    return
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports] != 1} {
      error "net [$net getName] has no driver"
    }
    dict set nets $net [list port [[lindex $ports 0] getName]]
    return
  }
  set inst [$driver getInst]
  if {[info exists is_new($inst)]} {
    dict set nets $net [list new]
    return
  }
  if {[is_stop $inst]} {
    dict set nets $net [list pin [$inst getName] [[$driver getMTerm] getName]]
    return
  }
  set twin [released_twin $net]
  if {$twin ne "NULL"} {
    dict set nets $net [list net [$twin getName]]
    return
  }
  dict set nets $net [list new]
  if {![info exists is_cell($inst)]} {
    set is_cell($inst) 1
    lappend cells $inst
    foreach iterm [signal_iterms $inst in] {
      visit [$iterm getNet]
    }
  }
}

# Inputs of a new register or clock gate, its clock included
proc cone_inputs {inst} {
  set found {}
  foreach iterm [signal_iterms $inst in] {
    if {[$iterm getNet] ne "NULL"} {
      lappend found $iterm
    }
  }
  return $found
}

foreach inst $new_stops {
  foreach iterm [cone_inputs $inst] {
    visit [$iterm getNet]
  }
}

# Outputs of the new sequential cells are new nets too
foreach inst $new_stops {
  foreach iterm [signal_iterms $inst out] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![dict exists $nets $net]} {
      dict set nets $net [list new]
    }
  }
}

# The rectifying gates: the select decode from release 1.0's registers, then a term and an
# OR gate for each bit, in front of the changed register's D pin
set rect_nets {}
set rect_cells $rectify_gates
set rect_changed {}
foreach entry $rectify_inputs {
  lassign $entry key register pin
  dict set rect_nets $key [list pin [[register_of $released_block $register] getName] $pin]
}
foreach entry $rectify_gates {
  dict set rect_nets [lindex $entry 0] [list new [lindex $entry 0]]
}
for {set bit 0} {$bit < $rectify_width} {incr bit} {
  set count [register_of $block [string map [list @ $bit] $rectify_count]]
  if {![info exists is_new($count)]} {
    error "[$count getName] is not a new register"
  }
  set count_qn [[$count findITerm QN] getNet]
  set register [register_of $released_block [string map [list @ $bit] $rectify_register]]
  set old_d [[$register findITerm D] getNet]
  if {$old_d eq "NULL"} {
    error "[$register getName]/D is on no net in release 1.0"
  }
  set old_key "eco_rect_old_d_$bit"
  dict set rect_nets $old_key [list net [$old_d getName]]
  foreach gate $rectify_bit {
    lassign $gate name master pins
    set name [string map [list @ $bit] $name]
    set pins [string map [list @ $bit COUNT_QN [$count_qn getName] OLD_D $old_key] $pins]
    lappend rect_cells [list $name $master $pins]
    dict set rect_nets $name [list new $name]
  }
  lappend rect_changed [list [$register getName] D [string map [list @ $bit] [lindex $rectify_bit end 0]]]
}

# Name the new nets. A made-up name takes a prefix, and so does an RTL name that release
# 1.0 already uses for another value.
proc new_net_name {net} {
  global released_block
  set name [$net getName]
  if {[regexp {^_(\d+)_$} $name -> number]} {
    return eco_net_$number
  }
  if {[$released_block findNet $name] ne "NULL"} {
    return eco_$name
  }
  return $name
}

# Write the patch: cells, nets and the pins that change
set out [open $cone_file w]
puts $out "# lirone_pri ECO patch, written by eco/cones.tcl from $reference"
puts $out "# Each cell is {name master {pin net ...}}, each net {key kind ...}, each changed pin {cell pin net}."
set counts {new 0 pin 0 net 0 port 0}
puts $out "set eco_nets {"
dict for {net entry} $nets {
  set kind [lindex $entry 0]
  dict incr counts $kind
  if {$kind eq "new"} {
    set entry [list new [new_net_name $net]]
  }
  puts $out "  [list [list [$net getName] {*}$entry]]"
}
dict for {key entry} $rect_nets {
  dict incr counts [lindex $entry 0]
  puts $out "  [list [list $key {*}$entry]]"
}
puts $out "}"

# Key of a pin's net, looking through the synthesis buffers
proc net_key {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  return [[through_buffers $net] getName]
}

proc connections {inst} {
  set pins {}
  foreach iterm [concat [signal_iterms $inst in] [signal_iterms $inst out]] {
    set key [net_key $iterm]
    if {$key ne ""} {
      lappend pins [[$iterm getMTerm] getName] $key
    }
  }
  return $pins
}

puts $out "set eco_sequential {"
foreach inst $new_stops {
  puts $out "  [list [list [$inst getName] [[$inst getMaster] getName] [connections $inst]]]"
}
puts $out "}"
puts $out "set eco_cells {"
foreach inst $cells {
  regexp {^_?(.*?)_?$} [$inst getName] -> stem
  puts $out "  [list [list eco_$stem [[$inst getMaster] getName] [connections $inst]]]"
}
foreach entry $rect_cells {
  puts $out "  [list $entry]"
}
puts $out "}"
puts $out "set eco_changed {"
foreach entry $rect_changed {
  puts $out "  [list $entry]"
}
puts $out "}"
close $out

puts [format "Cones: %d sequential cells, %d gates; rectification: %d gates on %d registers; nets: %d new, %d on released pins, %d on released nets, %d on ports" \
  [llength $new_stops] [llength $cells] [llength $rect_cells] [llength $rect_changed] [dict get $counts new] \
  [dict get $counts pin] [dict get $counts net] [dict get $counts port]]
puts "FIGURE eco_cones sequential [llength $new_stops] gates [llength $cells] rectification [llength $rect_cells]"
