# GATED BRANCHES
# The tree builder drives the 78 clock gates from a tree of their own and
# balances it against the register tree only at the root, so that gated
# branches reach their registers up to 110 ps apart at SS. Every branch, the
# ungated registers as one, is brought to the latest branch's mean by a
# chain of delay buffers in front of its gate, or in front of the buffer at
# the top of the ungated registers' own tree. Latencies are measured again
# after each round.
source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster $::env(CLOCK_DELAY_CELL)]

proc sbt_gate_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# The buffer whose subtree holds every ungated register and no clock gate,
# highest in the tree, if there is one.
proc sbt_free_top {root_name} {
  set block [ord::get_db_block]
  set order {}
  set children [dict create]
  set queue [list [$block findNet $root_name]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    lappend order $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          dict lappend children [$net getName] [list $inst $out]
          lappend queue $out
        }
      } elseif {[string match ICG* $master]} {
        dict set gates [$net getName] 1
      } elseif {[$inst getMaster] ne "NULL" && [[$inst getMaster] isSequential]} {
        dict incr free [$net getName]
      }
    }
  }
  # Counts of ungated registers and gates below each net, leaves first.
  set below_free [dict create]
  set below_gate [dict create]
  foreach net [lreverse $order] {
    set name [$net getName]
    set count [expr {[info exists free] && [dict exists $free $name] ? [dict get $free $name] : 0}]
    set gate [expr {[info exists gates] && [dict exists $gates $name] ? 1 : 0}]
    if {[dict exists $children $name]} {
      foreach child [dict get $children $name] {
        incr count [dict get $below_free [[lindex $child 1] getName]]
        incr gate [dict get $below_gate [[lindex $child 1] getName]]
      }
    }
    dict set below_free $name $count
    dict set below_gate $name $gate
  }
  set total [dict get $below_free $root_name]
  foreach net $order {
    if {![dict exists $children [$net getName]]} {
      continue
    }
    foreach child [dict get $children [$net getName]] {
      lassign $child inst out
      if {[dict get $below_free [$out getName]] == $total && [dict get $below_gate [$out getName]] == 0} {
        return $inst
      }
    }
  }
  # In a tree that mixes gates and registers down to its leaves there is no
  # such buffer, and the ungated registers are left to the leaf balance.
  return ""
}

proc sbt_branch_latencies {clock corner} {
  set groups [dict create]
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $all $clock]} {
    utl::error FLW 950 "no register latency found for $clock"
  }
  dict for {pin corners} [dict get $all $clock] {
    set gate [sbt_gate_of [sta::sta_to_db_pin $pin]]
    set key [expr {$gate eq "" ? "" : [$gate getName]}]
    dict lappend groups $key [dict get $corners $corner]
  }
  return $groups
}

