rtl/clock_gate.sv
rtl/sync_bit.sv
rtl/reset_sync.sv
rtl/sram_512x32.sv
rtl/sram_64x64.sv
rtl/register_port.sv
rtl/control_registers.sv
rtl/raster_formatter.sv
rtl/corner_turn.sv
rtl/column_reader.sv
rtl/gain_memory.sv
rtl/calibration_lane.sv
rtl/frame_scheduler.sv
rtl/glv_datapath.sv
