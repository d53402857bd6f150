# Floorplan and scan check

source flow/lib/asap7.tcl
source flow/lib/scan.tcl
set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
puts "check_floorplan: $block_name from $::env(ODB)"

set failures 0
proc verdict {name ok detail} {
  puts "check_floorplan: [expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  if {!$ok} {
    incr ::failures
  }
}
proc microns {value} {
  ord::dbu_to_microns $value
}

# Sort the instances, leaving out row fill
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# Check a partition's utilization against the start
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
foreach inst [concat $cells $macros] {
  set master [$inst getMaster]
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {$used / $core_area}]
if {[info exists target_utilization]} {
  set low [expr {$target_utilization - 0.04}]
  set high [expr {$target_utilization + 0.10}]
  verdict utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.1f%% of the core, allowed %.0f%% to %.0f%% from the %.0f%% start" \
      [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}] [expr {100 * $target_utilization}]]
}

# Name the side of a macro that its signal pins face
proc pin_side {inst} {
  set box [$inst getBBox]
  set pin_x 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    incr pins
  }
  expr {$pin_x / max($pins, 1) < ([$box xMin] + [$box xMax]) / 2.0 ? "west" : "east"}
}

# Check the top's slices: orientation, pin edge toward the spine, channel and corridor
if {[info exists slice_places]} {
  foreach place $slice_places {
    lassign $place name orient side quadrant
    set slice [$block findInst $name]
    if {$slice eq "NULL"} {
      verdict "slice $name" 0 "not found"
      continue
    }
    set facing [dict get {west east east west} $side]
    dict set slice_boxes $side $quadrant [$slice getBBox]
    verdict "slice $name" [expr {[$slice getOrient] eq $orient && [pin_side $slice] eq $facing}] \
      "[$slice getOrient], pins face [pin_side $slice], designed $orient facing $facing"
  }

  # Measure the corridor, the channel and the spine between the slices
  if {[info exists slice_boxes] && [dict size $slice_boxes] == 2
      && [dict size [dict get $slice_boxes west]] == 2 && [dict size [dict get $slice_boxes east]] == 2} {
    set gap [dict create]
    foreach side {west east} {
      set north [dict get $slice_boxes $side north]
      set south [dict get $slice_boxes $side south]
      dict set gap $side [microns [expr {[$north yMin] - [$south yMax]}]]
    }
    verdict corridor [expr {[dict get $gap west] >= $corridor_height}] \
      "[format %.2f [dict get $gap west]] um between the western slices, at least $corridor_height"
    verdict channel [expr {[dict get $gap east] <= $channel_height}] \
      "[format %.2f [dict get $gap east]] um between the eastern slices, at most $channel_height"
    set spines {}
    foreach quadrant {north south} {
      set west_box [dict get $slice_boxes west $quadrant]
      set east_box [dict get $slice_boxes east $quadrant]
      lappend spines [microns [expr {[$east_box xMin] - [$west_box xMax]}]]
    }
    verdict spine [expr {[tcl::mathfunc::min {*}$spines] >= $spine_width}] \
      [format "%.2f um between the northern slices, %.2f um between the southern ones, at least %.1f" {*}$spines $spine_width]

    # Count the ray and hit pins outside the corridor's mouth
    set mouth_low [[dict get $slice_boxes west south] yMax]
    set mouth_high [[dict get $slice_boxes west north] yMin]
    set corridor_pins 0
    set outside {}
    foreach bterm [$block getBTerms] {
      if {![string match ray_* [$bterm getName]] && ![string match hit_* [$bterm getName]]} {
        continue
      }
      incr corridor_pins
      foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        if {[$box yMin] < $mouth_low || [$box yMax] > $mouth_high} {
          lappend outside [$bterm getName]
        }
      }
    }
    verdict "corridor pins" [expr {$corridor_pins > 0 && [llength $outside] == 0}] \
      "[llength $outside] of $corridor_pins ray and hit pins outside the corridor [lrange $outside 0 4]"
  } else {
    verdict corridor 0 "the four slices are not all placed, so the corridor, channel and spine are unmeasured"
  }

  # Check the die is twice as wide as tall
  set die [$block getDieArea]
  set ratio [expr {double([$die dx]) / [$die dy]}]
  verdict outline [expr {abs($ratio - 2.0) <= 0.01}] \
    [format "%.2f x %.2f um, %.3f:1, designed 2:1" [microns [$die dx]] [microns [$die dy]] $ratio]

  # Check the upper-node SRAMs face out from the spine's centre
  set die_centre [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2.0}]
  foreach inst $macros {
    if {![string match *upper_cache* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set facing [expr {([$box xMin] + [$box xMax]) / 2.0 < $die_centre ? "west" : "east"}]
    verdict "orientation [$inst getName]" [expr {[pin_side $inst] eq $facing}] "[$inst getOrient], pins face [pin_side $inst], designed $facing"
  }
}

# Check a partition's SRAM columns: count, and the side their pins face
set expected 0
if {![info exists sram_columns]} {
  set sram_columns {}
}
foreach column $sram_columns {
  lassign $column pattern master count facing
  incr expected $count
  set found 0
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne $master || ![string match $pattern [$inst getName]]} {
      continue
    }
    incr found
    set side [pin_side $inst]
    verdict "orientation [$inst getName]" [expr {$side eq $facing}] "[$inst getOrient], pins face $side, designed $facing"
  }
  verdict "sram column $pattern" [expr {$found == $count}] "$found of $count $master"
}
if {[llength $sram_columns]} {
  verdict "macro count" [expr {[llength $macros] == $expected}] "[llength $macros] macros, $expected designed"
}

