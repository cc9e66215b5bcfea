source $::env(SCRIPTS_DIR)/load.tcl
set ::eco_procedures_only 1
source [file join [file dirname [info script]] eco_repair.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
set input $::env(BALANCE_INPUT)

# PARASITICS OF THE ROUTED DATABASE
# Extracted in a session of its own, as for the routed repair, since the
# extraction reorders every wire of the block.
if {[env_var_equals BALANCE_STEP extract]} {
  load_design $input 5_route.sdc
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_7_clock_balance_input.spef
  exit
}

# A flavour swap keeps the outline and the pins, so a net is compared by
# the outlines of its cells.
proc balance_net_pins {} {
  set pins_of [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
        [regsub {_(SL|L|R)$} [[$inst getMaster] getName] {}] [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [list [$bterm getName]]
    }
    dict set pins_of [$net getName] [lsort $pins]
  }
  return $pins_of
}

eco_load $input 5_7_clock_balance_input.spef
set block [ord::get_db_block]
# OpenROAD 26Q2's estimate_parasitic_net reads the estimator's block and
# crashes without it (signal 11 in computeAverageCutResistance). A resizer
# command sets the block for the length of its own edit and then drops the
# estimator's database callbacks; a whole-design estimate sets the block
# too but leaves the callbacks on, so that every later edit outside the
# resizer (fillers removed, a feed moved) marks its nets, and the next
# resizer command stops on them (EST-0104, inconsistent parasitics state).
# So an estimate with the detailed-routing source, which changes no
# parasitics, sets the block, and a resizer command with nothing to do,
# remove_buffers on a macro, drops the callbacks again. The extraction read
# above stands for every routed net.
est::estimate_parasitics_cmd detailed_routing ""
est::set_parasitics_src placement
set probe ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set probe $inst
    break
  }
}
if {$probe eq ""} {
  utl::error FLW 995 "No macro to end the estimator's callbacks with."
}
rsz::remove_buffers_cmd [list [sta::find_instance [$probe getName]]]
remove_fillers
set cells_before [eco_cells]
set pins_before [balance_net_pins]

# TAPS, THEIR TREES AND REGISTERS
# A tap is clkbuf_tap_N, and its registers are the clock pins of the tree
# below it, as the tree stage's balance and scripts/report_tap_spread.tcl
# find them. The sinks of each tree are taken once, before any change.
proc balance_edge {pin} {
  ::clock_arrival::active_edge [lindex [$pin vertices] 0]
}

set taps {}
set sinks [dict create]
set tap_of [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_tap_[0-9]+$} [$inst getName]]} {
    continue
  }
  lappend taps [$inst getName]
  foreach net [sbt_tree_nets [[$inst findITerm Y] getNet]] {
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || ![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
        continue
      }
      set pin [sta::find_pin [$iterm getName]]
      set edge [balance_edge $pin]
      if {$edge eq ""} {
        continue
      }
      dict lappend sinks [$inst getName] [list $pin $edge]
      dict set tap_of [[$iterm getInst] getName] [$inst getName]
    }
  }
}
if {[llength $taps] == 0} {
  utl::error FLW 980 "no clock tap found"
}

# Clock arrival in ps at a register or macro clock pin, midway between
# early and late, at one corner.
proc balance_arrival {pin edge corner} {
  set at [::clock_arrival::at_vertex [lindex [$pin vertices] 0] $edge]
  if {![dict exists $at clk $corner]} {
    utl::error FLW 981 "no $corner clk arrival at [get_full_name $pin]"
  }
  sta::time_sta_ui [dict get $at clk $corner]
}

proc balance_tap_mean {tap corner} {
  sta::worst_slack_cmd max
  set sum 0.0
  set pins [dict get $::sinks $tap]
  foreach entry $pins {
    set sum [expr {$sum + [balance_arrival {*}$entry $corner]}]
  }
  expr {$sum / [llength $pins]}
}

proc balance_means {corner} {
  set means [dict create]
  foreach tap $::taps {
    if {[dict exists $::sinks $tap]} {
      dict set means $tap [balance_tap_mean $tap $corner]
    }
  }
  return $means
}

