# ============================================================================
# short_count_cone.sdc  --  arrival of the cone's inputs for its mapping
# ============================================================================

# Arrivals in release 2.1's layout at the slow corner, relative to a 2 ns
# window: the short-line event comes last, the address select after the
# crossing's decode, the count straight from its flops. A fanout of four
# at most keeps the spares' small drivers off long loaded nets.
create_clock -name virtual -period 2.0
set_input_delay 1.6 -clock virtual [get_ports event_n]
set_input_delay 1.0 -clock virtual [get_ports {select37_c address2 write_enable_n}]
set_input_delay 0.0 -clock virtual [get_ports count*]
set_output_delay 0.0 -clock virtual [all_outputs]
set_max_fanout 4 [current_design]
