# a buffer at x y (microns) on a net, driving a new net named after it
proc add_clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} { error "no master $master" }
  set inst [odb::dbInst_create $block $cell $name]
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [dbu [expr {$x - [microns [$cell getWidth]] / 2.0}]] [dbu [snap_down $y 0.27]]
  $inst setPlacementStatus PLACED
  return $output
}

proc clock_pins_of {macro} {
  lmap iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    set iterm
  }
}

proc iterm_x {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} { set x [expr {[[[$iterm getInst] getBBox] xMin] + [[[$iterm getInst] getBBox] xMax]) / 2}] }
  return [microns $x]
}

proc iterm_y {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} { set y [expr {([[[$iterm getInst] getBBox] yMin] + [[[$iterm getInst] getBBox] yMax]) / 2}] }
  return [microns $y]
}

# clk from its west pin, unbranched to the die's center, then a binary tree whose every branch has the same
# length and the same buffers, down to taps spread evenly along the core. Each sink goes to the tap of its
# eighth of the core. Returns the tap nets.
proc build_clock_spine {port trunk_buffers tree_levels master} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set left [microns [$core xMin]]
  set width [microns [$core dx]]
  set middle [microns [expr {([$core yMin] + [$core yMax]) / 2}]]
  # Revision B's cut records revision A's middle line, which clears the tap macros' halos where B's own middle
  # runs through the macros, so that both revisions' spines stand on the same line.
  set line [odb::dbDoubleProperty_find $block clock_spine_line]
  if {$line ne "NULL"} {
    set middle [$line getValue]
    puts [format "clock spine on the recorded line at %.3f um" $middle]
  }
  set center [expr {$left + $width / 2.0}]

  set root [[$block findBTerm $port] getNet]
  set sinks [lmap iterm [$root getITerms] { set iterm }]
  foreach iterm $sinks { $iterm disconnect }

  set entry [microns [[[lindex [[$block findBTerm $port] getBPins] 0] getBBox] xMin]]
  set net $root
  for {set n 0} {$n < $trunk_buffers} {incr n} {
    set x [expr {$entry + ($center - $entry) * ($n + 1) / ($trunk_buffers + 1)}]
    set net [add_clock_buffer ${port}_trunk_$n $master $x $middle $net]
  }

  set nets [list $net]
  for {set level 0} {$level <= $tree_levels} {incr level} {
    set count [expr {1 << $level}]
    set next {}
    for {set i 0} {$i < $count} {incr i} {
      set x [expr {$left + ($i + 0.5) * $width / $count}]
      set name [expr {$level == $tree_levels ? "${port}_tap_$i" : "${port}_tree_${level}_$i"}]
      lappend next [add_clock_buffer $name $master $x $middle [lindex $nets [expr {$i / 2}]]]
    }
    set nets $next
  }

  set taps [llength $nets]
  foreach iterm $sinks {
    set tap [expr {int(floor(([iterm_x $iterm] - $left) / ($width / $taps)))}]
    $iterm connect [lindex $nets [expr {min(max($tap, 0), $taps - 1)}]]
  }
  return $nets
}

# SRAM clock pins leave the net before the tree is built, each with the registers that share its net
proc unhook_macro_clocks {} {
  set unhooked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [clock_pins_of $inst] {
      set net [$pin getNet]
      if {$net eq "NULL"} continue
      set peers {}
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
          lappend peers [$iterm getInst]
        }
      }
      if {![llength $peers]} { error "[plain_name $inst]/[[$pin getMTerm] getName]: no register shares its clock" }
      lappend unhooked [list $pin $peers]
      $pin disconnect
    }
  }
  return $unhooked
}