# MACROS AND THEIR INPUT REGISTERS
# A macro's advance is the mean arrival of the clk registers that drive its
# inputs through logic, less the arrival at its latest clock pin.
proc balance_input_registers {inst} {
  set found [dict create]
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
      if {[dict exists $::tap_of [$cell getName]]} {
        set pin [sta::find_pin [$cell getName]/CLK]
        dict set found [$cell getName] [list $pin [balance_edge $pin]]
      }
      continue
    }
    foreach input [$cell getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL"} {
        lappend queue [$input getNet]
      }
    }
  }
  return [dict values $found]
}

set macros [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pins {}
  foreach iterm [$inst getITerms] {
    set pin [sta::find_pin [$iterm getName]]
    if {[$iterm isInputSignal] && $pin ne "NULL" && [sta::is_clock $pin]} {
      lappend clock_pins $pin
    }
  }
  set registers [balance_input_registers $inst]
  if {[llength $clock_pins] == 0 || [llength $registers] == 0} {
    utl::error FLW 982 "macro [$inst getName] has no clock pin on clk or no clk register at its inputs"
  }
  set clock_net [sta::sta_to_db_net [get_nets -of_objects [lindex $clock_pins 0]]]
  set buffer [[[sbt_driver $clock_net] getInst] getName]
  dict set macros [$inst getName] [dict create clock_pins $clock_pins registers $registers buffer $buffer]
}

proc balance_advance {macro corner} {
  sta::worst_slack_cmd max
  set entry [dict get $::macros $macro]
  set clock [tcl::mathfunc::max {*}[lmap pin [dict get $entry clock_pins] {balance_arrival $pin rise $corner}]]
  set sum 0.0
  foreach register [dict get $entry registers] {
    set sum [expr {$sum + [balance_arrival {*}$register $corner]}]
  }
  expr {$sum / [llength [dict get $entry registers]] - $clock}
}

proc balance_summary {stage} {
  set means [balance_means slow]
  set values [dict values $means]
  set latest [tcl::mathfunc::max {*}$values]
  set outside 0
  foreach value $values {
    if {$latest - $value > $::env(CLOCK_TAP_TOLERANCE)} {
      incr outside
    }
  }
  set advances [lmap macro [dict keys $::macros] {balance_advance $macro slow}]
  set behind 0
  foreach advance $advances {
    if {$advance < 0} {
      incr behind
    }
  }
  puts [format "balance %s slow tap means %.1f to %.1f ps, spread %.1f ps, %d taps more than %s ps early; macro advance %.1f to %.1f ps, %d of %d behind" \
    $stage [tcl::mathfunc::min {*}$values] $latest [expr {$latest - [tcl::mathfunc::min {*}$values]}] $outside \
    $::env(CLOCK_TAP_TOLERANCE) [tcl::mathfunc::min {*}$advances] [tcl::mathfunc::max {*}$advances] $behind \
    [llength $advances]]
  return $means
}

# TIMING FLOORS
# A change stands only while setup at SS stays at or above the lesser of its
# value at the start and BALANCE_SETUP_MARGIN, and hold at each corner at
# or above the lesser of its value there at the start and
# BALANCE_HOLD_FLOOR. A tap's delay takes hold from the paths that it
# captures, and the repair after the balance gives it back up to
# BALANCE_HOLD_MARGIN.
proc balance_worst {corner side} {
  sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]
}

proc balance_timing_holds {} {
  expr {[balance_worst slow max] >= $::setup_floor && [balance_worst slow min] >= $::hold_floor_slow
        && [balance_worst fast min] >= $::hold_floor_fast}
}

# The slacks that refused a change, for the log.
proc balance_refusal {} {
  format "setup slow %.1f ps, hold slow %.1f ps, hold fast %.1f ps against floors %.1f, %.1f and %.1f ps" \
    [balance_worst slow max] [balance_worst slow min] [balance_worst fast min] $::setup_floor \
    $::hold_floor_slow $::hold_floor_fast
}

