# Flat timing across both levels

set started [clock milliseconds]
set failures {}

# Read a setting from the environment
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Report progress and the seconds since the start
proc say {message} {
  puts "flat_timing: $message"
  flush stdout
}
proc seconds {} {
  expr {([clock milliseconds] - $::started) / 1000}
}

# Stop on an input that can't be read
proc need {path} {
  if {![file readable $path]} {
    error "unread file: $path"
  }
  return $path
}

# Record a failed check
proc fail {reason} {
  lappend ::failures $reason
  say "fail: $reason"
}

# Convert the timer's seconds to ps
proc ps {seconds} {
  sta::time_sta_ui $seconds
}

# List the pins on the flat net of a pin, leaf pins and top ports only
proc net_pins {pin} {
  set found {}
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_leaf] || [$other is_top_level_port]} {
      lappend found $other
    }
  }
  $pins finish
  return $found
}

# Give the latest or earliest arrival at a pin for one edge, in ps, or nothing
proc arrival {pin edge min_max} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge $min_max]
  if {$path eq "NULL"} {
    return ""
  }
  return [ps [$path arrival]]
}

# Give a pin's slack as a number, or nothing where the pin is not timed
proc slack {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return ""
  }
  return $value
}

# Keep the worse of two slacks, treating nothing as untimed
proc worst {old new} {
  if {$new eq "" || ($old ne "" && $new >= $old)} {
    return $old
  }
  return $new
}

# Format a time in ps, or a dash where there is none
proc format_ps {value} {
  if {$value eq ""} {
    return "-"
  }
  format %.1f $value
}

