# TRP at the 1.1 GHz speed grade (trp_1100), scan shift mode
# Generated from constraints/trp_shift.sdc by the commands in scripts/grade_sdc.sh; edit that script,
# not this file. The grade's constraints are the base's with these differences:
# - gpu_clk runs at 909 ps (1.1 GHz) in the functional mode; shift stays at 10 ns.
# - every bound written as one gpu_clk period (the reset wires and the crossings' set_max_delay) is
#   restated as 909 ps, for the same reason as in the base: a wire or a synchronizer's first stage
#   is given one functional cycle.
# - the external delays stay in ps as the requirements give them (400 ps transfer, 500 ps warp
#   links, 4 ns ring), because the neighbours' clock-to-output and wires do not shrink with the
#   period, and they count from the mean clock arrival at the registers as in the base.
# Units are ps and fF.

# Clocks
create_clock -name gpu_clk -period 10000 [get_ports gpu_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Mode
# Hold scan_en high, which selects the scan inputs of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Widen the SRAM derate to 10%, because the macros have a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]

# Port delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set gpu_outside [at_mean_arrival gpu_clk]
set ring_outside [at_mean_arrival ring_clk]

# gpu_clk: scan chains 0 to 6
set gpu_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set gpu_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$gpu_outside -max 4000 $gpu_scan_inputs
set_input_delay {*}$gpu_outside -min 0 $gpu_scan_inputs
set_output_delay {*}$gpu_outside -max 4000 $gpu_scan_outputs
set_output_delay {*}$gpu_outside -min 0 $gpu_scan_outputs

# gpu_clk: transfer ports and warp links, held by the tester
set gpu_inputs [get_ports {xfer*_valid xfer*_first xfer*_tags[*] xfer*_tile[*] xfer*_pass_end warp*_ready}]
set gpu_outputs [get_ports {xfer*_ready xfer*_pass_ack warp*_valid warp*_data[*]}]
set_input_delay {*}$gpu_outside -max 4000 $gpu_inputs
set_input_delay {*}$gpu_outside -min 0 $gpu_inputs
set_output_delay {*}$gpu_outside -max 4000 $gpu_outputs
set_output_delay {*}$gpu_outside -min 0 $gpu_outputs

# ring_clk: scan chain 7
set_input_delay {*}$ring_outside -max 4000 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[7]}]

# ring_clk: register ring, held by the tester
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Asynchronous resets
set_input_delay -clock gpu_clk 0 [get_ports gpu_rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]

# gpu_rst_n asserts the reset synchronizer at once, so it has no clock at the pin. Bound its wire to
# one gpu_clk functional period, as in the functional mode, and drop the removal check.
set_max_delay 909 -ignore_clock_latency -from [get_ports gpu_rst_n]
set_false_path -hold -from [get_ports gpu_rst_n]

# ring_rst_n enters a plain two-flop synchronizer in ring_clk. Bound its wire as in the functional
# mode and drop the hold check.
set_max_delay 909 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# gpu_clk to ring_clk crossings
# No chain mixes clocks, so every path between the clocks is a functional crossing. The clocks stay
# asynchronous in shift, and each crossing keeps its functional bound.
# The synchronized reset level enters the ring node's two-flop synchronizer. Bound its wire to one
# gpu_clk period, so that the first stage sees a clean edge, and drop the hold check.
set gpu_reset_level [get_pins {u_ring_node.u_gpu_reset_sync.stage1*/D}]
set_max_delay 909 -ignore_clock_latency -from [get_clocks gpu_clk] -to $gpu_reset_level
set_false_path -hold -from [get_clocks gpu_clk] -to $gpu_reset_level

# The counter acknowledge enters the ring node's two-flop synchronizer. Bound it as the reset level.
set acknowledge_first [get_pins {u_ring_node.u_acknowledge_sync.stage1*/D}]
set_max_delay 909 -ignore_clock_latency -from [get_clocks gpu_clk] -to $acknowledge_first
set_false_path -hold -from [get_clocks gpu_clk] -to $acknowledge_first

# The ring node copies the held counters only once the acknowledge has passed its synchronizer, at
# least two ring_clk edges after the hold register was loaded, and the hold register stays still
# until the request falls. Bound the 448 data paths to one gpu_clk period, far inside that window,
# and drop the hold check.
set counter_copy [get_pins {u_ring_node.copy[*]*/D}]
set_max_delay 909 -ignore_clock_latency -from [get_clocks gpu_clk] -to $counter_copy
set_false_path -hold -from [get_clocks gpu_clk] -to $counter_copy

# ring_clk to gpu_clk crossings
# The counter request enters the counter link's two-flop synchronizer. Bound its wire to one gpu_clk
# period and drop the hold check.
set request_first [get_pins {u_counter_link.u_request_sync.stage1*/D}]
set_max_delay 909 -ignore_clock_latency -from [get_clocks ring_clk] -to $request_first
set_false_path -hold -from [get_clocks ring_clk] -to $request_first

# The counter clear and freeze bits enter two-flop synchronizers, one a bit. The ring node changes
# one bit at a ring_clk edge, so each bit crosses alone. Bound each wire to one gpu_clk period and
# drop the hold check.
set control_first [get_pins {u_control_sync.stage1*/D}]
set_max_delay 909 -ignore_clock_latency -from [get_clocks ring_clk] -to $control_first
set_false_path -hold -from [get_clocks ring_clk] -to $control_first
