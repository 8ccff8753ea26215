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
reason = "core reset pin, synchronized by three flip-flops on clk for assertion and release"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
modes = ["func"]
reason = "AXI reset pin, synchronized by three flip-flops on axi_clk for assertion and release"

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

# Inputs that the design does not read

[[allow]]
what = "unread_input"
names = ["req_addr[0]", "req_addr[1]", "req_addr[2]", "req_addr[3]", "req_addr[4]", "req_addr[5]"]
reason = "requests move whole 64-byte lines, so the byte offset within the line is not used"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "the registers are 32-bit words at word addresses, and the byte offset within a word is ignored"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[2]", "s_axi_wdata[3]", "s_axi_wdata[4]", "s_axi_wdata[5]", "s_axi_wdata[6]", "s_axi_wdata[7]", "s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "the only writable bits are CTRL and STATUS bits 1 and 0 in byte 0, and a write of any value clears a counter, so write data bits 31 to 2 and the strobes of bytes 1 to 3 are not used"
