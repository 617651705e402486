design = "$design"

[files]
synth = "$synth"
odb = "$work/results/asap7/bgu/$variant/$final.odb"
gds = "$work/results/asap7/bgu/$variant/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.v"]

[[mode]]
name = "func"
sdc = ["constraints/bgu_func.sdc"]
vars = { BGU_CLK_PERIOD = "$clk_period" }

[[mode]]
name = "shift"
sdc = ["constraints/bgu_shift.sdc"]

[power]
workload = "test=workload"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["hrdata[26]", "hrdata[27]", "hrdata[28]", "hrdata[29]", "hrdata[31]"]
reason = "no register has a field in these bits, and the ID register holds 0 in them, so they always read 0"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]", "pair_tlast", "pixel_tlast"]
reason = "registers are decoded by word, NONSEQ and SEQ transfers are taken alike, no register field lies above bit 25, and rows are counted from the configured sizes rather than from tlast"

# SCAN
# The scan ports stand in the RTL with their outputs tied low. The flow swaps
# the flops for scan flops and stitches the chains after placement.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after global placement"

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset pin is asserted at any time and reaches only the core reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.request_reg", "u_cdc.acknowledge_reg", "u_ctrl.frame_active_reg", "u_core_reset.reset_stage2_reg"]
reason = "the start request into clk, and the acknowledge, the frame activity and the core reset state into hclk, each a level through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cfg_*_h[*]_reg"]
reason = "the fabric holds the configuration static from the start write until the frame ends, and the core captures it on the rise of the synchronized request"
