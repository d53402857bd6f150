# Mutated slice placement

read_db $::env(ODB)
set block [ord::get_db_block]

# Turn a ray SRAM so that its pins face away from ray setup
foreach inst [$block getInsts] {
  if {[string match *ray_store* [$inst getName]] && [[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation [$box xMin] [$box yMin]
    puts "mutation: [$inst getName] turned R0"
    break
  }
}

# Move the ray valid pin to the north edge
set die [$block getDieArea]
place_pin -pin_name ray_in_valid -layer M5 -pin_size {0.024 0.192} -force_to_die_boundary \
  -location [list [ord::dbu_to_microns [expr {[$die xMax] / 2}]] [ord::dbu_to_microns [$die yMax]]]
puts "mutation: ray_in_valid moved to the north edge"

# Drop a cell beside the lower-node SRAM
set lower [$block findInst [lindex [lmap inst [$block getInsts] { expr {[string match *lower_cache* [$inst getName]] && [[$inst getMaster] isBlock] ? [$inst getName] : [continue]} }] 0]]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$lower getBBox]
    $inst setLocation [expr {[$box xMin] - 270}] [expr {[$box yMin] + 2700}]
    puts "mutation: [$inst getName] moved beside [$lower getName]"
    break
  }
}

write_db $::env(MUTATED)