eco_report input balance
set ::setup_floor [expr {min([balance_worst slow max], $::env(BALANCE_SETUP_MARGIN))}]
set ::hold_floor_slow [expr {min([balance_worst slow min], $::env(BALANCE_HOLD_FLOOR))}]
set ::hold_floor_fast [expr {min([balance_worst fast min], $::env(BALANCE_HOLD_FLOOR))}]
puts [format "balance floors setup %.1f ps, hold %.1f ps slow and %.1f ps fast" $::setup_floor \
  $::hold_floor_slow $::hold_floor_fast]
set means [balance_summary input]

# Next slower or faster flavour of the same outline, or "".
proc balance_flavour {master direction} {
  set order {SL L R}
  if {![regexp {^(.*)_(SL|L|R)$} [$master getName] -> base flavour]} {
    return ""
  }
  set index [expr {[lsearch $order $flavour] + $direction}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${base}_[lindex $order $index]]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    return ""
  }
  return $twin
}

# Flavour swaps, one cell at a time, that bring the value of measure nearer
# to aim without passing ceiling. A slower flavour moves the value by the
# sign of sense. A swap keeps the outline and the pins, so it is exact on
# the extracted wires and needs no route.
proc balance_tune {cells measure aim sense ceiling} {
  set value [{*}$measure]
  foreach inst $cells {
    if {abs($aim - $value) < 2.0} {
      break
    }
    set master [$inst getMaster]
    set twin [balance_flavour $master [expr {$value < $aim ? $sense : -$sense}]]
    if {$twin eq ""} {
      continue
    }
    $inst swapMaster $twin
    set trial [{*}$measure]
    if {abs($aim - $trial) < abs($aim - $value) && ($trial <= $ceiling || $trial < $value) && [balance_timing_holds]} {
      set value $trial
      incr ::swapped
    } else {
      $inst swapMaster $master
    }
  }
  return $value
}

# A delay cell of this stage taken out again, with the net that it added.
proc balance_remove_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  [$inst findITerm A] disconnect
  [$inst findITerm Y] disconnect
  if {[$input getITermCount] == 1} {
    set driver [sbt_driver $input]
    $driver disconnect
    $driver connect $output
    set kept $output
    odb::dbNet_destroy $input
  } else {
    foreach iterm [$output getITerms] {
      $iterm disconnect
      $iterm connect $input
    }
    set kept $input
    odb::dbNet_destroy $output
  }
  odb::dbInst_destroy $inst
  est::estimate_parasitic_net [sta::find_net [$kept getName]]
}

# Delay cells in front of a pin, one at a time, while the value of measure
# is more than half a cell short of aim (sense 1) or over it (sense -1).
# Each cell is measured on a placement estimate of its nets, and the last
# one is taken out again when timing does not hold with it.
proc balance_chain {pin name measure aim sense {after ""}} {
  set block [ord::get_db_block]
  set cells {}
  set value [{*}$measure]
  while {$sense * ($aim - $value) >= 0.5 * $::step} {
    lassign [sbt_pin_point $pin] - x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    if {[$pin isOutputSignal]} {
      set buffer [insert_buffer -net [[$pin getNet] getName] -buffer_cell $::env(CLOCK_DELAY_CELL) \
        -location $location -buffer_name clkdelay_post_${name}_ -net_name clknet_post_${name}_]
    } else {
      set buffer [insert_buffer -load_pins [sta::find_pin [$pin getName]] -buffer_cell $::env(CLOCK_DELAY_CELL) \
        -location $location -buffer_name clkdelay_post_${name}_ -net_name clknet_post_${name}_]
    }
    set inst [$block findInst [get_full_name $buffer]]
    set moved {}
    if {$after ne ""} {
      set moved [{*}$after $inst]
    }
    set trial [{*}$measure]
    if {![balance_timing_holds]} {
      foreach pair $moved {
        lassign $pair input feed
        $input disconnect
        $input connect $feed
        est::estimate_parasitic_net [sta::find_net [$feed getName]]
      }
      balance_remove_buffer $inst
      break
    }
    set ::step [expr {max(5.0, abs($trial - $value))}]
    set value $trial
    lappend cells $inst
  }
  return $cells
}

