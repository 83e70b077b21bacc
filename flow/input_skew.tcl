# Useful skew at the registers of late input ports, a speed grade's setting
# Sourced by the tree stage once the tree stands and every mode's constraints are read, ahead of timing repair.
# FPS_INPUT_SKEW holds CELL LEVELS SLACK: each register whose worst func path at the slow corner from the LSU
# wakeup or writeback inputs has less than SLACK ps gets LEVELS buffers of CELL in series in front of its clock
# pin, shared by the registers of each leaf net. The budgets of those inputs count from the mean clock arrival at
# the registers, so a later clock at their capture registers gives the compare its time back; the clock check
# holds every port register within 5% of the period of the port registers' mean, and the buffers stay well inside
# it. The buffers and their nets are kept from later repair, and hold repair pays for the skew at the fast corner.

# FPS_INPUT_SKEW may add a fourth figure, LIMIT ps: a leaf gets its next buffer only while its latest delayed
# register, plus the delay that its last buffer added, stays within LIMIT of the mean clock arrival. Arrivals are
# taken midway between early and late, as the port budgets and the clock check take them; the estimate here read
# about 10 ps under the final extraction's on the same registers (run 023).
lassign $::env(FPS_INPUT_SKEW) skew_cell skew_levels skew_slack skew_limit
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

# The mean clock arrival and each register clock pin's arrival by name, at SS in func, in ps
# These are the budgets' own measures (the constraints' helper): midway between early and late, at one corner.
proc skew_measure {} {
  set found [::clock_arrival::sinks clk]
  if {![dict exists $found func_slow]} {
    error "input skew: no clock arrivals of clk in func_slow"
  }
  set times {}
  dict for {pin time} [dict get $found func_slow] {
    dict set times [get_full_name $pin] $time
  }
  list [::clock_arrival::mean [dict get $found func_slow]] $times
}
proc skew_latest {times pins} {
  tcl::mathfunc::max {*}[lmap pin $pins {dict get $times [get_full_name $pin]}]
}

# Put the buffers in front of each leaf's delayed registers, one level at a time
set skew_block [ord::get_db_block]
set skew_pins {}
set skew_index 0
dict for {leaf insts} $skew_leaves {
  dict set skew_pins $skew_index [lmap inst $insts {get_pins "[string map {\[ \\[ \] \\]} $inst]/CLK"}]
  incr skew_index
}
set skew_active [dict keys $skew_pins]
set skew_buffers {}
set skew_before {}
if {$skew_limit ne ""} {
  lassign [skew_measure] mean times
  foreach index $skew_active {
    dict set skew_before $index [skew_latest $times [dict get $skew_pins $index]]
  }
}
for {set level 0} {$level < $skew_levels && [llength $skew_active] > 0} {incr level} {
  foreach index $skew_active {
    set buffer [insert_buffer -buffer_cell $skew_cell -load_pins [dict get $skew_pins $index] \
                  -buffer_name skew_${index}_$level -net_name skewnet_${index}_$level]
    lappend skew_buffers [$skew_block findInst [get_property $buffer full_name]]
  }
  if {$skew_limit eq ""} {
    continue
  }
  # Stop the leaves whose next buffer would take a register past the limit
  estimate_parasitics -placement
  lassign [skew_measure] mean times
  set next {}
  foreach index $skew_active {
    set latest [skew_latest $times [dict get $skew_pins $index]]
    set added [expr {$latest - [dict get $skew_before $index]}]
    dict set skew_before $index $latest
    if {$latest + $added - $mean <= $skew_limit} {
      lappend next $index
    }
  }
  puts [format "input skew: level %d on %d leaves, mean clock arrival %.1f ps, %d leaves go on" [expr {$level + 1}] \
    [llength $skew_active] $mean [llength $next]]
  set skew_active $next
}

# Keep them, once the chains stand
foreach db_inst $skew_buffers {
  $db_inst setDoNotTouch 1
  set db_net [[$db_inst findITerm Y] getNet]
  $db_net setSigType CLOCK
  $db_net setDoNotTouch 1
}
puts "input skew: [llength $skew_buffers] buffers of $skew_cell on [dict size $skew_pins] leaves, at most $skew_levels each"
if {$skew_limit ne ""} {
  estimate_parasitics -placement
  lassign [skew_measure] mean times
  set latest [skew_latest $times [concat {*}[dict values $skew_pins]]]
  puts [format "input skew: latest delayed register %.1f ps after the mean clock arrival, limit %s ps" \
    [expr {$latest - $mean}] $skew_limit]
}
