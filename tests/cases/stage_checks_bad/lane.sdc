# Lane constraints with a name that matches nothing

create_clock -name clk -period 1111 [get_ports clk]

# The lane has no port of this name
set_input_delay -clock clk -max 555 [get_ports disp_keys]
