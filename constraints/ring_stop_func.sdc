# ring_stop functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# Ring clock
create_clock -name ring_clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# Scan enable
# Held low for sign-off in this mode. The placement flow sets RING_STOP_SCAN_EN_FREE and
# leaves scan_en free, so that the shift paths through SI get hold repair in the same run.
if {![info exists ::env(RING_STOP_SCAN_EN_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register-file macros have a typical view only, so they get twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
set outside [at_mean_arrival ring_clk]

# Ring edges
set ring_inputs [get_ports -filter "direction == input" {west_* east_*}]
set ring_outputs [get_ports -filter "direction == output" {west_* east_*}]
set_input_delay {*}$outside -max 400 $ring_inputs
set_input_delay {*}$outside -min 0 $ring_inputs
set_output_delay {*}$outside -max 470 $ring_outputs
set_output_delay {*}$outside -min 0 $ring_outputs

# Tile port
set tile_inputs [get_ports -filter "direction == input" tile_*]
set tile_outputs [get_ports -filter "direction == output" tile_*]
set_input_delay {*}$outside -max 400 $tile_inputs
set_input_delay {*}$outside -min 0 $tile_inputs
set_output_delay {*}$outside -max 400 $tile_outputs
set_output_delay {*}$outside -min 0 $tile_outputs

# Register port, stop number, reset and scan
set control_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] stop_id[*] rst_n scan_en scan_in[*]}]
set control_outputs [get_ports {reg_ack reg_rdata[*] scan_out[*]}]
set_input_delay {*}$outside -max 450 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max 450 $control_outputs
set_output_delay {*}$outside -min 0 $control_outputs

# scan_out is driven only by the chains' lockup latches, which open on the falling
# edge and carry shift data that no functional logic reads. Its setup is timed in
# the shift mode, and its hold check stays here.
set_false_path -setup -to [get_ports {scan_out[*]}]

# In the flow only, scan_en gets the 12 cycles that it has in shift (10 ns), so that
# repair does not build its 10,000-pin tree for a functional clock it never sees.
if {[info exists ::env(RING_STOP_SCAN_EN_FREE)]} {
    set_multicycle_path -setup 12 -from [get_ports scan_en]
    set_multicycle_path -hold 11 -from [get_ports scan_en]
}
