source $::env(BLOCK_SETUP)
source $::env(BLOCK_LAYOUT)
source flow/lib/common.tcl
source flow/lib/units.tcl
read_db $::env(FAULT_SOURCE_DB)
set block [ord::get_db_block]

# one lane cell moved to the core's west edge, into the strip
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced] && [lane_cell $inst]} break
}
lassign [$inst getLocation] x y
$inst setLocation [[$block getCoreArea] xMin] $y
puts "[plain_name $inst] moved from x [microns $x] um to the core's west edge"

write_db $::env(FAULT_DB)