# and join the clock net of the nearest of those registers' branch once the tree stands, the net in front of
# its clock gate or ungated buffer. Each pin then gets delay buffers of its own when the branches are balanced,
# so that its 25 fF never load a leaf net.
proc hang_macro_clocks {unhooked} {
  foreach entry $unhooked {
    lassign $entry pin peers
    set x [iterm_x $pin]
    set y [iterm_y $pin]
    set best NULL
    set distance 1e9
    foreach inst $peers {
      set clock [$inst findITerm CLK]
      set d [expr {abs([iterm_x $clock] - $x) + abs([iterm_y $clock] - $y)}]
      if {$d < $distance} { set distance $d; set best [$clock getNet] }
    }
    while {1} {
      set driver [[$best getFirstOutput] getInst]
      if {[is_clock_gate $driver]} {
        set best [[$driver findITerm CLK] getNet]
        break
      }
      set best [[input_iterm $driver] getNet]
      if {[string match *_ungated [$driver getName]]} break
    }
    $pin connect $best
  }
}

# The session holds the slow and the fast corner, and a pin's arrival property gives the latest arrival over
# both and the earliest, so the slow corner is read from the late arrivals and the fast one from the early.
proc mean_clock_arrival {clock corner} {
  global repair_corners
  set edge [expr {$corner eq [lindex $repair_corners 0] ? "arrival_max_rise" : "arrival_min_rise"}]
  set values {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    lappend values [get_property $pin $edge]
  }
  expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc is_clock_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

# The flip-flops that a clock net drives directly move behind a buffer of their own at their centroid, so that
# they reach the net through one cell as the gated flip-flops do through their clock gate. Returns the new nets.
proc buffer_ungated_registers {nets master} {
  set block [ord::get_db_block]
  set added {}
  foreach net $nets {
    set pins [lmap iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [is_buffer [$inst getMaster]] || [is_clock_gate $inst] || [[$inst getMaster] isBlock]} continue
      set iterm
    }]
    if {![llength $pins]} continue
    set x [expr {[tcl::mathop::+ 0.0 {*}[lmap pin $pins { iterm_x $pin }]] / [llength $pins]}]
    set y [expr {[tcl::mathop::+ 0.0 {*}[lmap pin $pins { iterm_y $pin }]] / [llength $pins]}]
    foreach pin $pins { $pin disconnect }
    set output [add_clock_buffer [$net getName]_ungated $master $x $y $net]
    foreach pin $pins { $pin connect $output }
    lappend added $output
  }
  return $added
}

proc gated_clock_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_clock_gate $inst]} continue
    set net [output_net $inst]
    if {$net ne "NULL"} { lappend nets $net }
  }
  return $nets
}

proc late_arrival {iterm} {
  get_property [get_pins [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]] arrival_max_rise
}

# a delay buffer in front of pins of one net, at their centroid. Returns the buffer.
proc add_delay_buffer {pins master name} {
  set x [expr {[tcl::mathop::+ 0.0 {*}[lmap pin $pins { iterm_x $pin }]] / [llength $pins]}]
  set y [expr {[tcl::mathop::+ 0.0 {*}[lmap pin $pins { iterm_y $pin }]] / [llength $pins]}]
  insert_buffer -buffer_cell $master -load_pins [lmap pin $pins { get_pins [plain_name [$pin getInst]]/[[$pin getMTerm] getName] }] \
    -location [list $x $y] -buffer_name $name -net_name ${name}_clock
  [[[lindex $pins 0] getNet] getFirstOutput] getInst
}

# Every place below the roots where a clock can be delayed: the input of each clock gate and buffer, each SRAM
# clock pin, and the flip-flops that one net drives directly. Returns a dict, parents ahead of their children,
# of key -> {parent pins sinks}. A buffer goes in front of pins, and sinks are the clock pins measured there
# (flip-flops and SRAMs), empty where the place only carries the places below it.
proc clock_tree_places {roots} {
  set places {}
  set queue [lmap net $roots { list $net "" }]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net parent
    if {$net eq "NULL"} continue
    set flops {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        dict set places $iterm [list $parent [list $iterm] [list $iterm]]
      } elseif {[is_buffer $master] || [is_clock_gate $inst]} {
        dict set places $iterm [list $parent [list $iterm] {}]
        lappend queue [list [output_net $inst] $iterm]
      } elseif {[$master isSequential]} {
        lappend flops $iterm
      }
    }
    if {[llength $flops]} { dict set places "[$net getName] flip-flops" [list $parent $flops $flops] }
  }
  return $places
}

