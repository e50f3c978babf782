include = "signoff/cabac_enh_x4.limits.toml"
design = "designs/cabac_enh_x4.json"
patience = 3

[files]
synth = "build/cabac_enh_x4/synth.v"
def = "build/cabac_enh_x4/final.def"
gds = "build/cabac_enh_x4/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/cabac_enh_x4_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/cabac_enh_x4_scan_shift.sdc"]

# PORTS
# Every crossing of the fence is flop to flop. The partition takes 500 ps of the core
# period at each side, and the top keeps the rest for its clamps and routes.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no reset synchronizer or test multiplexer, so its test mode port reads nothing"

# TEST LOGIC
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement, and the RTL ties the scan outputs low"

# TOP-LEVEL BENCH
# The partition as it stands in the top, driven by the top's own bench.
[[extra_bench]]
top = "iwerne_cabac_tb"
defines = ["CABAC_ENGINES=4"]
files = [
  "rtl/cabac_sync2.sv",
  "rtl/cabac_reset_sync.sv",
  "rtl/cabac_iso_clamp.sv",
  "rtl/cabac_dispatch.sv",
  "rtl/cabac_packer.sv",
  "rtl/cabac_ahb_bridge.sv",
  "rtl/cabac_regs.sv",
  "rtl/cabac_refbus_pipe.sv",
  "rtl/iwerne_cabac.sv",
  "tb/iwerne_cabac_tb.sv",
]
plusargs = [
  "+test=workload",
  "+test=basic",
  "+test=svc",
  "+test=errors",
  "+test=reset_core",
  "+test=reset_fabric",
  "+test=reset_enh",
  "+test=power",
  "+test=ahb",
  "+test=slices",
  "+test=svc +seed=2",
  "+test=reset_fabric +seed=3",
]

# PARTITION BENCH, MORE RUNS
# The design file's bench holds twelve runs already.
[[extra_bench]]
top = "cabac_enh_tb"
files = ["tb/cabac_enh_tb.sv"]
defines = ["CABAC_ENGINES=4"]
plusargs = [
  "+test=motion",
  "+test=motion +lane=1",
]
