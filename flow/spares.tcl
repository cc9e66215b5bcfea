# SPARE PLAN
# The cells of one group, its grid pitch in um (x y), the reach in um that
# every unit must have to a group and the legalization distance in um.
# scripts/check_spares.py reads these lines by pattern, so each stays one
# set command on one line.
set ::spare_prefix spare_
set ::spare_flavour _ASAP7_75t_L
set ::spare_group {DFFHQNx1 1 AO22x1 1 NAND2x1 1 NOR2x1 1 INVx2 2 TIEHIx1 1}
set ::spare_tie TIELOx1
set ::spare_pitch {21.0 12.0}
set ::spare_reach 30.0
set ::spare_legal 4.0

proc sbt_spares {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "${::spare_prefix}*" [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Masters of one group in the order they stand in their row, tie first.
proc sbt_spare_masters {} {
  set masters [list $::spare_tie]
  foreach {cell count} $::spare_group {
    for {set index 0} {$index < $count} {incr index} {
      lappend masters $cell
    }
  }
  return $masters
}

# PROTECTION AFTER THE TREE
# Called at the end of post_cts.tcl. A dont_touch flop among the sinks
# stops the tree builder (ODB-0370), so the flops are protected only here.
# FIRM keeps every spare in place through the later legalizations, the
# routed repair and the reduced revision's ECO.
proc sbt_protect_spares {} {
  set flops 0
  set spares [sbt_spares]
  if {[llength $spares] == 0} {
    utl::error FLW 994 "no spare cell found"
  }
  foreach inst $spares {
    if {[[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
      incr flops
    }
    $inst setPlacementStatus FIRM
  }
  utl::info FLW 990 "[llength $spares] spare cells held FIRM, $flops spare flops set dont_touch"
}

# SPARE FLOP CLOCKS
# Called in post_cts.tcl ahead of the balance. Each spare flop joins the
# leaf net of the nearest register under a clock tap, so that it adds one
# pin to a short leaf instead of a tap or a long wire of its own. That leaf
# can be a gate copy's, and a change that uses the flop moves its clock
# pin to a free-running leaf if it needs one.
proc sbt_clock_spares {} {
  set block [ord::get_db_block]
  set under_tap [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_tap_[0-9]+$} [$inst getName]]} {
      foreach net [sbt_tree_nets [[$inst findITerm Y] getNet]] {
        dict set under_tap [$net getName] 1
      }
    }
  }
  set leaves {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]] ||
        [string match "${::spare_prefix}*" [$inst getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" ||
        ![dict exists $under_tap [[$clock_pin getNet] getName]]} {
      continue
    }
    lappend leaves [list [$clock_pin getNet] {*}[lrange [sbt_pin_point $clock_pin] 1 2]]
  }
  set clocked 0
  set farthest 0
  foreach inst [sbt_spares] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    lassign [sbt_pin_point $clock_pin] - x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign $leaf net lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::error FLW 987 "no register leaf to clock the spare flops from"
    }
    $clock_pin disconnect
    $clock_pin connect $best
    set farthest [expr {max($farthest, $best_distance)}]
    incr clocked
  }
  utl::info FLW 988 [format "%d spare flops on the leaf of the nearest register, the farthest %.1f um away" \
    $clocked [ord::dbu_to_microns $farthest]]
}

