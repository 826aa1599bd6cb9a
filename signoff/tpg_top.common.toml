[[mode]]
name = "func"
sdc = ["constraints/tpg_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tpg_top/shift.sdc"]

# Scan ports in functional mode: the chains are idle but still reach the
# scan-data pins, so they keep the streams' budget
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[macro]]
name = "tpg_partition"
lef = "$abstract/tpg_partition.lef"
gds = "$partition/6_final.gds"
lib = { slow = "$abstract/tpg_partition_slow.lib", typical = "$abstract/tpg_partition_typ.lib", fast = "$abstract/tpg_partition_fast.lib" }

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
files = ["tb/tpg_tb_pkg.sv",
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

# Register bits and address bits that no register uses
[[allow]]
what = "constant_output"
names = ["apb_prdata[19]", "apb_prdata[21]", "apb_prdata[23]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "No register of the map has these bits, so every read returns 0 in them."

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "Every register is a 32-bit word on a word address, so the two low address bits select nothing."

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
modes = ["func"]
reason = "rst_n is asserted at any time and released through the core reset synchronizer."

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.stage1", "u_apb_reset.stage2"]
modes = ["func"]
reason = "presetn is asserted at any time and released through the APB reset synchronizer."

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2"]
modes = ["func"]
reason = "The synchronized core reset also feeds each partition's rst_n, which the partition releases through its own synchronizer."

# APB crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req", "u_target.ack", "u_target.ack_tag"]
reason = "The bridge's request and the target's acknowledge with its tag each pass a two-flop synchronizer into the other clock."

[[crossing]]
scheme = "qualified"
from = ["u_apb.req_write", "u_apb.req_wdata", "u_apb.req_addr", "u_apb.req_tag"]
reason = "The request's address, data, direction and tag are held while the request is high and taken when the synchronized request arrives."

[[crossing]]
scheme = "qualified"
from = ["u_target.ack_error", "u_target.ack_rdata"]
reason = "Read data and error are held while the acknowledge is high and taken when the synchronized acknowledge arrives."
