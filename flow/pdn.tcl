source $::env(FLOORPLAN_PLAN)/plan.tcl

# BAND MARGINS
# pdngen drops a via only where it meets an obstruction, so a stack could
# stand a few tens of nanometres beside a band, where the top's bus needs
# the wide-metal spacing on the band's outer tracks. Each band obstruction
# is widened by an M7 track pitch on both sides while the grid is built, as
# the abstract opens it, and flow/post_pdn.tcl puts the bands back.
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set band_margin [$m7 getPitch]
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $m7} {
    odb::dbObstruction_destroy $obstruction
  }
}
set die [$block getDieArea]
foreach band $::plan_bands {
  lassign $band x1 x2
  odb::dbObstruction_create $block $m7 [expr {[ord::microns_to_dbu $x1] - $band_margin}] [$die yMin] \
    [expr {[ord::microns_to_dbu $x2] + $band_margin}] [$die yMax]
}

# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP PLACES
# pdngen centres the first strap of each pair on its offset. M5 pairs come
# two in each band pitch, and both sit in the gap between two M7 bands, so
# that the M5 to M8 via stacks never land in a band. The M9 straps share the
# band pitch. Each M8 strap lies midway between two M6 pairs, since a stack
# whose M6 landing touches an M6 strap of the other net is dropped.
set core [[ord::get_db_block] getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set pitch $::plan_band_pitch
set band_start [lindex $::plan_bands 0 0]
set band_end [lindex $::plan_bands 0 1]
set m5_pair [expr {0.120 + 0.072 + 0.120}]
set m5_pitch [expr {$pitch / 2}]
set m5_start [expr {($band_end + $band_start + $pitch - $m5_pitch - $m5_pair) / 2}]
set m5_offset [expr {fmod($m5_start + 0.060 - $core_x + 4 * $pitch, $m5_pitch)}]
set m6_pitch 5.4
set m6_offset 0.513
set m6_pair [expr {0.288 + 0.096 + 0.288}]
set m8_offset [expr {$m6_offset - 0.144 + ($m6_pair + $m6_pitch) / 2}]
set m8_spacing [expr {$m6_pitch - 1.600}]
set m9_pair [expr {1.600 + 1.600 + 1.600}]
set m9_start [expr {($band_end + $band_start + $pitch - $m9_pair) / 2}]
set m9_offset [expr {fmod($m9_start + 0.800 - $core_x + 4 * $pitch, $pitch)}]

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing $m8_spacing -pitch [expr {2 * $m6_pitch}] -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.600 -pitch $pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The cut pitches keep the stacked V6 and V7 and the wide V8 arrays at the
# kit's via spacing, which pdngen's default arrays break above M6. A stack
# fills the height of its M8 strap on every layer, and its M6 landing would
# then stand 1.57 um tall, against at most 640 nm across M6 (M6.W.2). Eight
# rows of cuts give a landing of 0.614 um.
set stack_rows 8
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRIDS
# Each macro gets its own M5 straps across its M4 supply rails, joined by
# stacks straight to the M8 mesh. With the stacks in the macro grid, pdngen
# ends the core M6 straps at the macro halos, so M6 over the macros is left
# to signals. Straps under an M7 band get no stack, because the bands are M7
# obstructions, widened here by their margins.
define_pdn_grid -name macro -voltage_domains CORE -macro \
  -cells {fakeram_256x64 sram_128x64_1r1w} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid macro -layer M5 -width 0.120 -spacing 0.072 -pitch 2.88 -offset 1.0
add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows $stack_rows
