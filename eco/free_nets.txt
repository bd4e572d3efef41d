clknet_1_1__leaf_u_lane\[0\].u_lane.running_clk  # M2 short at a new cell's pin that the router could not clear (run 09a, attempt 1)
table_commit_word1\[41\]                         # M2 short at a new cell's pin (run 09a, attempt 1)
_31451_                                          # M2 short at a new cell's pin (run 09a, attempt 1)
_00291_                                          # u_distributor.beats_last_q[14]/SI had no access point beside special wiring (DRT-1231, run 09a, attempt 2)
_00281_                                          # M2 end-of-line keep-out and spacing at eco_net_06969, found by sign-off only (run 09b)
_05984_                                          # M2 end-of-line keep-out and spacing at the new flip-flop u_ahb.integ_count_q[16], found by sign-off only (run 09b)