proc run {} {
  global failures design slice_places macro_liberty macro_masters sdc_func sdc_shift

  # Settings
  uplevel #0 {
    source flow/lib/asap7.tcl
    source flow/vtu/setup.tcl
  }
  set mode [setting MODE func]
  set corner [setting CORNER slow]
  set develop [expr {[setting DEVELOP 0] eq "1"}]
  set out [setting OUT $::env(BUILD)/flat]
  set top_netlist [setting TOP_NETLIST $::env(BUILD)/vtu/final.v]
  set slice_netlist [setting SLICE_NETLIST $::env(BUILD)/vtu_slice/final.v]
  set top_spef [setting TOP_SPEF [expr {$develop ? "" : "$::env(BUILD)/vtu/final.spef"}]]
  set slice_spef [setting SLICE_SPEF [expr {$develop ? "" : "$::env(BUILD)/vtu_slice/final.spef"}]]
  set unannotated_limit [setting UNANNOTATED_LIMIT 5]
  set library_corner [dict get {slow SS fast FF} $corner]
  if {$mode ni {func shift}} {
    error "MODE must be func or shift, not $mode"
  }
  set session "$mode $corner"
  set ::session $session
  file mkdir $out
  say "$session: $design with $slice_netlist in each slice, from $top_netlist"

  # Read the cell Liberty of the corner and the SRAMs' typical view
  # Only one corner is loaded, because with several a generated clock takes
  # its latency from the wrong corner, and clk_axi is generated on a gate.
  suppress_msg 1212
  set mended 0
  foreach file [concat [cell_liberty $library_corner {L R SL}] $macro_liberty] {
    need $file

    # Mend the clock gates' arcs from CLK to GCLK
    # The kit gives a gate held open (ENA or SE at 1) a fall-only arc under
    # that condition, and OpenSTA then drops the default arc with the rise,
    # so in shift every register behind a gate would go untimed. The
    # condition is taken off a run-time copy.
    if {[string match *_SEQ_* $file]} {
      set channel [open $file]
      set text [read $channel]
      close $channel
      incr mended [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
      file mkdir $out/liberty
      set file $out/liberty/[file tail $file]
      set channel [open $file w]
      puts -nonewline $channel $text
      close $channel
    }
    read_liberty $file
  }
  if {!$mended} {
    error "found no clock gate arc to mend in the kit's Liberty"
  }
  say "$session: mended $mended clock gate arcs"
  say "$session: read [llength [get_libs *]] libraries at $library_corner ([seconds] s)"

  # Link the top with the slice's netlist in each placement
  read_verilog [need $slice_netlist]
  read_verilog [need $top_netlist]
  link_design $design
  set cells [get_cells -hierarchical *]
  say "$session: linked $design, [llength $cells] instances ([seconds] s)"

  # Stop on an instance without a timing model
  # Tap, filler and decap cells have a layout only, so the reader leaves them
  # as black boxes.
  set missing {}
  foreach cell $cells {
    set master [get_name [$cell cell]]
    if {[$cell is_leaf] && [$cell liberty_cell] eq "NULL"
        && ![string match TAPCELL_* $master] && ![string match FILLER* $master] && ![string match DECAP* $master]} {
      dict incr missing $master
    }
  }
  dict for {master count} $missing {
    fail "$count instances of $master have no timing model"
  }

  # Find the slice placements
  set slices {}
  foreach place $slice_places {
    set name [lindex $place 0]
    set cell [get_cells -quiet $name]
    if {$cell eq "" || [get_property $cell ref_name] ne "vtu_slice" || [$cell is_leaf]} {
      error "$name is not a linked vtu_slice"
    }
    lappend slices $name
  }
  say "$session: slices [join $slices {, }]"

  # Read the wires of the top and of each slice placement
  if {$develop && $top_spef eq "" && $slice_spef eq ""} {
    say "$session: DEVELOP is set and no SPEF is named, so wires are not timed"
  } else {
    read_spef [need $top_spef]
    foreach slice $slices {
      read_spef -path $slice [need $slice_spef]
    }
    say "$session: read $top_spef, and $slice_spef for each slice ([seconds] s)"

    # Count the unannotated drivers that have loads
    # A driver without loads has no wire in the extraction and times nothing,
    # so it is listed apart.
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    set listed {}
    foreach line [split $text \n] {
      if {[string match " *" $line]} {
        lappend listed [string trim $line]
      }
    }
    set judged {}
    set unloaded 0
    foreach name $listed {
      set pin [get_pins -quiet $name]
      set port [get_ports -quiet $name]
      if {$pin eq "" && $port ne ""} {
        set pin [sta::get_port_pin $port]
      }
      set loads 0
      if {$pin ne ""} {
        foreach other [net_pins $pin] {
          incr loads [$other is_load]
        }
      }
      if {$pin ne "" && $loads == 0} {
        incr unloaded
      } else {
        lappend judged $name
      }
    }
    say "$session: [llength $judged] unannotated drivers with loads, $unloaded without"
    foreach name [lrange $judged 0 9] {
      say "$session:   unannotated $name"
    }
    if {[llength $judged] > $unannotated_limit} {
      fail "[llength $judged] unannotated drivers with loads, more than $unannotated_limit"
    }
  }

  # Read the top's constraints of the mode
  # After the tree the port budgets count from the registers' mean clock
  # arrival, which the constraints measure once the clocks are propagated.
  set ::clock_tree_built [expr {!$develop}]
  read_sdc [need [set sdc_$mode]]
  if {!$develop} {
    set_propagated_clock [all_clocks]
  }
  say "$session: read [set sdc_$mode], clocks [expr {$develop ? "ideal" : "propagated"}]"

  # Derate every SRAM by 10%, since their Liberty is a typical view only
  # The top's constraints name only its own 256x128 SRAMs.
  set sram_cells [get_lib_cells [lmap name $macro_masters { string cat */ $name }]]
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late 1.10 -cell_delay $sram_cells

  # Take the scan inputs of held scan flops out of the functional mode
  # The kit's SI arcs carry no condition on SE, so func timed scan_in through
  # the south-east slice's first flop and missed setup by 120.5 ps (T12 with
  # R7), although SE selects D in that mode. A flop's SI is left out only
  # where its own SE pin simulates to 0 under the mode's case analysis, which
  # proves the path false. Shift times every SI, and its hold checks stand at
  # any period. HELD_SCAN_ENABLE=free releases scan_en first, to show that
  # no flop is then left out.
  if {$mode eq "func"} {
    if {[setting HELD_SCAN_ENABLE] eq "free"} {
      unset_case_analysis [get_ports scan_en]
      say "$session: scan_en released"
    }
    set held {}
    set timed 0
    foreach pin [get_pins -hierarchical */SI] {
      set enable [get_pins -of_objects [$pin instance] -filter "lib_pin_name==SE"]
      if {[llength $enable] == 1 && [sta::pin_sim_logic_value $enable] eq "0"} {
        lappend held $pin
      } else {
        incr timed
      }
    }
    if {[llength $held]} {
      set_false_path -to $held
    }
    say "$session: [llength $held] scan inputs left out with SE at 0, $timed still timed"
  }

  # Tighten the core clock when asked, to show the check failing
  set period [setting PERIOD]
  if {$period ne ""} {
    create_clock -name clk -period $period -waveform [list 0 [expr {$period / 2.0}]] [get_ports clk]
    say "$session: clk redefined with a period of $period ps"
  }
  set read_time [seconds]

  # Time the whole unit
  set summary {}
  foreach {check side} {setup max hold min} {
    set worst_slack [ps [sta::worst_slack_cmd $side]]
    set total [ps [sta::total_negative_slack_cmd $side]]
    set failing [sta::endpoint_violation_count $side]
    set endpoints [sta::endpoint_count]
    dict set summary $check [list $worst_slack $total $failing $endpoints]
    say "$session: $check worst [format_ps $worst_slack] ps, TNS [format_ps $total] ps, $failing of $endpoints endpoints failing"
    if {$worst_slack < 0} {
      fail "$check slack [format_ps $worst_slack] ps, $failing of $endpoints endpoints failing"
    }
  }
  set timing_time [seconds]

  # Sort the endpoints by level
  set levels [dict create top {}]
  set untimed [dict create]
  foreach slice $slices {
    dict set levels $slice {}
  }
  foreach pin [sta::endpoints] {
    set name [get_full_name $pin]
    set level [lindex [split $name /] 0]
    if {![dict exists $levels $level]} {
      set level top
    }
    foreach {check property} {setup slack_max hold slack_min} {
      set value [slack $pin $property]
      if {$value eq ""} {
        dict incr untimed $level$check
        continue
      }
      set entry [expr {[dict exists $levels $level $check] ? [dict get $levels $level $check] : {"" 0}}]
      lassign $entry least failing
      dict set levels $level $check [list [worst $least $value] [expr {$failing + ($value < 0)}]]
    }
  }

  # Read the slice's budget of the mode from its own constraints
  set channel [open [need constraints/vtu_slice/$mode.sdc]]
  set slice_sdc [read $channel]
  close $channel
  if {![regexp {set_input_delay \{\*\}\$outside -max (\d+)} $slice_sdc -> budget_in]
      || ![regexp {set_output_delay \{\*\}\$outside -max (\d+)} $slice_sdc -> budget_out]
      || ![regexp {set_clock_uncertainty -setup (\d+)} $slice_sdc -> uncertainty]} {
    error "can't find the port budgets in constraints/vtu_slice/$mode.sdc"
  }
  set clock_period [get_property [get_clocks clk] period]

  # Measure the mean clock arrival at the registers of each level
  # The slice's budgets count from its own mean, as its constraints do. Ideal
  # clocks arrive at 0.
  set references [dict create top {0.0 0}]
  foreach slice $slices {
    dict set references $slice {0.0 0}
  }
  if {!$develop} {
    foreach pin [all_registers -clock_pins] {
      set name [get_full_name $pin]
      set slice [lindex [split $name /] 0]
      if {![dict exists $references $slice]} {
        set slice top
      }
      if {[get_property [$pin instance] ref_name] in $macro_masters} {
        continue
      }
      set early [arrival $pin rise min]
      set late [arrival $pin rise max]
      if {$early eq "" || $late eq ""} {
        continue
      }
      lassign [dict get $references $slice] sum count
      dict set references $slice [list [expr {$sum + ($early + $late) / 2.0}] [incr count]]
    }
  }
  set means [dict map {level totals} $references {
    lassign $totals sum count
    expr {$count ? $sum / $count : 0.0}
  }]

  # Measure what the top side takes of each slice port
  # An input is taken at the slice's first cells and an output at its driver,
  # so the net that crosses the boundary counts to the top. An output's
  # required time there is its arrival plus the slack at the top's loads.
  set boundary {}
  set paths_file $out/[join $session _].rpt
  set report [open $paths_file w]
  puts $report "Flat timing, $session\n"
  close $report
  foreach slice $slices {
    set reference [dict get $means $slice]
    set row [dict create]
    foreach direction {input output} {
      dict set row $direction [dict create setup "" hold "" top "" pin "" pins {}]
    }
    foreach pin [get_pins $slice/*] {
      set port [get_name [$pin port]]
      set direction [get_property $pin direction]
      if {$port eq "clk" || $direction ni {input output}} {
        continue
      }
      set inside {}
      set outside {}
      foreach other [net_pins $pin] {
        if {[string match $slice/* [get_full_name $other]]} {
          lappend inside $other
        } else {
          lappend outside $other
        }
      }
      set entry [dict get $row $direction]
      set timed 0
      if {$direction eq "input"} {
        foreach load $inside {
          if {![$load is_load]} {
            continue
          }
          dict set entry setup [worst [dict get $entry setup] [slack $load slack_max]]
          dict set entry hold [worst [dict get $entry hold] [slack $load slack_min]]
          foreach edge {rise fall} {
            set time [arrival $load $edge max]
            if {$time eq ""} {
              continue
            }
            set timed 1
            set taken [expr {$time - $reference}]
            if {[dict get $entry top] eq "" || $taken > [dict get $entry top]} {
              dict set entry top $taken
              dict set entry pin $port
            }
          }
        }
      } else {
        set driver ""
        foreach other $inside {
          if {[$other is_driver]} {
            set driver $other
          }
        }
        foreach load [expr {$driver eq "" ? {} : $outside}] {
          if {![$load is_load]} {
            continue
          }
          dict set entry setup [worst [dict get $entry setup] [slack $load slack_max]]
          dict set entry hold [worst [dict get $entry hold] [slack $load slack_min]]
          foreach edge {rise fall} {
            set load_slack [slack $load slack_max_$edge]
            set time [arrival $driver $edge max]
            if {$load_slack eq "" || $time eq ""} {
              continue
            }
            set timed 1
            set taken [expr {$clock_period + $reference - $uncertainty - ($time + $load_slack)}]
            if {[dict get $entry top] eq "" || $taken > [dict get $entry top]} {
              dict set entry top $taken
              dict set entry pin $port
            }
          }
        }
      }
      if {$timed} {
        dict lappend entry pins $pin
      }
      dict set row $direction $entry
    }
    dict set boundary $slice $row

    # Report the worst paths into and out of the slice
    foreach direction {input output} {
      set pins [dict get $row $direction pins]
      if {![llength $pins]} {
        continue
      }
      foreach side {max min} {
        set report [open $paths_file a]
        puts $report "$slice ${direction}s, [dict get {max setup min hold} $side]\n"
        close $report
        report_checks -through $pins -path_delay $side -format full_clock_expanded \
          -fields {slew cap fanout} -digits 1 >> $paths_file
      }
    }
    say "$session: timed the boundary of $slice ([seconds] s)"
  }

  # Add the unit's worst paths
  report_checks -path_delay max -group_path_count 5 -digits 1 >> $paths_file
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $paths_file

  # Write the summary tables
  set lines {}
  lappend lines "Flat timing, $session ($library_corner), [expr {$develop ? "DEVELOP" : "final"}] data"
  lappend lines "top $top_netlist, slice $slice_netlist"
  lappend lines "wires: [expr {$top_spef eq "" ? "none" : "$top_spef, $slice_spef"}]; clocks [expr {$develop ? "ideal" : "propagated"}]; clk period [format_ps $clock_period] ps"
  lappend lines ""
  lappend lines [format "%-7s %12s %12s %9s %10s" check "worst (ps)" "TNS (ps)" failing endpoints]
  dict for {check values} $summary {
    lassign $values worst_slack total failing endpoints
    lappend lines [format "%-7s %12s %12s %9d %10d" $check [format_ps $worst_slack] [format_ps $total] $failing $endpoints]
  }
  lappend lines ""
  lappend lines [format "%-12s %12s %8s %12s %8s %9s" "endpoints in" "setup (ps)" failing "hold (ps)" failing untimed]
  dict for {level checks} $levels {
    set setup [expr {[dict exists $checks setup] ? [dict get $checks setup] : {"" 0}}]
    set hold [expr {[dict exists $checks hold] ? [dict get $checks hold] : {"" 0}}]
    set count [expr {[dict exists $untimed ${level}setup] ? [dict get $untimed ${level}setup] : 0}]
    lappend lines [format "%-12s %12s %8d %12s %8d %9d" $level [format_ps [lindex $setup 0]] [lindex $setup 1] \
      [format_ps [lindex $hold 0]] [lindex $hold 1] $count]
  }
  lappend lines ""
  lappend lines "slice ports: flat slack of the paths through them, and what the top side takes of the slice's budget"
  lappend lines "(input $budget_in ps, output $budget_out ps, from the slice's mean clock arrival)"
  lappend lines [format "%-11s %-6s %9s %11s %11s %12s %9s  %s" slice ports pins "setup (ps)" "hold (ps)" "top side" margin "worst pin"]
  dict for {slice row} $boundary {
    foreach direction {input output} budget [list $budget_in $budget_out] {
      set entry [dict get $row $direction]
      set taken [dict get $entry top]
      set margin [expr {$taken eq "" ? "" : $budget - $taken}]
      lappend lines [format "%-11s %-6s %9d %11s %11s %12s %9s  %s" $slice ${direction}s [llength [dict get $entry pins]] \
        [format_ps [dict get $entry setup]] [format_ps [dict get $entry hold]] [format_ps $taken] [format_ps $margin] [dict get $entry pin]]
      if {$margin ne "" && $margin < 0} {
        say "$session: note: the top side takes [format_ps $taken] ps at $slice/[dict get $entry pin], over the slice's $budget ps"
      }
    }
  }
  lappend lines ""
  lappend lines "mean clock arrival at the registers (ps): [join [lmap {level mean} $means { string cat "$level " [format_ps $mean] }] {, }]"
  set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
  lappend lines ""
  lappend lines "flat_timing: $verdict $session"
  set summary_file $out/[join $session _].txt
  set channel [open $summary_file w]
  puts $channel [join $lines \n]
  close $channel
  puts [join [lrange $lines 0 end-2] \n]
  say "$session: wrote $summary_file and $paths_file"
  say "$session: took [seconds] s (reading $read_time s, timing [expr {$timing_time - $read_time}] s, reports [expr {[seconds] - $timing_time}] s)"
}

# Run, and fail on any error
set ::session ""
if {[catch run message]} {
  fail $message
}
say "[expr {[llength $failures] ? "FAIL" : "PASS"}] $::session"
exit [expr {[llength $failures] ? 1 : 0}]
