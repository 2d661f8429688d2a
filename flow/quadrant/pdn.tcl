# Quadrant power grid: rails, M5 and M6 straps for the top's cells, M7 risers, mesh on M8/M9

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# The M8 straps lie over the partition's M6 supply pins. Their pitch and
# offset are taken from the pins of the placed u_stop copies, so they follow
# the abstract.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stop {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ring_stop"} {
    set stop $inst
    break
  }
}
if {$stop eq {}} {
  utl::error FLW 961 "no ring_stop instance for the M8 straps"
}

set supply_rows {}
foreach iterm [$stop getITerms] {
  set net [[$iterm getMTerm] getName]
  if {$net ni {VDD VSS}} {
    continue
  }
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] eq "M6"} {
        set centre [expr {([$shape yMin] + [$shape yMax]) / 2 + [lindex [$stop getLocation] 1]}]
        lappend supply_rows [list $centre $net]
      }
    }
  }
}
set vdd_rows {}
set vss_rows {}
foreach row [lsort -unique -integer -index 0 $supply_rows] {
  lassign $row centre net
  if {$net eq "VDD"} {
    lappend vdd_rows $centre
  } else {
    lappend vss_rows $centre
  }
}
if {[llength $vdd_rows] < 2 || [llength $vss_rows] < 1} {
  utl::error FLW 962 "ring_stop has too few M6 supply pins for the M8 straps"
}

set strap_pitch [expr {double([lindex $vdd_rows 1] - [lindex $vdd_rows 0]) / $dbu}]
set vdd_row [expr {double([lindex $vdd_rows 0]) / $dbu}]
set vss_row [expr {double([lindex $vss_rows 0]) / $dbu}]
set vss_shift [expr {fmod($vss_row - $vdd_row + $strap_pitch, $strap_pitch)}]
set core_bottom [expr {double([[$block getCoreArea] yMin]) / $dbu}]

# The nearer VSS row decides which strap of a pair comes first. Note that
# pdngen takes a strap's offset to its centre line.
if {$vss_shift <= $strap_pitch / 2} {
  set gap $vss_shift
  set lower $vdd_row
  set first POWER
} else {
  set gap [expr {$strap_pitch - $vss_shift}]
  set lower [expr {$vdd_row - $gap}]
  set first GROUND
}

# The top's M6 straps continue the partition's rows through the channels
# and the bridge region, as wide as the partition's pins.
set m6_width 0.288
set m6_spacing [expr {$gap - $m6_width}]
set m6_offset [expr {fmod($lower - $core_bottom + 2 * $strap_pitch, $strap_pitch)}]

# M8 straps stay under 0.5 um wide, where the spacing table asks for only
# 0.04 um, because a partition's VDD and VSS rows may lie 0.384 um apart.
# Rows that close get straps that meet at their midpoint, each still
# covering its own row.
set m8_width 0.48
set m8_spacing 0.04
if {$gap >= $m8_width + $m8_spacing} {
  set m8_spacing [expr {$gap - $m8_width}]
  set m8_centre $lower
} else {
  set m8_centre [expr {$lower + $gap / 2 - $m8_spacing / 2 - $m8_width / 2}]
}
set m8_offset [expr {fmod($m8_centre - $core_bottom + 2 * $strap_pitch, $strap_pitch)}]
utl::info FLW 963 "M6 and M8 straps: pitch $strap_pitch, offsets $m6_offset and $m8_offset"

