# =============================================================================
# csu_slice.sdc : call slice constraints, func and shift modes
# =============================================================================

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set mode $::SIGNOFF_MODE }

# Set CSU_SDC_VIEW=1 while the slice's timing views are written. A view that
# carries the port driver counts its delay into every arc seen by the top,
# and one that carries the port load adds it to each output pin's own
# capacitance, so that the top counts the load twice.
set view_only 0
if {[info exists ::env(CSU_SDC_VIEW)]} { set view_only $::env(CSU_SDC_VIEW) }

# =============================================================================
# Clock
# =============================================================================

set clock_period(func)  1250
set clock_period(shift) 10000

create_clock -name clk -period $clock_period($mode) [get_ports clk]
set_clock_uncertainty -setup 38 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# =============================================================================
# Mode
# =============================================================================

if {$mode eq "func"} {
  # Scan shift is off in functional operation.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Every flop takes its scan input while the chains shift.
  set_case_analysis 1 [get_ports scan_en]
  # The reset comes from a top flop, which is held inactive in shift.
  set_case_analysis 1 [get_ports rst_n]
}

# =============================================================================
# Derates
# =============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical Liberty view only, so they take twice the derate
# of the standard cells at every corner.
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram7_128x64}]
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
set outside [at_mean_arrival clk]

# =============================================================================
# Scheduler channels
# =============================================================================

# Each channel takes the top's budget, the port strip's delay at SS and a
# clock allowance. The allowance is the slices' registers against the top's
# mean after routing (5.5 ps late at SS), 5% on the top's share of the
# slice's tree (9.9 ps) and 5% on the clock path of the top's reference
# register (21.4 ps), late for inputs and early for outputs. At FF the
# slices' registers are clocked 18.5 ps late and the strip takes 9.8 ps, so
# a call input can reach the slice 8.7 ps earlier than a 0 ps minimum
# assumes. The call inputs, which feed the beat registers directly, are
# repaired against -8 ps in the slice. At -24 ps they took some 5,000 hold
# cells, which put the slice 1.5 points over its utilization. The other
# inputs keep 0 ps.
#
# The top pads the input strips for hold (767 cells over the four slices),
# which the strip's 42 ps does not count, and the top's paths into them
# arrive later than its budget says. The flat check on the layouts of run
# signoff_clean_23 found each channel's worst input path at the top later
# than the slice's budget by: call 67.5 ps, ret 9.0, issue 27.0, frame
# 14.7. Each input budget takes that lateness, rounded up by 5 to 8 ps so
# that a re-placed top stays inside it. The top of run csu_top_route_31,
# whose clock lead leaves the slices' registers 4.1 ps behind its own after
# routing (13.6 ps before), put ret's worst input path 12.3 ps later still
# (channel table on that run's layouts): ret takes 27.3 ps, rounded up by 5
# to 32 ps. call_ready's output budget gives the
# call inputs' lateness back and keeps 16 ps of it for the feedthrough: the
# top's real in plus out on that path was 1,066 ps on those layouts and
# 1,047 ps on the next (where the top padded no strip), the decode leaves
# 1,250 - 184 = 1,066 ps, and the slice may read at most 10 ps better than
# the top, so in plus out is set to 1,058 ps (618 + 440).
set top_budget_of(call)  475
set top_budget_of(ret)   440
set top_budget_of(issue) 500
set top_budget_of(frame) 560
set strip_in      42
set strip_out     50
set clock_in      26
set clock_out     37
set input_minimum -8
set late_in(call)  75
set late_in(ret)   32
set late_in(issue) 32
set late_in(frame) 20
set through_late   16

foreach channel {call ret issue frame} {
  set in_budget($channel)  [expr {$top_budget_of($channel) + $strip_in + $clock_in + $late_in($channel)}]
  set out_budget($channel) [expr {$top_budget_of($channel) + $strip_out + $clock_out}]
}

set scheduler_inputs {
  call  {call_valid call_data*}
  ret   {ret_valid ret_warp* ret_mask*}
  issue {issue_ready}
  frame {frame_ready}
}
set scheduler_outputs {
  call  {call_ready}
  ret   {ret_ready}
  issue {issue_valid issue_warp* issue_mask* issue_frame* issue_pc* issue_arg* issue_flags*}
  frame {frame_valid frame_data* frame_last}
}

