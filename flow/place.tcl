# lirone_pri placement

source flow/common.tcl
read_db $stage_dir/3_2_slices.odb
read_corners
source $platform/setRC.tcl
read_sdc constraints/func.sdc
set_dont_use $flow_dont_use

# Give every tied pin its own tie cell
repair_tie_fanout [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]
repair_tie_fanout [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]

# Place for timing
global_placement -timing_driven -density 0.62

# Stitch the scan chains by location
source flow/scan_chains.tcl

# Buffer the ports and repair slew, capacitance and fanout. Free scan_en for it, since both
# commands skip a net held by case analysis, and scan_en reaches every scan flop and clock gate.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement

# Repair setup with both corners loaded; the slow one binds
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement
global_connect

# Report timing at the slow corner
estimate_parasitics -placement
set timing [open $report_dir/place_timing.txt w]
puts $timing [format "Worst setup slack at slow: %.1f ps" [worst_slack -corner slow -max]]
puts $timing [format "Total negative setup slack at slow: %.1f ps" [total_negative_slack -corner slow -max]]
puts $timing [format "Worst hold slack at fast, ideal clocks: %.1f ps" [worst_slack -corner fast -min]]
close $timing
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end \
  > $report_dir/place_endpoints.txt
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} -digits 1 \
  > $report_dir/place_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format end > $report_dir/place_hold.txt
puts [exec cat $report_dir/place_timing.txt]

# Report area, Vt mix and the channels
report_design_area
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $name]} continue
  incr cells
  if {[string match *_SL $name]} {
    incr slvt
  }
}
puts [format "Placed cells %d, SLVT %d (%.1f %%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
report_channels $report_dir/channels_place.txt

# Measure the nets from the bank data pins to their slice registers
set longest 0.0
set nets 0
foreach bank [macros_of fakeregfile_128x64] {
  foreach pin {rdata_out wdata_in} {
    for {set bit 0} {$bit < 64} {incr bit} {
      set net [[$bank findITerm "$pin\[$bit\]"] getNet]
      set xs {}
      set ys {}
      foreach term [$net getITerms] {
        set box [$term getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
      }
      set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double([dbu])}]
      if {$length > $longest} {
        set longest $length
        set worst "[plain_name $bank]/$pin\[$bit\]"
      }
      incr nets
    }
  }
}
puts [format "Bank data nets: %d, longest half perimeter %.2f um (%s)" $nets $longest $worst]

# Estimate static IR drop with 4 mW in each register file
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
foreach macro [concat [macros_of fakeregfile_128x64] [macros_of fakeregfile_64x64]] {
  set_pdnsim_inst_power -inst [$macro getName] -power 0.004
}
analyze_power_grid -net VDD -corner slow
analyze_power_grid -net VSS -corner slow

write_db $stage_dir/3_3_place.odb
