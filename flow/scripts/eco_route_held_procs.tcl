# Procedures shared by eco_route_held.tcl and its passes

# Markers of a DRC report in the router's text form, each as
# {type layer x1 y1 x2 y2 nets others} in database units, others being the
# count of sources that are not nets
proc eco_route_held_read_markers {file dbu} {
    set markers {}
    if {![file exists $file]} {
        return $markers
    }
    set channel [open $file]
    set type ""
    set nets {}
    set others 0
    while {[gets $channel line] >= 0} {
        if {[regexp {violation type: (.*)$} $line -> type]} {
            set nets {}
            set others 0
        } elseif {[regexp {srcs: (.*)$} $line -> sources]} {
            foreach source [split [string trim $sources]] {
                if {[regexp {^net:(.+)$} $source -> net]} {
                    lappend nets $net
                } elseif {$source ne ""} {
                    incr others
                }
            }
        } elseif {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} \
                      $line -> x1 y1 x2 y2 layer]} {
            lappend markers [list [string trim $type] $layer {*}[lmap v [list $x1 $y1 $x2 $y2] {expr {round($v * $dbu)}}] \
                $nets $others]
        }
    }
    close $channel
    return $markers
}
