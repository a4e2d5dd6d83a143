# CLOCK
create_clock -name clk -period 946.9 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The fakeram views are typical only, so their cells take 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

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
# Abstract views are written without the driver, which write_timing_model would count into every arc.
if {![info exists ::env(IMS_ABSTRACT)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# PORT BUDGETS
# The top registers every partition port next to its pin. The 300 ps on each side are derived
# in the floorplan notes, section Partition port budgets.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 300 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 300 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
