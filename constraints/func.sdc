# merbabu_pcc functional mode

# Core clock
create_clock -name core_clk -period 7.5 [get_ports core_clk]
set_clock_uncertainty -setup 0.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Lane clocks, 31.25 MHz recovered at +300 ppm
foreach lane {0 1 2 3} {
    create_clock -name lane_clk$lane -period 31.99 [get_ports lane_clk$lane]
}
set_clock_uncertainty -setup 0.8 [get_clocks lane_clk*]
set_clock_uncertainty -hold 0.05 [get_clocks lane_clk*]

# Ring clock
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 1.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# Test controls
# Clock muxes pass the functional clocks, reset synchronizers are in use and scan is off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# scan_clk reaches only the clock muxes, which pass the functional clocks here, so it is held constant
# to keep it out of timing.
set_case_analysis 0 [get_ports scan_clk]

# Environment and variation
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
foreach clock {core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3 ring_clk} {
    set outside($clock) [at_mean_arrival $clock]
}

# Lane inputs, 1.0 to 12.0 ns after the rising edge of the lane clock at its pin
# The PHY sends each lane's data with its recovered clock, so no tree outside the block balances the lane
# tree's insertion delay: the delays count from the lane_clkN pin, and hold at these inputs is checked and
# repaired against the full insertion delay of the lane tree.
foreach lane {0 1 2 3} {
    set_input_delay -clock lane_clk$lane -max 12.0 [get_ports lane${lane}_data*]
    set_input_delay -clock lane_clk$lane -min 1.0 [get_ports lane${lane}_data*]
}

# AXI4-Stream
set axi_outputs [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser*}]
set_output_delay {*}$outside(core_clk) -max 3.4 $axi_outputs
set_output_delay {*}$outside(core_clk) -min 0.0 $axi_outputs
set_input_delay {*}$outside(core_clk) -max 3.0 [get_ports m_axis_tready]
set_input_delay {*}$outside(core_clk) -min 0.0 [get_ports m_axis_tready]

# Ring
set_input_delay {*}$outside(ring_clk) -max 18.0 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$outside(ring_clk) -min 0.0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$outside(ring_clk) -max 18.0 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$outside(ring_clk) -min 0.0 [get_ports {ring_out_valid ring_out_data*}]

# Scan ports
# With scan_en at 0 the chains hold still, so scan_in and scan_out carry no synchronous transfer in this
# mode. Each port keeps a nominal delay on its own chain's clock (0 to 7 core, 8 to 11 lanes 0 to 3,
# 12 ring) and is bounded like an asynchronous port, without a hold check.
set chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk
                  lane_clk0 lane_clk1 lane_clk2 lane_clk3 ring_clk}
foreach chain [lsearch -all $chain_clocks *] clock $chain_clocks {
    set_input_delay 0.0 -clock $clock [get_ports scan_in\[$chain\]]
    set_output_delay 0.0 -clock $clock [get_ports scan_out\[$chain\]]
}
set_max_delay 5.0 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay 5.0 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# Reset inputs
# The resets are asynchronous and reach only reset synchronizers (and the lanes' and the ring's copies of the
# core reset). Each gets a nominal input delay on its own domain's clock, a bound to those synchronizers
# in place of a budget, and no hold check.
set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0.0 -clock ring_clk [get_ports ring_rst_n]
foreach lane {0 1 2 3} {
    set_input_delay 0.0 -clock lane_clk$lane [get_ports lane_rst_n$lane]
}
set reset_inputs [get_ports {core_rst_n lane_rst_n* ring_rst_n}]
set_max_delay 5.0 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Crossing end points
# Registers are found by their RTL names among those of one clock domain. A name that matches nothing
# stops the SDC, because an exception with an empty list would bind every path.
proc domain_pins {clock pattern kind} {
    set pins {}
    foreach pin [all_registers -clock [get_clocks $clock] $kind] {
        if {[string match $pattern [get_full_name $pin]]} {
            lappend pins $pin
        }
    }
    if {$pins eq {}} {
        error "no register of $clock matches $pattern"
    }
    return $pins
}

# Into core synchronizers
# Gray write pointers, word_dropped pulses and clear requests from the lanes, and the ring request. The
# launch clocks are asynchronous, so each path is bounded from launch to first stage and has no hold check.
set stages [domain_pins core_clk *sync_stage1*/D -data_pins]
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks {lane_clk* ring_clk}] -to $stages
set_false_path -hold -from [get_clocks {lane_clk* ring_clk}] -to $stages

# Into lane synchronizers
# Gray read pointers and clear acknowledges from the core, bounded and without hold checks as above.
foreach lane {0 1 2 3} {
    set stages [domain_pins lane_clk$lane *sync_stage1*/D -data_pins]
    set_max_delay 5.0 -ignore_clock_latency -from [get_clocks core_clk] -to $stages
    set_false_path -hold -from [get_clocks core_clk] -to $stages
}

# Into the ring synchronizer
# The core's acknowledge, bounded and without a hold check as above.
set stages [domain_pins ring_clk *sync_stage1*/D -data_pins]
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks core_clk] -to $stages
set_false_path -hold -from [get_clocks core_clk] -to $stages

# Lane buffer read data
# The lane writes an entry and the Gray write pointer that covers it on the same lane edge. The core takes the
# word no sooner than three core cycles after its first synchronizer stage sees the new pointer, and the word's
# path is bounded like the pointer's, so the word is stable when sampled.
foreach lane {0 1 2 3} {
    set storage [domain_pins lane_clk$lane *buffer_entry*/CLK -clock_pins]
    set_max_delay 5.0 -ignore_clock_latency -from $storage -to [get_clocks core_clk]
    set_false_path -hold -from $storage -to [get_clocks core_clk]
}

# Ring payload
# The payload registers change only while request and acknowledge are both low, and the core samples them
# after its synchronizer has seen the request.
set payload [domain_pins ring_clk *ring_node.request_*/CLK -clock_pins]
set_max_delay 5.0 -ignore_clock_latency -from $payload -to [get_clocks core_clk]
set_false_path -hold -from $payload -to [get_clocks core_clk]

# Register read data
# The core holds its read data while the acknowledge is high, and the ring samples it after its
# synchronizer has seen the acknowledge.
set read_data [domain_pins core_clk *registers.read_data*/CLK -clock_pins]
set_max_delay 5.0 -ignore_clock_latency -from $read_data -to [get_clocks ring_clk]
set_false_path -hold -from $read_data -to [get_clocks ring_clk]
