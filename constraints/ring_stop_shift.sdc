# ring_stop scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# Ring clock at the shift rate
create_clock -name ring_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# Scan enable
# Timed like any other input. It falls after the last shift and the next edge
# captures, so it must reach every scan flop and clock gate within one shift
# period.

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register-file macros have a typical view only, so they get twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Every port, 30% of the period on each side
set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -max 3000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
