# Scan flops

# Replace every plain flop by its scan twin, reset synchronizers aside
# Each scan flop takes SE from the scan_en port and, until the chains are
# stitched by placement, SI from its own QN, which adds the load that a chain
# will and no cell.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set database [ord::get_db]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
      continue
    }
    set name [$inst getName]
    if {[string match *u_reset_sync* $name] || [string match *reset_sync* $name]} {
      lappend kept $name
      continue
    }

    # Create the scan flop beside the old one and move the nets over
    set scan [odb::dbInst_create $block [$database findMaster SDFHx${drive}_ASAP7_75t_$vt] ${name}_scan]
    foreach pin {D CLK QN} {
      [$scan findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block ${name}_qn]
      [$scan findITerm QN] connect $output
    }
    [$scan findITerm SE] connect $scan_enable
    [$scan findITerm SI] connect $output
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
  }
  puts "scan: $swapped flops swapped to scan flops, [llength $kept] kept plain"
  foreach name $kept {
    puts "scan: kept $name"
  }
}