if {$mode eq "func"} {
  dict for {channel names} $scheduler_inputs {
    set minimum [expr {$channel eq "call" ? $input_minimum : 0}]
    set_input_delay  {*}$outside -max $in_budget($channel) [get_ports $names]
    set_input_delay  {*}$outside -min $minimum              [get_ports $names]
  }
  dict for {channel names} $scheduler_outputs {
    set_output_delay {*}$outside -max $out_budget($channel) [get_ports $names]
    set_output_delay {*}$outside -min 0                      [get_ports $names]
  }

  # call_ready is combinational from call_valid and call_data[4:0] and
  # meets no slice register on that path, so its inputs' clock allowance is
  # given back on this output, as is the call inputs' lateness less 16 ps
  # (above). The decode keeps 1,250 - 475 - 475 - 38 - 42 - 50 - 16 = 154
  # ps. The registered part (ready_q and refuse_q to the pin) takes the same
  # budget, 122 ps looser than its own outputs', and keeps over 600 ps of
  # slack. For hold the decode counts from the top's 0 ps at both ends,
  # so the output's minimum of 30 ps gives back the inputs' -8 ps and adds
  # both strips at FF (10.1 and 11.9 ps).
  set_output_delay {*}$outside -max [expr {$top_budget_of(call) + $strip_out - $clock_in - $late_in(call) + $through_late}] \
    [get_ports call_ready]
  set_output_delay {*}$outside -min [expr {22 - $input_minimum}] [get_ports call_ready]
}

# =============================================================================
# Record path, register bus and reset
# =============================================================================

# These ports meet top flops directly, so 60% of the period lies outside.
set top_budget 750

set top_inputs  [get_ports {rec_req_ready rec_rsp_* csr_req csr_write csr_addr* csr_wdata*}]
set top_outputs [get_ports {rec_req_valid rec_req_index* csr_rdata* csr_ack}]

if {$mode eq "func"} {
  set_input_delay  {*}$outside -max $top_budget $top_inputs
  set_input_delay  {*}$outside -min 0           $top_inputs
  set_output_delay {*}$outside -max $top_budget $top_outputs
  set_output_delay {*}$outside -min 0           $top_outputs
}

# The reset comes from the top's reset register through one inverter and
# reached the slice pins at most 181 ps after the top's mean at SS, about
# 210 ps with the reference register's derate (flat timing, release 1.1).
# Its budget keeps 190 ps over that, and leaves the frame reserve ECO room
# on its reset paths into refuse_q.
set reset_budget 400
if {$mode eq "func"} {
  set_input_delay  {*}$outside -max $reset_budget [get_ports rst_n]
  set_input_delay  {*}$outside -min 0             [get_ports rst_n]
}

# =============================================================================
# Scan
# =============================================================================

set scan_budget(func)  625
set scan_budget(shift) 4000

set_input_delay  {*}$outside -max $scan_budget($mode) [get_ports scan_in*]
set_input_delay  {*}$outside -min 0                   [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_budget($mode) [get_ports scan_out*]
set_output_delay {*}$outside -min 0                   [get_ports scan_out*]

# =============================================================================
# Shift mode
# =============================================================================

# The tester's budget holds on every functional port while the chains shift.
if {$mode eq "shift"} {
  set shift_inputs [get_ports {call_valid call_data* ret_valid ret_warp* ret_mask* issue_ready frame_ready rec_req_ready rec_rsp_* csr_req csr_write csr_addr* csr_wdata*}]
  set shift_outputs [get_ports {call_ready ret_ready issue_valid issue_warp* issue_mask* issue_frame* issue_pc* issue_arg* issue_flags* frame_valid frame_data* frame_last rec_req_valid rec_req_index* csr_rdata* csr_ack}]
  set_input_delay  {*}$outside -max 4000 $shift_inputs
  set_input_delay  {*}$outside -min 0    $shift_inputs
  set_output_delay {*}$outside -max 4000 $shift_outputs
  set_output_delay {*}$outside -min 0    $shift_outputs
}
