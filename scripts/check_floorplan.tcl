# Floorplan and scan check

source flow/lib/asap7.tcl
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

# Sort the instances
set macros {}
set cells {}
foreach inst [$block getInsts] {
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
  if {[info exists slice_boxes] && [dict size $slice_boxes] == 2} {
    set gap [dict create]
    foreach side {west east} {
      set north [dict get $slice_boxes $side north]
      set south [dict get $slice_boxes $side south]
      dict set gap $side [microns [expr {[$north yMin] - [$south yMax]}]]
    }
    verdict corridor [expr {[dict get $gap west] >= $corridor_height - 0.5}] \
      "[format %.2f [dict get $gap west]] um between the western slices, designed $corridor_height"
    verdict channel [expr {[dict get $gap east] <= $channel_height}] \
      "[format %.2f [dict get $gap east]] um between the eastern slices, at most $channel_height"
  }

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
set plain {}
set scan 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan
  } elseif {[string match DFF* $master] && ![string match *reset_sync* [$inst getName]]} {
    lappend plain [$inst getName]
  }
}
verdict "scan flops" [expr {[llength $plain] == 0}] "$scan scan flops, [llength $plain] plain [lrange $plain 0 4]"

# Report the verdict
if {$failures} {
  puts "check_floorplan: FAIL, $failures checks failed"
  exit 1
}
puts "check_floorplan: PASS"