# A delay cell behind a tap would delay the SRAMs under it with its
# registers: on t2 one BUFx2 behind clkbuf_tap_48 took setup from the price
# SRAM's read path and hold from its address inputs. Each such SRAM's clock
# buffer is therefore fed from the tap's own output, ahead of the new cell,
# and goes back with the cell when timing does not hold. Only in the first
# pass, before the macros have cells of their own.
set ::lifted 0
proc balance_lift_macros {tap_inst inst} {
  if {!$::env(BALANCE_MACRO_MOVES) || $::macros_tuned} {
    return {}
  }
  set block [ord::get_db_block]
  set top [[$tap_inst findITerm Y] getNet]
  set below [lmap net [sbt_tree_nets [[$inst findITerm Y] getNet]] {$net getName}]
  set moved {}
  dict for {macro entry} $::macros {
    set input [[$block findInst [dict get $entry buffer]] findITerm A]
    set feed [$input getNet]
    if {[lsearch -exact $below [$feed getName]] < 0} {
      continue
    }
    $input disconnect
    $input connect $top
    est::estimate_parasitic_net [sta::find_net [$feed getName]]
    lappend moved [list $input $feed]
  }
  if {[llength $moved] > 0} {
    est::estimate_parasitic_net [sta::find_net [$top getName]]
    incr ::lifted [llength $moved]
  }
  return $moved
}

# Tree buffers of a tap above its leaves. Leaf buffers and clock gates keep
# their flavour, since they set the slew at the register clock pins.
proc balance_upper_buffers {tap_inst} {
  set found {}
  foreach net [sbt_tree_nets [[$tap_inst findITerm Y] getNet]] {
    set driver [sbt_driver $net]
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || $inst eq $tap_inst} {
      continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
        set leaf 1
      }
    }
    if {!$leaf} {
      lappend found $inst
    }
  }
  return $found
}

# TAP BALANCE
# Every tap whose mean is more than CLOCK_TAP_TOLERANCE - BALANCE_GUARD
# before the latest tap is brought towards the middle of the window. A chain
# of CLOCK_DELAY_CELL goes in behind the tap, between its output and the
# net that it drove, so that the trunk net keeps its wires and the other
# taps their arrival. The tap, its chain and its tree buffers above the
# leaves are then swapped one flavour at a time towards the aim. A tap that
# the macro clocks below have pushed past the window's top is swapped back
# the same way.
set latest [tcl::mathfunc::max {*}[dict values $means]]
set aim [expr {$latest - $::env(CLOCK_TAP_TOLERANCE) / 2.0}]
set limit [expr {$latest - $::env(CLOCK_TAP_TOLERANCE) + $::env(BALANCE_GUARD)}]
set ceiling [expr {$latest - $::env(BALANCE_GUARD)}]
set ::swapped 0
set ::step $::env(CLOCK_DELAY_STEP)
set chains [dict create]

proc balance_tap_pass {} {
  foreach tap $::taps {
    if {![dict exists $::sinks $tap]} {
      continue
    }
    set mean [balance_tap_mean $tap slow]
    if {$mean >= $::limit && $mean <= $::ceiling} {
      continue
    }
    set tap_inst [[ord::get_db_block] findInst $tap]
    set chain {}
    if {$mean < $::limit} {
      set chain [balance_chain [$tap_inst findITerm Y] $tap [list balance_tap_mean $tap slow] $::aim 1 \
        [list balance_lift_macros $tap_inst]]
      dict lappend ::chains $tap {*}$chain
    }
    set chain_cells [expr {[dict exists $::chains $tap] ? [dict get $::chains $tap] : {}}]
    set cells [concat [list $tap_inst] $chain_cells [balance_upper_buffers $tap_inst]]
    set final [balance_tune $cells [list balance_tap_mean $tap slow] $::aim 1 $::ceiling]
    puts [format "balance %s: %.1f to %.1f ps, %d delay cells" $tap $mean $final [llength $chain]]
  }
}
set ::macros_tuned 0
balance_tap_pass
set means [balance_summary taps]
puts "balance macro feeds lifted $::lifted"

