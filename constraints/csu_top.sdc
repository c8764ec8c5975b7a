# =============================================================================
# csu_top.sdc : invocation unit top constraints, func and shift modes
# =============================================================================

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set mode $::SIGNOFF_MODE }

# Set CSU_SDC_VIEW=1 while timing views are written. A view that carries the
# port driver counts its delay into every arc, and one that carries the port
# load adds it to each output pin's own capacitance, so that the chip counts
# the load twice.
set view_only 0
if {[info exists ::env(CSU_SDC_VIEW)]} { set view_only $::env(CSU_SDC_VIEW) }

# =============================================================================
# Clocks
# =============================================================================

set clock_period(func)  1250
set clock_period(shift) 10000

create_clock -name clk     -period $clock_period($mode) [get_ports clk]
create_clock -name reg_clk -period 10000                [get_ports reg_clk]

foreach clock {clk reg_clk} {
  set_clock_uncertainty -setup 38 [get_clocks $clock]
  set_clock_uncertainty -hold  8  [get_clocks $clock]
}

# =============================================================================
# Mode
# =============================================================================

if {$mode eq "func"} {
  # Scan shift is off in functional operation.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Every flop takes its scan input while the chains shift.
  set_case_analysis 1 [get_ports scan_en]
  # Both resets are held inactive in shift, so the chains see no reset.
  set_case_analysis 1 [get_ports rst_n]
  set_case_analysis 1 [get_ports reg_rst_n]
}

# =============================================================================
# Derates
# =============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The record banks have a typical Liberty view only, so they take twice the
# derate of the standard cells at every corner.
set sram_cells [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# =============================================================================
# Port environment
# =============================================================================

if {!$view_only} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
  set_load 10 [all_outputs]
}

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set reg_outside  [at_mean_arrival reg_clk]

# =============================================================================
# Scheduler channels and fill, clk
# =============================================================================

set budget(call)  475
set budget(ret)   440
set budget(issue) 500
set budget(frame) 560
set budget(fill)  680

set core_inputs {
  call  {call_valid_q* call_data_q*}
  ret   {ret_valid_q* ret_warp_q* ret_mask_q*}
  issue {issue_ready_q*}
  frame {frame_ready_q*}
  fill  {fill_valid fill_addr* fill_data*}
}
set core_outputs {
  call  {call_ready_q*}
  ret   {ret_ready_q*}
  issue {issue_valid_q* issue_warp_q* issue_mask_q* issue_frame_q* issue_pc_q* issue_arg_q* issue_flags_q*}
  frame {frame_valid_q* frame_data_q* frame_last_q*}
  fill  {fill_ready}
}

if {$mode eq "func"} {
  dict for {channel names} $core_inputs {
    set_input_delay  {*}$core_outside -max $budget($channel) [get_ports $names]
    set_input_delay  {*}$core_outside -min 0                 [get_ports $names]
  }
  dict for {channel names} $core_outputs {
    set_output_delay {*}$core_outside -max $budget($channel) [get_ports $names]
    set_output_delay {*}$core_outside -min 0                 [get_ports $names]
  }
}

# =============================================================================
# Register port, reg_clk
# =============================================================================

set reg_inputs  [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]

set_input_delay  {*}$reg_outside -max 4000 $reg_inputs
set_input_delay  {*}$reg_outside -min 0    $reg_inputs
set_output_delay {*}$reg_outside -max 4000 $reg_outputs
set_output_delay {*}$reg_outside -min 0    $reg_outputs

# =============================================================================
# Scan
# =============================================================================

# Chains 0 to 18 shift on clk and chain 19 on reg_clk.
set scan_budget(func)  625
set scan_budget(shift) 4000

set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]

set_input_delay  {*}$core_outside -max $scan_budget($mode) $core_scan_inputs
set_input_delay  {*}$core_outside -min 0                   $core_scan_inputs
set_output_delay {*}$core_outside -max $scan_budget($mode) $core_scan_outputs
set_output_delay {*}$core_outside -min 0                   $core_scan_outputs

set_input_delay  {*}$reg_outside  -max $scan_budget($mode) [get_ports {scan_in[19]}]
set_input_delay  {*}$reg_outside  -min 0                   [get_ports {scan_in[19]}]
set_output_delay {*}$reg_outside  -max $scan_budget($mode) [get_ports {scan_out[19]}]
set_output_delay {*}$reg_outside  -min 0                   [get_ports {scan_out[19]}]

# =============================================================================
# Shift mode, clk
# =============================================================================

# The tester's budget holds on every functional port while the chains shift.
if {$mode eq "shift"} {
  dict for {channel names} $core_inputs {
    set_input_delay  {*}$core_outside -max 4000 [get_ports $names]
    set_input_delay  {*}$core_outside -min 0    [get_ports $names]
  }
  dict for {channel names} $core_outputs {
    set_output_delay {*}$core_outside -max 4000 [get_ports $names]
    set_output_delay {*}$core_outside -min 0    [get_ports $names]
  }
}

# =============================================================================
# Crossings and asynchronous resets
# =============================================================================

# The register port crosses between reg_clk and clk through two-flop
# synchronizers, and its held address, data and read data are stable while
# the synchronized handshake samples them. The reg_clk side's synchronized
# reset crosses to clk through the core side's reset synchronizer. Each
# direction is bounded to one core period so that the held words settle
# before the handshake arrives.
# Hold is not checked because the launching and capturing clocks are
# asynchronous.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# Both reset pins are asynchronous and are sampled as data by two-flop reset
# synchronizers. Their paths are bounded to one core period, and hold is not
# checked because the pins have no clock. The zero input delay only gives
# the pins a start clock, and the bound counts from it.
set_input_delay 0 {*}$core_outside [get_ports {rst_n reg_rst_n}]
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
