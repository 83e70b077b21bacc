# Scan enable at every scan flop in shift

# The shift constraints cut the timing of the scan flops' D inputs, which holds only while every SE pin is the
# constant 1 there.
set build $::env(BUILD_DIR)
set database [expr {[info exists ::env(SCAN_CASE_DB)] ? $::env(SCAN_CASE_DB) : "$build/final/fps.odb"}]
set constraints [expr {[info exists ::env(SCAN_CASE_SDC)] ? $::env(SCAN_CASE_SDC) : "constraints/shift.sdc"}]
source flow/libraries.tcl
read_db $database
read_sdc $constraints

# Read the logic value of each SE pin
set scan_cells [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
if {[llength $scan_cells] == 0} {
  error "scan case: no scan flops in $database"
}
set loose {}
foreach pin [get_pins -of_objects $scan_cells -filter "name == SE"] {
  if {[sta::pin_sim_logic_value $pin] ne "1"} {
    lappend loose [get_full_name $pin]
  }
}
puts "scan case: [llength $scan_cells] scan flops, [llength $loose] with SE not held at 1 in shift"
if {[llength $loose] > 0} {
  error "scan case: SE not held at 1 at [lrange $loose 0 9]"
}
