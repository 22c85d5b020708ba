# Clocks without any port budget, which leaves every port path unconstrained
create_clock -name clk -period 888.9 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