# Check the macros are legal: in the core, on the site and row grid, apart
set site [ord::microns_to_dbu $site_width]
set row [ord::microns_to_dbu $row_height]
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set on_grid [expr {([$box xMin] - [$core xMin]) % $site == 0 && ([$box yMin] - [$core yMin]) % $row == 0}]
  set apart 1
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      set apart 0
    }
  }
  verdict "legal [$inst getName]" [expr {$inside && $on_grid && $apart}] "inside $inside, on grid $on_grid, apart $apart"
}

# Check the keep-out around each macro
set halo [ord::microns_to_dbu $macro_halo]
set intruders {}
foreach inst $macros {
  set box [$inst getBBox]
  set x_min [expr {[$box xMin] - $halo}]
  set y_min [expr {[$box yMin] - $halo}]
  set x_max [expr {[$box xMax] + $halo}]
  set y_max [expr {[$box yMax] + $halo}]
  foreach cell $cells {
    if {![$cell isPlaced]} {
      continue
    }
    set cell_box [$cell getBBox]
    if {[$cell_box xMin] < $x_max && $x_min < [$cell_box xMax] && [$cell_box yMin] < $y_max && $y_min < [$cell_box yMax]} {
      lappend intruders "[$cell getName] by [$inst getName]"
    }
  }
}
verdict keep-out [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells within $macro_halo um of a macro [lrange $intruders 0 4]"

# Check every signal pin is on its interface's edge and every supply pin on the top layer
# A partition has every pin on its spine-facing edge. The top has ray and hit
# on the west, node fetch on the south and the rest on the north edge.
set die [$block getDieArea]
if {[info exists pin_edge]} {
  set pin_edges [list * $pin_edge]
} else {
  set pin_edges {ray_* west hit_* west fetch_* south * north}
}
set strays {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach {pattern edge} $pin_edges {
    if {[string match $pattern $name]} {
      break
    }
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set on_edge [dict get [list east [expr {[$box xMax] == [$die xMax]}] west [expr {[$box xMin] == [$die xMin]}] \
        north [expr {[$box yMax] == [$die yMax]}] south [expr {[$box yMin] == [$die yMin]}]] $edge]
      if {[$bterm getSigType] in {POWER GROUND}} {
        dict set supply_layers $layer 1
      } elseif {!$on_edge} {
        lappend strays "$name off $edge"
      }
    }
  }
}
verdict "pin side" [expr {[llength $strays] == 0}] "[llength $strays] signal pins off their edge [lrange $strays 0 4]"
if {![info exists supply_pin_layer]} {
  set supply_pin_layer $max_layer
}
verdict "supply pins" [expr {[dict keys $supply_layers] eq $supply_pin_layer}] "on [dict keys $supply_layers], designed $supply_pin_layer"

# Check the routing layers
set top_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
verdict "routing layers" [expr {$top_layer eq $max_layer}] "signals up to $top_layer, designed $max_layer"
set max_level [[$tech findLayer $max_layer] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $max_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
verdict "pin layers" [expr {[llength $high_pins] == 0}] "[llength $high_pins] signal pins above $max_layer"

# Check every flop is a scan flop, reset synchronizers aside
# The synchronizers are found by their connections to the asynchronous reset
# ports, because synthesis renames their second stage.
set synchronizers [synchronizer_flops]
set scan_flops {}
set plain {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend scan_flops $inst
  } elseif {[regexp {^(DFF|SDF)} $master] && $inst ni $synchronizers} {
    lappend plain [$inst getName]
  }
}
verdict "scan flops" [expr {[llength $scan_flops] > 0 && [llength $plain] == 0}] \
  "[llength $scan_flops] scan flops, [llength $synchronizers] synchronizer flops, [llength $plain] other plain [lrange $plain 0 4]"

