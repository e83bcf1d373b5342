set "::so::activity(clk_core)" {2.12313e+09 0.499989}
set "::so::activity(clkbuf_0_clk_core.A)" {2.12313e+09 0.499989}
set "::so::activity(clkbuf_0_clk_core.Y)" {2.12313e+09 0.499989}
set "::so::activity(u_tap_bank0.u_ram.rclk)" {2.12313e+09 0.499989}
set "::so::activity(u_tap_bank0.u_ram.wclk)" {1.06147e+09 0.249969}
set "::so::activity(u_tap_bank0.u_ram.ren_in)" {0 0}
set "::so::activity(u_tap_bank0.u_ram.wen_in)" {0 0}
set "::so::activity(u_channelizer.sc_data\[0\]\$_DFF_P_.QN)" {1e+08 0.5}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        if {[info exists ::so::activity($object)]} { $setter $object {*}$::so::activity($object) }
    }
}
