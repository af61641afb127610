# The spine's non-default rule came with revision A's database, and the tool neither creates a rule twice nor
# removes one, so the clock stage's create_ndr keeps the rule that is there.
rename create_ndr create_ndr_once
proc create_ndr {args} {
  set name [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
  if {[[ord::get_db_block] findNonDefaultRule $name] ne "NULL"} return
  create_ndr_once {*}$args
}

# Every legalization of the clock stage keeps the west unit's strip for its own cells, and is followed by
# improve_placement. The tree's and the hold buffers' legalization moves more cells and farther in B's fuller rows
# than in A's, and raised the wire length of global routing by 13% in B's first trial.
source flow/lib/units.tcl
# The fence stays in the database after the stage, so that the legalizations of global routing and the ECO also
# keep lane cells out of the strip (design review V3).
rename detailed_placement detailed_placement_unfenced
proc detailed_placement {args} {
  if {[[ord::get_db_block] findRegion west_strip] ne "NULL"} { release_west_strip }
  fence_west_strip
  detailed_placement_unfenced {*}$args
  improve_placement_clock_fixed
}

# improve_placement swaps cells of one master for wire length, FIRM ones too, and swapped spine buffers 70 um
# apart once the branches were balanced. Every cell that drives a clock net is locked while it runs.
proc improve_placement_clock_fixed {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced] || [$inst getPlacementStatus] in {LOCKED COVER}} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        lappend held [list $inst [$inst getPlacementStatus]]
        $inst setPlacementStatus LOCKED
        break
      }
    }
  }
  puts "improve_placement: [llength $held] clock drivers held in place"
  improve_placement
  foreach entry $held {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
}

source flow/lib/cts.tcl
