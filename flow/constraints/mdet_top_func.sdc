set core_period 740.74
set cfg_period 1481.48
set scan_enable 0

# port budgets in ps
set sym_budget 296
set chan_budget 333
set llr_budget 408
set axil_budget 741
set scan_share 0.4

# clocks
# clk_cfg is clk_core divided by two outside the block, with rising edges aligned at the ports, so paths between the two are timed as synchronous.
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_cfg -period $cfg_period [get_ports clk_cfg]
set_clock_uncertainty -setup 25 [get_clocks {clk_core clk_cfg}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_cfg}]

# scan enable
# The flow may leave scan_en free so that repair sees the shift paths too, and sign-off holds it per mode.
if {[info exists ::scan_en_free] && $::scan_en_free} {
  set_input_delay -clock clk_core [expr {$scan_share * $core_period}] [get_ports scan_en]
} else {
  set_case_analysis $scan_enable [get_ports scan_en] ;# one value for the whole mode, 0 in func and 1 in shift
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {rst_* sym_valid sym_data* chan_valid chan_data* llr_ready}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {axil_awvalid axil_awaddr* axil_wvalid axil_wdata* axil_wstrb* axil_bready axil_arvalid axil_araddr* axil_rready}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {scan_en scan_in*}]
# The timing views are written without the clock drivers, which would count into every arc of the view.
if {![info exists ::writing_views]} {
  set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk_core clk_cfg}]
}
set_load 10 [all_outputs]

# budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set cfg_outside [at_mean_arrival clk_cfg]

# symbol port
set_input_delay {*}$core_outside -max $sym_budget [get_ports {sym_valid sym_data*}]
set_input_delay {*}$core_outside -min 0 [get_ports {sym_valid sym_data*}]
set_output_delay {*}$core_outside -max $sym_budget [get_ports sym_ready]
set_output_delay {*}$core_outside -min 0 [get_ports sym_ready]

# channel port
set_input_delay {*}$core_outside -max $chan_budget [get_ports {chan_valid chan_data*}]
set_input_delay {*}$core_outside -min 0 [get_ports {chan_valid chan_data*}]
set_output_delay {*}$core_outside -max $chan_budget [get_ports chan_ready]
set_output_delay {*}$core_outside -min 0 [get_ports chan_ready]

# llr port
set_input_delay {*}$core_outside -max $llr_budget [get_ports llr_ready]
set_input_delay {*}$core_outside -min 0 [get_ports llr_ready]
set_output_delay {*}$core_outside -max $llr_budget [get_ports {llr_valid llr_data*}]
set_output_delay {*}$core_outside -min 0 [get_ports {llr_valid llr_data*}]

# register port
set axil_inputs [get_ports {axil_awvalid axil_awaddr* axil_wvalid axil_wdata* axil_wstrb* axil_bready axil_arvalid axil_araddr* axil_rready}]
set axil_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp* axil_arready axil_rvalid axil_rdata* axil_rresp*}]
set_input_delay {*}$cfg_outside -max $axil_budget $axil_inputs
set_input_delay {*}$cfg_outside -min 0 $axil_inputs
set_output_delay {*}$cfg_outside -max $axil_budget $axil_outputs
set_output_delay {*}$cfg_outside -min 0 $axil_outputs

# scan chains
# Chain 32 holds the clk_cfg flip-flops and every other chain shifts on clk_core.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 32} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max [expr {$scan_share * $core_period}] [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max [expr {$scan_share * $core_period}] [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$cfg_outside -max [expr {$scan_share * $cfg_period}] [get_ports {scan_in[32]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[32]}]
set_output_delay {*}$cfg_outside -max [expr {$scan_share * $cfg_period}] [get_ports {scan_out[32]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[32]}]

# resets
# Each reset port is sampled as data by a two-stage synchronizer of its own clock, so it has no clock at the port.
# The delay bound keeps the wire to each first stage within a core cycle, and a hold check has no meaning for an asynchronous edge.
# The core reset feeds a synchronizer beside each port edge, so its wire reaches half the die, and the cfg reset gets half its own period.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay -ignore_clock_latency [expr {0.5 * $cfg_period}] -from [get_ports rst_cfg_n]
set_false_path -hold -from [get_ports rst_cfg_n]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so their arcs carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]
