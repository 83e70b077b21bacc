# ECO 1: stall cycles counted only while rename offers an op

set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set eco $::env(ECO_DIR)
set reports $eco/route
file mkdir $reports
source flow/libraries.tcl
read_db $build/final/fps.odb
set block [ord::get_db_block]
set_thread_count $::env(NUM_THREADS)
set_routing_layers -signal M2-M7 -clock M4-M7

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco1: no instance $name"
  }
  return $inst
}

# Find the net that an input port's buffer drives
proc buffered_input {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "eco1: no port $port"
  }
  set buffers [lmap iterm [[$bterm getNet] getITerms] { $iterm getInst }]
  if {[llength $buffers] != 1 || ![string match BUF* [[[lindex $buffers 0] getMaster] getName]]} {
    error "eco1: $port does not meet exactly one buffer"
  }
  return [[[lindex $buffers 0] findITerm Y] getNet]
}

# Move a pin to another net, remembering both nets
set touched {}
proc hook {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::touched $old
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::touched $net
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  lappend ::touched $net
  return $net
}

# Spare cells of the mapping
# Each NOR sits in the top island between its two lanes' input buffers, the AOI and its inverter in the island
# beside the counters' stall flop, 19 um from it. Each NOR output crosses about 120 to 175 um to the AOI, so a
# BUFx4 of each island on the way repeats it every 35 to 60 um, which held the trial's slews under 90 ps.
set nor_low [find_inst spare_2_3_nor2_0]
set nor_high [find_inst spare_4_3_nor2_0]
set repeaters_low [list [find_inst spare_2_2_buf4] [find_inst spare_1_1_buf4]]
set repeaters_high [list [find_inst spare_3_2_buf4] [find_inst spare_2_1_buf4]]
set inverter [find_inst spare_1_0_inv_0]
set aoi [find_inst spare_1_0_aoi21]
set stall_flop [find_inst {u_counters.stalled_q$_SDFF_PP0_}]

# Free the chosen spares and their islands' ties from the hold that keeps them from repair
set used [concat $nor_low $nor_high $repeaters_low $repeaters_high $inverter $aoi]
set ties {}
foreach inst $used {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend ties [$iterm getNet]
    }
  }
}
set ties [lsort -unique $ties]
foreach net $ties {
  $net setDoNotTouch 0
}

global_route -start_incremental

# Take any lane's valid bit after its input buffer
# Both NOR outputs are low when some lane is valid.
hook $nor_low A [buffered_input {ren_valid[0]}]
hook $nor_low B [buffered_input {ren_valid[1]}]
hook $nor_high A [buffered_input {ren_valid[2]}]
hook $nor_high B [buffered_input {ren_valid[3]}]

# Repeat each NOR output down to the AOI
foreach {name nor repeaters pin} [list low $nor_low $repeaters_low A1 high $nor_high $repeaters_high A2] {
  set net [new_net eco1_valid_${name}_0]
  hook $nor Y $net
  set index 0
  foreach repeater $repeaters {
    hook $repeater A $net
    set net [new_net eco1_valid_${name}_[incr index]]
    hook $repeater Y $net
  }
  hook $aoi $pin $net
}

# Qualify the stall flop's input
# The flop took stall and not reset; it now takes that and any lane valid, AOI21(low, high, not input).
set stall_input [[$stall_flop findITerm D] getNet]
hook $inverter A $stall_input
set stall_n [new_net eco1_stall_n]
hook $inverter Y $stall_n
hook $aoi B $stall_n
set stall_valid [new_net eco1_stall_valid]
hook $aoi Y $stall_valid
hook $stall_flop D $stall_valid

# Keep the used cells and the ties as before
foreach inst $used {
  $inst setDoNotTouch 1
}
foreach net $ties {
  $net setDoNotTouch 1
}

# Destroy the wires of every net whose pins changed, and route them again
set touched [lsort -unique $touched]
set file [open $reports/touched_nets.txt w]
foreach net $touched {
  puts $file [$net getName]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
close $file
puts "eco1: [llength $touched] nets touched"
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
set_thread_count 8
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set_thread_count $::env(NUM_THREADS)
detailed_route -check_only -output_drc $reports/final_drc.rpt -verbose 1
puts "eco1: [detailed_route_num_drvs] violations after routing"

# Save
write_db $reports/fps.odb
write_def $reports/fps.def