# LATE TAPS PULLED IN
# The tree stage chose each tap's delay cells on the clock nets routed
# alone. Where the taps that could be delayed still leave the window open,
# the tree-stage delay cell that drives the latest tap's input is taken
# out, one at a time, while the tap stays BALANCE_GUARD above the earliest
# and timing holds. A removal that fails either is undone by a cell of the
# same master in the same place. The aim then follows the new latest tap.
proc balance_tree_delay {tap_inst} {
  set net [[$tap_inst findITerm A] getNet]
  set driver [sbt_driver $net]
  if {$driver eq "" || [$net getITermCount] != 2} {
    return ""
  }
  set inst [$driver getInst]
  if {![regexp {^clkdelay_} [$inst getName]] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    return ""
  }
  return $inst
}

set pulled 0
while {true} {
  lassign [lsort -real -decreasing -stride 2 -index 1 $means] tap mean
  set earliest [tcl::mathfunc::min {*}[dict values $means]]
  set tap_inst [$block findInst $tap]
  set cell [balance_tree_delay $tap_inst]
  if {$mean - $earliest <= $::env(CLOCK_TAP_TOLERANCE) || $cell eq ""} {
    break
  }
  set master [[$cell getMaster] getName]
  set place [$cell getLocation]
  balance_remove_buffer $cell
  set trial [balance_tap_mean $tap slow]
  if {$trial < $earliest + $::env(BALANCE_GUARD) || ![balance_timing_holds]} {
    insert_buffer -load_pins [sta::find_pin $tap/A] -buffer_cell $master \
      -location [list [ord::dbu_to_microns [lindex $place 0]] [ord::dbu_to_microns [lindex $place 1]]] \
      -buffer_name clkdelay_post_${tap}_ -net_name clknet_post_${tap}_
    puts [format "balance %s: %.1f ps, %.1f ps without its delay cell, kept" $tap $mean $trial]
    break
  }
  puts [format "balance %s: %.1f to %.1f ps, one tree-stage delay cell out" $tap $mean $trial]
  incr pulled
  dict set means $tap $trial
}
puts "balance delay cells taken out $pulled"
if {$pulled > 0} {
  set means [balance_summary pulled]
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set aim [expr {$latest - $::env(CLOCK_TAP_TOLERANCE) / 2.0}]
  set limit [expr {$latest - $::env(CLOCK_TAP_TOLERANCE) + $::env(BALANCE_GUARD)}]
  set ceiling [expr {$latest - $::env(BALANCE_GUARD)}]
}


# MACROS ONE CELL AHEAD
# A macro whose advance is under CLOCK_DELAY_STEP - BALANCE_GUARD first gets
# a faster flavour of its clock buffer. If that is not enough, a buffer of
# its own (CLOCK_MACRO_CELL) goes in beside the driver of the net above the
# clock buffer's feed, and drives the clock buffer, so that the long wire
# to the macro loads neither net. It moves up the tap's tree one net at a
# time, never onto the trunk, until the advance reaches the lead, and where
# the tap's own net is not early enough, it and then the clock buffer take
# the tap's and the trunk's sizes. Delay cells in front of the clock buffer
# take back what a move gave too much, and the buffers and those cells are
# swapped towards the lead. Moved nets are timed on a placement estimate
# until they are routed. The reduced revision's ECO may only size and
# buffer, so there BALANCE_MACRO_MOVES=0 leaves every feed where it is.
set macro_moves 0
set lead $::env(CLOCK_DELAY_STEP)
set short [expr {$lead - $::env(BALANCE_GUARD)}]
set macro_master [[ord::get_db] findMaster $::env(CLOCK_MACRO_CELL)]
set sizes [lmap name [list $::env(CLOCK_TAP_CELL) $::env(CLOCK_TRUNK_CELL)] {[ord::get_db] findMaster $name}]
set macro_index 0

proc balance_estimate {nets} {
  foreach net $nets {
    est::estimate_parasitic_net [sta::find_net [$net getName]]
  }
}

