# Flow library

source flow/lib/asap7.tcl
set block $::env(BLOCK)
source flow/$block/setup.tcl
set out $::env(BUILD)/$block
if {![info exists hardened_blocks]} {
  set hardened_blocks {}
}
if {![info exists view_dirs]} {
  set view_dirs {}
}
set_thread_count $::env(THREADS)

# Stop on a constraint that matches nothing
# OpenSTA only warns when a get_* query finds no object, and a constraint on
# nothing would pass unseen, so that warning is raised as an error here.
if {[info commands ::sta::sta_warn_plain] eq ""} {
  rename ::sta::sta_warn ::sta::sta_warn_plain
  proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} {
      utl::error FLW 101 "constraint matches nothing: $message"
    }
    ::sta::sta_warn_plain $id $message
  }
}

# Read the kit's views for the slow corner, or for several
# A hardened block named in the level's hardened_blocks brings its own views,
# NAME_CORNER.lib and NAME.lef, written beside its database in views/ or in
# the folder that the level's view_dirs names.
proc view_dir {name} {
  if {[dict exists $::view_dirs $name]} {
    return [dict get $::view_dirs $name]
  }
  return $::env(BUILD)/$name/views
}

proc read_views {{corners {slow}}} {
  source $::platform_dir/liberty_suppressions.tcl
  set liberty_corner [dict create slow SS typical TT fast FF]
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set corner_args [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach file [concat [cell_liberty [dict get $liberty_corner $corner] $::vt] $::macro_liberty] {
      read_liberty {*}$corner_args $file
    }
    foreach name $::hardened_blocks {
      read_liberty {*}$corner_args [block_liberty $name $corner]
    }
  }
}

# Take a hardened block's budget model where the stage names a folder of them
# A stage that repairs timing may time a block by its port budgets rather
# than its real delays. The models cover the slow and fast corners only.
proc block_liberty {name corner} {
  if {[info exists ::env(BLOCK_BUDGETS)] && $corner in {slow fast}} {
    set file $::env(BLOCK_BUDGETS)/${name}_$corner.lib
    if {![file exists $file]} {
      utl::error FLW 104 "no budget model $file"
    }
    puts "flow: $name at $corner timed by its budget model $file"
    return $file
  }
  return [view_dir $name]/${name}_$corner.lib
}

# Open the output of an earlier stage, with its constraints and wire model
proc open_stage {stage {corners {slow}} {mode func}} {
  read_views $corners
  if {$stage eq "synth"} {
    read_lef $::tech_lef
    foreach lef [concat [cell_lef $::vt] $::macro_lef] {
      read_lef $lef
    }
    foreach name $::hardened_blocks {
      read_lef [view_dir $name]/$name.lef
    }
    read_verilog $::out/synth.v
    link_design $::design
  } else {
    read_db $::out/$stage.odb
  }
  read_sdc [set ::sdc_$mode]
  source $::platform_dir/setRC.tcl
}

# Read the mode's constraints again once the tree exists
# The port budgets count from the registers' mean clock arrival, which the
# constraints take when they are read, so they are read again after the tree
# is built and the wires are estimated or extracted.
proc read_constraints_on_tree {{mode func}} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  read_sdc [set ::sdc_$mode]
}

# Stop on an unconstrained endpoint, a missing clock or delay, or a loop
proc check_constraints {} {
  if {![check_setup -verbose]} {
    utl::error FLW 103 "the constraints leave paths untimed"
  }
  puts "flow: check_setup clean"
}

# Save a stage
proc save_stage {stage} {
  write_db $::out/$stage.odb
  puts "flow: wrote $::out/$stage.odb"
}

