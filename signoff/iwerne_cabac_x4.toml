include = ["signoff/iwerne_cabac_x4.limits.toml", "signoff/iwerne_cabac_x4.sources.toml"]
design = "designs/iwerne_cabac_x4.json"
patience = 3

[files]
synth = "build/iwerne_cabac_x4/synth.v"
def = "build/iwerne_cabac_x4/final.def"
gds = "build/iwerne_cabac_x4/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/iwerne_cabac_x4_func.sdc"]

[[mode]]
name = "func_enh_off"
sdc = ["constraints/iwerne_cabac_x4_func_enh_off.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/iwerne_cabac_x4_scan_shift.sdc"]

# PORTS
# Scan ports are idle in the functional modes and get a fifth of the core period there.
# In shift every port gets a fifth of the 10 ns period.
[[timing.port]]
name = "scan_*"
modes = ["func", "func_enh_off"]
input_ns = [0.0, 0.224]
output_ns = [0.0, 0.224]

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "cabac_enh"
lef = "build/cabac_enh_x4/abstract/cabac_enh.lef"
gds = "build/cabac_enh_x4/final.gds"
lib = { slow = "build/cabac_enh_x4/abstract/cabac_enh_SS.lib", typical = "build/cabac_enh_x4/abstract/cabac_enh_TT.lib", fast = "build/cabac_enh_x4/abstract/cabac_enh_FF.lib" }

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["scan_shift"]
reason = "test mode takes the reset from its port, past the synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func", "func_enh_off"]
reason = "each asynchronous reset is released through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request$*"]
reason = "the bridge holds its request until the core acknowledges it"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge$*", "u_regs.engaged$*", "u_regs.not_ready$*"]
reason = "levels that the core holds until the bridge has answered them"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.request_address*", "u_bridge.request_write$*", "u_bridge.request_wdata*"]
reason = "address and write data stay stable while the request is up and are taken after its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_rdata*", "u_regs.response_error$*"]
reason = "read data and response stay stable while the acknowledge is up and are taken after its synchronizer"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock", "ahb_htrans[0]"]
reason = "the slave serves every transfer alone and takes BUSY as IDLE, so burst, protection, lock and the low transfer bit change nothing"

[[allow]]
what = "unread_input"
names = [
    "ahb_haddr[0]", "ahb_haddr[1]", "ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]",
    "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]",
    "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]",
    "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]",
    "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]",
    "ahb_haddr[31]"
]
reason = "the slave decodes word addresses 11:2, and the fabric decodes the rest into ahb_hsel"

[[allow]]
what = "unread_input"
names = [
    "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]",
    "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]",
    "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]",
    "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]",
    "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]",
    "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]",
    "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"
]
reason = "every writable register holds one bit for each of the four engines, bits 3:0, alone"

# TEST LOGIC
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement, and the RTL ties the scan outputs low"
