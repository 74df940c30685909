# Bad input for make flat-timing-bad: func constraints with clk only, so
# that the register port's cfg_clk registers have no clock and the check
# must fail on its unclocked register count.
create_clock -name clk -period 943 [get_ports clk]
