# Scan chains of the final layout

set build $::env(BUILD_DIR)
set layout $build/final/fps.odb
set out $::env(SCAN_CHAINS_FILE)
read_db $layout
set block [ord::get_db_block]

# Find the root gates and their group clock nets
set root_nets {}
foreach inst [$block getInsts] {
  if {[regexp {^u_clock_ctrl\.u_gate(\d)\.u_icg$} [$inst getName] -> group]} {
    dict set root_nets [[$inst findITerm GCLK] getNet] $group
  }
}
if {[dict size $root_nets] != 4} {
  error "scan_chains: expected four root gates u_clock_ctrl.u_gateN.u_icg, found [dict size $root_nets]"
}

# Trace a clock net back to the root gates through the tree, lower gates and the register-domain mux
proc clock_groups {net depth} {
  global root_nets group_of_net
  if {[dict exists $root_nets $net]} {
    return [dict get $root_nets $net]
  }
  if {[info exists group_of_net($net)]} {
    return $group_of_net($net)
  }
  set found {}
  if {$depth < 64} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set inputs [lmap pin [$inst getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set inputs [list [$inst findITerm CLK]]
      }
      foreach pin $inputs {
        if {[$pin getNet] ne "NULL"} {
          lappend found {*}[clock_groups [$pin getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  set group_of_net($net) [lsort -unique $found]
  return $group_of_net($net)
}

# Find the driver of a net: a port or an output pin
proc driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Walk one chain back from its scan output to its scan input
# Buffers and inverters that repair put between stages are passed through, clock inverters among them, and every
# inversion on the way is counted, so that each flop's state can be given against the bit that entered at the scan input.
proc trace_chain {index} {
  global block
  set port [$block findBTerm "scan_out\[$index\]"]
  if {$port eq "NULL"} {
    error "scan_chains: no port scan_out\[$index\]"
  }
  set net [$port getNet]
  set stages {}
  set inversions 0
  while {1} {
    set source [driver $net]
    if {$source eq ""} {
      error "scan_chains: chain $index has an undriven net [$net getName]"
    }
    if {[string match *dbBTerm* $source]} {
      if {[$source getName] ne "scan_in\[$index\]"} {
        error "scan_chains: chain $index starts at [$source getName], not at scan_in\[$index\]"
      }
      break
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$source getMTerm] getName] eq "QN"} {
      lappend stages [list $inst $inversions]
      incr inversions
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINVDC)} $master]} {
      if {[regexp {^(INV|CKINVDC)} $master]} {
        incr inversions
      }
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan_chains: chain $index passes through [$inst getName] ($master)"
    }
    if {[llength $stages] > 100000} {
      error "scan_chains: chain $index does not end"
    }
  }

  # Count each flop's inversions from the scan input instead of from the scan output
  set flops {}
  set polarity ""
  foreach stage [lreverse $stages] {
    lassign $stage inst after
    lappend flops $inst
    append polarity [expr {($inversions - $after) % 2}]
  }
  return [list $flops $polarity [expr {$inversions % 2}]]
}

# Quote a name for the file, without the escapes of the database
proc quoted {text} {
  return "\"[string map {\\ {} \" \\\"} $text]\""
}

# Trace every chain that has a port pair
set chains {}
set scanned {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  lassign [trace_chain $index] flops polarity inverting
  set groups {}
  foreach inst $flops {
    lappend groups {*}[clock_groups [[$inst findITerm CLK] getNet] 0]
    dict set scanned $inst 1
  }
  set groups [lsort -unique $groups]
  if {[llength $groups] != 1} {
    error "scan_chains: chain $index is clocked from groups {$groups}, expected exactly one"
  }
  lappend chains [list $index $groups $flops $polarity $inverting]
  puts "scan_chains: chain $index in group $groups, [llength $flops] flops, [expr {$inverting ? "inverting" : "not inverting"}]"
}
if {![llength $chains]} {
  error "scan_chains: no scan_in ports"
}

