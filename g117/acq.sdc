source [file join [file dirname [info script]] settings.tcl]
set mode $::env(MODE)
if {$mode ni {func shift}} {
    error "[info script]: MODE is $mode, expected func or shift"
}

# CLOCKS
if {$mode eq "func"} {
    set acq_period $acq_period_ns
    set hclk_period 20.0
} else {
    set acq_period 40.0
    set hclk_period 40.0
}
create_clock -name clk_acq -period $acq_period [get_ports clk_acq]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 0.28 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# TEST PINS
if {$mode eq "func"} {
    set test_value 0
} else {
    set test_value 1
}
# scan_en is static, 0 in functional mode and 1 while the chains shift. At 1 it selects SCD on every flop and opens every clock gate.
set_case_analysis $test_value [get_ports scan_en]
# test_mode is static, 0 in functional mode and 1 in test. At 1 the engine's reset pin bypasses its synchronizer.
set_case_analysis $test_value [get_ports test_mode]

# DRIVE AND LOAD
# The Liberty views are written with no driving cell (ACQ_NO_DRIVER=1).
# Otherwise the buffer's delay is folded into every input arc, and the chip's
# own driver adds it a second time.
if {![info exists ::env(ACQ_NO_DRIVER)] || !$::env(ACQ_NO_DRIVER)} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl
set acq_edge [at_mean_arrival clk_acq]
set hclk_edge [at_mean_arrival hclk]

# PORT GROUPS
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hrdata[*] hresp}]
set cm_inputs [get_ports {cm_req_valid cm_req_data[*] cm_res_ready}]
set cm_outputs [get_ports {cm_req_ready cm_res_valid cm_res_data[*]}]
set acq_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set acq_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# PORTS, FUNCTIONAL MODE
if {$mode eq "func"} {
    set_input_delay {*}$acq_edge -max 3.4 [get_ports {smp_valid smp_data[*]}]
    set_input_delay {*}$acq_edge -min 0.0 [get_ports {smp_valid smp_data[*]}]

    set_input_delay {*}$acq_edge -max 6.1 $cm_inputs
    set_input_delay {*}$acq_edge -min 0.0 $cm_inputs
    set_output_delay {*}$acq_edge -max 6.1 $cm_outputs
    set_output_delay {*}$acq_edge -min 0.0 $cm_outputs

    set_input_delay {*}$hclk_edge -max 10.0 $ahb_inputs
    set_input_delay {*}$hclk_edge -min 0.0 $ahb_inputs
    set_output_delay {*}$hclk_edge -max 10.0 $ahb_outputs
    set_output_delay {*}$hclk_edge -min 0.0 $ahb_outputs

    # Scan ports carry no function here. Half a period is left to the chip's
    # test logic so that scan_out stays timed like any other output.
    set_input_delay {*}$acq_edge -max [expr {$acq_period / 2}] $acq_scan_in
    set_input_delay {*}$acq_edge -min 0.0 $acq_scan_in
    set_output_delay {*}$acq_edge -max [expr {$acq_period / 2}] $acq_scan_out
    set_output_delay {*}$acq_edge -min 0.0 $acq_scan_out
    set_input_delay {*}$hclk_edge -max [expr {$hclk_period / 2}] [get_ports {scan_in[7]}]
    set_input_delay {*}$hclk_edge -min 0.0 [get_ports {scan_in[7]}]
    set_output_delay {*}$hclk_edge -max [expr {$hclk_period / 2}] [get_ports {scan_out[7]}]
    set_output_delay {*}$hclk_edge -min 0.0 [get_ports {scan_out[7]}]

    # rst_acq_n is asserted asynchronously and reaches only the reset synchronizer here. One engine period bounds its wire.
    set_max_delay $acq_period_ns -ignore_clock_latency -from [get_ports rst_acq_n]
    # The synchronizer releases the reset, so the asynchronous pin has no hold requirement.
    set_false_path -hold -from [get_ports rst_acq_n]
}

# PORTS, SHIFT MODE
# Chains 0 to 6 shift on clk_acq and chain 7 on hclk.
if {$mode eq "shift"} {
    set acq_inputs [concat [get_ports {smp_valid smp_data[*] rst_acq_n scan_en test_mode}] $cm_inputs $acq_scan_in]
    set acq_outputs [concat $cm_outputs $acq_scan_out]
    set hclk_inputs [concat $ahb_inputs [get_ports {scan_in[7]}]]
    set hclk_outputs [concat $ahb_outputs [get_ports {scan_out[7]}]]

    set_input_delay {*}$acq_edge -max 18.0 $acq_inputs
    set_input_delay {*}$acq_edge -min 0.0 $acq_inputs
    set_output_delay {*}$acq_edge -max 18.0 $acq_outputs
    set_output_delay {*}$acq_edge -min 0.0 $acq_outputs

    set_input_delay {*}$hclk_edge -max 18.0 $hclk_inputs
    set_input_delay {*}$hclk_edge -min 0.0 $hclk_inputs
    set_output_delay {*}$hclk_edge -max 18.0 $hclk_outputs
    set_output_delay {*}$hclk_edge -min 0.0 $hclk_outputs
}

# CLOCK CROSSINGS
# Engine status and the configuration request reach hclk through two-flop synchronizers. One engine period bounds the skew between their bits.
set_max_delay $acq_period_ns -ignore_clock_latency -from [get_clocks clk_acq] -to [get_clocks hclk]
# The clocks are asynchronous, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks clk_acq] -to [get_clocks hclk]
# The held configuration is taken only after its acknowledge has passed a synchronizer. One engine period keeps it settled by then.
set_max_delay $acq_period_ns -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_acq]
# The clocks are asynchronous, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_acq]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
