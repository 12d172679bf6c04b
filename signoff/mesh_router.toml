include = "signoff/mesh_router.limits.toml"
design = "design.json"

# The configuration clock is synchronous to the core clock, and every second core edge is aligned with it.
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/synth/mesh_router.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mesh_router_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mesh_router_shift.sdc"]

# MACROS
# The LEF is a run-time copy with antenna gate areas on the inputs (flow/sram_views.sh).
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/pnr/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["u_input_*.u_sram_*.u_macro/addr0", "u_input_*.u_sram_*.u_macro/addr1", "u_input_*.u_sram_*.u_macro/wmask0"]
reason = "the typical-only view limits these pins to 0.04 ns, the last point of its tables, which at the slow corner only a 16x inverter at each pin would reach and which stops the flow's repair"

# PORTS OUTSIDE THE FUNCTIONAL BUDGETS
[[timing.port]]
name = ["clk_i", "clk_cfg_i", "rst_ni", "rst_cfg_ni"]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = ["scan_in_i", "scan_out_o"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = ["north_*", "east_*", "south_*", "west_*"]
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "local_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_ni", "rst_cfg_ni"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized by three two-flop chains in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_ni", "rst_cfg_ni"]
modes = ["shift"]
reason = "in test mode the reset pins bypass the synchronizers and drive every reset tree, so scan controls each flop's reset"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["axi_awaddr_i[0]", "axi_awaddr_i[1]", "axi_araddr_i[0]", "axi_araddr_i[1]", "axi_awprot_i", "axi_arprot_i", "axi_wstrb_i[1]", "axi_wstrb_i[2]",
         "axi_wstrb_i[3]", "axi_wdata_i[8]", "axi_wdata_i[9]", "axi_wdata_i[10]", "axi_wdata_i[11]", "axi_wdata_i[12]", "axi_wdata_i[13]", "axi_wdata_i[14]",
         "axi_wdata_i[15]", "axi_wdata_i[16]", "axi_wdata_i[17]", "axi_wdata_i[18]", "axi_wdata_i[19]", "axi_wdata_i[20]", "axi_wdata_i[21]", "axi_wdata_i[22]",
         "axi_wdata_i[23]", "axi_wdata_i[24]", "axi_wdata_i[25]", "axi_wdata_i[26]", "axi_wdata_i[27]", "axi_wdata_i[28]", "axi_wdata_i[29]", "axi_wdata_i[30]",
         "axi_wdata_i[31]"]
reason = "the AXI4-Lite slave ignores address bits 1:0, the protection bits and byte lanes 1 to 3, which hold no writable field"

[[allow]]
what = "constant_output"
names = ["axi_bresp_o[0]", "axi_rresp_o[0]", "axi_rdata_o[16]", "axi_rdata_o[17]", "axi_rdata_o[18]", "axi_rdata_o[19]", "axi_rdata_o[20]", "axi_rdata_o[21]",
         "axi_rdata_o[22]", "axi_rdata_o[23]", "axi_rdata_o[24]", "axi_rdata_o[25]", "axi_rdata_o[26]", "axi_rdata_o[27]", "axi_rdata_o[28]", "axi_rdata_o[29]",
         "axi_rdata_o[30]", "axi_rdata_o[31]"]
reason = "responses are OKAY or SLVERR only, and no configuration register is wider than 16 bits"

# SCAN
[[inserted]]
hold = { scan_en_i = 0, test_mode_i = 0 }
ports = ["scan_in_i", "scan_out_o"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[power]
workload = "test=workload"
mode = "func"
