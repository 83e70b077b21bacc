# Trial mappings of ECO 1

set platform $::env(PLATFORM_DIR)
set trial_db $::env(TRIAL_DB)
set trial_spef $::env(TRIAL_SPEF)
set trial_out $::env(TRIAL_OUT)
file mkdir $trial_out
source flow/libraries.tcl
read_db $trial_db
source $platform/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Find a net by the instance pin that it reaches
proc pin_net {inst_name pin_name} {
  set inst [$::block findInst $inst_name]
  return [[$inst findITerm $pin_name] getNet]
}

proc net_after_port {port} {
  set net [[$::block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    foreach out [[$iterm getInst] getITerms] {
      if {[$out isOutputSignal]} {
        return [$out getNet]
      }
    }
  }
}

proc place_cell {name master x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation [expr {int($x * 1000)}] [expr {int($y * 1000)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc join_pin {inst pin net} {
  [$inst findITerm $pin] connect $net
}

proc new_net {name} {
  return [odb::dbNet_create $::block $name]
}

proc pin_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# Report each new net's pins and length
proc report_new_nets {nets file} {
  set total 0.0
  foreach net $nets {
    set xs {}
    set ys {}
    set pins {}
    foreach iterm [$net getITerms] {
      lassign [pin_xy $iterm] x y
      lappend xs $x
      lappend ys $y
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set length [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set total [expr {$total + $length}]
    puts $file [format "net %-28s %6.1f um  %s" [$net getName] $length [join $pins " "]]
  }
  puts $file [format "new wire, half-perimeter sum: %.1f um" $total]
}

# Find the places
set valid_nets {}
foreach lane {0 1 2 3} {
  lappend valid_nets [net_after_port "ren_valid\[$lane\]"]
}
set stalled_flop [$block findInst {u_counters.stalled_q$_SDFF_PP0_}]
set stalled_d [[$stalled_flop findITerm D] getNet]
set report [open $trial_out/trial.txt w]
foreach net $valid_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      puts $report "valid buffer [[$iterm getInst] getName] at [pin_xy $iterm]"
    }
  }
}
puts $report "stalled_q at [pin_xy [$stalled_flop findITerm D]], D net [$stalled_d getName]"

# Map the trial
# Combinational: D = (stall and not reset) and any valid = AOI21(nor01, nor23, not D_old), into the present flop.
# Registered: a spare flop near the pins takes stall and any valid = AOI21(nor01, nor23, ren_stall's QN), and its
# output goes back to the present flop's D through an inverter (the reset gate left out of this trial).
set variant $::env(TRIAL_VARIANT)
set vt [expr {[info exists ::env(TRIAL_VT)] ? $::env(TRIAL_VT) : "L"}]
set nor01 [place_cell trial_nor01 NOR2x1_ASAP7_75t_$vt 72.0 128.0]
set nor23 [place_cell trial_nor23 NOR2x1_ASAP7_75t_$vt 128.0 128.0]
join_pin $nor01 A [lindex $valid_nets 0]
join_pin $nor01 B [lindex $valid_nets 1]
join_pin $nor23 A [lindex $valid_nets 2]
join_pin $nor23 B [lindex $valid_nets 3]
[$stalled_flop findITerm D] disconnect
set new_nets {}
if {$variant eq "registered"} {
  set aoi [place_cell trial_aoi AOI21x1_ASAP7_75t_$vt 80.0 126.0]
  set stall_flop [$block findInst {u_dispatch.ren_stall$_SDFF_PP1_}]
  join_pin $aoi B [[$stall_flop findITerm QN] getNet]
  set flop [place_cell trial_flop SDFHx1_ASAP7_75t_R 80.0 124.0]
  set port_flop [$block findInst {u_dispatch.d1_valid[1]$_SDFF_PP0_}]
  join_pin $flop CLK [[$port_flop findITerm CLK] getNet]
  set inv [place_cell trial_inv INVx1_ASAP7_75t_$vt 47.0 34.0]
  set q_net [new_net trial_flop_q]
  join_pin $flop QN $q_net
  join_pin $inv A $q_net
  set d_flop [new_net trial_flop_d]
  join_pin $aoi Y $d_flop
  join_pin $flop D $d_flop
  set d_net [new_net trial_stalled_d]
  join_pin $inv Y $d_net
  lappend new_nets $q_net $d_flop
} else {
  set inv [place_cell trial_inv INVx1_ASAP7_75t_$vt 47.0 40.0]
  set aoi [place_cell trial_aoi AOI21x1_ASAP7_75t_$vt 46.0 34.0]
  join_pin $inv A $stalled_d
  set stall_n [new_net trial_stall_n]
  join_pin $inv Y $stall_n
  join_pin $aoi B $stall_n
  set d_net [new_net trial_stalled_d]
  join_pin $aoi Y $d_net
  lappend new_nets $stall_n
}
join_pin $stalled_flop D $d_net
lappend new_nets $d_net

# Carry each NOR output to the AOI, through repeaters where the variant has them
set points01 {}
set points23 {}
if {$variant eq "repeated"} {
  set points01 {{60.0 95.0} {50.0 62.0}}
  set points23 {{110.0 105.0} {85.0 78.0} {60.0 52.0}}
}
foreach {name gate pin points} [list n01 $nor01 A1 $points01 n23 $nor23 A2 $points23] {
  set net [new_net trial_$name]
  join_pin $gate Y $net
  lappend new_nets $net
  set index 0
  foreach point $points {
    set buffer [place_cell trial_${name}_buf$index BUFx4_ASAP7_75t_$vt {*}$point]
    join_pin $buffer A $net
    set net [new_net trial_${name}_$index]
    join_pin $buffer Y $net
    lappend new_nets $net
    incr index
  }
  join_pin $aoi $pin $net
}
report_new_nets $new_nets $report

# Time it on extracted old nets and estimated new ones
# The trial's gates stand at chosen points in memory only and have no wires yet, so their nets take estimates
# from placement, while every other net keeps the sign-off extraction read after them.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_spef $trial_spef
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
close $report

# Report the new nets and the paths through them
foreach net $new_nets {
  report_net [$net getName]
}
set endpoints [list [get_pins {u_counters.stalled_q$_SDFF_PP0_/D}]]
if {$variant eq "registered"} {
  lappend endpoints [get_pins trial_flop/D]
}
foreach endpoint $endpoints {
  report_checks -to $endpoint -path_delay max -fields {slew capacitance} -digits 1 -format full_clock_expanded
  report_checks -to $endpoint -path_delay min -digits 1
}
report_check_types -max_slew -max_capacitance -violators
puts "trial $variant written to $trial_out"
