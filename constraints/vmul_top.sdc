# Cluster top constraints

source /opt/signoff/sdc.tcl

# Pick the mode
# The layout flow runs with SDC_MODE=flow, which times like func but
# leaves scan_en free, so that hold repair also sees the shift paths.
set sdc_mode func
if {[info exists ::env(SDC_MODE)]} {
  set sdc_mode $::env(SDC_MODE)
} elseif {[info exists SDC_MODE]} {
  set sdc_mode $SDC_MODE
}
if {$sdc_mode ni {func shift flow}} {
  error "vmul_top.sdc: unknown mode $sdc_mode"
}

# Create the core clock
if {$sdc_mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period 943
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Create the APB clock
set pclk_period 10000
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 28 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Hold scan_en in each sign-off mode
# scan_en is 0 in functional operation and 1 while chains shift.
if {$sdc_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# Drive the inputs and load the outputs
# Timing views are written without drivers, because the model would count
# the driver of the clock port into every arc.
if {![info exists ::env(SDC_VIEWS)] || !$::env(SDC_VIEWS)} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Derate for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Refer the ports to the mean clock arrival
set core_side [at_mean_arrival clk]
set apb_side [at_mean_arrival pclk]

# Budget the core reset
set_input_delay {*}$core_side -max [expr {0.5 * $clk_period}] [get_ports rst_n]
set_input_delay {*}$core_side -min 0 [get_ports rst_n]

# Budget the operand buses
set_input_delay {*}$core_side -max 515 [get_ports {opnd_a[*] opnd_b[*] opnd_c[*]}]
set_input_delay {*}$core_side -min 0 [get_ports {opnd_a[*] opnd_b[*] opnd_c[*]}]

# Budget the issue port
set_input_delay {*}$core_side -max 380 [get_ports {iss_valid iss_op[*] iss_fwd_en[*]}]
set_input_delay {*}$core_side -min 0 [get_ports {iss_valid iss_op[*] iss_fwd_en[*]}]

# Budget the writeback bus
set_output_delay {*}$core_side -max 425 [get_ports {wb_valid wb_tag[*] wb_err wb_data[*]}]
set_output_delay {*}$core_side -min 0 [get_ports {wb_valid wb_tag[*] wb_err wb_data[*]}]

# Budget APB and its reset
set apb_inputs [get_ports {presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_side -max 5000 $apb_inputs
set_input_delay {*}$apb_side -min 0 $apb_inputs
set_output_delay {*}$apb_side -max 5000 $apb_outputs
set_output_delay {*}$apb_side -min 0 $apb_outputs

# Budget the scan ports
# Chain 4 runs on pclk and every other chain on clk. In shift mode the
# ports get half of their clock's period. In func the chains carry
# nothing, and the ports get a tenth of the period. So do they in the
# layout's mode, which times the shift paths at the functional period, a
# tighter bound than half of the shift period. The tiles' scan outputs
# leave each tile behind its own tree and last flop and cross the die to
# their ports, and at half of 943 ps they missed by up to 77.8 ps at SS.
set scan_share [expr {$sdc_mode eq "shift" ? 0.5 : 0.1}]
set clk_chains {0 1 2 3}
for {set bit 5} {$bit < 37} {incr bit} {
  lappend clk_chains $bit
}
set scan_clk_in [get_ports [concat scan_en [lmap bit $clk_chains {string cat scan_in\[$bit\]}]]]
set scan_clk_out [get_ports [lmap bit $clk_chains {string cat scan_out\[$bit\]}]]
set_input_delay {*}$core_side -max [expr {$scan_share * $clk_period}] $scan_clk_in
set_input_delay {*}$core_side -min 0 $scan_clk_in
set_output_delay {*}$core_side -max [expr {$scan_share * $clk_period}] $scan_clk_out
set_output_delay {*}$core_side -min 0 $scan_clk_out
set_input_delay {*}$apb_side -max [expr {$scan_share * $pclk_period}] [get_ports {scan_in[4]}]
set_input_delay {*}$apb_side -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$apb_side -max [expr {$scan_share * $pclk_period}] [get_ports {scan_out[4]}]
set_output_delay {*}$apb_side -min 0 [get_ports {scan_out[4]}]

# Budget the scan enable in the layout's mode
# scan_en is held by case analysis in both sign-off modes, so its paths
# are timed only in the layout's mode. There half of clk's period would
# leave no time for its tree to 2,900 flops, nor for its paths into pclk.
# It settles long before a shift starts, so it counts from the edge.
if {$sdc_mode eq "flow"} {
  set_input_delay {*}$core_side -max 0 [get_ports scan_en]
  # Drop scan_en's setup, but keep its hold. Through the tiles it runs
  # through both trees of scan_en, to the tiles' flops and to their scan
  # output gates, and missed by up to 405.8 ps, and into pclk it would be
  # bounded as a crossing. Neither sign-off mode has these paths, since
  # both hold scan_en constant, and each scan output keeps its path from
  # its chain's last flop. The timing views keep these paths, so that
  # they carry scan_en's arcs.
  if {![info exists ::env(SDC_VIEWS)] || !$::env(SDC_VIEWS)} {
    set_false_path -setup -from [get_ports scan_en]
  }
}

# Bound the crossings between clk and pclk
# Every crossing path ends at a two-flop synchronizer or at a word that a
# synchronized handshake holds still for two or more cycles of the
# capturing clock. One clk period bounds the skew of such a word against
# its qualifier in both directions.

# Bound the status words, counters and acknowledge into pclk
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $clk_period
# Drop hold into pclk, whose edges bear no relation to clk's
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Bound the requests, clears and clock-gate override into clk
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $clk_period
# Drop hold into clk, whose edges bear no relation to pclk's
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
