[[mode]]
name = "func"
sdc = ["constraints/tpg_partition/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tpg_partition/shift.sdc"]

# Port budgets of the partition: each side gets 3.0 ns of the 7.5 ns cycle
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[power]
workload = "test=virus"
mode = "func"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"

# Runs beyond the main bench's twelve. The run that forces macro read data
# reaches inside the design, which the main bench may not.
[[extra_bench]]
top = "tpg_tb"
files = ["rtl/apb_bridge.sv",
         "rtl/axis_slice.sv",
         "rtl/bist_march.sv",
         "rtl/out_fifo.sv",
         "rtl/top_apb_target.sv",
         "rtl/top_cfg_stage.sv",
         "rtl/top_input_port.sv",
         "rtl/top_regfile.sv",
         "rtl/tpg_top.sv",
         "tb/tpg_tb_pkg.sv",
         "tb/tpg_tb_checker.sv",
         "tb/tpg_tb_source.sv",
         "tb/tpg_tb.sv",
         "tb/tpg_tb_bist_fault.sv"]
plusargs = ["+test=bist_fault", "+test=resync_twice", "+test=stop_stall", "+test=core_reset_access"]

# Code that no input reaches
[[coverage.exclude]]
module = "lane_state_port"
text = ["if (read_now) begin", "end else if (write_now) begin"]
reason = "func_hold is high only while bist_en is high and for two cycles after it falls. bist_en holds the port in LOOK with every valid flag clear, and BIST starts only on an idle block, whose ports are in LOOK, READY or SWAP. After BIST the port enters READ only for a slot whose flag a write-back has set, which needs func_hold low, and WRITE only after a packet with a valid context has started, at least three cycles later. So READ and WRITE never meet func_hold."

[[coverage.exclude]]
module = "lane_state_port"
text = ["default: begin"]
reason = "phase is reset to LOOK and is only ever assigned one of its six named states, so the two spare codes of its 3-bit type never occur."

# Configuration word bits that no setting has
[[allow]]
what = "constant_output"
names = ["cfg_rdata[19]", "cfg_rdata[20]", "cfg_rdata[21]", "cfg_rdata[22]", "cfg_rdata[23]", "cfg_rdata[29]", "cfg_rdata[30]", "cfg_rdata[31]"]
reason = "The configuration port carries the whole 32-bit APB word, and no setting of the partition's configuration space uses bits 19 to 23 or 29 to 31, so they read as 0."

[[allow]]
what = "unread_input"
names = ["cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "The configuration port carries the whole 32-bit APB word, and no setting of the partition's configuration space uses bits 19 to 23 or 29 to 31, so writes ignore them."

# Core reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1", "u_reset_sync.stage2"]
modes = ["func"]
reason = "rst_n is asserted at any time and released through the partition's own two-stage reset synchronizer."
