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
