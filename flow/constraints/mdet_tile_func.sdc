set core_period 740.74
set scan_enable 0

# clock
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# scan enable
# The flow may leave scan_en free so that repair sees the shift paths too, and sign-off holds it per mode.
if {[info exists ::scan_en_free] && $::scan_en_free} {
  set_input_delay -clock clk_core [expr {0.4 * $core_period}] [get_ports scan_en]
} else {
  set_case_analysis $scan_enable [get_ports scan_en] ;# one value for the whole mode, 0 in func and 1 in shift
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {rst_core_n tile_index* bc_valid bc_data* stall scan_en scan_in*}]
# The timing views are written without the clock driver, which would count into every arc of the view.
if {![info exists ::writing_views]} {
  set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports clk_core]
}
set_load 10 [all_outputs]

# budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# broadcast word and tie-offs
set broadcast [get_ports {bc_valid bc_data* tile_index* rst_core_n}]
set_input_delay {*}$outside -max [expr {0.6 * $core_period}] $broadcast
set_input_delay {*}$outside -min 0 $broadcast

# stall, into the clock gate enables
set_input_delay {*}$outside -max [expr {0.5 * $core_period}] [get_ports stall]
set_input_delay {*}$outside -min 0 [get_ports stall]

# tile output groups
set minima [get_ports {mo_valid mo_data*}]
set_output_delay {*}$outside -max [expr {0.6 * $core_period}] $minima
set_output_delay {*}$outside -min 0 $minima

# scan chains
set_input_delay {*}$outside -max [expr {0.4 * $core_period}] [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {0.4 * $core_period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
