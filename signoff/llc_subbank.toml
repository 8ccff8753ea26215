# Compressed LLC data sub-bank: sign-off configuration

include = ["signoff/llc_subbank.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

[files]
synth = "build/synth/llc_subbank.v"
def = "build/final/llc_subbank.def"
gds = "build/final/llc_subbank.gds"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAM macros with the project's models, which read the bench package for error injection

[[macro]]
name = "fakeram_256x128"
model = ["tb/llc_tb_pkg.sv", "tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/llc_tb_pkg.sv", "tb/models/fakeram_256x64.sv"]

# Scan added in layout

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops become scan flip-flops after the floorplan and are stitched into chains after the first placement, and scan_out is tied low in the RTL until then"

# Asynchronous reset inputs

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, synchronized by two flip-flops on clk for assertion and release"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
modes = ["func"]
reason = "AXI reset pin, synchronized by two flip-flops on axi_clk for assertion and release"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "the synchronizer flip-flops stay out of the scan chains, so shifting leaves the reset paths as they are in functional mode"

# Port budgets that the flow adds to the specification's

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.354]
output_ns = [0.0, 0.354]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["clk", "axi_clk", "rst_n", "axi_rst_n", "scan_en"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Coverage exclusions

[[coverage.exclude]]
module = "event_counters"
text = ["end else if (sum[32]) begin"]
reason = "the saturation arm needs 2^32 counted events, more than 500 million clk cycles, which no bench run within the 40 s budget reaches and which the bench cannot preload without reaching inside the design"