# Every net is read again from the extraction, and the nets whose pins
# changed are estimated. A change that was taken back leaves its nets on a
# placement estimate, which can read 10 ps off a long routed net.
proc balance_retime {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_7_clock_balance_input.spef
  }
  set changed {}
  dict for {name pins} [balance_net_pins] {
    if {![dict exists $::pins_before $name] || [dict get $::pins_before $name] ne $pins} {
      lappend changed [[ord::get_db_block] findNet $name]
    }
  }
  balance_estimate $changed
}

proc balance_cell_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ne "POWER" && [[$iterm getNet] getSigType] ne "GROUND"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# One more step of the macro's own buffer up its tap's tree: 1 where it
# moved, 0 where it could not.
proc balance_macro_up {macro} {
  set block [ord::get_db_block]
  set entry [dict get $::macros $macro]
  set buffer [$block findInst [dict get $entry buffer]]
  set own [dict get $entry own]
  set input [expr {$own eq "" ? [$buffer findITerm A] : [$own findITerm A]}]
  set feed [$input getNet]
  set driver [[sbt_driver $feed] getInst]
  if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]] || [string match clkbuf_tap_* [$driver getName]]} {
    puts "balance $macro: feed [$feed getName] is driven by [$driver getName], so it moves no further up"
    return 0
  }
  set upper [[$driver findITerm A] getNet]
  lassign [sbt_pin_point [sbt_driver $upper]] - x y
  if {$own eq ""} {
    set own [odb::dbInst_create $block $::macro_master clkbuf_post_macro_$::macro_index]
    set own_net [sbt_new_net clknet_post_macro_$::macro_index]
    incr ::macro_index
    sbt_place $own [sbt_free_point $x $y]
    [$own findITerm A] connect $upper
    [$own findITerm Y] connect $own_net
    $input disconnect
    $input connect $own_net
    balance_estimate [list $feed $upper $own_net]
    if {![balance_timing_holds]} {
      puts "balance $macro: own buffer on [$upper getName] refused, [balance_refusal]"
      $input disconnect
      $input connect $feed
      odb::dbInst_destroy $own
      odb::dbNet_destroy $own_net
      balance_estimate [list $feed $upper]
      return 0
    }
    dict set ::macros $macro own $own
  } else {
    set place [$own getLocation]
    $input disconnect
    $input connect $upper
    sbt_place $own [sbt_free_point $x $y]
    balance_estimate [concat [list $feed] [balance_cell_nets $own]]
    if {![balance_timing_holds]} {
      puts "balance $macro: own buffer's move onto [$upper getName] refused, [balance_refusal]"
      $input disconnect
      $input connect $feed
      $own setLocation {*}$place
      balance_estimate [concat [list $upper] [balance_cell_nets $own]]
      return 0
    }
  }
  incr ::macro_moves
  return 1
}

# A larger master for the macro's own buffer or clock buffer: 1 where the
# advance grew and timing holds, 0 where nothing larger helped.
proc balance_macro_upsize {macro inst} {
  set master [$inst getMaster]
  set before [balance_advance $macro slow]
  foreach size $::sizes {
    if {[$size getWidth] <= [$master getWidth]} {
      continue
    }
    $inst swapMaster $size
    balance_estimate [balance_cell_nets $inst]
    if {[balance_advance $macro slow] > $before + 1.0 && [balance_timing_holds]} {
      incr ::resized
      return 1
    }
    $inst swapMaster $master
    balance_estimate [balance_cell_nets $inst]
  }
  return 0
}

