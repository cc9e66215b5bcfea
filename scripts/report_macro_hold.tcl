# HOLD AT THE MACRO INPUTS
# The worst hold slack at the data, address and enable pins of each macro,
# on the routed database with the caller's SPEF, one corner a session, as
# sign-off loads them. It goes with the macros' clock advance that
# scripts/report_tap_spread.tcl measures: an SRAM clocked after its input
# registers has that much less hold at its inputs. One line a macro, and a
# last line with the worst; it fails on a missing input, a macro without a
# timed input, or a time unit other than ps.
set project_dir [file dirname [file dirname [file normalize [info script]]]]
set sdc_file $project_dir/constraints/func.sdc

proc fail {message} {
  puts "FAIL  macro hold: $message"
  exit 1
}

foreach name {SCRIPTS_DIR CORNERS CHECK_ODB CHECK_SPEF CHECK_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner_name $::env(CHECK_CORNER)
if {$corner_name ni $::env(CORNERS)} {
  fail "corner $corner_name is none of the flow's corners ($::env(CORNERS))"
}
foreach path [list $::env(CHECK_ODB) $::env(CHECK_SPEF) $sdc_file] {
  if {![file exists $path]} {
    fail "$path does not exist"
  }
}

# One corner a session; the SPEF is read again after the SDC, since a load
# set after it is timed wrongly until then.
source $::env(SCRIPTS_DIR)/util.tcl
set ::env(CORNERS) $corner_name
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set ::clock_tree_built 1
foreach {command path} [list read_db $::env(CHECK_ODB) read_spef $::env(CHECK_SPEF) source $sdc_file \
    read_spef $::env(CHECK_SPEF)] {
  if {[catch {$command $path} message]} {
    fail "$command $path: $message"
  }
}
if {[regsub {^1} [sta::unit_scale_suffix time] {}] ne "ps"} {
  fail "the session's time unit is not ps"
}

set worst_all 1e9
set where_all ""
set count 0
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
foreach inst [lsort $macros] {
  set worst 1e9
  set where ""
  set timed 0
  foreach iterm [[[ord::get_db_block] findInst $inst] getITerms] {
    set mterm [$iterm getMTerm]
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [$mterm getSigType] eq "CLOCK"
        || [regexp -nocase {^clk} [$mterm getName]]} {
      continue
    }
    set pin [sta::find_pin [$iterm getName]]
    if {$pin eq "NULL"} {
      fail "timing does not know [$iterm getName]"
    }
    set path_end [lindex [find_timing_paths -path_delay min -to $pin] 0]
    if {$path_end eq ""} {
      continue
    }
    incr timed
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$slack < $worst} {
      set worst $slack
      set where [[$iterm getMTerm] getName]
    }
  }
  if {!$timed} {
    fail "no timed input pin on $inst"
  }
  incr count
  puts [format "MACROHOLD %-48s %8.1f ps at %-10s %d pins" $inst $worst $where $timed]
  if {$worst < $worst_all} {
    set worst_all $worst
    set where_all "$inst/$where"
  }
}
if {!$count} {
  fail "the database has no macro"
}
puts [format "macro hold %s: %d macros, worst %.1f ps at %s" $corner_name $count $worst_all $where_all]
