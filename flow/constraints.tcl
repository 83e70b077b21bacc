# Strict read of the functional constraints

# Stop on any query of the SDC that matches nothing, instead of dropping the constraint with a warning
set strict_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $strict_queries {
  rename $query ::loose_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [::loose_QUERY {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      error "constraints: QUERY $args matches nothing"
    }
    return $found
  }]
}
read_sdc $::env(SDC)

# Restore the plain queries for the rest of the stage
foreach query $strict_queries {
  rename $query {}
  rename ::loose_$query $query
}
