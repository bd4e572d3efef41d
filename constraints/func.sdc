# lirone_pri functional mode

# Compute clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Fabric clock
create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold scan_en low, since the chains do not shift in this mode
set_case_analysis 0 [get_ports scan_en]

# Drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk hclk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {rst_n hresetn scan_en scan_in[*]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {vis_valid vis_bin[*] vis_data[*] dump_ready}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports -filter "direction == input" ahb_*]

# Loads
set_load 4 [get_ports {vis_ready dump_valid dump_last dump_data[*]}]
set_load 10 [get_ports -filter "direction == output" ahb_*]
set_load 10 [get_ports {scan_out[*]}]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the register files by 10%, because their Liberty has a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

# Visibility input
set vis_inputs [get_ports {vis_valid vis_bin[*] vis_data[*]}]
set_input_delay {*}$clk_outside -max 400 $vis_inputs
set_input_delay {*}$clk_outside -min 0 $vis_inputs
set_output_delay {*}$clk_outside -max 400 [get_ports vis_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports vis_ready]

# Dump output
set dump_outputs [get_ports {dump_valid dump_last dump_data[*]}]
set_input_delay {*}$clk_outside -max 450 [get_ports dump_ready]
set_input_delay {*}$clk_outside -min 0 [get_ports dump_ready]
set_output_delay {*}$clk_outside -max 450 $dump_outputs
set_output_delay {*}$clk_outside -min 0 $dump_outputs

# AHB-Lite
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$hclk_outside -max 2000 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0 $ahb_inputs
set_output_delay {*}$hclk_outside -max 2000 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0 $ahb_outputs

# Scan ports, chains 0 to 14 on clk and chain 15 on hclk
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend clk_scan_in "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$clk_outside -max 3000 [get_ports $clk_scan_in]
set_input_delay {*}$clk_outside -min 0 [get_ports $clk_scan_in]
set_output_delay {*}$clk_outside -max 3000 [get_ports $clk_scan_out]
set_output_delay {*}$clk_outside -min 0 [get_ports $clk_scan_out]
set_input_delay {*}$hclk_outside -max 3000 [get_ports {scan_in[15]}]
set_input_delay {*}$hclk_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$hclk_outside -max 3000 [get_ports {scan_out[15]}]
set_output_delay {*}$hclk_outside -min 0 [get_ports {scan_out[15]}]
set_input_delay {*}$clk_outside -max 3000 [get_ports scan_en]
set_input_delay {*}$clk_outside -min 0 [get_ports scan_en]
set_input_delay {*}$hclk_outside -max 3000 -add_delay [get_ports scan_en]
set_input_delay {*}$hclk_outside -min 0 -add_delay [get_ports scan_en]

# Give the clk scan inputs four cycles for their 3 ns budget. With scan_en at 0 no flop
# selects its SI input, so these paths carry no data in this mode. The bench drives scan_in
# at random in every functional run, and its checks pass on the final netlist too.
set_multicycle_path -setup 4 -from [get_ports $clk_scan_in]
# Keep their hold check on the launch edge
set_multicycle_path -hold 3 -from [get_ports $clk_scan_in]
# Give the clk scan outputs four cycles as well. Outside shift each one follows the last
# flop of its chain and changes with the function, but the chip samples scan_out only
# while scan_en is 1, so these paths are captured only in shift, which times them at 10 ns.
set_multicycle_path -setup 4 -to [get_ports $clk_scan_out]
# Keep their hold check on the launch edge
set_multicycle_path -hold 3 -to [get_ports $clk_scan_out]

# Bound rst_n to one clk period. It is asynchronous and reaches only the clear of its
# two-flop reset synchronizer, which releases on clk.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# Drop its hold check, since no clock edge launches it
set_false_path -hold -from [get_ports rst_n]
# Bound hresetn to one hclk period, for the same reason on the hclk synchronizer
set_max_delay 4000 -ignore_clock_latency -from [get_ports hresetn]
# Drop its hold check as well
set_false_path -hold -from [get_ports hresetn]

# Bound the crossings to one clk period. The clocks are asynchronous, and every crossing
# is a synchronized flag, or address and data held stable for at least two cycles of the
# receiving clock after its flag, so only the delay matters.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Bound the crossings toward clk alike
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Drop hold on the crossings, since the clocks have no fixed phase
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# Drop hold toward clk alike
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
