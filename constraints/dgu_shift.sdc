# ps and fF, as in the ASAP7 libraries

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan test mode is on during shift, and scan_en is left free so that both shift and
# capture paths are timed
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# fakeram_256x64 has only a typical view, so it takes twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
# the same for late arrivals
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# every port takes 40% of the shift period, counted from the mean clock arrival at the
# registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# core interfaces
set core_inputs [get_ports {sel_valid sel_bits[*] col_valid col_data[*] col_width[*] val_ready dict_valid dict_code[*] dict_value[*]}]
set core_outputs [get_ports {sel_ready col_ready val_valid val_data[*] val_count[*] val_last dict_ready}]
set_input_delay {*}$core_clock -min 0 $core_inputs
set_input_delay {*}$core_clock -max 4000 $core_inputs
set_output_delay {*}$core_clock -min 0 $core_outputs
set_output_delay {*}$core_clock -max 4000 $core_outputs

# register port
set_input_delay {*}$register_clock -min 0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register_clock -max 4000 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$register_clock -min 0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register_clock -max 4000 [get_ports {reg_ack reg_rdata[*]}]

# scan, with chain 15 on reg_clk and the others on clk
set_input_delay {*}$core_clock -min 0 [get_ports {scan_en scan_mode scan_in[0:14]}]
set_input_delay {*}$core_clock -max 4000 [get_ports {scan_en scan_mode scan_in[0:14]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[0:14]}]
set_output_delay {*}$core_clock -max 4000 [get_ports {scan_out[0:14]}]
set_input_delay {*}$register_clock -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$register_clock -max 4000 -add_delay [get_ports scan_en]
# scan_en is timed against clk at the clk flops and against reg_clk at the chain 15 flops.
# Across the two trees it keeps a bound of one shift period, because the crossed pairs compare
# it with the other tree's latency, about 200 ps apart, which no tester edge sees.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks reg_clk] -through [get_ports scan_en] -to [get_clocks clk]
# the same bound for the clk timing of scan_en at the reg_clk flops
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks reg_clk]
# no hold relation for scan_en from reg_clk to the clk flops
set_false_path -hold -from [get_clocks reg_clk] -through [get_ports scan_en] -to [get_clocks clk]
# no hold relation for scan_en from clk to the reg_clk flops
set_false_path -hold -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks reg_clk]
set_input_delay {*}$register_clock -min 0 [get_ports {scan_in[15]}]
set_input_delay {*}$register_clock -max 4000 [get_ports {scan_in[15]}]
set_output_delay {*}$register_clock -min 0 [get_ports {scan_out[15]}]
set_output_delay {*}$register_clock -max 4000 [get_ports {scan_out[15]}]

# resets
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_input_delay {*}$register_clock 0 [get_ports reg_rst_n]
# rst_n and reg_rst_n are asynchronous and only feed their reset synchronizers,
# so they get a bound of one core period and no hold check
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# no hold relation between the asynchronous resets and either clock
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# clk and reg_clk stay asynchronous in shift mode, and the crossings keep their functional
# bound of one core period
set_max_delay 1000 -ignore_clock_latency -from [all_registers -clock reg_clk] -to [all_registers -clock clk]
# the same bound from the core to the register side
set_max_delay 1000 -ignore_clock_latency -from [all_registers -clock clk] -to [all_registers -clock reg_clk]
# no hold relation between the asynchronous clocks
set_false_path -hold -from [all_registers -clock reg_clk] -to [all_registers -clock clk]
# no hold relation between the asynchronous clocks
set_false_path -hold -from [all_registers -clock clk] -to [all_registers -clock reg_clk]
