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
# ahead of out_res once R6 sits at the pins. in_valid and cg_force open
# the clock gates, whose enables are due about 160 ps before the clock
# reaches the 213 input registers that the first gate drives:
#   in_a, in_b, in_c   300
#   in_ctrl            750
#   in_valid           600, 196 ps under the top's latest arrival
#   cg_force           600
#   rst_n              450
#   out_res            600
# The least input delay is the fast clock-to-output of a register of the
# top (28 ps) less 18 ps of skew.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Operand ports
set_input_delay {*}$outside -max 300 [get_ports {in_a[*] in_b[*] in_c[*]}]
set_input_delay {*}$outside -min 10 [get_ports {in_a[*] in_b[*] in_c[*]}]

# Issue control
set_input_delay {*}$outside -max 750 [get_ports {in_ctrl[*]}]
set_input_delay {*}$outside -max 600 [get_ports in_valid]
set_input_delay {*}$outside -min 10 [get_ports {in_valid in_ctrl[*]}]

# Reset and clock-gate override
set_input_delay {*}$outside -max 450 [get_ports rst_n]
set_input_delay {*}$outside -max 600 [get_ports cg_force]
set_input_delay {*}$outside -min 10 [get_ports {rst_n cg_force}]

# Result
set_output_delay {*}$outside -max 600 [get_ports {out_res[*]}]
set_output_delay {*}$outside -min 0 [get_ports {out_res[*]}]

# Scan ports
# In shift the top hands scan_in over about half way through the 10 ns
# cycle and takes scan_out at the other half. In the other modes scan_en
# is 0 and the scan ports carry nothing, so they get a tenth of the
# period, as at the top. That also leaves room for the path from scan_en
# through the gates that hold scan_out low outside shift.
if {$sdc_mode eq "shift"} {
  set scan_in_budget [expr {0.6 * $period}]
  set scan_out_budget [expr {0.4 * $period}]
} else {
  set scan_in_budget [expr {0.1 * $period}]
  set scan_out_budget [expr {0.1 * $period}]
}
set scan_en_budget [expr {0.1 * $period}]
set_input_delay {*}$outside -max $scan_en_budget [get_ports scan_en]
set_input_delay {*}$outside -max $scan_in_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $scan_out_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
