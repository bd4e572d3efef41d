# lirone_pri nets of the thinnest endpoints

source flow/common.tcl
set corner $::env(SPARE_CORNER)
set start_dir build/eco/final
set out_file build/spares/reports/critical_$corner.txt
file mkdir [file dirname $out_file]

# Endpoints closer to zero than these are kept clear of spares, in ps
set setup_limit 20.0
set hold_limit 8.0
set path_limit 200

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
read_db $start_dir/lirone_pri.odb
read_spef $start_dir/lirone_pri_$corner.spef
set ::clock_tree_built 1
set block [ord::get_db_block]

# Walk a clock pin's net back through the tree to the port
proc clock_nets {net} {
  set found {}
  while {$net ne "NULL" && ![dict exists $found [$net getName]]} {
    dict set found [$net getName] 1
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} break
    set input NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set input [$iterm getNet]
      }
    }
    set net $input
  }
  return [dict keys $found]
}

# Data nets of each thin path and the clock nets of both its registers
set nets {}
set endpoints {}
foreach mode {func shift} {
  read_sdc constraints/$mode.sdc
  foreach {kind limit} [list max $setup_limit min $hold_limit] {
    if {($kind eq "max") != ($corner eq "slow")} continue
    set paths [find_timing_paths -path_delay $kind -slack_max $limit \
      -group_path_count $path_limit -endpoint_path_count 1]
    puts "$mode [expr {$kind eq "max" ? "setup" : "hold"}]: [llength $paths] endpoints under $limit ps"
    foreach path_end $paths {
      set endpoint [get_full_name [$path_end pin]]
      lappend endpoints [format "%s %s %.1f %s" $mode $kind [expr {[$path_end slack] * 1e12}] $endpoint]
      foreach pin [[$path_end path] pins] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ni {"" NULL}} {
          set db_net [sta::sta_to_db_net $net]
          if {$db_net eq "NULL"} {
            error "no database net for [get_full_name $net]"
          }
          dict set nets [$db_net getName] data
        }
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell ni {"" NULL}} {
          set inst [sta::sta_to_db_inst $cell]
          if {$inst ne "NULL" && [$inst findITerm CLK] ne "NULL"} {
            foreach clock [clock_nets [[$inst findITerm CLK] getNet]] {
              dict set nets $clock clock
            }
          }
        }
      }
    }
  }
}

# Write the nets and the endpoints behind them
set out [open $out_file w]
puts $out "# nets of endpoints under $setup_limit ps setup (slow) or $hold_limit ps hold (fast), func and shift"
foreach line $endpoints {
  puts $out "endpoint $line"
}
dict for {name kind} $nets {
  puts $out "net $kind $name"
}
close $out
puts "Wrote [dict size $nets] nets of [llength $endpoints] endpoints to $out_file"