proc balance_macro {macro} {
  set block [ord::get_db_block]
  set buffer [$block findInst [dict get $::macros $macro buffer]]
  set start [balance_advance $macro slow]
  if {$start < $::short} {
    balance_tune [list $buffer] [list balance_advance $macro slow] $::lead -1 1e9
  }
  while {$::env(BALANCE_MACRO_MOVES) && [balance_advance $macro slow] < $::short && [balance_macro_up $macro]} {
  }
  set own [dict get $::macros $macro own]
  foreach inst [list $own $buffer] {
    if {$inst ne "" && [balance_advance $macro slow] < $::short} {
      balance_macro_upsize $macro $inst
    }
  }
  regsub -all {[^A-Za-z0-9]+} [$buffer getName] _ name
  set chain [balance_chain [$buffer findITerm A] $name [list balance_advance $macro slow] $::lead -1]
  dict set ::macros $macro chain [concat [dict get $::macros $macro chain] $chain]
  set cells [concat [list $buffer] [dict get $::macros $macro chain] [expr {$own eq "" ? {} : [list $own]}]]
  set advance [balance_tune $cells [list balance_advance $macro slow] $::lead -1 1e9]
  set feed [expr {$own eq "" ? [$buffer findITerm A] : [$own findITerm A]}]
  puts [format "balance %s: advance %.1f to %.1f ps, clock buffer %s fed from %s, %d delay cells" $macro $start \
    $advance [[$buffer getMaster] getName] [[$feed getNet] getName] [llength [dict get $::macros $macro chain]]]
}

set ::resized 0
set ::macros_tuned 1
balance_retime
foreach macro [dict keys $macros] {
  dict set macros $macro own ""
  dict set macros $macro chain {}
  balance_macro $macro
}
# Measured on the extraction again, since trials that were taken back
# leave their nets on placement estimates (t3 read 10 of 21 behind here
# without it, and 14 after the second pass's retime).
balance_retime
set means [balance_summary macros]

# SECOND PASS
# The macro clocks changed the load of some tree nets, so the taps are
# measured and tuned again, and then the macros.
balance_retime
balance_tap_pass
foreach macro [dict keys $macros] {
  balance_macro $macro
}
global_connect
balance_retime
set means [balance_summary balanced]
eco_report balanced balance

# REPAIR OF WHAT THE BALANCE TOOK
# Setup and hold are repaired at BALANCE_SETUP_MARGIN and
# BALANCE_HOLD_MARGIN on these parasitics, with every clock net held as in
# the routed repair. repair_timing turns to global-route estimates on a
# fully routed database, so it runs only where the balance left nets to
# route.
if {![design_is_routed]} {
  set held {}
  foreach db_net [sta::find_all_clk_nets] {
    if {![$db_net isDoNotTouch]} {
      $db_net setDoNotTouch 1
      lappend held $db_net
    }
  }
  repair_timing -setup -setup_margin $::env(BALANCE_SETUP_MARGIN) -verbose
  repair_timing -hold -hold_margin $::env(BALANCE_HOLD_MARGIN) -verbose
  foreach db_net $held {
    $db_net setDoNotTouch 0
  }
  set means [balance_summary repaired]
  eco_report repaired balance
}

# PLACEMENT OF THE DELAY CELLS
# Every cell that was there before with its outline is locked, so the
# legalizer moves only the new and resized ones.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} {
    continue
  }
  lassign [dict get $cells_before $name] master location orient
  if {[regsub {_(SL|L|R)$} $master {}] eq [regsub {_(SL|L|R)$} [[$inst getMaster] getName] {}]
      && $location eq [$inst getLocation] && $orient eq [$inst getOrient]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set added 0
set area 0
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    incr added
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
}
set micron [$block getDbUnitsPerMicron]
puts [format "balance cells added %d area %.2f um2 swapped %d resized %d macro inputs moved %d" $added \
  [expr {double($area) / $micron / $micron}] $::swapped $::resized $::macro_moves]

# NETS ROUTED AGAIN
# Every net whose pins changed loses its wires, and the global router
# routes the nets without wires around the others.
set unrouted 0
dict for {name pins} [balance_net_pins] {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
puts "balance nets unrouted $unrouted, to route [llength [eco_unrouted]]"
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_clock_balance.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS) -allow_congestion
foreach net [eco_unrouted] {
  if {[llength [$net getGuides]] == 0} {
    utl::error FLW 983 "[$net getName] has neither wires nor a global route."
  }
}
orfs_write_db $::env(RESULTS_DIR)/5_7_clock_balance_grt.odb
