# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# WEST: DEPTH CACHE
set_input_delay {*}$outside -min 0 [get_ports dc_* -filter "direction == input"]
set_input_delay {*}$outside -max 400 [get_ports dc_* -filter "direction == input"]
set_output_delay {*}$outside -min 0 [get_ports dc_* -filter "direction == output"]
set_output_delay {*}$outside -max 400 [get_ports dc_* -filter "direction == output"]

# EAST: MEMORY CROSSBAR
set_input_delay {*}$outside -min 0 [get_ports mx_* -filter "direction == input"]
set_input_delay {*}$outside -max 550 [get_ports mx_* -filter "direction == input"]
set_output_delay {*}$outside -min 0 [get_ports mx_* -filter "direction == output"]
set_output_delay {*}$outside -max 550 [get_ports mx_* -filter "direction == output"]

# SOUTH TO NORTH: PASS-THROUGH
set_input_delay {*}$outside -min 0 [get_ports pt_in_*]
set_input_delay {*}$outside -max 500 [get_ports pt_in_*]
set_output_delay {*}$outside -min 0 [get_ports pt_out_*]
set_output_delay {*}$outside -max 500 [get_ports pt_out_*]

# SCAN
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 500 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]
set_output_delay {*}$outside -max 500 [get_ports scan_out[*]]

# RESET
# OpenSTA leaves preset and clear arcs out by default, which would hide the
# path from rst_n through the synchronizer's clear to the handshake outputs.
set sta_preset_clear_arcs_enabled 1
set reset_sync_pins [get_pins u_reset_sync.*/RESETN]
set handshake_outputs [get_ports {dc_idle dc_evict_ready dc_fill_req_ready dc_fill_valid mx_write_valid mx_read_valid mx_return_ready mx_meta_read_valid mx_meta_return_ready mx_meta_write_valid}]

# rst_n is asserted asynchronously and released through the two-flop
# synchronizer, so it has no input delay. Its wire to the synchronizer is still
# bounded to one clock period so that assertion reaches both stages promptly.
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_n] -to $reset_sync_pins

# The synchronizer output clears asynchronously with rst_n and forces every
# ready and valid output and dc_idle low, so rst_n reaches those outputs through the
# synchronizer's reset arc. That path is bounded to one clock period.
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_n] -to $handshake_outputs

# The reset has no hold relation to clk: assertion is asynchronous and release
# is resynchronized, so hold is not checked on any path from rst_n.
set_false_path -hold -from [get_ports rst_n]
