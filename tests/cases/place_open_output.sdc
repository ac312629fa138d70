source constraints/func.sdc
unset_output_delay -clock core_clk [get_ports irq]