# Find the one driver of a net, an output pin or an input port
proc net_driver {net} {
  global driver_cache
  if {![info exists driver_cache($net)]} {
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [list pin $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend drivers [list port $bterm]
      }
    }
    set driver_cache($net) [expr {[llength $drivers] == 1 ? [lindex $drivers 0] : [list none {}]}]
  }
  return $driver_cache($net)
}

# Trace a net back through single-input buffers and inverters to its source
# The result is the source's kind (pin, port or none), the pin or port, and
# the number of inverters passed.
proc scan_source {net} {
  set inversions 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    lassign [net_driver $net] kind object
    if {$kind ne "pin"} {
      return [list $kind $object $inversions]
    }
    set inst [$object getInst]
    set master [[$inst getMaster] getName]
    set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {![regexp {^(BUF|INV|HB)} $master] || [llength $inputs] != 1} {
      return [list pin $object $inversions]
    }
    if {[string match INV* $master]} {
      incr inversions
    }
    set net [[lindex $inputs 0] getNet]
  }
  return [list none {} $inversions]
}

# Name a source for the report
proc source_name {kind object} {
  switch $kind {
    port {
      return "port [$object getName]"
    }
    pin {
      return "[[$object getInst] getName]/[[$object getMTerm] getName]"
    }
    default {
      return "no single driver"
    }
  }
}

# Link each scan flop to the flop or port that feeds its scan input
# A source is a scan_in port or a flop's QN; anything else cuts the flop off.
set successors [dict create]
set predecessors [dict create]
foreach inst $scan_flops {
  lassign [scan_source [[$inst findITerm SI] getNet]] kind object
  set source {}
  if {$kind eq "port" && [string match {scan_in\[*\]} [$object getName]]} {
    set source [$object getName]
  } elseif {$kind eq "pin" && [[$object getMTerm] getName] eq "QN"
      && [regexp {^(DFF|SDF)} [[[$object getInst] getMaster] getName]]} {
    set source [$object getInst]
  }
  dict set predecessors $inst [list $source [source_name $kind $object]]
  if {$source ne {}} {
    dict lappend successors $source $inst
  }
}

# Name a flop or a scan_in port for the report
proc node_name {node} {
  expr {[string match scan_in* $node] ? $node : [$node getName]}
}

# Walk each chain from its scan_in port to its scan_out port
set on_chain [dict create]
set chain_ends [dict create]
set lengths {}
set complete 0
foreach chain $scan_chains {
  set input "scan_in\[$chain\]"
  set output [$block findBTerm "scan_out\[$chain\]"]
  if {[$block findBTerm $input] eq "NULL" || $output eq "NULL"} {
    verdict "chain $chain" 0 "the level has no $input or scan_out\[$chain\] port"
    continue
  }
  set node $input
  set members {}
  set fault {}
  while {[dict exists $successors $node]} {
    set next [dict get $successors $node]
    if {[llength $next] > 1} {
      set fault "forks after [node_name $node] into [join [lmap inst [lrange $next 0 2] { $inst getName }] {, }]"
      break
    }
    set node [lindex $next 0]
    if {[dict exists $on_chain $node]} {
      set fault "runs into chain [dict get $on_chain $node] at [$node getName]"
      break
    }
    dict set on_chain $node $chain
    lappend members $node
  }

  # Check the last flop drives the scan_out port
  lassign [scan_source [$output getNet]] kind object
  set last [expr {$kind eq "pin" ? [$object getInst] : {}}]
  dict set chain_ends $last 1
  if {$fault eq {} && $last ne {} && $last in $synchronizers} {
    set fault "ends on the reset synchronizer flop [$last getName]"
  } elseif {$fault eq {} && [llength $members] == 0} {
    set fault "holds no scan flop, scan_out\[$chain\] from [source_name $kind $object]"
  } elseif {$fault eq {} && ($last ne [lindex $members end] || [[$object getMTerm] getName] ne "QN")} {
    set fault "stops after [llength $members] flops at [[lindex $members end] getName], but scan_out\[$chain\] is driven from [source_name $kind $object]"
  }
  set held [lmap inst $members { expr {$inst in $synchronizers ? [$inst getName] : [continue]} }]
  if {$fault eq {} && [llength $held]} {
    set fault "holds the reset synchronizer flop [lindex $held 0]"
  }
  if {$fault eq {}} {
    incr complete
    lappend lengths [llength $members]
    verdict "chain $chain" 1 "[llength $members] flops from $input to scan_out\[$chain\]"
  } else {
    verdict "chain $chain" 0 $fault
  }
}

