# ring_stop parasitics: the platform's layers, clock wires at M5

# The platform's clock wire estimate (51 ohm/um) is far above any layer that
# the tree uses, so clock nets are estimated as M5 (19 ohm/um).
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
