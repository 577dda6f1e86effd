# ------------------------------------------------------------------
# unmatched_port.sdc    Port budget on a port that does not exist
# ------------------------------------------------------------------

set_output_delay 590 -clock core_clk [get_ports rate_unknown]
