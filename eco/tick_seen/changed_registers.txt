# registers whose next state release 1.5 changes, as the register-by-register comparison of release 1.4's final
# netlist with the resynthesised release 1.5 netlist must find them; the unused spare flops are taken out of both
spare_c08_flop
u_register_port.read_hold[3]
