# lirone_pri flow settings

set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

set platform $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform/lib/NLDM
set netlist build/flow/results/asap7/lirone_pri/base/1_synth.v
set stage_dir build/flow/stages
set report_dir build/flow/reports/stages
file mkdir $stage_dir $report_dir

# Outline fixed at RTL freeze, in um. The core margin is a whole number of rows and of M4
# tracks, so that the banks on the south core edge have their pins on track.
set die_width 288.900
set die_height 57.780
set core_margin 2.16

# Keep-out around each register file, in um
set macro_halo_x 1.08
set macro_halo_y 0.54

# Cells the flow must not pick
set flow_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}

# Slow and fast views, LVT and SLVT, register files in both
proc read_corners {} {
  global library_dir platform
  source $platform/liberty_suppressions.tcl
  define_corners slow fast
  foreach {corner tag} {slow SS fast FF} {
    foreach vt {LVT SLVT} {
      foreach file [lsort [glob $library_dir/asap7sc7p5t_*_${vt}_${tag}_nldm_2*.lib*]] {
        read_liberty -corner $corner $file
      }
    }
    read_liberty -corner $corner $library_dir/fakeregfile_128x64.lib
    read_liberty -corner $corner $library_dir/fakeregfile_64x64.lib
  }
}

# Database units per micron
proc dbu {} {
  return [[ord::get_db_tech] getDbUnitsPerMicron]
}

# Name of an instance without the escapes of a flat netlist
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# Register file instances, by master name
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [plain_name $a] [plain_name $b]}}} $found]
}

# Lane and bank of a bank macro, from u_lane[l]...u_bank_x.u_macro
proc bank_of {inst} {
  if {![regexp {^u_lane\[(\d+)\]\..*u_bank_([ab])\.u_macro$} [plain_name $inst] -> lane bank]} {
    error "[plain_name $inst] is not a lane bank"
  }
  return [list $lane $bank]
}

# Placed utilization of each lane's slice channel, between its banks and over their height
proc report_channels {file} {
  set block [ord::get_db_block]
  set um2 [expr {double([dbu]) * [dbu]}]
  set boxes {}
  foreach bank [macros_of fakeregfile_128x64] {
    lassign [bank_of $bank] lane side
    dict set boxes $lane $side [$bank getBBox]
  }
  set channels {}
  dict for {lane sides} $boxes {
    set west [[dict get $sides b] xMax]
    set east [[dict get $sides a] xMin]
    set bottom [[dict get $sides a] yMin]
    set top [[dict get $sides a] yMax]
    dict set channels $lane [list $west $bottom $east $top 0.0 0.0 0.0]
  }

  # Overlap of a box with a channel, in database units
  set overlap {{box channel} {
    lassign $channel x0 y0 x1 y1
    set width [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
    set height [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
    expr {$width > 0 && $height > 0 ? double($width) * $height : 0.0}
  }}
  foreach row [$block getRows] {
    dict for {lane channel} $channels {
      lset channel 4 [expr {[lindex $channel 4] + [apply $overlap [$row getBBox] $channel]}]
      dict set channels $lane $channel
    }
  }
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    dict for {lane channel} $channels {
      set area [apply $overlap [$inst getBBox] $channel]
      if {$area > 0} {
        lset channel 5 [expr {[lindex $channel 5] + $area}]
        if {$fixed} {
          lset channel 6 [expr {[lindex $channel 6] + $area}]
        }
        dict set channels $lane $channel
      }
    }
  }
  set out [open $file w]
  puts $out "lane  channel_um  rows_um2  cells_um2  fixed_um2  utilization"
  dict for {lane channel} $channels {
    lassign $channel x0 y0 x1 y1 rows cells fixed
    puts $out [format "%4d  %10.2f  %8.1f  %9.1f  %9.1f  %9.1f %%" $lane [expr {($x1 - $x0) / double([dbu])}] \
      [expr {$rows / $um2}] [expr {$cells / $um2}] [expr {$fixed / $um2}] [expr {$rows > 0 ? 100.0 * $cells / $rows : 0.0}]]
  }
  close $out
  puts [exec cat $file]
}
