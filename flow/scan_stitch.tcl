# Scan chain stitching

set build $::env(BUILD_DIR)
source flow/libraries.tcl
read_db $build/place/fps.odb
set block [ord::get_db_block]
set db [ord::get_db]
set chains_per_group 4

# Find the four root gates and their group clock nets
set root_nets {}
foreach inst [$block getInsts] {
  if {[regexp {^u_clock_ctrl\.u_gate(\d)\.u_icg$} [$inst getName] -> group]} {
    dict set root_nets [[$inst findITerm GCLK] getNet] $group
  }
}
if {[dict size $root_nets] != 4} {
  error "scan_stitch: expected four root gates u_clock_ctrl.u_gateN.u_icg, found [dict size $root_nets]"
}

# Trace a clock net back to its root gate through buffers, lower gates and the register-domain mux
# A lower gate is followed only through its clock pin. The mux leads to group 3 and to reg_clk, and only the
# group counts, since the register domain shifts on group 3's clock.
proc clock_groups {net depth} {
  global root_nets group_of_net
  if {[dict exists $root_nets $net]} {
    return [dict get $root_nets $net]
  }
  if {[info exists group_of_net($net)]} {
    return $group_of_net($net)
  }
  set found {}
  if {$depth < 32} {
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

# Sort scan flops into their stagger groups
set members [dict create 0 {} 1 {} 2 {} 3 {}]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set groups [clock_groups [[$inst findITerm CLK] getNet] 0]
  if {[llength $groups] != 1} {
    error "scan_stitch: [$inst getName] is clocked from groups {$groups}, expected exactly one"
  }
  dict lappend members $groups $inst
}
dict for {group flops} $members {
  puts "scan_stitch: group $group holds [llength $flops] scan flops"
}

# Tell the first stages of synchronizers, which every synchronizer wrapper names alike
proc first_stage {inst} {
  string match *sync_stage1_q* [$inst getName]
}

# Tell flops of the register domain, whose clock comes from reg_clk through the register-domain mux
proc from_register_clock {net depth} {
  global register_clock_of_net
  if {[info exists register_clock_of_net($net)]} {
    return $register_clock_of_net($net)
  }
  set found 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "reg_clk"} {
      set found 1
    }
  }
  if {!$found && $depth < 32} {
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
        if {[$pin getNet] ne "NULL" && [from_register_clock [$pin getNet] [expr {$depth + 1}]]} {
          set found 1
        }
      }
    }
  }
  set register_clock_of_net($net) $found
  return $found
}

# Tell a flop that must not end a chain
# A chain end on the first stage of a synchronizer would feed it from inside, and one on a flop of the register
# domain would make scan_out, which the functional constraints time on clk, a crossing from reg_clk.
proc poor_end {inst} {
  expr {[first_stage $inst] || [from_register_clock [[$inst findITerm CLK] getNet] 0]}
}

# Order a group into chains by location
# The group is cut into horizontal bands of equal count. Each chain runs east along the lower half of its band
# and back west along the upper half, so both ends lie near the scan pins on the west edge. The last flop that
# may end a chain is moved to its end.
proc order_chains {flops count} {
  set placed [lmap inst $flops { list $inst {*}[$inst getLocation] }]
  set placed [lsort -integer -index 2 [lsort -integer -index 1 $placed]]
  set chains {}
  set total [llength $placed]
  for {set chain 0} {$chain < $count} {incr chain} {
    set band [lrange $placed [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    set half [expr {[llength $band] / 2}]
    set east [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set west [lsort -integer -decreasing -index 1 [lrange $band $half end]]
    set order [lmap item [concat $east $west] { lindex $item 0 }]
    set last [llength $order]
    while {$last > 0 && [poor_end [lindex $order $last-1]]} {
      incr last -1
    }
    if {$last > 0 && $last < [llength $order]} {
      set order [concat [lreplace $order $last-1 $last-1] [list [lindex $order $last-1]]]
    }
    lappend chains $order
  }
  return $chains
}

# Drive a scan output from the last flop of its chain
# The port keeps its own output buffer, which now reads the chain in place of the tie-off.
proc drive_output {port net} {
  global block db
  set port_net [[$block findBTerm $port] getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    [[$driver getInst] findITerm A] connect $net
    return
  }
  if {$driver ne ""} {
    $driver disconnect
  }
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_[regsub -all {\W} $port _]"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation {*}[[[$block findBTerm $port] getFirstPin] getLocation]
  $buffer setPlacementStatus PLACED
}

# Stitch sixteen chains, four to a group
set definitions {}
dict for {group flops} $members {
  set chain_index 0
  foreach order [order_chains $flops $chains_per_group] {
    set index [expr {$chains_per_group * $group + $chain_index}]
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    drive_output "scan_out\[$index\]" $previous
    lappend definitions [list $index $group [lmap inst $order { $inst getName }]]
    incr chain_index
  }
}
global_connect

# Write the chain and stagger-group definitions
proc quoted {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}
file mkdir $build/scan_stitch
set out [open $build/scan_stitch/scan_chains.json w]
puts $out "\{\n  \"groups\": \["
set lines {}
dict for {group flops} $members {
  lappend lines [format {    {"group": %d, "clock": %s, "shift_clock": "shift_clk%d", "first_edge_ns": %d, "flops": %d}} \
    $group [quoted "u_clock_ctrl.u_gate$group.u_icg/GCLK"] $group $group [llength $flops]]
}
puts $out "[join $lines ,\n]\n  \],\n  \"chains\": \["
set lines {}
foreach definition $definitions {
  lassign $definition index group names
  lappend lines [format {    {"chain": %d, "group": %d, "scan_in": "scan_in[%d]", "scan_out": "scan_out[%d]", "length": %d, "inverting": %s,
     "flops": [%s]}} $index $group $index $index [llength $names] [expr {[llength $names] % 2 ? "true" : "false"}] \
    [join [lmap name $names { quoted $name }] ", "]]
}
puts $out "[join $lines ,\n]\n  \]\n\}"
close $out
foreach definition $definitions {
  lassign $definition index group names
  puts "scan_stitch: chain $index in group $group, [llength $names] flops"
}

# Save
write_db $build/scan_stitch/fps.odb
