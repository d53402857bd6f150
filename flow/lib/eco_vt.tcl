# Hold ECO by threshold voltage, on the routed level

source flow/lib/flow.tcl
if {"SL" ni $vt} {
  lappend vt SL
}

# Extract the routed level in a session of its own
set spef $out/eco_vt_before.spef
exec >@stdout 2>@stderr env STAGE=eco2_route SPEF=$spef \
  openroad -exit -no_splash -threads $::env(THREADS) flow/lib/extract.tcl

# Open the routed level with that extraction
open_stage eco2_route {slow fast}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
read_constraints_on_tree

# Swap a cell on each short hold path to a slower threshold voltage
# A cell of another threshold voltage has the same layout but its implant, so
# the routes stay as they are and no route follows. R12 met setup and missed
# hold by 0.2 ps at FF on one scan path whose delay cells were already of the
# slowest voltage, so the register that launches it is slowed instead, where
# every path from it keeps setup slack. The margin is 6 ps, since hold inside
# a partition can read 4 to 6 ps worse in flat timing than in the partition
# alone, and T17's flat timing read a path into a slice 4.9 ps worse at FF
# than the slice's timing model did.
set hold_margin 6.0
set setup_needed 40.0
set slower {SL L L R}
set swapped 0
set tried {}
foreach path [find_timing_paths -path_delay min -group_path_count 50 -slack_max $hold_margin] {
  set endpoint [get_full_name [get_property $path endpoint]]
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
    if {$after < $setup_needed / 4} {
      replace_cell $cell $master
      puts [format "flow: eco_vt: %s left %s, setup would fall to %.1f ps" $name $master $after]
      continue
    }
    incr swapped
    puts [format "flow: eco_vt: %s %s to %s for %s, setup %.1f to %.1f ps" $name $master $target $endpoint $setup $after]
    break
  }
}
puts "flow: eco_vt: $swapped cells swapped, hold WNS [sta::format_time [sta::worst_slack_cmd min] 1] ps"
save_stage eco_vt