# M6 rows reach the M8 straps through narrow vertical M7 risers. M6 and M8
# both run horizontally, so a via array along their whole overlap would
# leave a horizontal M7 bar on every row, which no vertical M7 wire can
# cross, and the bridge region overflows with its vertical routing held to
# M3 and M5 (qt-7).
# Risers alternate VDD and VSS every 84 M7 tracks (5.376 um), each centred
# on a track and taking 7 of the 84. None may lie within 0.8 um of a
# partition's clock pin centre, which the H-tree reaches on M7.
set m7_width 0.288
set m7_step 5.376
set m7_clear 0.8
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ring_stop"} {
    continue
  }
  set box [[$inst findITerm clk] getBBox]
  lappend clock_pins [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
set m7_offset {}
for {set step 0} {$step < 84} {incr step} {
  # candidate: left edge of a riser (die coordinates), centred on an M7 track
  set left [expr {0.016 + 0.064 * $step - $m7_width / 2}]
  set clear 1
  foreach x $clock_pins {
    set rel [expr {fmod($x - $left + 1000 * $m7_step, $m7_step)}]
    if {$rel < $m7_width + $m7_clear || $rel > $m7_step - $m7_clear} {
      set clear 0
      break
    }
  }
  if {$clear} {
    set m7_offset [expr {fmod($left + $m7_width / 2 - $core_left + 1000 * $m7_step, $m7_step)}]
    break
  }
}
if {$m7_offset eq {}} {
  utl::error FLW 964 "no M7 riser offset clears the partitions' clock pins"
}
utl::info FLW 965 "M7 risers: every $m7_step um, offset $m7_offset, clear of [llength $clock_pins] clock pins"

# rails and straps of the top's cells
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.50
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing -pitch $strap_pitch \
  -offset $m6_offset -starts_with $first

# risers and mesh
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing [expr {$m7_step - $m7_width}] \
  -pitch [expr {2 * $m7_step}] -offset $m7_offset -starts_with GROUND

add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $strap_pitch \
  -offset $m8_offset -starts_with $first

# A second, wider pair of M8 straps fills the gap between the pairs over the
# partition's rows. Under 1 um wide, each needs 0.5 um of space.
set m8_wide_width 0.96
set m8_wide_spacing 0.5
set pair_top [expr {$m8_centre + $m8_width / 2 + $m8_spacing + $m8_width}]
set gap_centre [expr {($pair_top + $m8_centre - $m8_width / 2 + $strap_pitch) / 2}]
set m8_wide_centre [expr {$gap_centre - $m8_wide_spacing / 2 - $m8_wide_width / 2}]
set m8_wide_offset [expr {fmod($m8_wide_centre - $core_bottom + 2 * $strap_pitch, $strap_pitch)}]
add_pdn_stripe -grid top -layer M8 -width $m8_wide_width -spacing $m8_wide_spacing -pitch $strap_pitch \
  -offset $m8_wide_offset -starts_with $first

# M9 straps of each net every 5 um, so that any bump pad covers three of
# them. Over 1 um wide they need 1 um of space.
add_pdn_stripe -grid top -layer M9 -width 1.4 -spacing 1.1 -pitch 5.0 -offset 2.5

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Vias above M6 need a wider cut pitch than pdngen's default to pass the V6
# and V8 spacing rules.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions
# Each partition has a grid of its own, which carries the top's periodic
# risers over it, two more of each net beside its clock pin and up to one
# more of each net by either edge. The drop analysis feeds each of a
# partition's M6 supply rows at its midpoint, which is the clock pin's
# column, and at both its ends, and most of the partition's current enters
# the grid at the midpoints. A riser 2.7 um from the clock pin leaves about
# 11 mV of a 35 mV drop in that stretch of 0.288 um M6 alone (VSS at
# u_stop3, qt-11). The extra risers end at the partition's halo, clear of
# the tile ports above it, and keep clear of the clock pin and 0.192 um
# from other risers.
set close [expr {$m7_clear + 3 * $m7_width}]
set apart [expr {$m7_width + 0.192}]
set m7_inset 0.8
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ring_stop"} {
    continue
  }
  set name [$inst getName]
  set left [expr {[[$inst getBBox] xMin] / double($dbu)}]
  set box [[$inst findITerm clk] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]

  define_pdn_grid -macro -instances $name -name $name -voltage_domains CORE \
    -halo {1.08 1.08 1.08 1.08}
  add_pdn_connect -grid $name -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid $name -layers {M7 M8} -cut_pitch {0.078 0.078}

  set first_riser [expr {int(ceil(($left - $core_left - $m7_offset) / $m7_step))}]
  add_pdn_stripe -grid $name -layer M7 -width $m7_width -spacing [expr {$m7_step - $m7_width}] \
    -pitch [expr {2 * $m7_step}] -offset [expr {$core_left + $m7_offset + $first_riser * $m7_step - $left}] \
    -starts_with [expr {$first_riser % 2 ? "POWER" : "GROUND"}]

  # periodic risers either side of the clock pin, and their nets
  set index [expr {int(floor(($x - $core_left - $m7_offset) / $m7_step))}]
  set neighbour(-1) [expr {$core_left + $m7_offset + $index * $m7_step}]
  set neighbour(1) [expr {$neighbour(-1) + $m7_step}]
  set present(-1) [expr {$x - $neighbour(-1) < $close ? ($index % 2 ? "VDD" : "VSS") : ""}]
  set present(1) [expr {$neighbour(1) - $x < $close ? ($index % 2 ? "VSS" : "VDD") : ""}]

  foreach side {-1 1} {
    set order {VDD VSS}
    if {$present([expr {-$side}]) eq "VDD"} {
      set order {VSS VDD}
    }
    set distance [expr {$m7_clear + $m7_width / 2 + 0.032}]
    set last {}
    foreach net $order {
      if {$net eq $present($side)} {
        continue
      }
      while 1 {
        set centre [expr {0.016 + 0.064 * round(($x + $side * $distance - 0.016) / 0.064)}]
        set distance [expr {$distance + 0.064}]
        if {abs($centre - $neighbour($side)) >= $apart && ($last eq {} || abs($centre - $last) >= $apart)} {
          break
        }
      }
      set last $centre
      add_pdn_stripe -grid $name -layer M7 -width $m7_width -pitch [expr {2 * $m7_step}] \
        -offset [expr {$centre - $left}] -number_of_straps 1 -nets $net \
        -starts_with [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
      utl::info FLW 966 "$name: M7 riser for $net at [format %.3f $centre], beside its clock pin at [format %.3f $x]"
    }
  }

  # risers at both edges
  # The periodic risers can leave a net's first riser 10.752 um in from an
  # edge, and that net then drops more (u_stop2's VSS 12.3 mV with risers
  # 10.0 and 8.3 um in, against VDD's 9.8 mV at 4.8 and 2.9 um, qt-14).
  set right [expr {[[$inst getBBox] xMax] / double($dbu)}]
  set last_riser [expr {int(floor(($right - $core_left - $m7_offset) / $m7_step))}]
  foreach {edge inward riser} [list $left 1 $first_riser $right -1 $last_riser] {
    set outer [expr {$core_left + $m7_offset + $riser * $m7_step}]
    set taken [list $outer [expr {$outer + $inward * $m7_step}]]
    set distance $m7_inset
    foreach net {VSS VDD} {
      if {$net eq ($riser % 2 ? "VDD" : "VSS") && abs($outer - $edge) < $close} {
        continue
      }
      while 1 {
        set centre [expr {0.016 + 0.064 * round(($edge + $inward * $distance - 0.016) / 0.064)}]
        set distance [expr {$distance + 0.064}]
        if {[lsearch -exact [lmap other $taken {expr {abs($centre - $other) >= $apart}}] 0] < 0} {
          break
        }
      }
      lappend taken $centre
      add_pdn_stripe -grid $name -layer M7 -width $m7_width -pitch [expr {2 * $m7_step}] \
        -offset [expr {$centre - $left}] -number_of_straps 1 -nets $net \
        -starts_with [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
      utl::info FLW 947 "$name: M7 riser for $net at [format %.3f $centre], [format %.3f [expr {abs($centre - $edge)}]] um inside its edge"
    }
  }
}

# bridge macros, supply pins on M4
define_pdn_grid -macro -cells fakeregfile_128x64 -name macro -voltage_domains CORE \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid macro -layers {M4 M5}
