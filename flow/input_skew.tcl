# Useful skew at the registers of late input ports, a speed grade's setting
# Sourced by the tree stage once the tree stands and every mode's constraints are read, ahead of timing repair.
# FPS_INPUT_SKEW holds CELL LEVELS SLACK: each register whose worst func path at the slow corner from the LSU
# wakeup or writeback inputs has less than SLACK ps gets LEVELS buffers of CELL in series in front of its clock
# pin, shared by the registers of each leaf net. The budgets of those inputs count from the mean clock arrival at
# the registers, so a later clock at their capture registers gives the compare its time back; the clock check
# holds every port register within 5% of the period of the port registers' mean, and the buffers stay well inside
# it. The buffers and their nets are kept from later repair, and hold repair pays for the skew at the fast corner.

lassign $::env(FPS_INPUT_SKEW) skew_cell skew_levels skew_slack
set skew_ports [get_ports {lsu_wake_valid* lsu_wake_tag* lsu_cancel* wb_valid* wb_tag*}]
set skew_scene func_slow
if {[lsearch [lmap scene [get_scenes] {get_name $scene}] $skew_scene] < 0} {
  error "input skew: no scene $skew_scene"
}

# Registers to delay, by the leaf net of their clock pins
set skew_leaves {}
set skew_registers 0
foreach path_end [find_timing_paths -from $skew_ports -path_delay max -scenes $skew_scene -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max $skew_slack] {
  set endpoint [get_property $path_end endpoint]
  set inst [get_property [get_cells -of_objects $endpoint] full_name]
  set clock_pins [get_pins -quiet "[string map {\[ \\\[ \] \\\]} $inst]/CLK"]
  if {[llength $clock_pins] != 1} {
    error "input skew: $inst has no single clock pin CLK"
  }
  set leaf [get_property [get_nets -of_objects $clock_pins] full_name]
  if {![dict exists $skew_leaves $leaf] || [lsearch -exact [dict get $skew_leaves $leaf] $inst] < 0} {
    dict lappend skew_leaves $leaf $inst
    incr skew_registers
  }
}
puts "input skew: $skew_registers registers under $skew_slack ps on [dict size $skew_leaves] leaf nets"

# Put the buffers in front of each leaf's delayed registers
set skew_block [ord::get_db_block]
set skew_index 0
dict for {leaf insts} $skew_leaves {
  set pins [lmap inst $insts {get_pins "[string map {\[ \\\[ \] \\\]} $inst]/CLK"}]
  set buffers {}
  for {set level 0} {$level < $skew_levels} {incr level} {
    set buffer [insert_buffer -buffer_cell $skew_cell -load_pins $pins -buffer_name skew_${skew_index}_$level \
                  -net_name skewnet_${skew_index}_$level]
    lappend buffers [$skew_block findInst [get_property $buffer full_name]]
  }
  # Keep them, once the chain stands
  foreach db_inst $buffers {
    $db_inst setDoNotTouch 1
    set db_net [[$db_inst findITerm Y] getNet]
    $db_net setSigType CLOCK
    $db_net setDoNotTouch 1
  }
  incr skew_index
}
puts "input skew: [expr {$skew_index * $skew_levels}] buffers of $skew_cell, $skew_levels in front of each leaf's registers"
