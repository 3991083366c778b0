# REFERENCE ARRIVALS
# Read after the mode's SDC, whose budgets and port groups it takes. The budgets count from the clock arrival at the
# reference register of each clock. The top's timing view holds no register, so both analyses of the view check
# take that arrival as a number, reference(CLOCK,early) and reference(CLOCK,late), from the flat analysis.
foreach clock {clk axil_clk} {
    foreach edge {early late} {
        if {![info exists reference($clock,$edge)]} {
            error "no $edge reference arrival for $clock"
        }
    }
}

# STREAMS
set_input_delay -clock clk -max [expr {$stream_budget + $reference(clk,late)}] $stream_inputs
set_input_delay -clock clk -min $reference(clk,early) $stream_inputs
set_output_delay -clock clk -max [expr {$stream_budget - $reference(clk,early)}] $stream_outputs
set_output_delay -clock clk -min [expr {-$reference(clk,late)}] $stream_outputs

# AXI4-LITE
set_input_delay -clock axil_clk -max [expr {$axil_budget + $reference(axil_clk,late)}] $axil_inputs
set_input_delay -clock axil_clk -min $reference(axil_clk,early) $axil_inputs
set_output_delay -clock axil_clk -max [expr {$axil_budget - $reference(axil_clk,early)}] $axil_outputs
set_output_delay -clock axil_clk -min [expr {-$reference(axil_clk,late)}] $axil_outputs

# SCAN
set scan_budget [expr {$scan_share * $clk_period}]
set_input_delay -clock clk -max [expr {$scan_budget + $reference(clk,late)}] $scan_inputs
set_input_delay -clock clk -min $reference(clk,early) $scan_inputs
set_output_delay -clock clk -max [expr {$scan_budget - $reference(clk,early)}] $scan_outputs
set_output_delay -clock clk -min [expr {-$reference(clk,late)}] $scan_outputs

set scan_budget [expr {$scan_share * $axil_period}]
set_input_delay -clock axil_clk -max [expr {$scan_budget + $reference(axil_clk,late)}] [get_ports {scan_in[7]}]
set_input_delay -clock axil_clk -min $reference(axil_clk,early) [get_ports {scan_in[7]}]
set_output_delay -clock axil_clk -max [expr {$scan_budget - $reference(axil_clk,early)}] [get_ports {scan_out[7]}]
set_output_delay -clock axil_clk -min [expr {-$reference(axil_clk,late)}] [get_ports {scan_out[7]}]
