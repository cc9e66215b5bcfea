# CONSTRAINTS WITH THE TREE
# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again once the branches are balanced. The macros are
# hung on the balanced tree. The scan enable and test mode are left free, as
# at placement, so that shift paths get hold repair together with the
# functional ones.
set ::clock_tree_built 1
source $::env(SBT_SDC_FILE)
source [file join [file dirname [info script]] clock_balance.tcl]

# MACRO CLOCK PINS ON THE REGISTER TREE
# Each macro gets a clock buffer of its own beside its clock pins, driven
# from the tree CLOCK_MACRO_LEVELS buffers above the leaf buffer of its
# nearest register, delay buffers of clock_balance.tcl included. A macro pin on a leaf net itself loads that leaf with
# about 120 fF and gives 270 ps of slew. Taking the clock one level early
# clocks each macro about 25 ps (FF) ahead of its registers: its inputs need
# 55 ps of hold with the derate and have hundreds of ps of setup to spare,
# while its read paths are the tighter ones.
set block [ord::get_db_block]
set macro_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]

proc sbt_leaf_nets {root_name} {
  set block [ord::get_db_block]
  set root [$block findNet $root_name]
  if {$root eq "NULL"} {
    utl::error FLW 943 "clock net $root_name not found"
  }
  set leaves {}
  set queue [list $root]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match CKINV* $master] || [string match INV* $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      } elseif {[string match {*DFF*} $master] || [string match {SDF*} $master]} {
        lappend leaves [list $net $iterm]
      }
    }
  }
  return $leaves
}

proc sbt_center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc sbt_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  utl::error FLW 946 "clock net [$net getName] has no cell driver"
}

set pins_of [dict create]
foreach entry $::sbt_macro_clock_pins {
  lassign $entry inst_name mterm_name net_name
  dict lappend pins_of $inst_name [list $mterm_name $net_name]
}

set leaves_of [dict create]
set count 0
dict for {inst_name pins} $pins_of {
  set inst [$block findInst $inst_name]
  set net_name [lindex $pins 0 1]
  foreach pin $pins {
    if {[lindex $pin 1] ne $net_name} {
      utl::error FLW 947 "clock pins of $inst_name are on different clocks"
    }
  }
  if {![dict exists $leaves_of $net_name]} {
    dict set leaves_of $net_name [sbt_leaf_nets $net_name]
  }
  set leaves [dict get $leaves_of $net_name]
  if {[llength $leaves] == 0} {
    utl::error FLW 944 "clock $net_name reaches no register through buffers"
  }

  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [sbt_center [[$inst findITerm [lindex $pin 0]] getBBox]] x y
    lappend xs $x
    lappend ys $y
  }
  set px [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
  set py [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net sink
    lassign [sbt_center [$sink getBBox]] sx sy
    set distance [expr {abs($sx - $px) + abs($sy - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }

  set leaf_buffer [[sbt_driver $best] getInst]
  set feed [[$leaf_buffer findITerm A] getNet]
  set level 0
  while {$level < $::env(CLOCK_MACRO_LEVELS) && [$feed getBTermCount] == 0} {
    set upper [[sbt_driver $feed] getInst]
    if {![string match BUF* [[$upper getMaster] getName]]} {
      break
    }
    set feed [[$upper findITerm A] getNet]
    incr level
  }
  set buffer [odb::dbInst_create $block $macro_buffer "clkbuf_macro_$count"]
  set clock_net [odb::dbNet_create $block "clknet_macro_$count"]
  $clock_net setSigType CLOCK
  $buffer setLocation $px $py
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $clock_net
  foreach pin $pins {
    [$inst findITerm [lindex $pin 0]] connect $clock_net
  }
  utl::info FLW 945 [format "%s clocked by clkbuf_macro_%d from %s, %.1f um from its nearest register" \
    $inst_name $count [$feed getName] [ord::dbu_to_microns $best_distance]]
  incr count
}
global_connect
detailed_placement

source $::env(SBT_SDC_FILE)
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement

# REPAIR
# Setup and hold at the slow and fast corners together (CORNERS).
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
