# Typical-only macros in the SDCs: every register file that a level contains,
# its partitions' included, gets the doubled cell derate (0.90 early, 1.10
# late) in each mode's SDC of that level. Run with tclsh from any folder.
#
# Each SDC is evaluated in a child interpreter whose design commands do
# nothing, so its own conditions decide what it sets. get_lib_cells answers
# as a flat read of both levels would, with every register file loaded.

set repository [file normalize [file join [file dirname [info script]] .. ..]]
set sdc_dir [expr {[info exists ::env(CHECK_SDC_DIR)] ? $::env(CHECK_SDC_DIR) : "$repository/constraints"}]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set name sdc_derates

proc read_json_list {path key} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  if {![regexp "\"$key\"\\s*:\\s*\\\[(\[^\\\]\]*)\\\]" $text -> body]} { error "no $key list in $path" }
  return [regexp -all -inline {[A-Za-z0-9_]+} $body]
}

# Macros of a level with only a typical view, through its hardened blocks
proc typical_macros {level} {
  set found {}
  set design $::repository/designs/$level.json
  if {![file readable $design]} { error "no design description $design" }
  foreach macro [read_json_list $design macros] {
    if {[file readable $::repository/designs/$macro.json]} {
      lappend found {*}[typical_macros $macro]
    } elseif {[file readable $::platform/lib/NLDM/$macro.lib]} {
      lappend found $macro
    } else {
      error "macro $macro of $level is neither a hardened block nor a platform Liberty"
    }
  }
  return [lsort -unique $found]
}

# Derates that one SDC sets, as {early|late value cell ...}
proc sdc_derates {path loaded} {
  set child [interp create]
  $child eval {set derates {}}
  $child eval [list set loaded $loaded]
  $child eval {
    rename source tcl_source
    proc source {args} {}
    proc unknown {args} { return "" }
    proc get_lib_cells {args} {
      set matched {}
      foreach pattern [lindex $args end] {
        foreach cell $::loaded {
          if {[string match $pattern $cell/$cell]} { lappend matched $cell }
        }
      }
      return $matched
    }
    proc set_timing_derate {args} {
      set kind ""
      set value ""
      set objects {}
      set cell_delay 0
      foreach argument $args {
        switch -- $argument {
          -early { set kind early }
          -late { set kind late }
          -cell_delay { set cell_delay 1 }
          default {
            if {[string is double -strict $argument]} { set value $argument } else { lappend objects {*}$argument }
          }
        }
      }
      if {$cell_delay} {
        foreach cell $objects { lappend ::derates [list $kind $value $cell] }
      }
    }
  }
  $child eval [list tcl_source $path]
  set derates [$child eval {set derates}]
  interp delete $child
  return $derates
}

if {[catch {
  set everything [lsort -unique [concat [typical_macros quadrant] [typical_macros ring_stop]]]
  set misses {}
  set checked 0
  foreach level {ring_stop quadrant} {
    set macros [typical_macros $level]
    foreach mode {func shift} {
      set path $sdc_dir/${level}_$mode.sdc
      if {![file readable $path]} { error "no SDC at $path" }
      set derates [sdc_derates $path $everything]
      foreach macro $macros {
        foreach {kind value} {early 0.90 late 1.10} {
          incr checked
          set found 0
          foreach derate $derates {
            lassign $derate derate_kind derate_value cell
            if {$derate_kind eq $kind && $cell eq $macro && abs($derate_value - $value) < 1e-6} { set found 1 }
          }
          puts [format "%-10s %-6s %-20s %-6s %s" $level $mode $macro $kind [expr {$found ? "set" : "MISSING"}]]
          if {!$found} { lappend misses "$level/$mode/$macro/$kind" }
        }
      }
    }
  }
} message]} {
  puts "ERROR: $message"
  puts "FAIL $name none could-not-run"
  exit 2
}

if {[llength $misses]} {
  puts "FAIL $name missing=[llength $misses]:[join $misses ,] missing=0"
  exit 1
}
puts "PASS $name derates=$checked"
exit 0