# Find macros by master and instance name, and insist on their count
proc find_macros {master pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  set found [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
  puts "flow: $master $pattern: [join [lmap inst $found { $inst getName }] {, }]"
  if {[llength $found] != $count} {
    utl::error FLW 102 "expected $count $master matching $pattern, found [llength $found]"
  }
  return $found
}

# Stop on a macro outside the core, off the site and row grid or overlapping another
proc check_macros {insts} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [ord::microns_to_dbu $::site_width]
  set row [ord::microns_to_dbu $::row_height]
  set faults {}
  foreach inst $insts {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site || ([$box yMin] - [$core yMin]) % $row} {
      lappend faults "$name is off the site and row grid"
    }
    foreach other $insts {
      set other_box [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  foreach fault $faults {
    puts "flow: illegal macro: $fault"
  }
  if {[llength $faults]} {
    utl::error FLW 104 "[llength $faults] macro faults"
  }
  puts "flow: [llength $insts] macros inside the core, on grid, apart"
}

# Count a macro's signal pins whose centres miss their layer's tracks
proc off_track_pins {inst} {
  set block [ord::get_db_block]
  set count 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set grid [$block findTrackGrid $layer]
    set box [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      set tracks [$grid getGridY]
    } else {
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      set tracks [$grid getGridX]
    }
    if {[lsearch -sorted -integer $tracks $centre] < 0} {
      incr count
    }
  }
  return $count
}

# Place a macro on the site and row grid, moving it row by row up or down until
# its pins land on their tracks
# The row height and the M4 pitch meet every 2.16 um, so at most eight rows
# are tried, and a mirrored copy lands on another row than an upright one.
proc place_on_track {inst x y orientation direction} {
  set x [expr {$::core_margin + floor(($x - $::core_margin) / $::site_width + 1e-6) * $::site_width}]
  set row [expr {($y - $::core_margin) / $::row_height}]
  set row [expr {$direction eq "up" ? ceil($row - 1e-6) : floor($row + 1e-6)}]
  set step [expr {$direction eq "up" ? 1 : -1}]
  for {set try 0} {$try < 8} {incr try} {
    set y [expr {$::core_margin + ($row + $step * $try) * $::row_height}]
    $inst setOrient $orientation
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    if {[off_track_pins $inst] == 0} {
      $inst setPlacementStatus FIRM
      puts [format "flow: %s %s at (%.3f, %.3f) um" [$inst getName] $orientation $x $y]
      return
    }
  }
  utl::error FLW 201 "no row puts the pins of [$inst getName] on their tracks"
}

# Place ports in order along one die edge on a horizontal layer
proc place_edge_pins {ports edge y_start pitch layer} {
  set die [[ord::get_db_block] getDieArea]
  set x [ord::dbu_to_microns [expr {$edge eq "east" ? [$die xMax] : [$die xMin]}]]
  set y $y_start
  foreach port $ports {
    place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size {0.192 0.024} -force_to_die_boundary
    set y [expr {$y + $pitch}]
  }
  return $y
}

# List a block's ports by name pattern, buses in bit order
proc ports_matching {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $args {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Report timing, area and the Vt share of a stage
proc report_stage {stage} {
  set report $::out/$stage.rpt
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $report
  report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
  report_tns >> $report
  report_wns >> $report
  report_design_area >> $report
  set counts [dict create L 0 R 0 SL 0]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> tag]} {
      dict incr counts $tag
      incr total
    }
  }
  set channel [open $report a]
  dict for {tag count} $counts {
    puts $channel [format "cells %-3s %7d %5.1f%%" $tag $count [expr {100.0 * $count / max($total, 1)}]]
  }
  close $channel
  puts "flow: $stage: WNS [sta::format_time [sta::worst_slack_cmd max] 1] ps, TNS [sta::format_time [sta::total_negative_slack_cmd max] 1] ps, SLVT [dict get $counts SL] of $total cells"
}

# Fill the rows and join the new cells to the supplies
# A filler takes the threshold implant of its neighbours, so each Vt in use
# needs its own.
proc fill_rows {flavors} {
  set fillers {}
  foreach flavor $flavors {
    lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
  }
  filler_placement $fillers
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  check_placement
}

# Keep hold buffers off the nets of the ports that drive a load enable
# without a register, during hold repair only
# Hold repair put an HB4xp67 (137 ps at SS) on the net of fetch_req_ready's
# input buffer, which feeds the request address's enable as well as the one
# register that missed hold (fetch_sent, clocked 41 ps after the mean at FF),
# and the address then missed setup by 131 ps (run T8). With the shared net
# held, a buffer can go only on the late register's own branch. Setup repair
# stops on a held net (ODB-0373), so the hold is taken off again afterwards.
# The level's setup lists the ports in enable_ports.
proc hold_off_enable_ports {state} {
  if {![info exists ::enable_ports]} {
    return
  }
  foreach port $::enable_ports {
    set buffers [get_cells -of_objects [get_pins -of_objects [get_nets $port] -filter "direction==input"]]
    foreach net [get_nets -of_objects [get_pins -of_objects $buffers -filter "direction==output"]] {
      if {$state} {
        set_dont_touch $net
        puts "flow: no buffer on [get_full_name $net], after $port"
      } else {
        unset_dont_touch $net
      }
    }
  }
}
