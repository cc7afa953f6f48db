include = "signoff/dalby_svd.limits.toml"
design = "design.json"

# The flow's build folder; -D build=build/NAME judges another
[vars]
build = "build/flow"

[files]
synth = "$build/synth/dalby_svd.v"
def = "$build/final.def"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dalby_svd.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dalby_svd.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and are stitched by location after global placement, and after the clock tree each chain is restitched with the same flops, ends and ports so that flops on one leaf clock buffer are neighbours"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous and passes a two-stage synchronizer into clk and another into hclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.ctrl[0]", "u_ahb_regs.read_req", "u_ahb_regs.error_ack"]
reason = "CTRL.ENABLE, the snapshot request and the error acknowledges each pass a two-stage synchronizer into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.read_ack", "u_reg_bridge.core_idle", "u_reg_bridge.error_req"]
reason = "the snapshot acknowledge, the idle state and the error requests each pass a two-stage synchronizer into hclk"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.ctrl[1]", "u_ahb_regs.ctrl[2]"]
reason = "FIRST and LAST are static while ENABLE is 1; the core loads them when its synchronized ENABLE rises"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.snap_groups", "u_reg_bridge.snap_dropped", "u_reg_bridge.snap_last_sent",
        "u_reg_bridge.snap_blocks_in", "u_reg_bridge.snap_factors_in"]
reason = "the snapshot is held while the acknowledge is up, and the bus side reads it after its synchronized acknowledge; BLOCKS_IN and FACTORS_IN are captured at the same edge"

[[allow]]
what = "unread_input"
names = ["htrans[0]", "hwdata[3]", "hwdata[4]", "hwdata[5]", "hwdata[6]", "hwdata[7]", "hwdata[8]", "hwdata[9]", "hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]", "test_mode"]
reason = "htrans[0] only tells NONSEQ from SEQ, which the slave serves alike; every register holds at most three bits, so hwdata[31:3] is never stored; test_mode has no function in the block, because every clock gate's test enable follows scan_en"
