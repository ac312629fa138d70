# Registers whose next state release 1.1 changes
u_port*.u_port_regs.is_q\[24\]
u_port*.u_port_regs.ie_q\[24\]
