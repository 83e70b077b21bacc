# Scan flop insertion

set build $::env(BUILD_DIR)
source flow/libraries.tcl
read_db $build/floorplan/fps.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Find the ungated clock and the scan enable
set clock_net [[$block findBTerm clk] getNet]
set enable_net [[$block findBTerm scan_en] getNet]

# Collect flops with a scan twin, leaving out the phase counter
# The phase counter is the only logic on the ungated clock. It must not shift, because it steers the root
# gates during shift.
set swaps {}
set kept {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)(_ASAP7_75t_\w+)$} $name -> edge drive suffix]} {
    continue
  }
  if {[[$inst findITerm CLK] getNet] eq $clock_net} {
    lappend kept [$inst getName]
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}${suffix}]
  if {$twin eq "NULL"} {
    error "scan_swap: no scan twin for $name"
  }
  lappend swaps $inst $twin
}
puts "scan_swap: [expr {[llength $swaps] / 2}] flops to swap, [llength $kept] kept: $kept"
if {[llength $kept] != 2} {
  error "scan_swap: expected the two phase counter flops on the ungated clock, found [llength $kept]"
}

# Replace each flop by its twin under the same name, enable on scan_en
# The twin has the same D, CLK and QN pins, so every net moves across by pin name.
foreach {inst twin} $swaps {
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $enable_net
}

# Reconnect supplies of the new cells
global_connect

# Save
file mkdir $build/scan_swap
write_db $build/scan_swap/fps.odb
write_def $build/scan_swap/fps.def
