# a register of reg_clk named as the reference of a core_clk output delay
set_output_delay -clock core_clk -reference_pin [get_pins {u_register_port.held_wdata[4]$_DFFE_PP_/CLK}] -max 4.3 \
  [get_ports drv_valid]
