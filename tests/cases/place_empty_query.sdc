source constraints/func.sdc
set_input_delay -clock core_clk 1.0 [get_ports reg_strobe]
