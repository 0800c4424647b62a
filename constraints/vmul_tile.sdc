# Lane tile constraints

# Pick the mode
# The layout flow runs with SDC_MODE=flow, which times like func but leaves
# scan_en free, so that hold repair also sees the shift paths.
set sdc_mode func
if {[info exists ::env(SDC_MODE)]} {
  set sdc_mode $::env(SDC_MODE)
} elseif {[info exists SDC_MODE]} {
  set sdc_mode $SDC_MODE
}
if {$sdc_mode ni {func shift flow}} {
  error "vmul_tile.sdc: unknown mode $sdc_mode"
}

# Core clock
if {$sdc_mode eq "shift"} {
  set period 10000
} else {
  set period 943
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan enable, held in each mode
# scan_en is 0 in functional operation and 1 while chains shift.
if {$sdc_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads
# Timing views are written without drivers, because the model would count
# the driver of the clock port into every arc.
if {![info exists ::env(SDC_VIEWS)] || !$::env(SDC_VIEWS)} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Port budgets
# Budgets count from the mean clock arrival at the tile's registers, which
# the top's tree aligns with its own staging registers. They follow the
# top's first placement at SS with ideal clocks (top_place_3), where the
# latest arrivals over the eight tiles were 247 ps on the operands, 796 ps
# on in_valid, 731 ps on in_ctrl, 381 ps on rst_n and 613 ps on cg_force,
# and the reduction took 554 ps from out_res to its registers plus 49 ps
# of setup. The tile needs 80 to 135 ps behind its inputs, and 100 ps
# ahead of out_res once R6 sits at the pins:
#   in_a, in_b, in_c   300
#   in_valid, in_ctrl  750, 46 ps under the top's latest arrival
#   rst_n              450
#   cg_force           650
#   out_res            600
# The least input delay is the fast clock-to-output of a register of the
# top (28 ps) less 18 ps of skew.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Operand ports
set_input_delay {*}$outside -max 300 [get_ports {in_a[*] in_b[*] in_c[*]}]
set_input_delay {*}$outside -min 10 [get_ports {in_a[*] in_b[*] in_c[*]}]

# Issue control
set_input_delay {*}$outside -max 750 [get_ports {in_valid in_ctrl[*]}]
set_input_delay {*}$outside -min 10 [get_ports {in_valid in_ctrl[*]}]

# Reset and clock-gate override
set_input_delay {*}$outside -max 450 [get_ports rst_n]
set_input_delay {*}$outside -max 650 [get_ports cg_force]
set_input_delay {*}$outside -min 10 [get_ports {rst_n cg_force}]

# Result
set_output_delay {*}$outside -max 600 [get_ports {out_res[*]}]
set_output_delay {*}$outside -min 0 [get_ports {out_res[*]}]

# Scan ports, in every mode
# The chains pass straight through the top between tiles and its scan
# ports, so they get two fifths of the period each way and no hold credit.
set scan_budget [expr {0.4 * $period}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
