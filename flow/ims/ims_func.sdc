# CLOCKS
create_clock -name clk -period 946.9 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The fakeram views are typical only, so their cells take 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]

# MODE
if {![info exists ::env(IMS_FLOW)]} {
  # Scan enable is held low in function. The flow leaves it free, so that shift paths get their hold repair.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Sign-off holds scan_en constant in both modes, so no setup path starts at it. Timed here, its
  # tree into every SE pin read -415 ps and took all of the top's repair after global route
  # (trial t29).
  set_false_path -setup -from [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# CLK INTERFACE
source /opt/signoff/sdc.tcl
# Flat timing names the register that the top's sign-off chose, since the flattened partitions'
# registers would move the mean.
proc port_reference {clock} {
  if {[info exists ::ims_reference($clock)]} {
    return [list -clock $clock -reference_pin [get_pins $::ims_reference($clock)]]
  }
  return [at_mean_arrival $clock]
}
set outside [port_reference clk]
set luma [get_ports {luma_tdata* luma_tvalid luma_tlast luma_tuser}]
set recon [get_ports {recon_data* recon_valid}]
# Scan chains 0 to 10 hold clk registers; chain 11 holds the ring_clk registers, so its ports
# count from ring_clk (ring interface below).
set other [get_ports {list_ready scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
  scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set_input_delay {*}$outside -max 426 $luma
set_input_delay {*}$outside -max 379 $recon
set_input_delay {*}$outside -max 426 $other
set_input_delay {*}$outside -min 0 [concat $luma $recon $other]
set clk_outputs [get_ports {luma_tready recon_ready list_data* list_valid scan_out[0] scan_out[1] scan_out[2]
  scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_output_delay {*}$outside -max 473 $clk_outputs
set_output_delay {*}$outside -min 0 $clk_outputs

# SCAN PORTS IN FUNCTION
# With scan_en held at 0 no scan input reaches a register: the signoff run's equivalence check,
# which compares the netlist with the RTL at scan_en = 0, passes with the scan inputs free. No
# scan output carries function either. The interface times the scan ports in shift alone, where
# the shift mode's SDC constrains them, so in function they keep only their hold checks.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]

# RING INTERFACE
set ring_outside [port_reference ring_clk]
set_input_delay {*}$ring_outside -max 4000 [get_ports {ring_frame_in ring_in scan_in[11]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_frame_in ring_in scan_in[11]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {ring_frame_out ring_out scan_out[11]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_frame_out ring_out scan_out[11]}]

# RESETS
# Both resets are asynchronous at the pins and enter two-flop synchronizers, so each is bounded by one period of its clock and has no hold check.
set_max_delay 946.9 -from [get_ports rst_n] -ignore_clock_latency
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -from [get_ports ring_rst_n] -ignore_clock_latency
set_false_path -hold -from [get_ports ring_rst_n]

# CROSSINGS
# Settings and status cross between clk and ring_clk over four-phase handshakes into two-flop synchronizers,
# and the synchronized rst_n enters one in ring_clk that holds the ring side of both handshakes idle.
# The held words must settle within one clk period of their request, and the clocks are unrelated, so hold is not checked.
set_max_delay 946.9 -from [get_clocks clk] -to [get_clocks ring_clk] -ignore_clock_latency
set_max_delay 946.9 -from [get_clocks ring_clk] -to [get_clocks clk] -ignore_clock_latency
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
