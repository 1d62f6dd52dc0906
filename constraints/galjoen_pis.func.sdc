create_clock -name pix_clk -period 909 [get_ports pix_clk]
create_clock -name fab_clk -period 2500 [get_ports fab_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan multiplexers and clock-gate test pins are held in the functional position
set_case_analysis 0 [get_ports scan_en]

set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl

# pix_clk: quad input
set pix [at_mean_arrival pix_clk]
set quad_in [get_ports {quad_tvalid quad_tdata[*]}]
set_input_delay {*}$pix -max 417 $quad_in
set_input_delay {*}$pix -min 0 $quad_in
set_output_delay {*}$pix -max 417 [get_ports quad_tready]
set_output_delay {*}$pix -min 0 [get_ports quad_tready]

# pix_clk: reset
# pix_rst_n falls from a pix_clk register while the rasterizer runs, and its fall reaches
# quad_tready through the clear arc of the reset synchronizer in the same cycle, so the clear arcs
# are timed and the fall gets a budget of its own clock. Before the clock tree the reset nets are
# not yet buffered, and timing them through the clear arcs made synthesis restructure the logic
# behind every reset (1,000 cells fewer, 2,300 more repair buffers in the layout and 0.6 mW more),
# so the arcs are timed from the tree stage on, where the reset trees are built.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set sta_preset_clear_arcs_enabled 1
}
set_input_delay {*}$pix -max 150 [get_ports pix_rst_n]
set_input_delay {*}$pix -min 0 [get_ports pix_rst_n]

# pix_clk: register-file write port and bank busy
set rfw_out [get_ports {rfw_valid rfw_slot[*] rfw_half rfw_reg[*] rfw_data[*]}]
set_output_delay {*}$pix -max 573 $rfw_out
set_output_delay {*}$pix -min 0 $rfw_out
set_input_delay {*}$pix -max 573 [get_ports {rf_busy[*]}]
set_input_delay {*}$pix -min 0 [get_ports {rf_busy[*]}]

# pix_clk: wave complete
set wc_out [get_ports {wc_valid wc_slot[*] wc_quads[*] wc_mask[*] wc_sample[*]}]
set_output_delay {*}$pix -max 521 $wc_out
set_output_delay {*}$pix -min 0 $wc_out
set_input_delay {*}$pix -max 521 [get_ports wc_ready]
set_input_delay {*}$pix -min 0 [get_ports wc_ready]

# fab_clk: AHB-Lite
set fab [at_mean_arrival fab_clk]
set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$fab -max 1100 $ahb_in
set_input_delay {*}$fab -min 0 $ahb_in
set_output_delay {*}$fab -max 1100 $ahb_out
set_output_delay {*}$fab -min 0 $ahb_out

# fab_clk: reset
# fab_rst_n falls from a fab_clk register, and its fall masks ahb_hreadyout and ahb_hresp in
# the same cycle
set_input_delay {*}$fab -max 400 [get_ports fab_rst_n]
set_input_delay {*}$fab -min 0 [get_ports fab_rst_n]

# scan ports
# The chains are dead in this mode but their ends are still timed, so each scan port takes the
# clock of the register at its end of the chain, with a quarter of its period. Unstitched ports
# take pix_clk.
proc scan_port_clock {port fab_cells} {
    if {[get_property $port direction] eq "input"} {
        set ends [get_fanout -from $port -endpoints_only -flat]
    } else {
        set ends [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $ends {
        if {[get_property $pin is_port]} continue
        if {[lsearch -exact $fab_cells [get_cells -of_objects $pin]] >= 0} { return fab_clk }
    }
    return pix_clk
}
set fab_cells [all_registers -clock fab_clk -cells]
set outside [dict create pix_clk $pix fab_clk $fab]
foreach port [get_ports {scan_in[*] scan_out[*]}] {
    set clock [scan_port_clock $port $fab_cells]
    set budget [expr {[get_property [get_clocks $clock] period] / 4}]
    if {[get_property $port direction] eq "input"} {
        set_input_delay {*}[dict get $outside $clock] -max $budget $port
        set_input_delay {*}[dict get $outside $clock] -min 0 $port
    } else {
        set_output_delay {*}[dict get $outside $clock] -max $budget $port
        set_output_delay {*}[dict get $outside $clock] -min 0 $port
    }
}

set_clock_uncertainty -setup 31 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the register-file macros have a typical view only, so they get the wider derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

set pix_registers [all_registers -clock pix_clk]
set fab_registers [all_registers -clock fab_clk]
# pix_clk and fab_clk are asynchronous. Every crossing goes through a synchronizer or a
# handshake-held register, so only its wire and logic delay is bounded, to one pix_clk period.
set_max_delay 909 -ignore_clock_latency -from $fab_registers -to $pix_registers
# no hold check between asynchronous clocks
set_false_path -hold -from $fab_registers -to $pix_registers
# status bits and the acknowledge return to fab_clk through synchronizers, within the same bound
set_max_delay 909 -ignore_clock_latency -from $pix_registers -to $fab_registers
# no hold check between asynchronous clocks
set_false_path -hold -from $pix_registers -to $fab_registers

# The release of either reset may come at any time. Its synchronizer takes it on the first stage
# alone, while the second still holds the reset, so the rise keeps the crossing bound of one pix_clk
# period, the input delay above included, instead of recovery and removal checks.
set_max_delay 909 -ignore_clock_latency -rise_from [get_ports {pix_rst_n fab_rst_n}]
# no hold check on the asynchronous release
set_false_path -hold -rise_from [get_ports {pix_rst_n fab_rst_n}]
