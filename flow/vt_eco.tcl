# Threshold swaps on the routed layout, a speed grade's last repair before the final stage
# FPS_VT_ECO holds SETUP HOLD and optionally SKEW, in ps. Run three times, as VT_ECO_STEP gives:
#   pick     (CORNERS=slow) extracts the routed layout and times func at SS, as the sign-off command does, one mode
#            at one corner. With SKEW, the useful-skew buffers (flow/input_skew.tcl) of each leaf whose latest
#            register arrives more than SKEW after the mean clock arrival take their SLVT twin first, which shortens
#            that leaf's delay, since the clock check holds port registers within 5% of the period of their mean.
#            Then each cell on a path with less than SETUP takes its SLVT twin, worst path first, until every path
#            has SETUP or no cell is left to swap. Hold buffers, skew buffers and SLVT cells stay.
#   hold     (CORNERS=fast, MODE func and then capture) times that mode at FF with the swaps, and takes back each
#            swap on a hold path with less than HOLD.
# The list of swaps (final/vt_swaps.txt) is applied by the final stage as it reads the routed database. A twin has
# the same footprint and pins, so no wire changes.

set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set final $build/final
set step $::env(VT_ECO_STEP)
lassign $::env(FPS_VT_ECO) setup_margin hold_margin skew_limit
set swaps_file $final/vt_swaps.txt
file mkdir $final
source flow/corners.tcl
read_db $build/route/fps.odb

# Time one mode on the extraction of the routed layout, reading its constraints again on the extracted tree
proc time_mode {mode spef} {
  set ::clock_tree_built 1
  add_scenes $mode
  read_modes $mode
  set_propagated_clock [all_clocks]
  read_spef $spef
  read_sdc -mode $mode constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  read_spef $spef
}

# The SLVT twin of a cell, or "" for a hold buffer, an SLVT cell or one without a twin
proc twin_of {cell} {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {[string match hold* $name] || [string match skew_* $name] || ![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem]} {
    return ""
  }
  if {[llength [get_lib_cells -quiet */${stem}SL]] == 0} {
    return ""
  }
  return ${stem}SL
}

# Cells of a path by name, without the ports
# Names hold brackets, so cells are kept as objects in ::cell_of rather than looked up again by pattern.
proc path_cells {path_end} {
  set cells {}
  foreach point [get_property $path_end points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {[llength $cell] != 1} {
      continue
    }
    set name [get_full_name $cell]
    if {$name ni $cells && $name ne "fps"} {
      lappend cells $name
      set ::cell_of($name) $cell
    }
  }
  return $cells
}