# Each place is delayed by buffers of the tree's own flavour until the mean arrival of every group of sinks is
# that of the latest group (SRAM pins aside), measured on the built tree. A place is delayed by the least that
# the groups below it need, less what the places above it get in the same round, so that delay sits as high in
# the tree as it can. Whole buffers of the middle cell of the list go in first, rounded down where the place
# carries several groups, so that none of them is made late, and to the nearest where it carries one. Then the
# places that have buffers of their own are trimmed by swapping one of them for the next faster or slower cell.
proc balance_clock_tree {clock roots macro_pins cells tolerance} {
  set db [ord::get_db]
  set masters [lmap name $cells { $db findMaster $name }]
  set middle [expr {[llength $cells] / 2}]

  # every SRAM clock pin behind a buffer of its own, so that its load stays off the tree
  estimate_parasitics -placement
  foreach pin $macro_pins {
    add_delay_buffer [list $pin] [lindex $cells end] ${clock}_balance_0
  }
  set places [clock_tree_places $roots]
  set children {}
  dict for {key place} $places {
    dict lappend children [lindex $place 0] $key
  }
  set own {}
  set target ""
  set step 0.0
  set added [llength $macro_pins]
  for {set round 0} {$round < 16} {incr round} {
    set trim [expr {$round >= 7}]
    estimate_parasitics -placement

    # need of every group of sinks, and the least need below each place
    set need {}
    dict for {key place} $places {
      set sinks [lindex $place 2]
      if {![llength $sinks]} continue
      set mean [expr {[tcl::mathop::+ 0.0 {*}[lmap pin $sinks { late_arrival $pin }]] / [llength $sinks]}]
      dict set need $key $mean
    }
    if {$target eq ""} {
      set target [tcl::mathfunc::max {*}[dict values [dict filter $need script {key mean} { expr {$key ni $macro_pins} }]]]
    }
    dict for {key mean} $need { dict set need $key [expr {$target - $mean}] }
    set least {}
    set most {}
    set groups {}
    foreach key [lreverse [dict keys $places]] {
      set values [expr {[dict exists $need $key] ? [list [dict get $need $key]] : {}}]
      set highs $values
      set count [llength $values]
      if {[dict exists $children $key]} {
        foreach child [dict get $children $key] {
          if {[dict exists $least $child]} {
            lappend values [dict get $least $child]
            lappend highs [dict get $most $child]
            incr count [dict get $groups $child]
          }
        }
      }
      if {[llength $values]} {
        dict set least $key [tcl::mathfunc::min {*}$values]
        dict set most $key [tcl::mathfunc::max {*}$highs]
        dict set groups $key $count
      }
    }
    set needs [dict values $need]
    puts [format "%s round %d: %d groups, target %.1f ps, needs %.1f to %.1f ps, step %.1f ps" $clock $round \
      [llength $needs] $target [tcl::mathfunc::min {*}$needs] [tcl::mathfunc::max {*}$needs] $step]

    # Delays are planned from the top. A place is left alone in a round where a place above it changes by an
    # amount not yet known, which is every change before the step is measured and every swap. While trimming, a
    # place is slowed when every group below it is early and sped up when every one is late.
    set above {}
    set changes 0
    set swaps {}
    dict for {key place} $places {
      if {![dict exists $least $key]} continue
      set parent [lindex $place 0]
      set given [expr {$parent eq "" ? 0.0 : [dict get $above $parent]}]
      if {$given eq "wait"} {
        dict set above $key wait
        continue
      }
      set low [expr {[dict get $least $key] - $given}]
      set high [expr {[dict get $most $key] - $given}]
      set count 0
      set single [expr {[dict get $groups $key] == 1}]
      if {!$trim && $single} {
        if {$low > $tolerance} { set count [expr {$step > 0.0 ? max(1, int($low / $step + 0.5)) : 1}] }
      } elseif {!$trim} {
        set count [expr {$step > 0.0 ? int($low / $step) : $low > 3.0 * $tolerance}]
      } elseif {$low > $tolerance / 4.0 || $high < -$tolerance / 4.0} {
        set slower [expr {$low > 0}]
        set buffers [expr {[dict exists $own $key] ? [dict get $own $key] : {}}]
        set ranks [lmap inst $buffers { lsearch $cells [[$inst getMaster] getName] }]
        set movable [lsearch -all -inline -exact -not $ranks [expr {$slower ? [llength $cells] - 1 : 0}]]
        if {[llength $movable]} {
          set rank [expr {$slower ? [tcl::mathfunc::min {*}$movable] : [tcl::mathfunc::max {*}$movable]}]
          lappend swaps [lindex $buffers [lsearch $ranks $rank]] [lindex $masters [expr {$slower ? $rank + 1 : $rank - 1}]]
          dict set above $key wait
          continue
        }
        set count [expr {$slower && $single && $low > $tolerance}]
      }
      for {set n 0} {$n < $count} {incr n} {
        dict lappend own $key [add_delay_buffer [lindex $place 1] [lindex $cells $middle] ${clock}_balance_$added]
        incr added
        incr changes
      }
      dict set above $key [expr {$step == 0.0 && $low > $tolerance ? "wait" : $given + $count * $step}]
    }
    foreach {inst master} $swaps {
      $inst swapMaster $master
      incr changes
    }

    # the step of one buffer of the middle cell, from its input to the pin that it drives
    if {$step == 0.0 && [dict size $own]} {
      estimate_parasitics -placement
      set delays {}
      dict for {key buffers} $own {
        set pin [lindex [dict get $places $key] 1 0]
        lappend delays [expr {[late_arrival $pin] - [late_arrival [input_iterm [lindex $buffers 0]]]}]
      }
      set step [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
    }
    if {!$changes} {
      if {$trim} break
      set round 6
    }
  }
  return $added
}

proc insertion_behind {clock reference} {
  global repair_corners
  set corner [lindex $repair_corners 0]
  expr {[mean_clock_arrival $reference $corner] - [mean_clock_arrival $clock $corner]}
}

# The delay chain at a clock's pin is trimmed until the clock's mean insertion meets the reference clock's:
# one cell at a time is swapped for the next faster or slower one of the list, and the last swap is taken back
# when it overshoots by more than the mismatch that it left. update is run after each swap. The chain does not
# reach the reference clock, whose mean is read once.
proc trim_delay_chain {clock reference cells update} {
  global repair_corners
  set corner [lindex $repair_corners 0]
  set db [ord::get_db]
  set chain [lmap inst [[ord::get_db_block] getInsts] { if {![string match ${clock}_delay_* [$inst getName]]} continue; set inst }]
  eval $update
  set mean [mean_clock_arrival $reference $corner]
  set behind [expr {$mean - [mean_clock_arrival $clock $corner]}]
  for {set n 0} {$n < 3 * [llength $chain] && abs($behind) > 2.0} {incr n} {
    set ranks [lmap inst $chain { lsearch $cells [[$inst getMaster] getName] }]
    set rank [expr {$behind < 0 ? [tcl::mathfunc::max {*}$ranks] : [tcl::mathfunc::min {*}$ranks]}]
    set next [expr {$behind < 0 ? $rank - 1 : $rank + 1}]
    if {$rank < 0 || $next < 0 || $next >= [llength $cells]} break
    set inst [lindex $chain [lsearch $ranks $rank]]
    $inst swapMaster [$db findMaster [lindex $cells $next]]
    eval $update
    set after [expr {$mean - [mean_clock_arrival $clock $corner]}]
    puts [format "%s: %s now %s, mean insertion %.1f ps behind %s's" $clock [$inst getName] [lindex $cells $next] $after $reference]
    if {$after * $behind < 0} {
      if {abs($after) > abs($behind)} {
        $inst swapMaster [$db findMaster [lindex $cells $rank]]
        eval $update
        set after $behind
      }
      set behind $after
      break
    }
    set behind $after
  }
  return $behind
}
