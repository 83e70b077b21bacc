# Latency of the four group trees at each corner

# Collect the register and SRAM clock pins below a net, through the tree's buffers
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]] && [$iterm getMTerm] eq [$master findMTerm CLK]
        && ![string match u_clock_ctrl.* [$inst getName]]} {
      lappend sinks {*}[tree_sinks [[$inst findITerm GCLK] getNet]]
    } elseif {[$master isBlock] || [$master isSequential]} {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    } elseif {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend sinks {*}[tree_sinks [$out getNet]]
        }
      }
    }
  }
  return $sinks
}

# Find the root gates and their sinks
set group_sinks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^u_clock_ctrl\.u_gate(\d)\.u_icg$} [$inst getName] -> group]} {
    dict set group_sinks $group [tree_sinks [[$inst findITerm GCLK] getNet]]
  }
}

# Read a pin's rising clk arrival, midway between early and late as for the port budgets
proc clock_arrival {scene pin} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "clock report: no rising clk arrival at [get_full_name $pin] in $scene"
  }
  return [expr {($early + $late) / 2}]
}

# Report each group's spread and mean, and the SRAMs against their group's mean
set report [open $reports/group_latency.rpt w]
foreach scene {func_slow func_fast} {
  set means {}
  foreach group [lsort [dict keys $group_sinks]] {
    set times {}
    set macros {}
    foreach name [dict get $group_sinks $group] {
      set time [clock_arrival $scene [get_pins $name]]
      if {[string match *u_macro/* $name]} {
        lappend macros [format "%s %.1f" $name $time]
      } else {
        lappend times $time
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend means $mean
    set line [format "%s group %d: %d registers, latency %.1f to %.1f ps, mean %.1f ps" $scene $group [llength $times] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]
    puts $line
    puts $report $line
    foreach macro $macros {
      puts $report "  $macro"
    }
  }
  set line [format "%s: group means lie %.1f ps apart" $scene \
    [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]]
  puts $line
  puts $report $line
}
close $report
