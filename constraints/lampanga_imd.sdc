# Lampanga-IMD constraints

source /opt/signoff/sdc.tcl

# core_clk
# Shift mode sets the periods, the setup uncertainties and the scan delay before it sources this file.
if {![info exists core_period]} { set core_period 714 }
if {![info exists core_setup_uncertainty]} { set core_setup_uncertainty 21 }
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# fabric_clk
if {![info exists fabric_period]} { set fabric_period 1000 }
if {![info exists fabric_setup_uncertainty]} { set fabric_setup_uncertainty 30 }
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup $fabric_setup_uncertainty [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so their own delays get 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x32 */fakeram7_128x64 */sram2clk_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x32 */fakeram7_128x64 */sram2clk_128x64}]

# Crossings between the clocks
# The clocks are asynchronous. A path from fabric_clk to core_clk ends at a synchroniser's first stage or at a
# configuration word that a synchronised toggle holds still, so it is bounded by one core_clk period and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# The same holds for the release toggles and the reset status going back, bounded by one fabric_clk period.
set_max_delay $fabric_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# Resets
# core_rst_n is asynchronous at the pin and reaches only the first stage of its synchroniser, so it gets one
# core_clk period and no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# fabric_rst_n likewise, within one fabric_clk period. It also reaches the first stage of a core_clk synchroniser,
# whose output only tells the CTU tag count that both pins are low.
set_max_delay $fabric_period -ignore_clock_latency -from [get_ports fabric_rst_n]
set_false_path -hold -from [get_ports fabric_rst_n]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Stream, west edge
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser[*]}]
set fabric_outside [at_mean_arrival fabric_clk]
set_input_delay {*}$fabric_outside -max 500 $stream_inputs
set_input_delay {*}$fabric_outside -min 0 $stream_inputs
set_output_delay {*}$fabric_outside -max 500 [get_ports s_axis_tready]
set_output_delay {*}$fabric_outside -min 0 [get_ports s_axis_tready]

# Predictions and reconstruction, east edge
set east_inputs [get_ports {pred_ready recon_valid recon_data[*] recon_last recon_info[*]}]
set east_outputs [get_ports {pred_valid pred_data[*] pred_last pred_info[*] recon_ready}]
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 285 $east_inputs
set_input_delay {*}$core_outside -min 0 $east_inputs
set_output_delay {*}$core_outside -max 285 $east_outputs
set_output_delay {*}$core_outside -min 0 $east_outputs

# Ranked modes, south edge
set_input_delay {*}$core_outside -max 350 [get_ports rank_ready]
set_input_delay {*}$core_outside -min 0 [get_ports rank_ready]
set_output_delay {*}$core_outside -max 350 [get_ports {rank_valid rank_data[*] rank_last rank_info[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {rank_valid rank_data[*] rank_last rank_info[*]}]

# Scan chains, north edge
# Chain 0 holds the fabric_clk registers and chains 1 to 31 the core_clk registers. scan_en and scan_mode
# stay free here, so that repair sees the shift paths through the scan muxes and clock gates. The scan ports
# carry no traffic in functional use and get a token budget of 100 ps; shift mode gives the tester's.
if {![info exists scan_delay]} { set scan_delay 100 }
set core_chains {}
for {set chain 1} {$chain < 32} {incr chain} { lappend core_chains $chain }
set core_scan_in [get_ports [lmap chain $core_chains { format {scan_in[%d]} $chain }]]
set core_scan_out [get_ports [lmap chain $core_chains { format {scan_out[%d]} $chain }]]
set_input_delay {*}$fabric_outside -max $scan_delay [get_ports {scan_in[0]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$fabric_outside -max $scan_delay [get_ports {scan_out[0]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[0]}]
set_input_delay {*}$core_outside -max $scan_delay $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max $scan_delay $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
