# registers whose next state release 1.2 changes, as the register-by-register comparison of release 1.1's final
# netlist with the resynthesised release 1.2 netlist must find them
u_scheduler.frame_shown
u_control_registers.status[0]
u_column_reader.read_enable[0]
u_column_reader.read_enable[4]
u_column_reader.read_half
u_column_reader.read_address[0]
u_column_reader.read_address[1]
u_column_reader.read_address[2]
u_column_reader.read_address[3]
u_column_reader.read_address[4]
u_column_reader.read_address[5]
u_column_reader.read_address[6]
u_column_reader.read_address[7]
u_column_reader.read_address[8]
