source $::env(BLOCK_SETUP)
source $::env(BLOCK_LAYOUT)
set build $::env(BUILD_DIR)
source flow/lib/common.tcl
source flow/lib/scan.tcl

read_views $synth_corner
read_db $::env(FAULT_SOURCE_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# outline cell area recorded 10% high
set outline_cells [odb::dbDoubleProperty_find $block outline_cell_area]
$outline_cells setValue [expr {1.1 * [$outline_cells getValue]}]

# 3000 um2 of unconnected buffers
set master [$db findMaster BUFx16f_ASAP7_75t_L]
set count [expr {int(ceil(3000.0 / [master_area $master]))}]
for {set i 0} {$i < $count} {incr i} {
  odb::dbInst_create $block $master spare_buffer_$i
}

# every low threshold cell swapped to its SLVT twin. A cell that a stage left dont_touch refuses a new master
# (ODB-0368), so the copy drops the flag first.
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} { $inst setDoNotTouch 0 }
}
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match *_L $name] || [[$inst getMaster] getType] ne "CORE"} continue
  set twin [$db findMaster [string range $name 0 end-1]SL]
  if {$twin eq "NULL"} continue
  $inst swapMaster $twin
  incr swapped
}

# one scan flip-flop with its scan input left open
set victim [lindex [scan_flops] 100]
[$victim findITerm SI] disconnect

# a signal wire on M8, in place of the routed wire where there is one
set net [[$block findBTerm demap_valid] getNet]
set wire [$net getWire]
if {$wire eq "NULL"} { set wire [odb::dbWire_create $net] }
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[$db getTech] findLayer M8] ROUTED
$encoder addPoint 10000 10000
$encoder addPoint 20000 10000
$encoder end
puts "outline area raised, $count spare buffers, $swapped cells swapped to SLVT, [plain_name $victim] off its chain, M8 wire on [$net getName]"

write_db $::env(FAULT_DB)
