# lirone_pri hand-off constraints

source flow/common.tcl
set design lirone_pri
set final_dir [file join [file dirname $stage_dir] final]
set mode $::env(HANDOFF_MODE)
set source_sdcs [list constraints/$mode.sdc constraints/regfile_checks.sdc]
set source_sdc [join $source_sdcs " and "]
set output $::env(HANDOFF_SDC)
set figures_file $::env(HANDOFF_FIGURES)
set tolerance_ps 0.1

# Load the slow corner, at which the port budgets are resolved
source $platform/liberty_suppressions.tcl
define_corners slow
foreach vt {LVT SLVT} {
  foreach file [lsort [glob $library_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
    read_liberty $file
  }
}
read_liberty $library_dir/fakeregfile_128x64.lib
read_liberty $library_dir/fakeregfile_64x64.lib
read_db $final_dir/$design.odb
read_spef $final_dir/${design}_slow.spef

# Worst setup and hold slack in ps, of all paths and through each port
proc slack_figures {} {
  set figures {}
  foreach {check delay} {setup max hold min} {
    set worst {}
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1] {
      lappend worst [get_property $path slack]
    }
    if {![llength $worst]} {
      error "no $check path in mode [set ::mode]"
    }
    dict set figures "$check all" [tcl::mathfunc::min {*}$worst]
  }
  foreach port [get_ports *] {
    dict set figures "setup [get_full_name $port]" [get_property $port slack_max]
    dict set figures "hold [get_full_name $port]" [get_property $port slack_min]
  }
  return $figures
}

# Read the written SDC in a session of its own, as the integrator does, and compare its slack
if {[info exists ::env(HANDOFF_CHECK)]} {
  puts "Reading $output alone"
  utl::redirectStringBegin
  set failed [catch {read_sdc $output} error]
  set messages [utl::redirectStringEnd]
  puts -nonewline $messages
  if {$failed} {
    puts "FAIL: $output does not read: $error"
    exit 1
  }
  if {[regexp -nocase -line {^.*(warning|error).*$} $messages line]} {
    puts "FAIL: reading $output gives: $line"
    exit 1
  }
  set source_figures [exec cat $figures_file]
  set written_figures [slack_figures]
  set failures {}
  set largest 0.0
  set largest_at ""
  dict for {name value} $source_figures {
    set written [dict get $written_figures $name]
    if {$written eq $value && ![string match {* all} $name]} {
      continue
    }
    if {[regexp -nocase {inf|nan} "$value $written"] ||
        ![string is double -strict $value] || ![string is double -strict $written]} {
      lappend failures "$name: $value, written $written"
      continue
    }
    set diff [expr {$written - $value}]
    if {abs($diff) > $tolerance_ps} {
      lappend failures [format "%s: %.2f ps, written %.2f ps" $name $value $written]
    }
    if {[string match {* all} $name]} {
      puts [format "Worst %s slack %.2f ps from %s, %.2f ps from the written SDC" [lindex $name 0] $value $source_sdc $written]
    } elseif {abs($diff) >= abs($largest)} {
      set largest $diff
      set largest_at $name
    }
  }
  puts [format "Port slacks: %d compared, largest difference %.2f ps (%s)" \
    [expr {[dict size $source_figures] - 2}] $largest $largest_at]
  if {[llength $failures]} {
    puts "FAIL: [llength $failures] slack figures of $output differ from $source_sdc by more than $tolerance_ps ps"
    foreach line [lrange $failures 0 19] {
      puts "  $line"
    }
    exit 1
  }
  puts "PASS: $output reads alone and gives the slack of $source_sdc at the slow corner"
  exit
}

