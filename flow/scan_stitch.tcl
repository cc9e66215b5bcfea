source [file join [file dirname [info script]] scan.tcl]

set block [ord::get_db_block]
set chains [scan_chains $block]
scan_stitch $block $chains

set chain 0
foreach flops $chains {
  utl::info FLW 914 "scan chain $chain: [llength $flops] flops"
  incr chain
}
estimate_parasitics -placement
source [file join [file dirname [info script]] spares.tcl]
