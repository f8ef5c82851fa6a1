# Budgets at the stream and AHB-Lite pins, against the references of common.sdc

# input stream
set stream_inputs [get_ports -filter "direction == input" in_*]
set_input_delay {*}$core_reference -max 400 $stream_inputs
set_input_delay {*}$core_reference -min 0 $stream_inputs
set_output_delay {*}$core_reference -max 450 [get_ports in_ready]
set_output_delay {*}$core_reference -min 0 [get_ports in_ready]

# output stream
set stream_outputs [get_ports -filter "direction == output" out_*]
set_output_delay {*}$core_reference -max 450 $stream_outputs
set_output_delay {*}$core_reference -min 0 $stream_outputs
set_input_delay {*}$core_reference -max 400 [get_ports out_ready]
set_input_delay {*}$core_reference -min 0 [get_ports out_ready]

# AHB-Lite
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fabric_reference -max 1250 $ahb_inputs
set_input_delay {*}$fabric_reference -min 0 $ahb_inputs
set_output_delay {*}$fabric_reference -max 1250 $ahb_outputs
set_output_delay {*}$fabric_reference -min 0 $ahb_outputs

