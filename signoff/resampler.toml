include = "signoff/resampler.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/resampler.v"
odb = "build/flow/final/resampler.odb"
gds = "build/flow/final/resampler.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_256x32"

# crossings
# Registers are named as the flow's synthesis flattens them, by the top-level net that each one drives.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous and passes both edges through the three-stage reset synchroniser on clk"

[[crossing]]
scheme = "synchroniser"
from = ["*ctrl_enable_reg"]
reason = "CTRL.enable is a static level that crosses to clk through a two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["*snapshot_request_reg", "*snapshot_ack_reg"]
reason = "four-phase snapshot handshake, each direction through a two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["*main_running_reg"]
reason = "the main domain's reset state, a level, crosses to hclk through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["*snapshot_flags*", "*snapshot_beat*", "*snapshot_samples*", "*snapshot_stalls*"]
reason = "the main side copies the snapshot only at the clk edge where its acknowledge rises and holds it until it has seen the request fall; the fabric side loads it only on the synchronised acknowledge of a request the read raised itself, which no reset lowers before that acknowledge"

# unused and constant ports
[[allow]]
what = "constant_output"
names = [
    "res_data[10]", "res_data[11]", "res_data[12]", "res_data[13]", "res_data[14]", "res_data[15]", "res_data[24]", "res_data[25]",
    "res_data[26]", "res_data[27]", "res_data[28]", "res_data[29]", "res_data[30]", "res_data[31]",
]
reason = "the result word carries the sample in [9:0] and the tag in [23:16], and its other bits are zero"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "NONSEQ and SEQ transfers are served alike, so only htrans[1] is decoded"

[[allow]]
what = "unread_input"
names = [
    "hwdata[1]", "hwdata[2]", "hwdata[3]", "hwdata[4]", "hwdata[5]", "hwdata[6]", "hwdata[7]", "hwdata[8]",
    "hwdata[9]", "hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]",
    "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]",
    "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]",
]
reason = "CTRL holds only the enable bit, so only hwdata[0] is stored"

[[allow]]
what = "unread_input"
names = [
    "req_data[37]", "req_data[38]", "req_data[39]", "req_data[48]", "req_data[49]", "req_data[50]", "req_data[51]", "req_data[52]",
    "req_data[53]", "req_data[54]", "req_data[55]", "req_data[56]", "req_data[57]", "req_data[58]", "req_data[59]", "req_data[60]",
    "req_data[61]", "req_data[62]", "req_data[63]",
]
reason = "reserved bits of the request word"

# scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are stitched after placement, and the functional mode holds scan off"

[[allow]]
what = "latch"
names = ["*lockup*"]

reason = "a DLLx1 lockup latch, clocked by the launching domain, sits wherever a scan chain passes between clk and hclk flops"
