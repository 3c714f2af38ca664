# ------------------------------------------------------------------
# otc_shift.sdc : scan shift mode constraints of otc
# ------------------------------------------------------------------

# Times in ps, loads in fF. The flow sets clock_tree_built once the
# tree is in, and sign-off always does.
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

source constraints/otc_ports.sdc

# ==================================================================
# Clocks
# ==================================================================

# Both clocks shift at 100 MHz, in phase as in the functional mode
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name axi_clk  -period 10000 [get_ports axi_clk]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ==================================================================
# Derates
# ==================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so their arcs get 10%
set srams [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late  1.10 -cell_delay $srams

# ==================================================================
# Mode
# ==================================================================

# Scan enable is held high, so every register shifts. The flow's repair
# sessions leave it free, because OpenSTA passes no clock edge through
# a clock gate whose test enable is held at 1, and the registers behind
# the gates would go untimed there.
if {![info exists ::scan_enable_free]} {
    set ::scan_enable_free 0
}
if {!$::scan_enable_free} {
    set_case_analysis 1 [get_ports scan_en]
}

# ==================================================================
# Drivers and loads
# ==================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ==================================================================
# core_clk ports
# ==================================================================

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# Retire port, west edge
set_input_delay  {*}$core_outside -max 900 $retire_inputs
set_input_delay  {*}$core_outside -min 0   $retire_inputs
set_output_delay {*}$core_outside -max 900 $retire_outputs
set_output_delay {*}$core_outside -min 0   $retire_outputs

# Fetch request and response, north edge
set_input_delay  {*}$core_outside -max 900 $fetch_inputs
set_input_delay  {*}$core_outside -min 0   $fetch_inputs
set_output_delay {*}$core_outside -max 900 $fetch_outputs
set_output_delay {*}$core_outside -min 0   $fetch_outputs

# Scan enable and chains 0 to 14, south edge
set_input_delay  {*}$core_outside -max 900 $core_south_inputs
set_input_delay  {*}$core_outside -min 0   $core_south_inputs
set_output_delay {*}$core_outside -max 900 $core_south_outputs
set_output_delay {*}$core_outside -min 0   $core_south_outputs

# ==================================================================
# axi_clk ports
# ==================================================================

set axi_outside [at_mean_arrival axi_clk]

# AXI4-Lite, south edge
set_input_delay  {*}$axi_outside -max 900 $axi_inputs
set_input_delay  {*}$axi_outside -min 0   $axi_inputs
set_output_delay {*}$axi_outside -max 900 $axi_outputs
set_output_delay {*}$axi_outside -min 0   $axi_outputs

# Both resets and chain 15, south edge
set_input_delay  {*}$axi_outside -max 900 $axi_south_inputs
set_input_delay  {*}$axi_outside -min 0   $axi_south_inputs
set_output_delay {*}$axi_outside -max 900 $axi_south_outputs
set_output_delay {*}$axi_outside -min 0   $axi_south_outputs
