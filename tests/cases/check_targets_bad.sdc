# Target checks, bad case constraints

create_clock -name core_clk -period 925.926 [get_ports core_clk]
set_input_delay -clock core_clk 0 [get_ports data_in*]
