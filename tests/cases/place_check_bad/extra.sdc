# Placement check bad input
# A budget on a port that the design does not have must stop the flow.
set_input_delay 100 -clock clk [get_ports no_such_port]
