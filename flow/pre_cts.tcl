# MACRO CLOCK PINS
# The tree builder puts macro clock pins on a macro tree of their own, which
# clocks the SRAMs well before the registers around them. They are taken off
# the clock net here and hung on the register tree by post_cts.tcl, next to
# the registers that read and write them.
set block [ord::get_db_block]
set ::sbt_macro_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {![regexp {^clk[01]?$} [$mterm getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 940 "macro clock pin [$inst getName]/[$mterm getName] is on no net"
    }
    lappend ::sbt_macro_clock_pins [list [$inst getName] [$mterm getName] [$net getName]]
    $iterm disconnect
  }
}
if {[llength $::sbt_macro_clock_pins] == 0} {
  utl::error FLW 941 "no macro clock pin found"
}
utl::info FLW 942 "[llength $::sbt_macro_clock_pins] macro clock pins taken off the clock net for the tree"

source [file join [file dirname [info script]] clock_tree.tcl]
set ::sbt_columns [sbt_macro_columns]
set clock_net [[$block findBTerm clk] getNet]

# CLOCK GATES BY THEIR REGISTERS
# A gate's registers are cut into groups of at most CLOCK_GATE_FANOUT within
# CLOCK_GATE_SPAN um (width plus height) on one side of every macro column.
# Each group gets its own copy of the gate at its centre, which drives the
# group without a tree. The spread of a gate's registers is then carried by
# the tree above the gates, where it is balanced, and no gated net crosses
# a column.
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
set gates {}
foreach iterm [$clock_net getITerms] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend gates [$iterm getInst]
  }
}
set copies 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set by_side [dict create]
  foreach sink [$gated getITerms] {
    if {[$sink isInputSignal]} {
      set item [sbt_pin_point $sink]
      dict lappend by_side [sbt_side_key {*}[lrange $item 1 2]] $item
    }
  }
  set groups {}
  dict for {side items} $by_side {
    lappend groups {*}[sbt_bisect $items $::env(CLOCK_GATE_FANOUT) $::env(CLOCK_GATE_SPAN)]
  }
  $gate swapMaster $gate_master
  set index 0
  foreach group $groups {
    set copy $gate
    if {$index > 0} {
      set copy [odb::dbInst_create $block $gate_master "[$gate getName]_copy$index"]
      foreach pin {CLK ENA SE} {
        set net [[$gate findITerm $pin] getNet]
        if {$net eq "NULL"} {
          utl::error FLW 963 "[$gate getName]/$pin is on no net"
        }
        [$copy findITerm $pin] connect $net
      }
      set net [sbt_new_net "[$gated getName]_copy$index"]
      [$copy findITerm GCLK] connect $net
      foreach item $group {
        [lindex $item 0] disconnect
        [lindex $item 0] connect $net
      }
      incr copies
    }
    sbt_place $copy [sbt_free_point {*}[sbt_centre $group]]
    incr index
  }
}
utl::info FLW 960 "[llength $gates] clock gates, $copies copies added by their registers"

# SPARE FLOPS
# The spare flops wait on their group's tie net through the tree builder,
# since scattered over the logic they formed taps of a few pins of their
# own on a trial (88 taps against 71) and doubled the balance's delay
# cells. post_cts.tcl puts them on the leaf of the nearest register.
source [file join [file dirname [info script]] spares.tcl]
set parked 0
foreach inst [sbt_spares] {
  if {[[$inst getMaster] isSequential]} {
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect [[$inst findITerm D] getNet]
    incr parked
  }
}
utl::info FLW 989 "$parked spare flops parked on their tie nets for the tree builder"

# TAPS
# The clock pins left on clk (ungated registers and the gates) are cut into
# groups of at most CLOCK_TAP_SINKS within CLOCK_TAP_SPAN um (width plus
# height) on one side of every macro column, with registers and gates apart
# because a gate adds its own delay. A tap buffer at each group's centre
# drives it, and the tree builder builds the tree under every tap. The span
# keeps the tree's leaf nets short where registers lie in a thin row.
set tap_master [[ord::get_db] findMaster $::env(CLOCK_TAP_CELL)]
set by_kind [dict create]
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set kind [expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? "gate" : "register"}]
  set item [sbt_pin_point $iterm]
  dict lappend by_kind "$kind [sbt_side_key {*}[lrange $item 1 2]]" $item
}
set taps {}
set ::sbt_tap_nets {}
dict for {kind items} $by_kind {
  foreach group [sbt_bisect $items $::env(CLOCK_TAP_SINKS) $::env(CLOCK_TAP_SPAN)] {
    set number [llength $taps]
    set buffer [odb::dbInst_create $block $tap_master "clkbuf_tap_$number"]
    set net [sbt_new_net "clknet_tap_$number"]
    [$buffer findITerm Y] connect $net
    foreach item $group {
      [lindex $item 0] disconnect
      [lindex $item 0] connect $net
    }
    set point [sbt_free_point {*}[sbt_centre $group]]
    sbt_place $buffer $point
    lappend taps [list $buffer {*}$point]
    lappend ::sbt_tap_nets $net
    utl::info FLW 961 [format "clkbuf_tap_%d: %d %s pins at (%.1f, %.1f)" $number [llength $group] \
      [lindex $kind 0] [ord::dbu_to_microns [lindex $point 0]] [ord::dbu_to_microns [lindex $point 1]]]
  }
}

