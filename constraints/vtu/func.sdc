# Top timing, functional mode

# Core clock
set period 1176
create_clock -name clk -period $period [get_ports clk]

# AXI4-Lite clock
# The divider's clock gate passes one core pulse in every two cycles, so
# clk_axi is generated on the gate's output with the gate's own waveform: high
# for the first half of every second core cycle.
create_generated_clock -name clk_axi -source [get_ports clk] -edges {1 2 5} \
  [get_pins u_clock_divider.u_gate.u_icg/GCLK]
set axi_period [expr {2 * $period}]

# Uncertainty
set_clock_uncertainty -setup 35 [get_clocks {clk clk_axi}]
set_clock_uncertainty -hold 8 [get_clocks {clk clk_axi}]

# Test controls
# Hold scan shift and test mode off, since this mode times the function.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the upper-node SRAMs by 10%, since their Liberty is a typical view only
set sram_cells [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets against the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival clk_axi]

# Ray in and hit out, west edge: 45% of clk outside
# hit_ready drives the hit register's load enable without a register, so the
# path from that pin has the rest of the cycle.
set budget [expr {ceil(0.45 * $period)}]
set inputs [get_ports {ray_valid ray_data[*] hit_ready}]
set outputs [get_ports {ray_ready hit_valid hit_data[*]}]
set_input_delay {*}$core -max $budget $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max $budget $outputs
set_output_delay {*}$core -min 0 $outputs

# Node fetch, south edge: 65% of clk outside
# fetch_req_ready drives the request register's load enable without a register.
set budget [expr {ceil(0.65 * $period)}]
set inputs [get_ports {fetch_req_ready fetch_rsp_valid fetch_rsp_data[*]}]
set outputs [get_ports {fetch_req_valid fetch_req_addr[*] fetch_rsp_credit}]
set_input_delay {*}$core -max $budget $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max $budget $outputs
set_output_delay {*}$core -min 0 $outputs

# AXI4-Lite, north edge: 40% of clk_axi outside
# s_axi_bready and s_axi_rready drive their response registers' load enables
# without a register.
set budget [expr {ceil(0.40 * $axi_period)}]
set inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
  s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
  s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$axi -max $budget $inputs
set_input_delay {*}$axi -min 0 $inputs
set_output_delay {*}$axi -max $budget $outputs
set_output_delay {*}$axi -min 0 $outputs

# Clock phase, test controls and scan chains, north edge: 45% of clk outside
set budget [expr {ceil(0.45 * $period)}]
set inputs [get_ports {clk_axi_phase scan_en test_mode scan_in[*]}]
set outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core -max $budget $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max $budget $outputs
set_output_delay {*}$core -min 0 $outputs

# Resets, north edge
# Both resets are asynchronous at the pins and reach only the first stage of a
# reset synchronizer. Each arrives at the pin with no delay and is bounded to
# the part of its clock's cycle that a synchronous input would have inside;
# hold is left out, since the synchronizer makes it moot. The delays name the
# clock without the registers' mean arrival, because the bound ignores clock
# latency and would otherwise lose the whole tree's insertion delay.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock clk_axi 0 [get_ports s_axi_aresetn]
set_max_delay -ignore_clock_latency [expr {$period - ceil(0.45 * $period)}] -from [get_ports rst_n]
set_max_delay -ignore_clock_latency [expr {$axi_period - ceil(0.40 * $axi_period)}] -from [get_ports s_axi_aresetn]
set_false_path -hold -from [get_ports {rst_n s_axi_aresetn}]
