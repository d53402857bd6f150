# Slice timing, functional mode

# Clock
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test controls
# Hold scan shift and test mode off, since this mode times the function.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10%, since their Liberty is a typical view only
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Boundary budgets
# A path across the boundary is registered at both ends and has 930 ps for
# logic and wire. The top takes 600 ps of it in the spine and the slice 330 ps
# between pin and register, so an input arrives after 95 ps of clock-to-output
# and 600 ps, and an output must arrive 600 ps and 36 ps of setup early.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay {*}$outside -max 695 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 636 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
