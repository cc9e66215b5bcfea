# CONSTRAINTS WITH THE TREE
# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again once the taps are balanced.
set ::clock_tree_built 1
source $::env(SBT_SDC_FILE)
source [file join [file dirname [info script]] clock_tree.tcl]
set block [ord::get_db_block]
set macro_buffer [[ord::get_db] findMaster $::env(CLOCK_MACRO_CELL)]

# MACRO CLOCK PINS ON THE REGISTER TREE
# Each macro gets a clock buffer of its own beside its clock pins, driven
# from the net CLOCK_MACRO_LEVELS cells above the clock pin of the register
# that drives its inputs and lies nearest to it, a clock gate counting as a
# cell. The macro then shares its registers' tree down to that level at
# every corner and runs one cell ahead of them, which its inputs' 55 ps of
# hold (with the derate) need. A macro pin on a register net would load it
# with about 50 fF.
proc sbt_clock_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [$inst findITerm CLK]
  }
  if {[regexp {^(BUF|HB)} $master]} {
    return [$inst findITerm A]
  }
  return ""
}

# Registers that drive a macro's inputs through logic, as clock pins.
proc sbt_input_registers {inst} {
  set found {}
  set seen [dict create]
  set queue {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend queue [$iterm getNet]
    }
  }
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [sbt_driver $net]
    if {$driver eq ""} {
      continue
    }
    set cell [$driver getInst]
    set master [$cell getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master isSequential]} {
      if {![string match ICG* [$master getName]]} {
        lappend found [$cell findITerm CLK]
      }
      continue
    }
    foreach input [$cell getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL"} {
        lappend queue [$input getNet]
      }
    }
  }
  return $found
}

set pins_of [dict create]
foreach entry $::sbt_macro_clock_pins {
  lassign $entry inst_name mterm_name net_name
  if {$net_name ne [[[$block findBTerm clk] getNet] getName]} {
    utl::error FLW 947 "clock pin $inst_name/$mterm_name was on $net_name, not on clk"
  }
  dict lappend pins_of $inst_name $mterm_name
}

set count 0
dict for {inst_name pins} $pins_of {
  set inst [$block findInst $inst_name]
  set registers [sbt_input_registers $inst]
  if {[llength $registers] == 0} {
    utl::error FLW 944 "no register drives the inputs of $inst_name"
  }
  set points [lmap pin $pins {sbt_pin_point [$inst findITerm $pin]}]
  lassign [sbt_centre $points] px py
  set best ""
  set best_distance 0
  foreach register $registers {
    lassign [sbt_pin_point $register] - sx sy
    set distance [expr {abs($sx - $px) + abs($sy - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $register
      set best_distance $distance
    }
  }
  set feed [$best getNet]
  for {set level 0} {$level < $::env(CLOCK_MACRO_LEVELS)} {incr level} {
    set input [sbt_clock_input [[sbt_driver $feed] getInst]]
    if {$input eq ""} {
      break
    }
    set feed [$input getNet]
  }
  set buffer [odb::dbInst_create $block $macro_buffer "clkbuf_macro_$count"]
  set clock_net [sbt_new_net "clknet_macro_$count"]
  sbt_place $buffer [sbt_free_point $px $py]
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $clock_net
  foreach pin $pins {
    [$inst findITerm $pin] connect $clock_net
  }
  utl::info FLW 945 [format "%s clocked by clkbuf_macro_%d from %s, %d input registers, the nearest %.1f um away" \
    $inst_name $count [$feed getName] [llength $registers] [ord::dbu_to_microns $best_distance]]
  incr count
}
global_connect
detailed_placement

# SPARE FLOPS ON THE TREE
source [file join [file dirname [info script]] spares.tcl]
sbt_clock_spares

# BALANCE ON ROUTED CLOCK NETS
source [file join [file dirname [info script]] clock_balance.tcl]

# SCAN CHAINS BY BRANCH
# The chains were stitched at placement by the RTL's clock gates. They are
# stitched again in the same slices by the built tree's branches (gate
# copies and leaf buffers), so that a shift crosses between branches only
# where a chain moves on to its next, nearby branch.
source [file join [file dirname [info script]] scan.tcl]
scan_stitch $block [scan_chains $block]
utl::info FLW 957 "scan chains stitched again by branch, [scan_remove_dead_buffers $block] buffers left without load removed"
global_connect
detailed_placement
check_placement -verbose

# SPARES
# The spare flops stayed free for the tree builder and are held from here.
sbt_protect_spares

# The budgets take the mean arrival of the clock nets routed alone. The
# scan enable and test mode are left free, as at placement, so that shift
# paths get hold repair together with the functional ones.
estimate_parasitics -global_routing
source $::env(SBT_SDC_FILE)
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
