source $::env(FLOORPLAN_PLAN)/plan.tcl

# RESERVED M7 BANDS
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set band_margin [$m7 getPitch]
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $m7} {
    odb::dbObstruction_destroy $obstruction
  }
}
set die [$block getDieArea]
set margins {}
foreach band $::plan_bands {
  lassign $band x1 x2
  set low [ord::microns_to_dbu $x1]
  set high [ord::microns_to_dbu $x2]
  odb::dbObstruction_create $block $m7 $low [$die yMin] $high [$die yMax]
  lappend margins [list [expr {$low - $band_margin}] [expr {$high + $band_margin}]]
}

# SUPPLY SHAPES IN THE BAND MARGINS
# A via's M7 landing is taken from the via's own boxes, or from the whole
# via where it has none on M7.
proc sbt_m7_boxes {sbox m7} {
  if {![$sbox isVia]} {
    if {[$sbox getTechLayer] eq $m7} {
      return [list [list [$sbox xMin] [$sbox xMax]]]
    }
    return {}
  }
  set via [$sbox getTechVia]
  if {$via eq "NULL"} {
    set via [$sbox getBlockVia]
  }
  if {[$via getBottomLayer] ne $m7 && [$via getTopLayer] ne $m7} {
    return {}
  }
  lassign [$sbox getViaXY] x y
  set found {}
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $m7} {
      lappend found [list [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}]]
    }
  }
  if {[llength $found] == 0} {
    set found [list [list [$sbox xMin] [$sbox xMax]]]
  }
  return $found
}

set in_margin 0
set checked 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      foreach span [sbt_m7_boxes $sbox $m7] {
        incr checked
        lassign $span x1 x2
        foreach margin $margins {
          if {$x1 < [lindex $margin 1] && $x2 > [lindex $margin 0]} {
            incr in_margin
            if {$in_margin <= 10} {
              utl::warn FLW 955 [format "%s M7 shape %.3f to %.3f um lies within a track pitch of a band" \
                $net_name [ord::dbu_to_microns $x1] [ord::dbu_to_microns $x2]]
            }
            break
          }
        }
      }
    }
  }
}
if {$checked == 0} {
  utl::error FLW 956 "no supply shape on M7 was found"
}
if {$in_margin > 0} {
  utl::error FLW 957 "$in_margin supply shapes on M7 lie within a track pitch of a band"
}
utl::info FLW 958 "[llength $margins] M7 bands restored; $checked supply shapes on M7, none within [ord::dbu_to_microns $band_margin] um of a band"

source [file join [file dirname [info script]] check_supply.tcl]
