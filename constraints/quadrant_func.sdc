# Majorca-RS quadrant, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# ring clock
create_clock -name ring_clk -period 833 [get_ports clk]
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
# Held low for sign-off in this mode. The placement flow sets
# QUADRANT_SCAN_EN_FREE and leaves scan_en free, so that the shift paths get
# hold repair in the same run.
if {![info exists ::env(QUADRANT_SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  # scan_en is timed in the shift mode at 10 ns, and sign-off holds it low
  # here. The flow leaves it free only so that the shift paths get hold
  # repair, and its setup at 833 ps would only waste repair effort.
  set_false_path -setup -from [get_ports scan_en]
}

# scan chains
# With scan_en low the chains carry nothing, and their hops out of a
# partition's lockup latch into the next partition are half-cycle paths at
# this period. They are timed in the shift mode, and keep their hold checks
# here. That no state takes a partition's scan_in with scan_en low is
# proved by the sign-off's equivalence run, which holds scan_en at 0, and
# shown on the final netlists by the four-state scan-input simulation
# (make scan-in-xprop), which forces every partition scan_in pin unknown.
set_false_path -setup -to [get_pins {u_stop*/scan_in[*]}]

# The second partition's lockup latch feeds the first flop of the top's
# segment at the tail, the same half-cycle hop out of a partition, proved
# the same way.
set_false_path -setup -through [get_pins {u_stop*/scan_out[*]}]

# scan_out leaves from the second partition's chain in the RTL, so its
# exception exists only once the flow has added the top's flops and their
# lockup latches at the tail.
if {[llength [get_cells -quiet scan_lockup_*]] > 0} {
  # the chain ends leave through lockup latches, timed in the shift mode
  set_false_path -setup -to [get_ports {scan_out[*]}]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets
set outside [at_mean_arrival ring_clk]

proc set_port_budget {outside pattern delay} {
  set inputs [get_ports $pattern -filter "direction == input"]
  set outputs [get_ports $pattern -filter "direction == output"]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $delay $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $delay $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

# ring edges
set_port_budget $outside {west_* east_*} 335

# tile ports
set_port_budget $outside tile* 375

# bridge link to the mirror quadrant
set_port_budget $outside bridge_* 455

# register port
set_port_budget $outside reg_* 415

# straps and scan
set_port_budget $outside {strap_* scan_*} 415

# asynchronous reset
# rst_n reaches only the first stage of the reset synchronizer. It gets a
# zero input delay, so that its path is clocked, a bound of the period less
# the south-centre budget in place of that budget, and no hold check. The
# delay names the clock without a reference pin, because the bound ignores
# clock latency and a reference pin's arrival would count against it.
set_input_delay -clock ring_clk 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency [expr {833 - 415}] -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
