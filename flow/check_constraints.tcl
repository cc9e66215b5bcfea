# SDC QUERIES
# The flow's SDC is read again with object queries that fail when they find
# nothing, so that a constraint on a renamed port or register cannot slip
# through as a warning. Reading the same file twice leaves the constraints as
# they were.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename ::$query ::checked_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set flags {}
    set patterns {}
    while {[llength $args] > 0} {
      set args [lassign $args word]
      if {$word in {-of_objects -filter -hsc}} {
        set args [lassign $args value]
        lappend flags $word $value
      } elseif {[string match -* $word]} {
        lappend flags $word
      } else {
        lappend patterns {*}$word
      }
    }
    foreach pattern $patterns {
      if {[llength [::checked_QUERY -quiet {*}$flags $pattern]] == 0} {
        lappend ::unmatched_queries "QUERY $flags $pattern"
      }
    }
    if {[llength $patterns] == 0} {
      return [::checked_QUERY -quiet {*}$flags]
    }
    return [::checked_QUERY -quiet {*}$flags $patterns]
  }]
}
set ::unmatched_queries {}
set failed [catch {read_sdc $::env(FLOW_SDC)} message]
foreach query $queries {
  rename ::$query {}
  rename ::checked_$query ::$query
}
if {$failed} {
  utl::error FLW 940 "$::env(FLOW_SDC) cannot be read again: $message"
}
foreach query $::unmatched_queries {
  utl::warn FLW 941 "$::env(FLOW_SDC): $query matches nothing"
}
if {[llength $::unmatched_queries] > 0} {
  utl::error FLW 942 "[llength $::unmatched_queries] SDC queries match nothing"
}

# ENDPOINTS
# Every register input and output port must be timed against a clock.
if {![check_setup -verbose -unconstrained_endpoints -no_clock]} {
  utl::error FLW 943 "unconstrained endpoints or unclocked registers, listed above"
}
utl::info FLW 944 "constraints: every SDC query matches, every endpoint is constrained"
