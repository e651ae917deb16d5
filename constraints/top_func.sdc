# ===========================================================================
# top_func.sdc : acquisition engine constraints, mode func
# ===========================================================================

# Every name below must match, so a renamed port or cell stops the flow here.
proc top_ports {pattern {direction ""}} {
  if {$direction eq ""} {
    set found [get_ports -quiet $pattern]
  } else {
    set found [get_ports -quiet $pattern -filter "direction == $direction"]
  }
  if {![llength $found]} {
    error "top_func.sdc: no port matches $pattern $direction"
  }
  return $found
}

proc top_output_pin {cell_pattern} {
  set cells [get_cells -quiet -hierarchical $cell_pattern]
  if {[llength $cells] != 1} {
    error "top_func.sdc: $cell_pattern matches [llength $cells] cells, not one"
  }
  return [get_pins -of_objects $cells -filter "direction == output"]
}

# ===========================================================================
# Clocks
# ===========================================================================

create_clock -name core_clk -period 888.9  [top_ports core_clk]
create_clock -name adc_clk  -period 2003.2 [top_ports adc_clk]

# The divided clock is defined on the kit buffer after the divider flop,
# because the tree builder stops on a generated clock at a flop's own output.
set divided_pin [top_output_pin *u_axi_divider*u_clock_buffer]
create_generated_clock -name axi_clk -source [top_ports core_clk] -divide_by 2 $divided_pin

# Forwarded copy of axi_clk; the AXI master runs on it.
create_generated_clock -name s_axi_aclk -source $divided_pin -master_clock axi_clk \
  -divide_by 1 [top_ports s_axi_aclk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The window banks have only a typical view, so they get twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# ===========================================================================
# Mode
# ===========================================================================

# Functional operation ties both test inputs low. test_mode = 0 selects
# adc_clk and the divided clock at the two test clock muxes, and scan_en = 0
# keeps every scan flop on its functional input and every clock gate on its
# enable.
set_case_analysis 0 [top_ports test_mode]
set_case_analysis 0 [top_ports scan_en]

# Each test clock mux is an AO22 whose B side carries core_clk. The timer
# does not infer from test_mode = 0 that this side is unselected, so it
# would clock the ADC and AXI registers by core_clk as well; the arc is cut
# at both muxes.
set clock_muxes [get_cells -hierarchical -filter "ref_name =~ AO22*" *_clock_mux/u_mux]
if {[llength $clock_muxes] != 2} {
  error "top_func.sdc: found [llength $clock_muxes] test clock muxes, not 2"
}
set_disable_timing -from B1 -to Y $clock_muxes

# ===========================================================================
# Port environment
# ===========================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the engine's registers.
source /opt/signoff/sdc.tcl

# ===========================================================================
# ADC interface
# ===========================================================================

set adc_inputs [concat [top_ports adc_sample*] [top_ports adc_valid]]
set adc_outside [at_mean_arrival adc_clk]
set_input_delay {*}$adc_outside -max 1000 $adc_inputs
set_input_delay {*}$adc_outside -min 0    $adc_inputs

# ===========================================================================
# AXI4-Lite interface
# ===========================================================================

# Timed against the forwarded clock at its pin. No register runs on
# s_axi_aclk, so the budget counts from the pin itself.
set axi_inputs  [top_ports s_axi_* input]
set axi_outputs [lsearch -all -inline -not -exact [top_ports s_axi_* output] [get_ports s_axi_aclk]]
set axi_outside [at_mean_arrival s_axi_aclk]
set_input_delay  {*}$axi_outside -max 800 $axi_inputs
set_input_delay  {*}$axi_outside -min 0   $axi_inputs
set_output_delay {*}$axi_outside -max 800 $axi_outputs
set_output_delay {*}$axi_outside -min 0   $axi_outputs

# ===========================================================================
# Result link
# ===========================================================================

set core_outside [at_mean_arrival core_clk]
set_input_delay  {*}$core_outside -max 355 [top_ports det_ready]
set_input_delay  {*}$core_outside -min 0   [top_ports det_ready]
set_output_delay {*}$core_outside -max 355 [top_ports det_* output]
set_output_delay {*}$core_outside -min 0   [top_ports det_* output]

# ===========================================================================
# Scan ports
# ===========================================================================

# The chains carry no functional data, but in mode func each scan_out is
# the output of a functional register that changes every core cycle, and
# each scan_in reaches the scan input of a register clocked by core_clk.
# The chip may join these ports to another block's chain or to its test
# controller on core_clk, and it times that link in func as it times every
# other core_clk net. The ports are therefore held to a budget of one core
# cycle, and the specification states one budget for a port on core_clk:
# the result link's 355 ps outside the block of 888.9 ps ("Acquisition
# engine: design and plan", section 2.2), which leaves 533.9 ps inside,
# less the 27 ps of uncertainty. The scan ports take that budget. Any
# smaller outside budget would give the chains' ends more time than the
# result link gets; a larger one, such as mode shift's 2,500 ps, would
# exceed the cycle and leave the chip a path of more than one cycle at the
# block's edge in func.
set_input_delay  {*}$core_outside -max 355 [top_ports scan_in*]
set_input_delay  {*}$core_outside -min 0   [top_ports scan_in*]
set_output_delay {*}$core_outside -max 355 [top_ports scan_out*]
set_output_delay {*}$core_outside -min 0   [top_ports scan_out*]

# ===========================================================================
# Crossings between adc_clk and core_clk
# ===========================================================================

# Sample FIFO pointers and words, and the FIFO reset handshake, are
# synchronized at the far side. The bound keeps the skew between the bits of
# a Gray pointer, and the age of a word behind it, within one period of the
# faster clock. Hold across the crossing has no meaning.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks core_clk]
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks adc_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks adc_clk]

# ===========================================================================
# Asynchronous resets
# ===========================================================================

# Each reset port is asserted asynchronously into the clears of its reset
# synchronizers, and from there into the port enables of the AXI slave and
# the result queue. The bound keeps assertion within one core period. Its
# release is synchronized, so hold has no meaning.
set reset_ports [concat [top_ports core_rst_n] [top_ports adc_rst_n] [top_ports axi_rst_n]]
set_max_delay 888.9 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
