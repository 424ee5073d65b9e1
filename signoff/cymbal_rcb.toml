include = "signoff/cymbal_rcb.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/cymbal_rcb.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func_hs"
sdc = ["constraints/func_hs.sdc"]

[[mode]]
name = "func_ls"
sdc = ["constraints/func_ls.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# drivers and loads, from the floorplan document
[[timing.port]]
name = ["clk_hs", "clk_ls", "pclk", "scan_clk"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = ["adc_*", "paddr*", "psel", "penable", "pwrite", "pwdata*", "pstrb*", "rst_n", "presetn", "scan_mode", "scan_en", "scan_in*"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["m_axis_*", "scan_out*"]
load_ff = 5

[[timing.port]]
name = ["lo_*"]
load_ff = 15

[[timing.port]]
name = ["prdata*", "pready", "pslverr", "irq"]
load_ff = 10

# tester budgets in scan shift, from the scan constraints
[[timing.port]]
name = ["scan_in*", "adc_*", "paddr*", "psel", "penable", "pwrite", "pwdata*", "pstrb*", "rst_n", "presetn"]
modes = ["scan_shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["scan_shift"]
output_ns = [0.0, 4.0]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a chain passes from the core tree to the pclk tree"

# bumps over the block on a 43.2 um pitch, each rail's feed points on its M9 straps
[power]
mode = "func_hs"
sources.VDD = [["M9", 3.0, 22.0], ["M9", 46.2, 22.0], ["M9", 89.4, 22.0], ["M9", 132.6, 22.0], ["M9", 175.8, 22.0],
               ["M9", 3.0, 108.4], ["M9", 46.2, 108.4], ["M9", 89.4, 108.4], ["M9", 132.6, 108.4], ["M9", 175.8, 108.4]]
sources.VSS = [["M9", 24.6, 65.2], ["M9", 67.8, 65.2], ["M9", 111.0, 65.2], ["M9", 154.2, 65.2], ["M9", 197.4, 65.2]]
