# MODE
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
}
if {$mode ni {func scan_shift}} {
  error "pse_tile.sdc: unknown mode $mode"
}
set scan_shift [expr {$mode eq "scan_shift"}]

# CLOCKS
# Both clocks are created on their ports with no clock groups. The rising edges of s_axil_aclk line up with every
# second edge of clk, so the configuration exchange between the domains is timed as ordinary synchronous paths.
set core_period [expr {$scan_shift ? 10000 : 1000}]
set config_period [expr {$scan_shift ? 10000 : 2000}]
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name s_axil_aclk -period $config_period [get_ports s_axil_aclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# CLOCK PIN SKEW
# The processor may deliver the two clocks up to 50 ps apart at the pins, in either order. Paths between the clocks
# take that skew on top of the uncertainty in both directions, so that hold is repaired and signed off with it.
set pin_skew 50
foreach {launch capture} {clk s_axil_aclk s_axil_aclk clk} {
  set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -setup [expr {30 + $pin_skew}]
  set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -hold [expr {10 + $pin_skew}]
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# CASE ANALYSIS
# scan_en is held at 0 in functional mode and at 1 while the chains shift. A flow run may set scan_enable_free to 1,
# which times both modes at the functional clock, so that the shift paths get hold repair as well.
set scan_enable_free [expr {[info exists ::scan_enable_free] && $::scan_enable_free}]
if {!$scan_enable_free} {
  set_case_analysis $scan_shift [get_ports scan_en]
}

# PORT DRIVERS AND LOADS
# A timing model written with a driving cell on a clock adds that cell to every arc, so the step that writes the
# views sets timing_views to 1 and the clocks are then left undriven.
if {[info exists ::timing_views] && $::timing_views} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# CLOCK REFERENCES
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set config [at_mean_arrival s_axil_aclk]

# INGRESS AND RESULT PORTS
set stream_in [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid m_result_ready}]
set stream_out [get_ports {s_axis_tready m_result_data[*] m_result_valid}]
set_input_delay {*}$core -max [expr {$scan_shift ? 2000 : 450}] $stream_in
set_input_delay {*}$core -min 0 $stream_in
set_output_delay {*}$core -max [expr {$scan_shift ? 2000 : 400}] $stream_out
set_output_delay {*}$core -min 0 $stream_out

# AXI4-LITE PORTS
set axil_in [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
  s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set axil_out [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
  s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$config -max [expr {$scan_shift ? 2000 : 1000}] $axil_in
set_input_delay {*}$config -min 0 $axil_in
set_output_delay {*}$config -max [expr {$scan_shift ? 2000 : 1000}] $axil_out
set_output_delay {*}$config -min 0 $axil_out

# SCAN PORTS
# In functional mode the chains are idle, and their ports take the core budget so that they stay within the
# functional port limits.
set_input_delay {*}$core -max [expr {$scan_shift ? 2000 : 450}] [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max [expr {$scan_shift ? 2000 : 400}] [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
# In func, scan_en holds every scan flop on D. Each partition's scan_in pin reaches only the SI pin of the first flop of
# its chain, through buffers alone (engine and table final netlists), so the paths from the scan ports into the
# partitions are false in this mode and are timed in scan_shift. A flow run with scan_enable_free keeps their hold
# check, because it times the shift paths at the functional clock.
if {!$scan_shift} {
  set partition_scan_in [get_pins {u_engine*/scan_in[*] u_table/scan_in[*]}]
  if {$scan_enable_free} {
    set_false_path -setup -from [get_ports {scan_in[*]}] -to $partition_scan_in
  } else {
    set_false_path -from [get_ports {scan_in[*]}] -to $partition_scan_in
  }
}
if {$scan_enable_free} {
  set_input_delay {*}$core -max 0 [get_ports scan_en]
  set_input_delay {*}$core -min 0 [get_ports scan_en]
}

# ASYNCHRONOUS RESETS
# rst_n and s_axil_aresetn are asserted with no relation to either clock and reach only the first stage of their
# synchronizers. A bound of half a core cycle keeps each synchronizer next to its pin. The input delay names no clock,
# so that the resets have an arrival for the bound and yet belong to neither clock.
set_input_delay 0 [get_ports {rst_n s_axil_aresetn}]
set_max_delay -ignore_clock_latency 500 -from [get_ports {rst_n s_axil_aresetn}]
# Hold is not checked on the asynchronous resets, because the synchronizer resolves a change in any cycle.
set_false_path -hold -from [get_ports {rst_n s_axil_aresetn}]