# GROUPS ON THE GRID
# Inserted only before the tree and into a database that has none, since
# the tree stage sources this file for its procedures.
if {[llength [sbt_spares]] == 0 && !([info exists ::clock_tree_built] && $::clock_tree_built)} {
  source $::env(FLOORPLAN_PLAN)/plan.tcl
  set db [ord::get_db]
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  # MASTERS
  set masters [dict create]
  set group_width 0
  foreach cell [sbt_spare_masters] {
    set name $cell$::spare_flavour
    set master [$db findMaster $name]
    if {$master eq "NULL" || [sta::find_liberty_cell $name] eq "NULL"} {
      utl::error FLW 991 "spare cell $name is not in the kit's LEF and Liberty"
    }
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        utl::error FLW 992 "spare cell $name is barred by DONT_USE_CELLS ($pattern)"
      }
    }
    dict set masters $cell $master
    incr group_width [$master getWidth]
  }

  # KEEP-OUTS
  # The reduced revision's core ends on the last row boundary below the
  # strip less the core margin, as eco/strip_cut.py cuts it. Rows go on
  # above that edge, so a group keeps the legalization distance below it.
  # Macro halos have no rows and need no such clearance.
  set margin [expr {[$die yMax] - [$core yMax]}]
  set strip_bottom [ord::microns_to_dbu [lindex $::plan_strip 1]]
  set ceiling [expr {[$core yMin] + ($strip_bottom - $margin - [$core yMin]) / $row_height * $row_height}]
  set legal [ord::microns_to_dbu $::spare_legal]
  set keepouts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set halo [$inst getHalo]
      lappend keepouts [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
  }

  set clock [[$block findBTerm clk] getNet]
  set orient_of [dict create]
  foreach row [$block getRows] {
    dict set orient_of [lindex [$row getOrigin] 1] [$row getOrient]
  }

  # GRID
  # Every other row of points is shifted by half a pitch, which reaches the
  # channels between the macro columns better than a square grid. A group
  # stands in the row of its point, centred on it.
  lassign $::spare_pitch pitch_x pitch_y
  set pitch_x [ord::microns_to_dbu $pitch_x]
  set pitch_y [ord::microns_to_dbu $pitch_y]
  set groups 0
  set dropped 0
  for {set row 0} {[$core yMin] + $pitch_y / 2 + $row * $pitch_y < $ceiling} {incr row} {
    set point_y [expr {[$core yMin] + $pitch_y / 2 + $row * $pitch_y}]
    set y [expr {[$core yMin] + ($point_y - [$core yMin]) / $row_height * $row_height}]
    set shift [expr {$row % 2 ? $pitch_x / 2 : 0}]
    for {set column 0} {[$core xMin] + $pitch_x / 2 + $column * $pitch_x - $shift < [$core xMax]} {incr column} {
      set point_x [expr {[$core xMin] + $pitch_x / 2 + $column * $pitch_x - $shift}]
      set x [expr {[$core xMin] + ($point_x - $group_width / 2 - [$core xMin]) / $site_width * $site_width}]
      set free [expr {$x >= [$core xMin] && $x + $group_width <= [$core xMax] && $y + $row_height + $legal <= $ceiling}]
      foreach keepout $keepouts {
        lassign $keepout x1 y1 x2 y2
        if {$x < $x2 && $x + $group_width > $x1 && $y < $y2 && $y + $row_height > $y1} {
          set free 0
        }
      }
      if {!$free} {
        incr dropped
        continue
      }

      # The flop's clock is on clk, because a register with a tied clock is
      # unclocked and stops the constraint check after placement (FLW-0943).
      # The tree stage moves it to a leaf of the built tree.
      set name "${::spare_prefix}${column}_$row"
      set low [odb::dbNet_create $block ${name}_low]
      set count [dict create]
      foreach cell [sbt_spare_masters] {
        set master [dict get $masters $cell]
        dict incr count $cell
        set inst [odb::dbInst_create $block $master ${name}_${cell}_[expr {[dict get $count $cell] - 1}]]
        $inst setOrient [dict get $orient_of $y]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [$master getWidth]
        foreach iterm [$inst getITerms] {
          if {[$iterm getSigType] in {POWER GROUND}} {
            continue
          }
          if {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
            $iterm connect $clock
          } elseif {[$iterm isInputSignal]} {
            $iterm connect $low
          } elseif {$cell eq $::spare_tie && [$iterm isOutputSignal]} {
            $iterm connect $low
          }
        }
      }
      incr groups
    }
  }

  # PROTECTION
  # global_connect skips dont_touch cells (ODB-0383), so the supplies are
  # connected first. The flops stay free until the tree is built.
  global_connect
  foreach inst [sbt_spares] {
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  utl::info FLW 993 [format "%d spare groups of %d cells on a %s um grid, %d points on macros or the strip dropped" \
    $groups [llength [sbt_spare_masters]] [join $::spare_pitch " x "] $dropped]
}