# Split the sources into comment lines, blank lines and whole commands. The title of every
# source after the first is left out.
set items {}
foreach file $source_sdcs {
  set lines [split [string trimright [exec cat $file] \n] \n]
  if {[llength $items]} {
    if {[regexp {^\s*#} [lindex $lines 0]]} {
      set lines [lrange $lines 1 end]
    }
    lappend items [list blank ""]
  }
  set command ""
  foreach line $lines {
    if {$command eq "" && [regexp {^\s*$} $line]} {
      lappend items [list blank ""]
    } elseif {$command eq "" && [regexp {^\s*#} $line]} {
      lappend items [list comment $line]
    } else {
      append command $line \n
      if {[string index $line end] ne "\\" && [info complete $command]} {
        lappend items [list command [string trimright $command \n]]
        set command ""
      }
    }
  }
  if {$command ne ""} {
    error "$file ends inside a command"
  }
}

# Record the port delay commands as they are evaluated
rename set_input_delay handoff_set_input_delay
rename set_output_delay handoff_set_output_delay
proc set_input_delay {args} {
  set ::captured [list input $args]
  uplevel 1 [list handoff_set_input_delay {*}$args]
}
proc set_output_delay {args} {
  set ::captured [list output $args]
  uplevel 1 [list handoff_set_output_delay {*}$args]
}

# Evaluate the source as read_sdc does, with the clock tree built, and classify each command
set ::clock_tree_built 1
set references {}
set classes {}
set port_delays {}
foreach item $items {
  lassign $item kind text
  if {$kind ne "command"} {
    lappend classes $kind
    continue
  }
  set ::captured {}
  uplevel #0 $text
  if {[regexp {^source\s+(\S+)$} $text -> file]} {
    if {[file pathtype $file] ne "absolute" || [string first [pwd]/ $file] == 0} {
      error "$source_sdc sources $file, which this script does not copy into the written SDC"
    }
    lappend classes helper
  } elseif {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$} $text -> name clock]} {
    set words [set ::$name]
    set position [lsearch -exact $words -reference_pin]
    if {$position < 0} {
      error "at_mean_arrival $clock gave no reference register, so the clocks are not propagated"
    }
    dict set references $name [list $clock [lindex $words [expr {$position + 1}]]]
    lappend classes helper
  } elseif {[regexp {mean_clock_arrival|at_mean_arrival} $text]} {
    error "$source_sdc uses the arrival helper in a form this script does not resolve: $text"
  } elseif {[regexp {clock_tree_built} $text]} {
    if {[llength $text] != 3 || [lindex $text 0] ne "if"} {
      error "$source_sdc tests clock_tree_built in a form this script does not resolve: $text"
    }
    lappend classes tree
  } elseif {[llength $::captured]} {
    dict set port_delays [llength $classes] $::captured
    lappend classes port
  } else {
    lappend classes plain
  }
}
set source_figures [slack_figures]

# Arrival of a clock's rising edge at a pin in ps, early (min) or late (max)
proc arrival {pin clock side} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> name] && $name eq $clock} {
      lappend found [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  if {![llength $found]} {
    error "no propagated $clock arrival at [get_full_name $pin]"
  }
  return [tcl::mathfunc::$side {*}$found]
}

# Resolve each reference register to its early and late arrival
set resolved {}
dict for {name reference} $references {
  lassign $reference clock pin
  dict set resolved $name [list $clock [get_full_name $pin] [arrival $pin $clock min] [arrival $pin $clock max]]
}

# Rewrite a port delay command on a reference register as a plain delay from the clock edge
proc rewrite {text captured} {
  global resolved
  lassign $captured direction words
  set name ""
  dict for {candidate reference} $resolved {
    if {[regexp "\\{\\*\\}\\\$$candidate\\M" $text]} {
      set name $candidate
    }
  }
  if {$name eq ""} {
    return [list $text]
  }
  lassign [dict get $resolved $name] clock pin early late
  set sides {}
  set positional {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    switch -- $word {
      -clock - -reference_pin {incr index}
      -max - -min {lappend sides [string range $word 1 end]}
      -rise - -fall - -add_delay - -clock_fall - -level_sensitive - -source_latency_included - -network_latency_included {}
      default {lappend positional $word}
    }
  }
  if {[lsearch -exact $words -clock_fall] >= 0} {
    error "a falling reference edge is not resolved: $text"
  }
  set delay [lindex $positional 0]
  if {![string is double -strict $delay]} {
    error "the delay of this command is not a number: $text"
  }
  if {[llength [regexp -all -inline "\\s[string map {. \\.} $delay]\\s" "$text "]] != 1} {
    error "the delay $delay does not stand once in: $text"
  }
  set base [regsub "\\{\\*\\}\\\$$name\\M" $text "-clock $clock"]
  if {![llength $sides]} {
    set sides {max min}
    set base [regsub {^(\S+)} $base "\\1 -SIDE"]
  }
  set lines {}
  foreach side $sides {
    set offset [expr {$side eq "max" ? $late : $early}]
    set value [expr {$direction eq "input" ? $delay + $offset : $delay - $offset}]
    set line [regsub " -SIDE" $base " -$side"]
    lappend lines [regsub "(\\s)[string map {. \\.} $delay](\\s|$)" $line [format "\\1%.1f\\2" $value]]
  }
  return $lines
}

# Group the lines between blank lines, leaving out the source's title
set groups {}
set group {}
set index 0
foreach kind $classes {
  if {$kind eq "blank"} {
    if {[llength $group]} {
      lappend groups $group
    }
    set group {}
  } else {
    lappend group $index
  }
  incr index
}
if {[llength $group]} {
  lappend groups $group
}
if {[lindex $classes 0] eq "comment"} {
  set first [lrange [lindex $groups 0] 1 end]
  set groups [expr {[llength $first] ? [lreplace $groups 0 0 $first] : [lrange $groups 1 end]}]
}

# Write the constraints, with the helper's groups replaced by the resolved arrivals
set out [open $output.new w]
puts $out "[lindex $items 0 1], resolved for the final layout"
puts $out "# Generated by flow/handoff_sdc.tcl from $source_sdc"
set noted 0
foreach group $groups {
  set kinds [lsort -unique [lmap index $group {lindex $classes $index}]]
  if {"helper" in $kinds} {
    if {[llength [lsearch -all -inline -not -regexp $kinds {^(helper|comment)$}]]} {
      error "$source_sdc mixes the arrival helper with other commands in one group"
    }
    if {$noted} {
      continue
    }
    puts $out ""
    puts $out "# Port budgets count from the clock arrival at the registers. The arrivals are resolved on the"
    puts $out "# final layout at the slow corner, early for -min and late for -max, at these registers:"
    dict for {name values} $resolved {
      lassign $values clock pin early late
      puts $out [format "# %s %.1f ps early and %.1f ps late at %s" $clock $early $late $pin]
    }
    set noted 1
    continue
  }
  puts $out ""
  foreach index $group {
    set text [lindex $items $index 1]
    switch [lindex $classes $index] {
      tree {
        foreach line [split [string trim [lindex $text 2]] \n] {
          puts $out [string trim $line]
        }
      }
      port {
        foreach line [rewrite $text [dict get $port_delays $index]] {
          puts $out $line
        }
      }
      default {
        puts $out $text
      }
    }
  }
}
close $out

# Check that nothing of the helper is left
set written [exec cat $output.new]
foreach pattern [concat {(?n)^\s*source\s at_mean_arrival mean_clock_arrival clock_tree_built -reference_pin} \
                   [lmap name [dict keys $references] {format {\$%s\M} $name}]] {
  if {[regexp $pattern $written]} {
    error "the written SDC still holds $pattern"
  }
}
set file [open $figures_file w]
puts $file $source_figures
close $file
file rename -force $output.new $output
puts "Wrote $output from $source_sdc"
