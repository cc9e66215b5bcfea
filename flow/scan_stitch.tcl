source [file join [file dirname [info script]] scan.tcl]

set block [ord::get_db_block]

# ORDER BY LOCATION
# The flops of a chain form a vertical slice of the core. The chain climbs the
# western half of its slice and comes down the eastern half, so that it starts
# and ends near its pins on the south edge. Each half is walked in rows of
# about four points, alternating direction. Points are {x y item}.
proc snake_order {points} {
  set points [lsort -integer -index 0 $points]
  set middle [expr {[llength $points] / 2}]
  set order {}
  foreach half [list [lrange $points 0 [expr {$middle - 1}]] [lrange $points $middle end]] \
          direction {increasing decreasing} {
    set half [lsort -integer -$direction -index 1 $half]
    for {set first 0} {$first < [llength $half]} {incr first 4} {
      set row [lsort -integer -index 0 [lrange $half $first [expr {$first + 3}]]]
      if {($first / 4) % 2} {
        set row [lreverse $row]
      }
      foreach point $row {
        lappend order [lindex $point 2]
      }
    }
  }
  return $order
}

proc flop_points {flops} {
  set points {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend points [list $x $y $inst]
  }
  return $points
}

# CLOCK BRANCHES
# A shift from one clock gate's registers to another's crosses two branches
# of the tree, whose skew then needs a hold buffer on the scan input. Each
# slice is therefore walked one branch at a time: the branches in the order
# of their centroids, the flops of each branch in their own walk.
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc slice_order {flops} {
  set branches [dict create]
  foreach inst $flops {
    dict lappend branches [clock_branch $inst] $inst
  }
  set centroids {}
  dict for {branch members} $branches {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $members]
    lappend centroids [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $branch]
  }
  set order {}
  foreach branch [snake_order $centroids] {
    lappend order {*}[snake_order [flop_points [dict get $branches $branch]]]
  }
  return $order
}

set flops [scan_flops_by_clock $block]
set core {}
foreach inst [dict get $flops clk] {
  lassign [$inst getLocation] x y
  lappend core [list $x $inst]
}
set core [lsort -integer -index 0 $core]
set count [expr {$::env(SCAN_CHAINS) - 1}]

set chains {}
for {set chain 0} {$chain < $count} {incr chain} {
  set slice {}
  foreach point [lrange $core [expr {$chain * [llength $core] / $count}] \
                   [expr {($chain + 1) * [llength $core] / $count - 1}]] {
    lappend slice [lindex $point 1]
  }
  lappend chains [slice_order $slice]
}
lappend chains [slice_order [dict get $flops clk_csr]]
scan_stitch $block $chains

set chain 0
foreach flops $chains {
  utl::info FLW 914 "scan chain $chain: [llength $flops] flops"
  incr chain
}
estimate_parasitics -placement
