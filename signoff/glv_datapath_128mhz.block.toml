[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# modes
[[mode]]
name = "func"
sdc = ["constraints/grade_128mhz/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_128mhz/shift.sdc"]

# scan is added after the floorplan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into eight chains after a first global placement"

# test ports, the project's own budgets: a fifth of the clock period outside the block, in both modes, 1.5625 ns at
# the grade's 7.8125 ns
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes = ["func"]
input_ns = [0.0, 1.5625]
output_ns = [0.0, 1.5625]

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# functional ports keep their functional budgets while shifting
[[timing.port]]
name = ["rs_data*", "rs_valid", "rs_last"]
modes = ["shift"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = ["rs_ready"]
modes = ["shift"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["drum_tick"]
modes = ["shift"]
input_ns = [0.0, 3.1]

[[timing.port]]
name = ["drv_*"]
modes = ["shift"]
output_ns = [0.0, 4.3]

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr*", "reg_wdata*"]
modes = ["shift"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = ["reg_ack", "reg_rdata*"]
modes = ["shift"]
output_ns = [0.0, 8.0]

# register crossing, a four-phase handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request"]
reason = "the request level enters the core through the two flops of u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.acknowledge"]
reason = "the acknowledge level returns through the two flops of u_acknowledge_sync"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.held_we", "u_register_port.held_addr", "u_register_port.held_wdata"]
reason = "the payload is loaded only when the request rises and is held until the acknowledge has fallen, so the core reads it behind the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.read_hold"]
reason = "the read data is loaded before the acknowledge rises and is held until the next request, so the register side reads it behind the synchronised acknowledge"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through reset_sync in its own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "in test mode the reset pins bypass the synchronisers and drive each domain's clear pins directly, so the tester controls them"
