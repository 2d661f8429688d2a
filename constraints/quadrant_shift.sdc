# Majorca-RS quadrant, scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# shift clock on the ring clock port
create_clock -name ring_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register-file macros have a typical view only, so they get twice the
# derate of the cells that have a slow and a fast view.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# The partitions' register files are timed here only where both levels are
# read flat, so their derate is set wherever their Liberty is loaded.
set partition_macros [get_lib_cells -quiet */fakeregfile_64x64]
if {[llength $partition_macros]} {
  set_timing_derate -cell_delay -early 0.90 $partition_macros
  set_timing_derate -cell_delay -late 1.10 $partition_macros
}

# scan enable
# scan_en is timed like any other input here. It falls after the last shift
# and the next edge captures, so it must reach every scan flop and clock gate
# of both levels within one shift period.

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets, 30% of the period on every port
set outside [at_mean_arrival ring_clk]
set budget [expr {0.30 * 10000}]

set inputs [get_ports * -filter "direction == input && name != clk && name != rst_n"]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs

set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# asynchronous reset
# rst_n reaches only the first stage of the reset synchronizer. It gets a
# zero input delay, so that its path is clocked, a bound of the period less
# the port budget in place of that budget, and no hold check. The delay names
# the clock without a reference pin, because the bound ignores clock latency.
set_input_delay -clock ring_clk 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency [expr {10000 - $budget}] -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
