# The tester drives both clock ports from one 100 MHz source, so the two clocks are in phase and
# timed together, with no exception between them.
create_clock -name pix_clk -period 10000 [get_ports pix_clk]
create_clock -name fab_clk -period 10000 [get_ports fab_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan multiplexers and clock-gate test pins are held in the shift position
set_case_analysis 1 [get_ports scan_en]

set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl

# Every port is timed as the tester drives and strobes it in shift, a quarter of the period
# from the clock edge. The functional interfaces are not held to their own budgets here.
set shift_budget 2500

# pix_clk: scan ports
set pix [at_mean_arrival pix_clk]
set scan_in [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$pix -max $shift_budget $scan_in
set_input_delay {*}$pix -min 0 $scan_in
set_output_delay {*}$pix -max $shift_budget [get_ports {scan_out[*]}]
set_output_delay {*}$pix -min 0 [get_ports {scan_out[*]}]

# pix_clk: quad input, register-file write port, bank busy and wave complete
set pix_in [get_ports {quad_tvalid quad_tdata[*] rf_busy[*] wc_ready}]
set pix_out [get_ports {quad_tready rfw_valid rfw_slot[*] rfw_half rfw_reg[*] rfw_data[*]
                        wc_valid wc_slot[*] wc_quads[*] wc_mask[*] wc_sample[*]}]
set_input_delay {*}$pix -max $shift_budget $pix_in
set_input_delay {*}$pix -min 0 $pix_in
set_output_delay {*}$pix -max $shift_budget $pix_out
set_output_delay {*}$pix -min 0 $pix_out

# fab_clk: AHB-Lite
set fab [at_mean_arrival fab_clk]
set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$fab -max $shift_budget $ahb_in
set_input_delay {*}$fab -min 0 $ahb_in
set_output_delay {*}$fab -max $shift_budget $ahb_out
set_output_delay {*}$fab -min 0 $ahb_out

set_clock_uncertainty -setup 31 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the register-file macros have a typical view only, so they get the wider derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# The reset inputs are asynchronous here and are bounded to the reset synchronizers alone, because
# a session that also holds the func mode times the synchronizers' clear arcs on to the outputs.
set_max_delay 909 -ignore_clock_latency -from [get_ports {pix_rst_n fab_rst_n}] -to [all_registers -async_pins]
# no hold check on an asynchronous input
set_false_path -hold -from [get_ports {pix_rst_n fab_rst_n}]
