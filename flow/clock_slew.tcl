# CLOCK NET DRIVERS
# Sign-off limits the slew at the clock pins at TT, which the flow does not
# load. A clock net whose worst load is over CLOCK_SLEW_LIMIT at SS on the
# clock nets' global route gets the next larger driver of its kind until it
# is under. Where the largest is not enough, the wire dominates, and a copy
# of the driver on the same input takes the loads on the far side of the
# net, so that their latency barely moves. A net with a rule (the trunk) is
# not split, since its repeaters are placed by the tree script. Replaced
# cells keep the net and its rule.

# Worst slew in ps over the loads of a clock net at one corner
proc sbt_sink_slew {db_net corner} {
  set worst 0.0
  set worst_pin ""
  foreach iterm [$db_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [sta::find_pin [$iterm getName]]
    if {$pin eq "NULL"} {
      utl::error FLW 966 "clock net [$db_net getName] has a load [$iterm getName] that timing does not know"
    }
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set slew [$vertex slew_scenes_string $edge [list $corner] max 0 2]
        if {$slew > $worst} {
          set worst $slew
          set worst_pin [$iterm getName]
        }
      }
    }
  }
  return [list $worst $worst_pin]
}

proc sbt_clock_slew_report {stage} {
  set worst {0 ""}
  set over 0
  foreach db_net [sbt_clock_nets] {
    set slew [sbt_sink_slew $db_net slow]
    if {[lindex $slew 0] > $::env(CLOCK_SLEW_LIMIT)} {
      incr over
      utl::info FLW 972 [format "clock slew %s: %s at %.1f ps at %s" $stage [$db_net getName] \
        [lindex $slew 0] [lindex $slew 1]]
    }
    if {[lindex $slew 0] > [lindex $worst 0]} {
      set worst $slew
    }
  }
  utl::info FLW 967 [format "clock slew %s: worst %.1f ps at %s, %d nets over %s ps" $stage \
    [lindex $worst 0] [lindex $worst 1] $over $::env(CLOCK_SLEW_LIMIT)]
  return $over
}

# The loads are cut in two along the axis of their larger spread, and the
# half on the far side of the driver goes to the copy. A cut by distance
# alone can move every load of a leaf whose driver stands at their centre.
proc sbt_split_clock_net {db_net inst driver} {
  set block [ord::get_db_block]
  set origin [$inst getLocation]
  set loads {}
  foreach iterm [$db_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list $iterm {*}[[$iterm getInst] getLocation]]
    }
  }
  if {[llength $loads] < 2} {
    return ""
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$spread_x >= $spread_y ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  set low [lrange $sorted 0 [expr {$half - 1}]]
  set high [lrange $sorted $half end]
  set low_mean [expr {[tcl::mathop::+ {*}[lmap load $low {lindex $load $axis}]] / double([llength $low])}]
  set high_mean [expr {[tcl::mathop::+ {*}[lmap load $high {lindex $load $axis}]] / double([llength $high])}]
  set own [lindex $origin [expr {$axis - 1}]]
  set far_loads [expr {abs($high_mean - $own) >= abs($low_mean - $own) ? $high : $low}]

  set suffix _split
  for {set count 2} {[$block findInst [$inst getName]$suffix] ne "NULL" ||
      [$block findNet [$db_net getName]$suffix] ne "NULL"} {incr count} {
    set suffix _split$count
  }
  set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]$suffix]
  set copy_net [sbt_new_net [$db_net getName]$suffix]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
  set sum_x 0
  set sum_y 0
  foreach load $far_loads {
    [lindex $load 0] disconnect
    [lindex $load 0] connect $copy_net
    incr sum_x [lindex $load 1]
    incr sum_y [lindex $load 2]
  }
  sbt_place $copy [sbt_free_point [expr {$sum_x / [llength $far_loads]}] [expr {$sum_y / [llength $far_loads]}]]
  utl::info FLW 968 [format "clock net %s split: %d of %d loads on %s" [$db_net getName] \
    [llength $far_loads] [llength $loads] [$copy getName]]
  return $copy
}

# Resizing runs outside the global router's incremental mode, which
# crashed on a clock gate's swap there.
# Returns the count resized and the nets that stay over the limit.
proc sbt_clock_slew_resize {} {
  set ladders [list $::env(CLOCK_SLEW_BUFFERS) $::env(CLOCK_SLEW_GATES)]
  set limit $::env(CLOCK_SLEW_LIMIT)
  set resized 0
  set over {}
  foreach db_net [sbt_clock_nets] {
    set before [sbt_sink_slew $db_net slow]
    if {[lindex $before 0] <= $limit} {
      continue
    }
    set driver [$db_net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set original [[$inst getMaster] getName]
    set ladder {}
    foreach cells $ladders {
      set index [lsearch -exact $cells $original]
      if {$index >= 0} {
        set ladder [lrange $cells [expr {$index + 1}] end]
      }
    }
    set after $before
    foreach cell $ladder {
      replace_cell [sta::find_instance [$inst getName]] $cell
      set after [sbt_sink_slew $db_net slow]
      if {[lindex $after 0] <= $limit} {
        break
      }
    }
    if {[lindex $after 0] <= $limit} {
      incr resized
      utl::info FLW 969 [format "clock net %s slew %.1f ps at %s: %s %s to %s, %.1f ps" [$db_net getName] \
        [lindex $before 0] [lindex $before 1] [$inst getName] $original [[$inst getMaster] getName] [lindex $after 0]]
      continue
    }
    replace_cell [sta::find_instance [$inst getName]] $original
    lappend over [list $db_net [lindex $before 0]]
  }
  return [list $resized $over]
}

# Only a buffer's net is split, since a gate's copy would join its enable
# net, which the incremental route of the clock nets does not know.
proc sbt_clock_slew_split {over} {
  set split 0
  foreach entry $over {
    lassign $entry db_net slew
    set driver [$db_net getFirstOutput]
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$db_net getNonDefaultRule] ne "NULL" || [lsearch -exact $::env(CLOCK_SLEW_BUFFERS) $master] < 0} {
      utl::warn FLW 963 [format "clock net %s stays at %.1f ps behind %s (%s)" [$db_net getName] $slew \
        [$inst getName] $master]
      continue
    }
    if {[sbt_split_clock_net $db_net $inst $driver] ne ""} {
      incr split
    }
  }
  return $split
}