# TRUNK
# From a root buffer at the clock pin, each trunk buffer drives up to
# CLOCK_TRUNK_FANOUT parts of its taps, cut at the median of the longer side,
# and stands at the centre of its taps. Trunk nets get a rule of double
# spacing, since they cross the macro columns on M5 and M6, and a repeater
# every CLOCK_TRUNK_REACH um to hold their slew.
set trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_CELL)]
# The width stays single. M2 to M5 are rectangle-only layers, where a
# double-width wire and its vias break the rule (108 Rect Only markers in
# run5's detailed route), and on M6 and M7 the deck forbids a width that is
# an even multiple of the minimum (M6.W.3 and M7.W.3 in run5b).
create_ndr -name clock_trunk -spacing {*2}
set ::sbt_trunk_rule [$block findNonDefaultRule clock_trunk]
set ::sbt_trunk_nets {}

# A trunk net longer than CLOCK_TRUNK_REACH gets repeaters at equal steps
# on the straight line to its load, each with a trunk net of its own.
proc sbt_trunk_link {net from load to name master} {
  set block [ord::get_db_block]
  lassign $from x0 y0
  lassign $to x1 y1
  set length [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
  set steps [expr {int(ceil($length / $::env(CLOCK_TRUNK_REACH)))}]
  for {set step 1} {$step < $steps} {incr step} {
    set repeater [odb::dbInst_create $block $master "clkbuf_trunk${name}_repeater$step"]
    [$repeater findITerm A] connect $net
    set net [sbt_new_net "clknet_trunk${name}_repeater$step"]
    $net setNonDefaultRule $::sbt_trunk_rule
    lappend ::sbt_trunk_nets $net
    [$repeater findITerm Y] connect $net
    set x [expr {$x0 + ($x1 - $x0) * $step / $steps}]
    set y [expr {$y0 + ($y1 - $y0) * $step / $steps}]
    sbt_place $repeater [sbt_free_point $x $y]
  }
  [$load findITerm A] connect $net
}

proc sbt_trunk {taps name master} {
  if {[llength $taps] == 1} {
    return [lindex $taps 0]
  }
  set block [ord::get_db_block]
  set size [expr {([llength $taps] + $::env(CLOCK_TRUNK_FANOUT) - 1) / $::env(CLOCK_TRUNK_FANOUT)}]
  set children {}
  set part 0
  foreach group [sbt_bisect $taps $size] {
    lappend children [sbt_trunk $group "${name}_$part" $master]
    incr part
  }
  set buffer [odb::dbInst_create $block $master "clkbuf_trunk$name"]
  set net [sbt_new_net "clknet_trunk$name"]
  $net setNonDefaultRule $::sbt_trunk_rule
  lappend ::sbt_trunk_nets $net
  [$buffer findITerm Y] connect $net
  set point [sbt_free_point {*}[sbt_centre $taps]]
  sbt_place $buffer $point
  set part 0
  foreach child $children {
    sbt_trunk_link $net $point [lindex $child 0] [lrange $child 1 2] "${name}_$part" $master
    incr part
  }
  return [list $buffer {*}$point]
}

set top [sbt_trunk $taps "" $trunk_master]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root [odb::dbInst_create $block $trunk_master clkbuf_trunk_root]
set root_net [sbt_new_net clknet_trunk_root]
$root_net setNonDefaultRule $::sbt_trunk_rule
lappend ::sbt_trunk_nets $root_net
[$root findITerm A] connect $clock_net
[$root findITerm Y] connect $root_net
set root_point [sbt_free_point [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [$pin_box yMax]]
sbt_place $root $root_point
sbt_trunk_link $root_net $root_point [lindex $top 0] [lrange $top 1 2] _root $trunk_master
global_connect
utl::info FLW 962 "[llength $taps] taps, [llength $::sbt_trunk_nets] trunk nets"

# The tree builder builds only under the taps, and the register port's
# clock as a tree of its own.
set tree_roots [lmap net $::sbt_tap_nets {$net getName}]
lappend tree_roots [[[$block findBTerm clk_csr] getNet] getName]
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$tree_roots}"
