# Quadrant before the placement's repair: scan stitch, then repeaters on
# long wires
#
# The repair after placement buffers for slew and capacitance on wires
# estimated from the placement, at the platform's mean signal RC, and can
# leave repeaters up to 160 um apart on the long top nets. Global routing
# puts many of them on M2 and M3 (46 and 36 ohm/um against the estimate's
# 32), where they miss slew and setup (381 slew pins over the limit and
# setup -197.9 ps on the global route against -34.4 ps on the estimate,
# qt-14). The repair here and after the tree therefore also holds every
# signal wire to QUADRANT_MAX_WIRE_LENGTH um between repeaters, whatever the
# estimate says.

source [file join [file dirname [info script]] scan_stitch.tcl]

# The flow's resize step calls repair_design_helper, which has no setting
# for a wire length: the same call with -max_wire_length.
proc repair_design_helper {} {
  puts "Perform buffer insertion and gate resizing, wires held to $::env(QUADRANT_MAX_WIRE_LENGTH) um..."
  set args [list -verbose -max_wire_length $::env(QUADRANT_MAX_WIRE_LENGTH)]
  foreach {variable flag} {CAP_MARGIN -cap_margin SLEW_MARGIN -slew_margin} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
      lappend args $flag $::env($variable)
    }
  }
  log_cmd repair_design {*}$args
}
