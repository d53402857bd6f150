# Timing ECO by threshold voltage, on the routed level

source flow/lib/flow.tcl
source flow/lib/eco_measured.tcl
if {"SL" ni $vt} {
  lappend vt SL
}

# Extract the routed level in a session of its own
set spef $out/eco_vt_before.spef
exec >@stdout 2>@stderr env STAGE=eco3_route SPEF=$spef \
  openroad -exit -no_splash -threads $::env(THREADS) flow/lib/extract.tcl

# Open the routed level with that extraction
open_stage eco3_route {slow fast}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
read_constraints_on_tree

# Speed up the cells of each failing setup path by a faster threshold voltage
# The second round's repeaters on extracted nets read no wire delay at their
# inputs, so T16 routed to -54.4 ps where it estimated +9.1 ps, on node
# fetch's read pointer to the fill copies through three fan-out buffers and
# two such repeaters, all RVT. A faster cell keeps its layout and the routes,
# so each cell of such a path goes one voltage faster while the paths through
# it keep hold slack at FF, until the endpoint meets setup.
set setup_margin 2.0
set hold_needed 15.0
set faster {R L L SL}
set sped 0
set endpoints {}
foreach path [find_timing_paths -path_delay max -group_path_count 200 -slack_max $setup_margin] {
  if {![get_property [get_property $path endpoint] is_port]} {
    lappend endpoints [get_full_name [get_property $path endpoint]]
  }
}
foreach endpoint $endpoints {
  set path [lindex [find_timing_paths -path_delay max -to $endpoint -group_path_count 1] 0]
  if {$path eq "" || [get_property $path slack] >= $setup_margin} {
    continue
  }
  set before [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set data 0
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_full_name $pin] eq $start} {
      set data 1
    }
    if {$data && [get_property $pin direction] eq "output"} {
      lappend cells [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin]
    }
  }
  foreach {name output} $cells {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> base flavor] || $flavor eq "SL"} {
      continue
    }
    if {[get_property [get_pins $output] slack_min] < $hold_needed} {
      continue
    }
    replace_cell $cell $base[dict get $faster $flavor]
    if {[get_property [get_pins $output] slack_min] < $hold_needed / 3} {
      replace_cell $cell $master
      continue
    }
    incr sped
    set now [eco_pin_slack [get_pins $endpoint] max slow]
    if {$now >= $setup_margin} {
      break
    }
  }
  puts [format "flow: eco_vt: %s setup %.1f to %.1f ps" $endpoint $before [eco_pin_slack [get_pins $endpoint] max slow]]
}
puts "flow: eco_vt: $sped cells sped up, setup WNS [sta::format_time [sta::worst_slack_cmd max] 1] ps"

# Swap the cells of each short hold path to a slower threshold voltage
# A cell of another threshold voltage has the same layout but its implant, so
# the routes stay as they are and no route follows. R12 met setup and missed
# hold by 0.2 ps at FF on one scan path whose delay cells were already of the
# slowest voltage, so the register that launches it is slowed too, where
# every path from it keeps setup slack. Each cell of a path is tried in turn
# until the endpoint meets the level's margin. The slice keeps 6 ps, since
# hold inside a partition can read 4 to 6 ps worse in flat timing than in the
# partition alone, and T17's flat timing read a path into a slice 4.9 ps
# worse at FF than the slice's timing model did. The top keeps 2 ps where a
# cell has 12 ps of setup slack: node fetch's response registers missed hold
# by up to 3.0 ps at FF with 15 to 21 ps of setup behind their delay cells
# (T16).
set hold_margin [dict get {vtu_slice 6.0 vtu 2.0} $block]
set setup_needed [dict get {vtu_slice 40.0 vtu 12.0} $block]
set slower {SL L L R}
set swapped 0
set tried {}
# Name the endpoints first and find each path again after a swap
# A swap times the level again and leaves the paths found before it stale, and
# a stage that used them stopped in the timer on the next path after its
# first swap, in T16 and in R14.
set endpoints {}
foreach path [find_timing_paths -path_delay min -group_path_count 200 -slack_max $hold_margin] {
  lappend endpoints [get_full_name [get_property $path endpoint]]
}
foreach endpoint $endpoints {
  set path [lindex [find_timing_paths -path_delay min -to $endpoint -group_path_count 1] 0]
  if {$path eq "" || [get_property $path slack] >= $hold_margin} {
    continue
  }
  set start [get_full_name [get_property $path startpoint]]
  set data 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_full_name $pin] eq $start} {
      set data 1
    }
    if {!$data || [get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {$name in $tried} {
      continue
    }
    set master [get_property $cell ref_name]
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> base flavor] || $flavor eq "R"} {
      continue
    }
    set target $base[dict get $slower $flavor]
    set setup [get_property $pin slack_max]
    if {$setup < $setup_needed} {
      continue
    }
    lappend tried $name
    replace_cell $cell $target
    set after [get_property $pin slack_max]
    if {$after < $setup_needed / 3} {
      replace_cell $cell $master
      puts [format "flow: eco_vt: %s left %s, setup would fall to %.1f ps" $name $master $after]
      continue
    }
    incr swapped
    set hold [get_property [lindex [find_timing_paths -path_delay min -to $endpoint -group_path_count 1] 0] slack]
    puts [format "flow: eco_vt: %s %s to %s for %s, setup %.1f to %.1f ps, hold now %.1f ps" $name $master $target $endpoint $setup $after $hold]
    if {$hold >= $hold_margin} {
      break
    }
  }
}
puts "flow: eco_vt: $swapped cells swapped, hold WNS [sta::format_time [sta::worst_slack_cmd min] 1] ps"
save_stage eco_vt