set step_delay 0
set inserted 0
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set groups [sbt_branch_latencies clk slow]
  if {![dict exists $groups ""]} {
    utl::error FLW 951 "clk has no ungated register"
  }
  # The target is set once, so that a branch that overshoots does not pull
  # the others along.
  if {$round == 0} {
    set target 0
    dict for {gate values} $groups {
      set target [expr {max($target, [tcl::mathop::+ {*}$values] / [llength $values])}]
    }
  }
  if {$step_delay == 0} {
    # About one BUFx2 at SS driving the next; later rounds make up the rest.
    set step_delay 15e-12
  }
  set changed 0
  dict for {gate values} $groups {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set count [expr {int(round(($target - $mean) / $step_delay))}]
    if {$count < 1} {
      continue
    }
    if {$gate eq ""} {
      set inst [sbt_free_top clk]
      if {$inst eq ""} {
        continue
      }
      set clock_pin [$inst findITerm A]
    } else {
      set inst [$block findInst $gate]
      set clock_pin [$inst findITerm CLK]
    }
    set feed [$clock_pin getNet]
    set location [$inst getLocation]
    for {set index 0} {$index < $count} {incr index} {
      set buffer [odb::dbInst_create $block $delay_master "clkdelay_${inserted}"]
      set net [odb::dbNet_create $block "clknet_delay_${inserted}"]
      $net setSigType CLOCK
      $buffer setLocation {*}$location
      $buffer setPlacementStatus PLACED
      $clock_pin disconnect
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $net
      $clock_pin connect $net
      set feed $net
      incr inserted
    }
    incr changed
  }
  utl::info FLW 952 [format "clock balance round %d: target %.1f ps, %d branches delayed, %d buffers so far" \
    $round [expr {$target * 1e12}] $changed $inserted]
  if {$changed == 0} {
    break
  }
  global_connect
  detailed_placement
}
# LEAVES
# Within a branch, leaves behind long wires still come up to 60 ps late, and
# among them are the merge registers on the trig_ready path, which must stay
# within 30 ps of the mean. Every leaf buffer whose registers are early
# against the latest leaves, less CLOCK_LEAF_SPREAD, gets delay buffers in
# front of it.
proc sbt_leaf_latencies {clock corner} {
  set leaves [dict create]
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  dict for {pin corners} [dict get $all $clock] {
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend leaves [[$iterm getNet] getName] [dict get $corners $corner]
  }
  return $leaves
}

set spread [expr {$::env(CLOCK_LEAF_SPREAD) * 1e-12}]
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set leaves [sbt_leaf_latencies clk slow]
  # The target is set once, from the 98th percentile of the leaves, so that
  # a few leaves behind the longest wires do not pull the rest along.
  if {$round == 0} {
    set means [lsort -real [lmap {net values} $leaves {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]]
    set latest [lindex $means [expr {int(0.98 * ([llength $means] - 1))}]]
    set target [expr {$latest - $spread}]
  }
  set changed 0
  dict for {net values} $leaves {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set count [expr {int(round(($target - $mean) / $step_delay))}]
    if {$count < 1} {
      continue
    }
    set net_object [$block findNet $net]
    set driver ""
    set feeds_buffers 0
    set registers {}
    foreach iterm [$net_object getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[string match BUF* [$master getName]] || [string match ICG* [$master getName]]} {
        set feeds_buffers 1
      } elseif {[$master isSequential]} {
        lappend registers $iterm
      }
    }
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]] && !$feeds_buffers} {
      # A leaf: the chain goes in front of its buffer.
      set moved [list [$driver findITerm A]]
      set location [$driver getLocation]
    } else {
      # A net that also feeds buffers or gates, or that a gate drives: the
      # chain drives its registers alone.
      set moved $registers
      set location [[lindex $registers 0] getInst]
      set location [$location getLocation]
    }
    set feed $net_object
    if {[llength $moved] == 1} {
      set feed [[lindex $moved 0] getNet]
    }
    for {set index 0} {$index < $count} {incr index} {
      set buffer [odb::dbInst_create $block $delay_master "clkdelay_${inserted}"]
      set delay_net [odb::dbNet_create $block "clknet_delay_${inserted}"]
      $delay_net setSigType CLOCK
      $buffer setLocation {*}$location
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $delay_net
      set feed $delay_net
      incr inserted
    }
    foreach pin $moved {
      $pin disconnect
      $pin connect $feed
    }
    incr changed
  }
  utl::info FLW 955 [format "leaf balance round %d: target %.1f ps, %d leaves delayed, %d buffers so far" \
    $round [expr {$target * 1e12}] $changed $inserted]
  if {$changed == 0} {
    break
  }
  global_connect
  detailed_placement
}

estimate_parasitics -placement
set groups [sbt_branch_latencies clk slow]
dict for {gate values} $groups {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  utl::info FLW 953 [format "branch %s: %d registers, mean %.1f ps at SS" \
    [expr {$gate eq "" ? "ungated" : $gate}] [llength $values] [expr {$mean * 1e12}]]
}
