source [file join [file dirname [info script]] scan.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

# SWAP
# Every functional flop becomes the scan flop of the same drive and Vt. The
# reset and clock-domain synchronizers stay plain flops, so that no chain
# starts or ends on a synchronizer stage.
set scan_en [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    continue
  }
  set name [$inst getName]
  if {[regexp $::env(SCAN_EXCLUDE) $name]} {
    incr kept
    continue
  }
  set twin [$db findMaster "SDFHx${drive}_ASAP7_75t_$vt"]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_en
  incr swapped
}

# Flops with an asynchronous clear have no scan twin in the kit and stay off
# the chains. Any other plain flop left here is a fault.
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF} $master] || [regexp $::env(SCAN_EXCLUDE) [$inst getName]]} {
    continue
  }
  if {[regexp {^DFFASR} $master]} {
    utl::warn FLW 911 "flop [$inst getName] ($master) has an asynchronous clear and stays off the chains"
  } else {
    utl::warn FLW 915 "flop [$inst getName] ($master) has no scan twin"
    incr plain
  }
}
if {$plain > 0} {
  utl::error FLW 912 "$plain functional flops are not scan flops"
}
utl::info FLW 913 "scan: $swapped flops swapped, $kept synchronizer flops kept"

# FIRST STITCH
# Chains in name order keep every scan input connected until global placement
# gives the locations for the final order.
set chains {}
set flops [scan_flops_by_clock $block]
set core [dict get $flops clk]
set count [expr {$::env(SCAN_CHAINS) - 1}]
for {set chain 0} {$chain < $count} {incr chain} {
  lappend chains [lrange $core \
    [expr {$chain * [llength $core] / $count}] \
    [expr {($chain + 1) * [llength $core] / $count - 1}]]
}
lappend chains [dict get $flops clk_csr]
scan_stitch $block $chains
