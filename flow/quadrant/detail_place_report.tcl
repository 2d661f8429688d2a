# Quadrant figures after detailed placement
set report_name 3_5_quadrant_dp
source [file join [file dirname [info script]] place_report.tcl]
