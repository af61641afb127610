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

# flip-flop clock pins below a net, through buffers but not through clock gates
proc register_clock_pins {net} {
  set pins {}
  if {$net eq "NULL"} { return $pins }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_buffer $master]} {
      lappend pins {*}[register_clock_pins [output_net $inst]]
    } elseif {[$master isSequential] && ![$master isBlock] && ![is_clock_gate $inst]} {
      lappend pins $iterm
    }
  }
  return $pins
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

proc mean_late_arrival {iterms} {
  set values [lmap iterm $iterms { get_property [get_pins [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]] arrival_max_rise }]
  expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}
}

proc add_delay_buffer {pin master name} {
  insert_buffer -buffer_cell $master -load_pins [get_pins [plain_name [$pin getInst]]/[[$pin getMTerm] getName]] \
    -location [list [iterm_x $pin] [iterm_y $pin]] -buffer_name $name -net_name ${name}_clock
}

# Each branch (a clock gate or an ungated buffer with its flip-flops, or an SRAM clock pin) is delayed at its
# input by delay buffers until its mean arrival is within half a buffer of the latest branch's, measured with
# the built tree. One buffer goes in first, which gives each branch the delay of its next buffers. A branch
# below another one's gate moves with it, so a branch is delayed by no more than the least that any branch
# below it needs.
proc balance_branches {clock cells macro_pins master} {
  estimate_parasitics -placement
  set added 0
  foreach pin $macro_pins {
    add_delay_buffer $pin $master ${clock}_balance_$added
    incr added
  }
  set branches {}
  foreach inst $cells {
    set sinks [register_clock_pins [output_net $inst]]
    if {![llength $sinks]} continue
    set input [expr {[is_clock_gate $inst] ? [$inst findITerm CLK] : [input_iterm $inst]}]
    dict set branches $input $sinks
  }
  foreach pin $macro_pins { dict set branches $pin [list $pin] }
  set above {}
  dict for {input sinks} $branches {
    set parents {}
    set net [$input getNet]
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      set gate [expr {[is_clock_gate $inst] ? [$inst findITerm CLK] : [input_iterm $inst]}]
      if {[dict exists $branches $gate]} { lappend parents $gate }
      if {![is_buffer [$inst getMaster]] && ![is_clock_gate $inst]} break
      set net [$gate getNet]
    }
    dict set above $input $parents
  }
  set target ""
  set baseline {}
  set padded {}
  for {set round 0} {$round < 6} {incr round} {
    estimate_parasitics -placement
    set means {}
    dict for {input sinks} $branches { dict set means $input [mean_late_arrival $sinks] }
    if {$target eq ""} {
      set target [tcl::mathfunc::max {*}[lmap {input mean} $means { if {$input in $macro_pins} continue; set mean }]]
      set baseline $means
    }
    set need {}
    dict for {input mean} $means { dict set need $input [expr {$target - $mean}] }
    set allowed $need
    dict for {input parents} $above {
      foreach parent $parents {
        dict set allowed $parent [expr {min([dict get $allowed $parent], [dict get $need $input])}]
      }
    }
    # the first buffer of a chain is cheaper than the next ones, so the count is rounded down in the round
    # that follows it
    set counts {}
    dict for {input deficit} $allowed {
      set total [expr {[dict exists $padded $input] ? [dict get $padded $input] : 0}]
      if {$total == 0} {
        set count [expr {$deficit > 10.0}]
      } else {
        set step [expr {max(5.0, ([dict get $means $input] - [dict get $baseline $input]) / $total)}]
        set count [expr {int($deficit / $step + ($round > 1 ? 0.5 : 0.0))}]
      }
      if {$count > 0} {
        dict set counts $input $count
        dict set padded $input [expr {$total + $count}]
      }
    }
    set inserted 0
    dict for {input count} $counts {
      for {set n 0} {$n < $count} {incr n} {
        add_delay_buffer $input $master ${clock}_balance_$added
        incr added
        incr inserted
      }
    }
    set late [lsort -real -decreasing [dict values $need]]
    puts [format "%s branches: %d, target %.1f ps, deficits %.1f to %.1f ps, %d delay buffers added" $clock [dict size $branches] $target [lindex $late end] [lindex $late 0] $inserted]
    if {!$inserted} break
  }
  return $added
}
