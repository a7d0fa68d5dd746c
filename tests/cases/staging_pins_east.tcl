# Bad input for the floorplan check: both egress staging macros mirrored (MY) in place, pins to the east edge
read_db $::env(ODB)
set block [ord::get_db_block]

set flipped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set status [$inst getPlacementStatus]

  # OpenDB refuses to turn a FIRM instance, so it is released for the flip and fixed again.
  $inst setPlacementStatus PLACED
  $inst setOrient MY
  $inst setLocation $x $y
  $inst setPlacementStatus $status

  set moved [$inst getBBox]
  if {[$moved xMin] != $x || [$moved yMin] != $y || [$inst getOrient] ne "MY"} {
    error "[$inst getName] did not flip in place"
  }
  incr flipped
}
if {$flipped != 2} {
  error "expected 2 staging macros, flipped $flipped"
}
puts "flipped $flipped staging macros to MY"

file mkdir [file dirname $::env(FAULT_ODB)]
write_db $::env(FAULT_ODB)
