# Scan chains are built on the database directly. The flow's scan_replace does
# not work on ASAP7, and the kit's scan flop has only QN, so every chain
# inverts at each stage.

# CLOCK OF A FLOP
# Follows the clock pin back through clock gates and buffers to its port.
proc scan_clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getInst] getMaster]
    switch -glob [$master getName] {
      ICG* { set input [[$driver getInst] findITerm CLK] }
      BUF* - HB* - CKINV* - INV* { set input [[$driver getInst] findITerm A] }
      default { return "" }
    }
    set net [$input getNet]
  }
  return ""
}

# PORT ENDS OF A CHAIN
# A port buffer may stand between a scan port and the chain. The chain then
# starts on the buffer's output and ends on the buffer's input.
proc scan_port_buffer {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc scan_input_net {block chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set buffer [scan_port_buffer $bterm]
  if {$buffer ne "" && [[$bterm getNet] getITermCount] == 1} {
    return [[$buffer findITerm Y] getNet]
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $bterm connect $net
  }
  return $net
}

proc scan_connect_output {block chain net} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set buffer [scan_port_buffer $bterm]
  if {$buffer ne "" && [[[$buffer findITerm Y] getNet] getName] eq [[$bterm getNet] getName]} {
    set input [$buffer findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
  }
  scan_remove_dead_driver $old
}

# A tie cell that drove the scan output in the RTL is left with no load.
proc scan_remove_dead_driver {net} {
  if {$net eq "NULL" || [$net getBTermCount] > 0} {
    return
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach inst $drivers {
      if {[string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    if {[$net getITermCount] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

# STITCHING
# Each chain is a list of scan flops in shift order.
proc scan_stitch {block chains} {
  set chain 0
  foreach flops $chains {
    set net [scan_input_net $block $chain]
    foreach inst $flops {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $net
      set net [[$inst findITerm QN] getNet]
    }
    scan_connect_output $block $chain $net
    incr chain
  }
}

# FLOPS BY CLOCK
# Chains 0 to 14 take the flops on clk and the last chain those on clk_csr.
proc scan_flops_by_clock {block} {
  set flops [dict create clk {} clk_csr {}]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [scan_clock_port [$inst findITerm CLK]]
    if {![dict exists $flops $clock]} {
      utl::error FLW 910 "scan flop [$inst getName] is clocked by '$clock', not by clk or clk_csr"
    }
    dict lappend flops $clock $inst
  }
  return $flops
}
