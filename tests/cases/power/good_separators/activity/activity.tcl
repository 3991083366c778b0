set "::so::activity(clk)" {2.22222e+09 0.5}
set "::so::activity(enable)" {4e+08 0.45}
set "::so::activity(in_a)" {3e+08 0.5}
set "::so::activity(scan_en)" {0 0}
set "::so::activity(clkbuf_0_clk.Y)" {2.22222e+09 0.5}
set "::so::activity(u_gate/u_cell.CLK)" {2.22222e+09 0.5}
set "::so::activity(u_gate/u_cell.ENA)" {4e+08 0.45}
set "::so::activity(u_gate/u_cell.GCLK)" {1e+09 0.225}
set "::so::activity(u_gate/u_cell.SE)" {0 0}
set "::so::activity(data\[0\]\$_DFF_P_.CLK)" {1e+09 0.225}
set "::so::activity(data\[1\]\$_DFF_P_.CLK)" {1e+09 0.225}
set "::so::activity(u_ram/u_mem.ce_in)" {4e+08 0.45}
set "::so::activity(u_ram/u_mem.we_in)" {1e+08 0.1}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
