# Port buffers at their ports
#
# buffer_ports puts a buffer on every port before global placement, which
# then pulls each one toward the logic that it feeds or that drives it, and
# the port's own wire stays long and weakly driven. In rs-14, after global
# routing, the worst setup path began with west_wb_data_token[10] reaching
# its buffer over 31 fF in 71.9 ps, its largest stage. Each port buffer
# (input* on an input port, output* on an output port, the only cell on
# the port's net) is moved to its port, inside the core, and detailed
# placement finds it a legal site there; the wire to the logic is then
# driven by the buffer, and repair can buffer it further.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set iterm [lindex $iterms 0]
  set inst [$iterm getInst]
  set name [$inst getName]
  set io [$bterm getIoType]
  if {!(($io eq "INPUT" && [string match input* $name] && [$iterm isInputSignal])
        || ($io eq "OUTPUT" && [string match output* $name] && [$iterm isOutputSignal]))} {
    continue
  }
  if {![string match BUF* [[$inst getMaster] getName]] || [$inst isFixed]} {
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    utl::error FLW 940 "port buffers: port [$bterm getName] has no pin"
  }
  set box [[lindex $pins 0] getBBox]
  set master [$inst getMaster]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
if {$moved == 0} {
  utl::error FLW 941 "port buffers: no buffer found on any port"
}
utl::info FLW 942 "port buffers: $moved moved to their ports"