if {$step eq "pick"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $final/vt_eco.spef
  time_mode func $final/vt_eco.spef
  puts [format "vt eco: func at SS before the swaps, worst setup %.2f ps" [worst_slack -max]]
  set swaps {}

  # Shorten the delay of the leaves whose registers arrive too late, measured as the budgets measure it
  if {$skew_limit ne ""} {
    set leaves {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[regexp {^skew_(\d+)_\d+$} [$inst getName] -> leaf]} {
        dict lappend leaves $leaf [$inst getName]
      }
    }
    for {set round 0} {$round < 2} {incr round} {
      set found [::clock_arrival::sinks clk]
      set sinks [dict get $found func_slow]
      set mean [::clock_arrival::mean $sinks]
      set times {}
      dict for {pin time} $sinks {
        dict set times [get_full_name $pin] $time
      }
      set late {}
      set latest 0.0
      dict for {leaf names} $leaves {
        # The registers behind the leaf's last buffer
        set last [lindex [lsort -dictionary $names] end]
        set worst 0.0
        foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $last/Y]] -filter "direction == input"] {
          set name [get_full_name $pin]
          if {[dict exists $times $name]} {
            set worst [expr {max($worst, [dict get $times $name] - $mean)}]
          }
        }
        set latest [expr {max($latest, $worst)}]
        if {$worst > $skew_limit} {
          lappend late $leaf
        }
      }
      puts [format "vt eco: round %d of the skew, mean clock arrival %.1f ps, latest delayed register %.1f ps after it, %d leaves over %s ps" \
        $round $mean $latest [llength $late] $skew_limit]
      set changed 0
      foreach leaf $late {
        foreach name [dict get $leaves $leaf] {
          set cell [get_cells $name]
          set master [get_property $cell ref_name]
          if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem]} {
            lappend swaps [list $name $master ${stem}SL]
            set db_inst [[ord::get_db_block] findInst $name]
            $db_inst setDoNotTouch 0
            replace_cell $cell [lindex [get_lib_cells */${stem}SL] 0]
            $db_inst setDoNotTouch 1
            incr changed
          }
        }
      }
      if {$changed == 0} {
        break
      }
    }
  }
  for {set round 0} {$round < 20} {incr round} {
    set ends [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 1000 -endpoint_path_count 1 \
                -sort_by_slack]
    if {[llength $ends] == 0} {
      break
    }
    set changed 0
    foreach path_end $ends {
      foreach name [path_cells $path_end] {
        set cell $::cell_of($name)
        set twin [twin_of $cell]
        if {$twin ne ""} {
          lappend swaps [list $name [get_property $cell ref_name] $twin]
          replace_cell $cell [lindex [get_lib_cells */$twin] 0]
          incr changed
        }
      }
    }
    puts [format "vt eco: round %d, %d paths under %s ps, %d cells swapped, worst setup now %.2f ps" $round \
      [llength $ends] $setup_margin $changed [worst_slack -max]]
    if {$changed == 0} {
      break
    }
  }
  set file [open $swaps_file w]
  foreach swap $swaps {
    puts $file [join $swap " "]
  }
  close $file
  puts "vt eco: [llength $swaps] swaps picked, worst setup [format %.2f [worst_slack -max]] ps at SS in func"
} elseif {$step eq "hold"} {
  set mode $::env(MODE)
  set swaps {}
  set file [open $swaps_file]
  foreach line [split [string trim [read $file]] "\n"] {
    if {$line ne ""} {
      lappend swaps $line
    }
  }
  close $file
  foreach swap $swaps {
    lassign $swap name from to
    set ::cell_of($name) [get_cells [string map {\[ \\[ \] \\] * \\* ? \\?} $name]]
    if {[llength $::cell_of($name)] != 1} {
      error "vt eco: no single cell $name"
    }
    set db_inst [[ord::get_db_block] findInst $name]
    set kept_touch [$db_inst isDoNotTouch]
    $db_inst setDoNotTouch 0
    replace_cell $::cell_of($name) [lindex [get_lib_cells */$to] 0]
    $db_inst setDoNotTouch $kept_touch
  }
  time_mode $mode $final/vt_eco.spef
  puts [format "vt eco: %s at FF with %d swaps, worst hold %.2f ps" $mode [llength $swaps] [worst_slack -min]]
  set undone {}
  set ends [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1]
  foreach path_end $ends {
    set cells [path_cells $path_end]
    foreach swap $swaps {
      lassign $swap name from to
      if {$name in $cells && $name ni $undone} {
        lappend undone $name
        set db_inst [[ord::get_db_block] findInst $name]
        set kept_touch [$db_inst isDoNotTouch]
        $db_inst setDoNotTouch 0
        replace_cell $::cell_of($name) [lindex [get_lib_cells */$from] 0]
        $db_inst setDoNotTouch $kept_touch
      }
    }
  }
  set kept [lmap swap $swaps {expr {[lindex $swap 0] in $undone ? [continue] : $swap}}]
  set file [open $swaps_file w]
  foreach swap $kept {
    puts $file $swap
  }
  close $file
  puts [format "vt eco: %s at FF, %d swaps taken back for hold under %s ps, %d kept, worst hold now %.2f ps" $mode \
    [llength $undone] $hold_margin [llength $kept] [worst_slack -min]]
} else {
  error "vt eco: unknown step $step"
}