# List the flops that no chain holds
set unscanned {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scanned $inst] || [$master isBlock] || ![$master isSequential]} {
    continue
  }
  if {[$master findMTerm Q] ne "NULL" || [$master findMTerm QN] ne "NULL"} {
    lappend unscanned [list [$inst getName] [$master getName]]
  }
}
puts "scan_chains: [llength $unscanned] flops outside the chains: [join [lmap item $unscanned { lindex $item 0 }] {, }]"

# Find the register-domain clock mux and the input that carries group 3 in test
set mux ""
foreach inst [$block getInsts] {
  if {[string match u_clock_ctrl.u_reg_clock_mux.* [$inst getName]] && ![[$inst getMaster] isSequential]} {
    set mux $inst
  }
}
if {$mux eq ""} {
  error "scan_chains: no cell under u_clock_ctrl.u_reg_clock_mux"
}
set mux_pins {}
foreach iterm [$mux getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
    continue
  }
  set net [$iterm getNet]
  set inversions 0
  set from [driver $net]
  while {$from ne "" && [string match *dbITerm* $from] && [regexp {^(BUF|INV|HB)} [[[$from getInst] getMaster] getName]]} {
    if {[string match INV* [[[$from getInst] getMaster] getName]]} {
      incr inversions
    }
    set from [driver [[[$from getInst] findITerm A] getNet]]
  }
  if {[clock_groups $net 0] eq "3"} {
    set source "group 3 clock"
  } elseif {[string match *dbBTerm* $from]} {
    set source [expr {$inversions % 2 ? "!" : ""}][$from getName]
  } else {
    error "scan_chains: input [[$iterm getMTerm] getName] of [$mux getName] comes from neither a port nor group 3"
  }
  lappend mux_pins [list [[$iterm getMTerm] getName] $source]
}

# Write the file
set file [open $out w]
puts $file "\{"
puts $file "  \"design\": \"fps\","
puts $file "  \"layout\": [quoted [file normalize $layout]],"
puts $file "  \"test\": \{\"test_mode\": 1, \"reg_clk\": 0, \"scan_en_shift\": 1, \"scan_en_capture\": 0,"
puts $file "           \"shift_clock_period_ns\": 1.0, \"capture_clock_period_ns\": 4.0, \"phase_output\": \"scan_phase\"\},"
set pins [join [lmap pin $mux_pins { format {"%s": %s} [lindex $pin 0] [quoted [lindex $pin 1]] }] ", "]
puts $file "  \"register_domain\": \{\"clock_mux\": [quoted [$mux getName]], \"cell\": [quoted [[$mux getMaster] getName]],"
puts $file "                      \"inputs\": \{$pins\}, \"clock_in_test\": \"group 3\"\},"
set lines {}
foreach {net group} $root_nets {
  lappend lines [format {    {"group": %d, "root_gate": %s, "shift_clock": "shift_clk%d", "phase": %d, "first_edge_ns": %d}} \
    $group [quoted "u_clock_ctrl.u_gate$group.u_icg"] $group $group $group]
}
puts $file "  \"groups\": \[\n[join [lsort $lines] ,\n]\n  \],"
set lines [lmap item $unscanned { format {{"name": %s, "cell": %s}} [quoted [lindex $item 0]] [quoted [lindex $item 1]] }]
puts $file "  \"unscanned\": \[[join $lines {, }]\],"
set lines {}
foreach chain $chains {
  lassign $chain index group flops polarity inverting
  lappend lines [format {    {"chain": %d, "group": %d, "shift_clock": "shift_clk%d", "phase": %d, "scan_in": "scan_in[%d]", "scan_out": "scan_out[%d]",
     "length": %d, "inverting": %s, "polarity": "%s",
     "flops": [%s]}} $index $group $group $group $index $index [llength $flops] [expr {$inverting ? "true" : "false"}] \
    $polarity [join [lmap inst $flops { quoted [$inst getName] }] ", "]]
}
puts $file "  \"chains\": \[\n[join $lines ,\n]\n  \]"
puts $file "\}"
close $file
puts "scan_chains: wrote [llength $chains] chains to $out"
