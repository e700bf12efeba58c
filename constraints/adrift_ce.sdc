# times in ps, capacitances in fF

# clock
create_clock -name clk -period 904.2 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The fakeram macros come with a typical view only, so their own delays carry a wider derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ingress
set ingress_inputs [get_ports {s_axis_tdata[*] s_axis_tuser* s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$outside -max 360 $ingress_inputs
set_input_delay {*}$outside -min 0 $ingress_inputs
set_output_delay {*}$outside -max 400 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

# read port
set read_inputs [get_ports {cb_rd_en cb_rd_addr[*] cb_rd_done}]
set_input_delay {*}$outside -max 450 $read_inputs
set_input_delay {*}$outside -min 0 $read_inputs
set read_outputs [get_ports {cb_rd_valid cb_rd_data[*]}]
set_output_delay {*}$outside -max 490 $read_outputs
set_output_delay {*}$outside -min 0 $read_outputs

# status
set status_outputs [get_ports {stat_done stat_release stat_error}]
set_output_delay {*}$outside -max 450 $status_outputs
set_output_delay {*}$outside -min 0 $status_outputs

# reset and scan
set south_inputs [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -max 450 $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs
set_output_delay {*}$outside -max 450 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# The flow leaves scan_en free so that shift paths are repaired, but scan_en only changes in scan
# shift. Its paths are held to the shift budget (10 ns less 4 ns outside and 27 ps uncertainty)
# rather than the functional period. The sign-off modes hold scan_en by case analysis instead.
if {![info exists scan_enable_value]} {
  set_max_delay 5973 -from [get_ports scan_en]
}

# The register file read is reported on its own because it sets the denoiser placement.
group_path -name rf_read \
  -from [get_cells denoiser/file/read_addr_q*] \
  -to [get_cells denoiser/gen_lane*/operand_q*]
