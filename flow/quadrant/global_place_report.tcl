# Quadrant figures after global placement
set report_name 3_3_quadrant_gp
source [file join [file dirname [info script]] place_report.tcl]
