# Slew and capacitance repair on global-route parasitics, after the H-tree
# guides are laid. A trial, not sourced by the flow: run on qt-14's
# 5_1_grt.odb (runs/README.rst, Repair after global routing: a trial) it
# left 141 of 257 slew pins and made setup on the placement estimate worse
# (-34.4 to -111.3 ps), so the flow keeps SKIP_INCREMENTAL_REPAIR.
#
# The repair after the tree sees wires estimated from the placement. On
# qt-14's global route the same database read 381 slew pins over the limit
# (up to 521 ps on bridge register D pins, driven across the region on M2
# and M3) and setup -197.9 ps, against -34.4 ps from the placement; routed,
# it read -234.9 ps before its ECO. Only the slew and capacitance repair
# runs here: global-route parasitics leave out the H-tree nets, whose guides
# come from tap_guides.tcl (EST-0026 on their pins), so they misplace the
# clock, which a timing repair would answer (qt-10: -112.7 ps at the
# partitions' inputs). Timing is then repaired on the routed database.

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
