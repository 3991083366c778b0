# MODE
if {![info exists sdc_mode]} {
    set sdc_mode flow
}

# CLOCKS
if {$sdc_mode eq "shift"} {
    set clk_period 5000
    set axil_period 5000
} else {
    set clk_period 900
    set axil_period 1800
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name axil_clk -period $axil_period [get_ports axil_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# CASE ANALYSIS
if {$sdc_mode eq "func"} {
    # Functional mode: scan flops take their data inputs.
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode: resets pass through their synchronizers.
    set_case_analysis 0 [get_ports test_mode]
}
if {$sdc_mode eq "shift"} {
    # Shift mode: every scan flop takes its scan input.
    set_case_analysis 1 [get_ports scan_en]
    # Shift mode: resets bypass their synchronizers.
    set_case_analysis 1 [get_ports test_mode]
    # Shift mode: both resets are held released while the chains shift.
    set_case_analysis 1 [get_ports {rst_n axil_rst_n}]
}

# DERATES
# The tile instances take the 5% of every cell: the layout tool writes the tile's timing views without the tile's
# own derates, and derated here the view's arcs come within 2 ps of flat timing at the tile's outputs.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# TRANSITION LIMITS
# The kit's SIMPLE cells give their outputs no limit of their own, so the design-wide one holds every pin.
set_max_transition 320 [current_design]
# The SRAM inputs are held to 227 ps, the range of their views, by the build's copies of those views, because
# set_max_transition takes no pins.

source /opt/signoff/sdc.tcl

# PORT BUDGET REFERENCE
# Each port budget counts from the register whose clock arrival lies nearest the clock's mean (sign-off's helper).
# Read flat, with the tiles' own registers in the mean, the helper picks a tile register, whose clock path shares
# more of the tile row's branch with the tiles' launching flops than the top register that it picks on the tiles'
# views. The common-path credit and that register's arrival then move the top's port paths from the tiles by up to
# 8 ps. The hierarchy check's flat session therefore names the views session's register in ::port_reference(CLOCK),
# so that both sessions time the ports against one constraint set. Sign-off, synthesis and the flow never set it.
proc port_budget_reference {clock} {
    if {[info exists ::port_reference($clock)]} {
        set pins [get_pins $::port_reference($clock)]
        if {[llength $pins] != 1} {
            error "port budget reference $::port_reference($clock) of $clock names no single pin"
        }
        return [list -clock $clock -reference_pin $pins]
    }
    return [at_mean_arrival $clock]
}

# STREAMS
set outside [port_budget_reference clk]
set stream_budget [expr {0.5 * $clk_period}]
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$outside -max $stream_budget $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max $stream_budget $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs

# AXI4-LITE
set outside [port_budget_reference axil_clk]
set axil_budget [expr {0.55 * $axil_period}]
set axil_inputs [get_ports {s_axil_awaddr[*] s_axil_awprot[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
    s_axil_bready s_axil_araddr[*] s_axil_arprot[*] s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*]
    s_axil_rresp[*] s_axil_rvalid irq}]
set_input_delay {*}$outside -max $axil_budget $axil_inputs
set_input_delay {*}$outside -min 0 $axil_inputs
set_output_delay {*}$outside -max $axil_budget $axil_outputs
set_output_delay {*}$outside -min 0 $axil_outputs

# SCAN
# Outside shift mode the scan ports carry no function: they get a quarter of the period outside, and the rest covers
# the long wires between the north pins and the ends of the tile row.
set scan_share 0.25
if {$sdc_mode eq "shift"} {
    set scan_share 0.5
}
set outside [port_budget_reference clk]
set scan_budget [expr {$scan_share * $clk_period}]
set scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

set outside [port_budget_reference axil_clk]
set scan_budget [expr {$scan_share * $axil_period}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[7]}]

# TEST CONTROLS
# scan_en and test_mode hold still through functional operation and change only between modes, so their budget is
# no real path: it sizes the trees that carry them to every scan flop, clock gate and reset bypass. They take the
# scan ports' share, on each clock that they reach.
set test_controls [get_ports {scan_en test_mode}]
set outside [port_budget_reference clk]
set_input_delay {*}$outside -max [expr {$scan_share * $clk_period}] $test_controls
set_input_delay {*}$outside -min 0 $test_controls
set outside [port_budget_reference axil_clk]
set_input_delay {*}$outside -max [expr {$scan_share * $axil_period}] -add_delay $test_controls
set_input_delay {*}$outside -min 0 -add_delay $test_controls
# A test control is timed against the clock of the register that takes it, so its launch by the other clock is no
# crossing. Only the flow leaves the controls free; the sign-off modes hold them.
if {$sdc_mode eq "flow"} {
    set_false_path -from [get_clocks clk] -through $test_controls -to [get_clocks axil_clk]
    set_false_path -from [get_clocks axil_clk] -through $test_controls -to [get_clocks clk]
    # test_mode reaches outputs only through the reset gating of the ready, valid and response outputs. Both sign-off
    # modes hold it by case analysis above, so no mode has such a path; timed in the flow, its input and output
    # budgets together leave 225 ps and its hold repair padded it past that (s_axis_tready, -25.8 ps at C = 5).
    set_false_path -from [get_ports test_mode] -to [all_outputs]
}

# RESETS
# The resets are asynchronous inputs: each is launched at the edge of its own clock with no delay outside, and the
# bounds below replace the clock relation.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock axil_clk 0 [get_ports axil_rst_n]
# rst_n is asserted at any phase and reaches its synchronizers and the gated stream handshakes; one clk period
# bounds it.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# axil_rst_n is asserted at any phase and reaches its synchronizers and the gated register handshakes; one axil_clk
# period bounds it.
set_max_delay $axil_period -ignore_clock_latency -from [get_ports axil_rst_n]
# Asynchronous assertion has no hold relation with either clock, and the synchronizers release it.
set_false_path -hold -from [get_ports {rst_n axil_rst_n}]

# CROSSINGS
# Every crossing from clk to axil_clk ends in a two-flop synchronizer or is data held for a handshake that waits for
# one; the bound keeps its bits within one clk period.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks axil_clk]
# The clocks have no fixed phase, so hold between them has no meaning; the synchronizers take any arrival.
set_false_path -hold -from [get_clocks clk] -to [get_clocks axil_clk]
# Every crossing from axil_clk to clk ends in a two-flop synchronizer or is data held for a handshake that waits for
# one; the bound keeps its bits within one clk period.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks axil_clk] -to [get_clocks clk]
# The clocks have no fixed phase, so hold between them has no meaning; the synchronizers take any arrival.
set_false_path -hold -from [get_clocks axil_clk] -to [get_clocks clk]
