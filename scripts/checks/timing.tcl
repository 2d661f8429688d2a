# Shared setup of the timing checks (sourced by sta): one corner, one level,
# the final netlists with their extracted parasitics and the SDC of one mode

set repository [file normalize [file join [file dirname [info script]] .. ..]]
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform $::env(PLATFORM_DIR)
} else {
  set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc results {level} {
  return $::repository/build/$level/results/asap7/$level/base
}

proc require_file {path what} {
  if {![file readable $path] || [file size $path] == 0} { error "no $what at $path" }
  return $path
}

# A SPEF must name the design it was extracted from
proc spef_path {level} {
  set path [setting CHECK_[string toupper $level]_SPEF [results $level]/6_final.spef]
  require_file $path "SPEF of $level"
  set stream [open $path]
  set header [read $stream 2000]
  close $stream
  if {![regexp {\*DESIGN\s+"([^"]+)"} $header -> design]} { error "$path has no SPEF header" }
  if {$design ne $level} { error "$path is the SPEF of $design, not of $level" }
  return $path
}

set corner [string toupper [setting CHECK_CORNER SS]]
if {$corner ni {SS FF}} { error "CHECK_CORNER must be SS or FF" }
set level [setting CHECK_LEVEL quadrant]
if {$level ni {ring_stop quadrant}} { error "CHECK_LEVEL must be ring_stop or quadrant" }
puts "level $level, corner $corner"

# Liberty: the platform's list for the corner (WC_NLDM or BC_NLDM in its
# config.mk) in LVT, RVT and SLVT. The register-file macros have a typical
# view only, which both corners read.
suppress_msg 1212
set stream [open [require_file $platform/config.mk "platform configuration"]]
set settings [string map [list "\\\n" " "] [read $stream]]
close $stream
set list_name [expr {$corner eq "SS" ? "WC" : "BC"}]_NLDM_LIB_FILES_T
if {![regexp -line "^export\\s+$list_name\\s*=(.*)\$" $settings -> templates]} { error "no $list_name in $platform/config.mk" }
set libraries {}
foreach flavor {L R SL} {
  foreach template $templates {
    lappend libraries [require_file [string map [list {$(LIB_DIR)} $platform/lib/NLDM PLACEHOLDER $flavor] $template] "$corner Liberty"]
  }
}
if {[llength $libraries] != 15} { error "expected 15 $corner Liberty files from $list_name, found [llength $libraries]" }
lappend libraries [require_file $platform/lib/NLDM/fakeregfile_64x64.lib "register-file Liberty"]
if {$level eq "quadrant"} {
  lappend libraries [require_file $platform/lib/NLDM/fakeregfile_128x64.lib "register-file Liberty"]
}
foreach library $libraries { read_liberty $library }

# Netlists: the partition's module is read from its own netlist, never from its abstract
set partition_netlist [require_file [setting CHECK_RING_STOP_NETLIST [results ring_stop]/6_final.v] "ring_stop netlist"]
read_verilog $partition_netlist
puts "netlist $partition_netlist"
if {$level eq "quadrant"} {
  set top_netlist [require_file [setting CHECK_QUADRANT_NETLIST [results quadrant]/6_final.v] "quadrant netlist"]
  read_verilog $top_netlist
  puts "netlist $top_netlist"
}
link_design $level

# Parasitics: the top's own first, then the partition's for each copy.
# OpenSTA joins a copy's nets to the top's at the partition pins only in
# that order, and a later read of the top's SPEF alone undoes the join.
set partitions {}
set partition_spef [spef_path ring_stop]
if {$level eq "quadrant"} {
  set top_spef [spef_path quadrant]
  foreach instance [get_cells -quiet u_stop*] {
    if {[get_property $instance ref_name] ne "ring_stop"} continue
    lappend partitions [get_full_name $instance]
  }
  if {[llength $partitions] != 4} { error "expected 4 ring_stop instances, found [llength $partitions]" }
}

proc read_parasitics {} {
  if {$::level eq "quadrant"} {
    read_spef $::top_spef
    foreach instance $::partitions { read_spef -path $instance $::partition_spef }
  } else {
    read_spef $::partition_spef
  }
}
read_parasitics
puts "parasitics [expr {$level eq "quadrant" ? "$top_spef, then " : ""}]$partition_spef[expr {$level eq "quadrant" ? " for [join $partitions {, }]" : ""}]"

# The sign-off constraints of one mode (functional unless CHECK_MODE says
# shift), with the tree built. OpenSTA times the SDC's set_load on the ports
# only once the parasitics are read again, so they are read a second time.
set mode [setting CHECK_MODE func]
if {$mode ni {func shift}} { error "CHECK_MODE must be func or shift" }
unset -nocomplain ::env(QUADRANT_SCAN_EN_FREE) ::env(RING_STOP_SCAN_EN_FREE)
set ::clock_tree_built 1
set sdc [require_file $repository/constraints/${level}_${mode}.sdc "$mode SDC"]
read_sdc $sdc
puts "constraints $sdc"

# The SDC's false path to the partitions' scan_in pins names leaf pins of the
# partition's abstract. Flat, they are hierarchical pins, which OpenSTA drops
# as endpoints (warning 1551), so the same exception is set through them.
if {$level eq "quadrant" && $mode eq "func"} {
  set scan_inputs [get_pins -quiet {u_stop*/scan_in[*]}]
  if {[llength $scan_inputs]} { set_false_path -setup -through $scan_inputs }
}
read_parasitics

# Arrivals are searched on demand: have them searched both ways now
sta::worst_slack_cmd max
sta::worst_slack_cmd min

# Drivers without parasitics that have loads. A copy whose SPEF did not take
# shows here as thousands of nets, and one that was not joined to the top as
# thousands of partially annotated pins. On the clock network every net must
# be whole: OpenSTA drops the inner nodes of a net that is named like an
# instance (warning 1652), and the tree's wire delay goes with them.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set unannotated {}
set partial 0
set clock_nets {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partially]} {
    set section [expr {$partially ne "" ? "partial" : "none"}]
    continue
  }
  if {![regexp {^ (\S+)$} $line -> driver]} continue
  if {[string first / $driver] < 0} {
    set driver_pin ""
    set driver_net [get_nets -quiet $driver]
  } else {
    set driver_pin [get_pins -quiet $driver]
    set driver_net [expr {$driver_pin eq "" ? "" : [get_nets -quiet -of_objects $driver_pin]}]
  }
  if {$driver_net in {"" NULL}} continue
  if {[llength [get_pins -quiet -of_objects $driver_net -filter "direction == input"]] == 0} continue
  if {$section eq "partial"} {
    incr partial
  } else {
    lappend unannotated $driver
  }
  if {$driver_pin ne "" && [llength [get_property $driver_pin clocks]] > 0} { lappend clock_nets $driver }
}
set net_count [llength [get_nets -hierarchical *]]
puts "parasitics missing on [llength $unannotated] and incomplete on $partial of $net_count nets with loads"
if {[llength $unannotated] > 0.01 * $net_count} { error "[llength $unannotated] loaded nets have no parasitics" }
if {$partial > 0.01 * $net_count} { error "$partial nets have parasitics that are not joined up" }
if {[llength $clock_nets]} {
  error "[llength $clock_nets] clock nets have no or incomplete parasitics, such as [join [lrange $clock_nets 0 2] {, }]"
}
