# lirone_pri clock tree check, one mode and corner a session

source flow/common.tcl
source flow/report.tcl
set design lirone_pri
set final_dir [file join [file dirname $stage_dir] final]
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set final_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$final_dir/$design.odb"}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "$final_dir/${design}_$corner.spef"}]
set sdc_files [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/$mode.sdc constraints/regfile_checks.sdc"}]
set lead_limit 35.0
set port_share 0.05
set regfile_check_ps 55.0
foreach file [list $final_db $spef {*}$sdc_files] {
  if {![file exists $file]} {
    error "missing $file"
  }
}
puts "Mode $mode, corner $corner: $final_db with $spef and [join $sdc_files " and "]"

# Load one corner, as sign-off does
set tag [dict get {slow SS fast FF} $corner]
source $platform/liberty_suppressions.tcl
define_corners $corner
foreach vt {LVT SLVT} {
  foreach file [lsort [glob $library_dir/asap7sc7p5t_*_${vt}_${tag}_nldm_2*.lib*]] {
    read_liberty $file
  }
}
read_liberty $library_dir/fakeregfile_128x64.lib
read_liberty $library_dir/fakeregfile_64x64.lib
read_db $final_db
read_spef $spef

# Record any limit the SDC sets on clock-path slew
set slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  global slew_limits
  if {[lsearch -exact $args -clock_path] >= 0} {
    set values [lsearch -all -inline -not -regexp $args {^-}]
    set limit [lindex $values 0]
    foreach item [concat {*}[lrange $values 1 end]] {
      if {[catch {get_name $item} name]} {
        set name [lmap clock [get_clocks -quiet $item] {get_name $clock}]
      }
      foreach clock $name {
        dict set slew_limits $clock $limit
      }
    }
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}
set ::clock_tree_built 1
foreach file $sdc_files {
  read_sdc $file
}

# Free scan_en for the arrivals in shift. OpenSTA passes no rising edge through a clock gate
# whose SE is held at 1, which would leave every gated register without an arrival, and the
# gate's delay does not depend on its enables.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
set block [ord::get_db_block]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "  FAIL $message"
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Insertion delay and skew of each clock at its registers
foreach clock {clk hclk} {
  set pins [register_clock_pins $clock]
  if {![llength $pins]} {
    fail "$clock reaches no register"
    continue
  }
  set times {}
  dict for {pin corners} [clock_arrivals $pins $clock] {
    lappend times [dict get $corners $corner]
  }
  if {[llength $times] != [llength $pins]} {
    fail "$clock has no propagated arrival at [expr {[llength $pins] - [llength $times]}] registers"
    continue
  }
  puts [format "%s insertion min %.1f mean %.1f max %.1f ps, spread %.1f ps over %d registers" $clock \
    [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times] \
    [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] [llength $times]]
}
report_clock_skew -setup
report_clock_skew -hold

# Column of an instance: the west block, or the lane whose bank B stands west of it
set edges {}
foreach bank [macros_of fakeregfile_128x64] {
  lassign [bank_of $bank] lane side
  if {$side eq "b"} {
    dict set edges $lane [[$bank getBBox] xMin]
  }
}
proc column_of {inst} {
  global edges
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set column west
  dict for {lane edge} $edges {
    if {$x >= $edge} {
      set column "lane $lane"
    }
  }
  return $column
}

# Report the clk spread of each column
set columns {}
dict for {pin corners} [clock_arrivals [register_clock_pins clk] clk] {
  dict lappend columns [column_of [sta::sta_to_db_inst [$pin instance]]] [dict get $corners $corner]
}
foreach column [lsort [dict keys $columns]] {
  set times [dict get $columns $column]
  puts [format "clk spread in %-7s %.1f ps (%.1f to %.1f ps) over %d registers" $column \
    [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
}

# Report launch and capture clock arrivals on the ten worst setup and hold paths. The paths
# are read first, since a new search frees them.
foreach {check kind} {max setup min hold} {
  set rows {}
  foreach path_end [find_timing_paths -path_delay $check -group_path_count 10 -endpoint_path_count 1] {
    set start ""
    foreach pin [lrange [[$path_end path] pins] 1 end] {
      if {[regexp {/(CLK|rclk)$} [get_full_name $pin]]} {
        set start [get_full_name $pin]
        break
      }
    }
    set end_inst [sta::sta_to_db_inst [[$path_end pin] instance]]
    set capture ""
    set end_name [get_full_name [[$path_end pin] instance]]
    if {$end_inst ne "NULL" && [[$end_inst getMaster] isBlock]} {
      set capture "$end_name/[expr {[string match {*/r*} [get_full_name [$path_end pin]]] ? "rclk" : "wclk"}]"
    } elseif {$end_inst ne "NULL" && [$end_inst findITerm CLK] ne "NULL"} {
      set capture "$end_name/CLK"
    }
    lappend rows [list [expr {[$path_end slack] * 1e12}] $start $capture [get_full_name [$path_end pin]]]
  }
  puts "Ten worst $kind paths: slack, capture minus launch clock arrival, endpoint"
  foreach row [lrange [lsort -real -index 0 $rows] 0 9] {
    lassign $row slack start capture endpoint
    set skew "-"
    if {$start ne "" && $capture ne ""} {
      set pins [list [get_pins $start] [get_pins $capture]]
      set arrivals [clock_arrivals $pins]
      lassign $pins launch_pin capture_pin
      if {[dict exists $arrivals $launch_pin $corner] && [dict exists $arrivals $capture_pin $corner]} {
        set skew [format "%.1f" [expr {[dict get $arrivals $capture_pin $corner] - [dict get $arrivals $launch_pin $corner]}]]
      }
    }
    puts [format "  %8.1f ps  %7s ps  %s" $slack $skew $endpoint]
  }
}

# Setup and hold requirement at every timed register-file input: the Liberty's 50 ps with
# the 10% derate
foreach {check kind} {min hold max setup} {
  set macro_pins {}
  foreach macro [concat [macros_of fakeregfile_128x64] [macros_of fakeregfile_64x64]] {
    lappend macro_pins {*}[get_pins -quiet -filter "direction == input" "[$macro getName]/*"]
  }
  set counts {}
  set wrong 0
  set worst_slack ""
  set worst_pin ""
  foreach path_end [find_timing_paths -path_delay $check -to $macro_pins -group_path_count 100000 -endpoint_path_count 1] {
    set pin [$path_end pin]
    set margin [expr {[$path_end margin] * 1e12}]
    dict incr counts [get_full_name [$pin instance]]
    set slack [expr {[$path_end slack] * 1e12}]
    if {$worst_slack eq "" || $slack < $worst_slack} {
      set worst_slack $slack
      set worst_pin [get_full_name $pin]
    }
    if {abs($margin - $regfile_check_ps) > 0.01} {
      incr wrong
      if {$wrong <= 10} {
        fail [format "register-file %s check at %s reads %.2f ps, not the derated %.2f ps" $kind \
          [get_full_name $pin] $margin $regfile_check_ps]
      }
    }
  }
  set checked [tcl::mathop::+ 0 {*}[dict values $counts]]
  puts [format "Register-file %s checks: %d pins of %d macros, %d not at %.1f ps, worst slack %s ps at %s" $kind \
    $checked [dict size $counts] $wrong $regfile_check_ps \
    [expr {$worst_slack eq "" ? "-" : [format %.2f $worst_slack]}] $worst_pin]
  if {[dict size $counts] != 9} {
    fail "register-file $kind checks found at [dict size $counts] macros, expected 9"
  }
}

# Slew at every pin of each clock's tree: buffers, gates and the clock pins they reach
proc tree_pins {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [lindex [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"] 0]
      if {$pin ne ""} {
        lappend found $pin
      }
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|ICG)} $master]} {
        set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [lsort -unique $found]
}

foreach clock {clk hclk} {
  set pins [tree_pins [[$block findBTerm $clock] getNet]]
  set worst 0.0
  set worst_pin ""
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  if {[dict exists $slew_limits $clock]} {
    set limit [dict get $slew_limits $clock]
    set over 0
    foreach pin $pins {
      if {[get_property $pin slew_max] > $limit} {
        incr over
        if {$over <= 20} {
          fail [format "clock slew %.1f ps at %s is over the SDC's %.1f ps" [get_property $pin slew_max] [get_full_name $pin] $limit]
        }
      }
    }
    puts [format "%s tree: %d pins, worst slew %.1f ps at %s, SDC limit %.1f ps, %d over" $clock [llength $pins] \
      $worst $worst_pin $limit $over]
  } else {
    puts [format "%s tree: %d pins, worst slew %.1f ps at %s; the SDC sets no clock-path slew limit" $clock \
      [llength $pins] $worst $worst_pin]
  }
}

if {$mode eq "func"} {

  # Lead of each bank's clock pins over its read and write-back registers
  foreach bank [macros_of fakeregfile_128x64] {
    set macro_pins [list [get_pins "[$bank getName]/rclk"] [get_pins "[$bank getName]/wclk"]]
    set register_pins {}
    foreach iterm [$bank getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {(![string match {rdata_out*} $pin] && ![string match {wdata_in*} $pin]) || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach other [[$iterm getNet] getITerms] {
        if {[[$other getMTerm] getName] in {D QN} && [$other getInst] ne $bank} {
          lappend register_pins [get_pins "[[$other getInst] getName]/CLK"]
        }
      }
    }
    if {[llength $register_pins] != 128} {
      fail "[plain_name $bank] has [llength $register_pins] read and write-back registers, expected 128"
      continue
    }
    set arrivals [clock_arrivals [concat $macro_pins $register_pins]]
    set macro_time [tcl::mathfunc::max {*}[lmap pin $macro_pins {dict get $arrivals $pin $corner}]]
    set register_time [tcl::mathfunc::min {*}[lmap pin $register_pins {dict get $arrivals $pin $corner}]]
    set lead [expr {$register_time - $macro_time}]
    puts [format "Lead of %s over its slice registers %.1f ps%s" [plain_name $bank] $lead \
      [expr {$corner eq "fast" ? [format ", limit %.1f ps" $lead_limit] : ""}]]
    if {$corner eq "fast" && $lead < $lead_limit} {
      fail [format "%s leads its slice registers by %.1f ps at FF" [plain_name $bank] $lead]
    }
  }

  # Lead of the model table over the registers on its data pins. Those nets may take hold
  # buffers, so the lead is reported and not held to the limit.
  foreach table [macros_of fakeregfile_64x64] {
    set name [$table getName]
    set register_pins {}
    foreach inst [concat \
        [get_fanin -to [get_pins "$name/wdata_in*"] -startpoints_only -flat -only_cells] \
        [get_fanout -from [get_pins "$name/rdata_out*"] -endpoints_only -flat -only_cells]] {
      if {[sta::sta_to_db_inst $inst] ne $table} {
        lappend register_pins [get_pins "[get_full_name $inst]/CLK"]
      }
    }
    set macro_pins [list [get_pins "$name/rclk"] [get_pins "$name/wclk"]]
    set arrivals [clock_arrivals [concat $macro_pins [lsort -unique $register_pins]]]
    set macro_time [tcl::mathfunc::max {*}[lmap pin $macro_pins {dict get $arrivals $pin $corner}]]
    set register_time [tcl::mathfunc::min {*}[lmap pin [lsort -unique $register_pins] {dict get $arrivals $pin $corner}]]
    puts [format "Lead of %s over the registers on its data pins %.1f ps" [plain_name $table] \
      [expr {$register_time - $macro_time}]]
  }

  # Port registers of each lane against the mean arrival of all clk port registers
  set registers {}
  foreach inst [all_registers -cells -clock clk] {
    dict set registers [sta::sta_to_db_inst $inst] 1
  }
  set ports {}
  foreach inst [concat \
      [get_fanout -from [get_ports {vis_valid vis_bin[*] vis_data[*] dump_ready}] -endpoints_only -flat -only_cells] \
      [get_fanin -to [get_ports {vis_ready dump_valid dump_last dump_data[*]}] -startpoints_only -flat -only_cells]] {
    set inst [sta::sta_to_db_inst $inst]
    if {[dict exists $registers $inst]} {
      dict set ports [get_pins "[$inst getName]/CLK"] $inst
    }
  }
  set arrivals [clock_arrivals [dict keys $ports]]
  set all [lmap pin [dict keys $ports] {dict get $arrivals $pin $corner}]
  set average [mean $all]
  set allowed [expr {$port_share * [get_property [get_clocks clk] period]}]
  set groups {}
  dict for {pin inst} $ports {
    dict lappend groups [column_of $inst] [list $pin [dict get $arrivals $pin $corner]]
  }
  puts [format "Port registers: %d, mean arrival %.1f ps, allowed %.1f ps either side" [dict size $ports] $average $allowed]
  foreach group [lsort [dict keys $groups]] {
    set entries [dict get $groups $group]
    set times [lmap entry $entries {lindex $entry 1}]
    puts [format "  %-7s %4d registers, %.1f to %.1f ps from the mean" $group [llength $times] \
      [expr {[tcl::mathfunc::min {*}$times] - $average}] [expr {[tcl::mathfunc::max {*}$times] - $average}]]
    foreach entry $entries {
      lassign $entry pin time
      if {abs($time - $average) > $allowed} {
        fail [format "port register %s is %.1f ps from the mean" [get_full_name $pin] [expr {$time - $average}]]
      }
    }
  }
}

if {[llength $failures]} {
  puts "FAIL: [llength $failures] problems in mode $mode at $corner"
  exit 1
}
puts "PASS: clocks in mode $mode at $corner"
