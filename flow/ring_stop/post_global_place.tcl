# ring_stop after global placement: scan chains by placement, then the port
# buffers back at their ports
source $::env(RING_STOP_FLOW)/scripts/scan_stitch.tcl
source $::env(RING_STOP_FLOW)/scripts/port_buffers.tcl
