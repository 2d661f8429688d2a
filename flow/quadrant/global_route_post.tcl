# Quadrant after global routing: H-tree guides, then timing from the placement

source [file join [file dirname [info script]] tap_guides.tcl]

# Global-route parasitics leave out the H-tree nets, whose guides come from
# the script above (EST-0026 on their pins), so the figures here estimate
# every net from the placement.
estimate_parasitics -placement
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
utl::info FLW 975 [format "after global routing, estimated from the placement: setup %.1f ps, hold %.1f ps" \
  [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
report_tns
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
