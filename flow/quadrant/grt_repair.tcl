# Slew and capacitance repair on global-route parasitics, after the H-tree
# guides are laid
#
# A trial, not sourced by the flow. It leaves 141 of 257 slew pins and makes
# setup on the placement estimate worse (-34.4 to -111.3 ps on qt-14's
# 5_1_grt.odb, runs/README.rst, Repair after global routing: a trial), so
# the flow keeps SKIP_INCREMENTAL_REPAIR.
#
# The repair after the tree sees only wires estimated from the placement,
# which the global route reads far worse (resize_pre.tcl gives the figures).
# Only the slew and capacitance repair runs here, because global-route
# parasitics leave out the H-tree nets, whose guides come from tap_guides.tcl
# (EST-0026 on their pins). They misplace the clock, which a timing repair
# would answer (config.mk, SKIP_INCREMENTAL_REPAIR). Timing is repaired on
# the routed database.

estimate_parasitics -global_routing
set slew_before [sta::max_slew_violation_count]
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
estimate_parasitics -global_routing
utl::info FLW 977 [format "after global routing: %d slew pins before repair, %d after; setup %.1f ps on global-route parasitics" \
  $slew_before [sta::max_slew_violation_count] [expr {[sta::worst_slack_cmd max] * 1e12}]]