# Check the chains not stitched here pass straight to the slices' pins
# The top's scan ports list its own chains first, then each slice's in the
# order north-west, south-west, north-east, south-east.
set slice_pins 0
if {[info exists slice_places]} {
  set detours {}
  set bit [llength $scan_chains]
  foreach name {u_slice_nw u_slice_sw u_slice_ne u_slice_se} {
    set slice [$block findInst $name]
    if {$slice eq "NULL"} {
      lappend detours "$name missing"
      continue
    }
    for {set pin 0} {[$slice findITerm "scan_in\[$pin\]"] ne "NULL"} {incr pin} {
      incr slice_pins
      lassign [scan_source [[$slice findITerm "scan_in\[$pin\]"] getNet]] kind object
      if {$kind ne "port" || [$object getName] ne "scan_in\[$bit\]"} {
        lappend detours "$name/scan_in\[$pin\] from [source_name $kind $object]"
      }
      set output [$block findBTerm "scan_out\[$bit\]"]
      lassign [expr {$output eq "NULL" ? {none {}} : [scan_source [$output getNet]]}] kind object
      if {$kind ne "pin" || [$object getInst] ne $slice || [[$object getMTerm] getName] ne "scan_out\[$pin\]"} {
        lappend detours "scan_out\[$bit\] from [source_name $kind $object]"
      }
      incr bit
    }
  }
  verdict "slice chains" [expr {$slice_pins > 0 && [llength $detours] == 0}] \
    "$slice_pins slice chains, [llength $detours] not straight from port to pin [lrange $detours 0 4]"
}

# Count the chains against the ports
set ports 0
while {[$block findBTerm "scan_in\[$ports\]"] ne "NULL"} {
  incr ports
}
verdict "chain count" [expr {$complete == [llength $scan_chains] && $ports == [llength $scan_chains] + $slice_pins}] \
  "$complete of [llength $scan_chains] chains complete, $slice_pins through the slices, $ports scan_in ports"

# Check the chains are balanced
if {[llength $lengths]} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  set allowed [expr {max(3, int(ceil(0.01 * $longest)))}]
  verdict "chain balance" [expr {$longest - $shortest <= $allowed}] \
    "complete chains of $shortest to $longest flops, at most $allowed apart"
} else {
  verdict "chain balance" 0 "no complete chain to compare"
}

# Check every scan flop is on a chain, and name the loops among the rest
set stray [lmap inst $scan_flops { expr {[dict exists $on_chain $inst] ? [continue] : $inst} }]
set looped [dict create]
set seen [dict create]
foreach inst $stray {
  set path {}
  set node $inst
  while {$node ne {} && ![string match scan_in* $node] && ![dict exists $seen $node] && ![dict exists $on_chain $node]} {
    dict set seen $node 1
    lappend path $node
    set node [lindex [dict get $predecessors $node] 0]
  }
  set start [lsearch -exact $path $node]
  if {$start >= 0} {
    foreach member [lrange $path $start end] {
      dict set looped $member 1
    }
  }
}
set examples [lrange [concat [dict keys $looped] $stray] 0 2]
set examples [lmap inst $examples { string cat [$inst getName] " (SI from " [lindex [dict get $predecessors $inst] 1] ")" }]
verdict "chain membership" [expr {[llength $stray] == 0}] \
  "[dict size $on_chain] of [llength $scan_flops] scan flops on a chain, [llength $stray] on none, [dict size $looped] of them in loops [join $examples {, }]"

# Check no reset synchronizer flop is on, feeds or ends a chain
set linked [lmap inst $synchronizers {
  expr {[dict exists $successors $inst] || [dict exists $on_chain $inst] || [dict exists $chain_ends $inst] ? [$inst getName] : [continue]}
}]
verdict "chain synchronizers" [expr {[llength $linked] == 0}] \
  "[llength $linked] of [llength $synchronizers] reset synchronizer flops on a chain [lrange $linked 0 4]"

# Check the scan enable of every scan flop and slice comes from scan_en
set enables [lmap inst $scan_flops { $inst findITerm SE }]
if {[info exists slice_places]} {
  foreach place $slice_places {
    set slice [$block findInst [lindex $place 0]]
    if {$slice ne "NULL"} {
      lappend enables [$slice findITerm scan_en]
    }
  }
}
set wrong {}
foreach iterm $enables {
  lassign [scan_source [$iterm getNet]] kind object inversions
  if {$kind ne "port" || [$object getName] ne "scan_en" || $inversions % 2} {
    lappend wrong "[[$iterm getInst] getName] from [source_name $kind $object]"
  }
}
verdict "scan enable" [expr {[llength $enables] > 0 && [llength $wrong] == 0}] \
  "[expr {[llength $enables] - [llength $wrong]}] of [llength $enables] scan enable pins driven from scan_en [lrange $wrong 0 2]"

# Report the verdict
if {$failures} {
  puts "check_floorplan: FAIL, $failures checks failed"
  exit 1
}
puts "check_floorplan: PASS"
