# Slice power grid

source flow/lib/flow.tcl
open_stage floorplan

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Lay M1 and M2 rails under the rows and M5 and M6 straps above them
# The M6 straps are the supply pins that the top reaches from M7.
define_pdn_grid -name core -voltage_domains Core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join the SRAMs' M4 supply pins to the M5 straps that cross them
# The grid's halo stops half a row short of the placement halo above and
# below. A halo edge that lands on a rail drops that rail's M2-to-M5 vias:
# the rail along the foot of the north SRAMs' halo had none for 67 um and
# the slice's VSS dropped 4.92% there (run R3).
set rail_clearance [expr {$macro_halo - $row_height / 2}]
define_pdn_grid -name sram -voltage_domains Core -macro -cells $macro_masters \
  -halo [list $macro_halo $rail_clearance $macro_halo $rail_clearance]
add_pdn_connect -grid sram -layers {M4 M5}

# Build the grid
pdngen

# Insist that each supply reaches every pin
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $out/pdn_$net.rpt
}

save_stage pdn
