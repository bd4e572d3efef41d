# lirone_pri register-file checks, both modes

# Derate the register files' setup and hold checks by 10% as well, because their Liberty has a
# typical view only. A cell_delay derate scales only their clock-to-output arcs, so without these
# lines every check into a macro pin reads the Liberty's 50 ps.
set_timing_derate -early -cell_check 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late -cell_check 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
