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

# The top joins each met5 strap at its west and east ends (integration notes, Power), so the grid is
# fed there and not over the whole strap. The points stand 0.8 um in from each strap end that lies
# on the core's edge; a strap that ends inside the core, such as one along a turned macro's supply
# bar, is fed only through the grid.
# FEED POINTS (written by flow/power_sources.py from the routed DEF)
sources.VPWR = [
  ["met5", 10.92, 31.28], ["met5", 1839.66, 31.28], ["met5", 10.92, 72.08], ["met5", 1839.66, 72.08],
  ["met5", 10.92, 112.88], ["met5", 1839.66, 112.88], ["met5", 10.92, 153.68], ["met5", 1839.66, 153.68],
  ["met5", 10.92, 194.48], ["met5", 1839.66, 194.48], ["met5", 10.92, 235.28], ["met5", 1839.66, 235.28],
  ["met5", 10.92, 276.08], ["met5", 1839.66, 276.08], ["met5", 10.92, 316.88], ["met5", 1839.66, 316.88],
  ["met5", 10.92, 357.68], ["met5", 1839.66, 357.68], ["met5", 10.92, 398.48], ["met5", 1839.66, 398.48],
  ["met5", 10.92, 439.28], ["met5", 1839.66, 439.28], ["met5", 10.92, 480.08], ["met5", 1839.66, 480.08],
  ["met5", 10.92, 520.88], ["met5", 1839.66, 520.88], ["met5", 10.92, 561.68], ["met5", 1839.66, 561.68],
  ["met5", 10.92, 602.48], ["met5", 1839.66, 602.48], ["met5", 10.92, 643.28], ["met5", 1839.66, 643.28],
  ["met5", 10.92, 684.08], ["met5", 1839.66, 684.08], ["met5", 10.92, 724.88], ["met5", 1839.66, 724.88],
  ["met5", 10.92, 765.68], ["met5", 1839.66, 765.68], ["met5", 10.92, 806.48], ["met5", 1839.66, 806.48],
  ["met5", 10.92, 847.28], ["met5", 1839.66, 847.28], ["met5", 10.92, 888.08], ["met5", 1839.66, 888.08],
  ["met5", 10.92, 928.88], ["met5", 1839.66, 928.88], ["met5", 10.92, 969.68], ["met5", 1839.66, 969.68],
  ["met5", 10.92, 1010.48], ["met5", 1839.66, 1010.48], ["met5", 10.92, 1051.28], ["met5", 1839.66, 1051.28],
  ["met5", 10.92, 1092.08], ["met5", 1839.66, 1092.08], ["met5", 10.92, 1132.88], ["met5", 1839.66, 1132.88],
  ["met5", 10.92, 1173.68], ["met5", 1839.66, 1173.68], ["met5", 10.92, 1214.48], ["met5", 1839.66, 1214.48],
  ["met5", 10.92, 1255.28], ["met5", 1839.66, 1255.28], ["met5", 10.92, 1296.08], ["met5", 1839.66, 1296.08],
  ["met5", 10.92, 1336.88], ["met5", 1839.66, 1336.88], ["met5", 10.92, 1377.68], ["met5", 1839.66, 1377.68],
  ["met5", 10.92, 1418.48], ["met5", 1839.66, 1418.48], ["met5", 10.92, 1459.28], ["met5", 1839.66, 1459.28],
  ["met5", 10.92, 1500.08], ["met5", 1839.66, 1500.08], ["met5", 10.92, 1540.88], ["met5", 1839.66, 1540.88],
  ["met5", 10.92, 1581.68], ["met5", 1839.66, 1581.68], ["met5", 10.92, 1622.48], ["met5", 1839.66, 1622.48],
  ["met5", 10.92, 1663.28], ["met5", 1839.66, 1663.28], ["met5", 10.92, 1704.08], ["met5", 1839.66, 1704.08],
  ["met5", 10.92, 1744.88], ["met5", 1839.66, 1744.88], ["met5", 10.92, 1785.68], ["met5", 1839.66, 1785.68],
  ["met5", 10.92, 1826.48], ["met5", 1839.66, 1826.48]
]
sources.VGND = [
  ["met5", 10.92, 18.70], ["met5", 10.92, 51.68], ["met5", 1839.66, 51.68], ["met5", 10.92, 92.48],
  ["met5", 1839.66, 92.48], ["met5", 10.92, 133.28], ["met5", 1839.66, 133.28], ["met5", 10.92, 174.08],
  ["met5", 1839.66, 174.08], ["met5", 10.92, 214.88], ["met5", 1839.66, 214.88], ["met5", 10.92, 255.68],
  ["met5", 1839.66, 255.68], ["met5", 10.92, 296.48], ["met5", 1839.66, 296.48], ["met5", 10.92, 337.28],
  ["met5", 1839.66, 337.28], ["met5", 10.92, 378.08], ["met5", 1839.66, 378.08], ["met5", 10.92, 418.88],
  ["met5", 1839.66, 418.88], ["met5", 10.92, 459.68], ["met5", 1839.66, 459.68], ["met5", 10.92, 500.48],
  ["met5", 1839.66, 500.48], ["met5", 10.92, 541.28], ["met5", 1839.66, 541.28], ["met5", 10.92, 582.08],
  ["met5", 1839.66, 582.08], ["met5", 10.92, 622.88], ["met5", 1839.66, 622.88], ["met5", 10.92, 663.68],
  ["met5", 1839.66, 663.68], ["met5", 10.92, 704.48], ["met5", 1839.66, 704.48], ["met5", 10.92, 745.28],
  ["met5", 1839.66, 745.28], ["met5", 10.92, 786.08], ["met5", 1839.66, 786.08], ["met5", 10.92, 826.88],
  ["met5", 1839.66, 826.88], ["met5", 10.92, 867.68], ["met5", 1839.66, 867.68], ["met5", 10.92, 908.48],
  ["met5", 1839.66, 908.48], ["met5", 10.92, 949.28], ["met5", 1839.66, 949.28], ["met5", 10.92, 990.08],
  ["met5", 1839.66, 990.08], ["met5", 10.92, 1030.88], ["met5", 1839.66, 1030.88], ["met5", 10.92, 1071.68],
  ["met5", 1839.66, 1071.68], ["met5", 10.92, 1112.48], ["met5", 1839.66, 1112.48], ["met5", 10.92, 1153.28],
  ["met5", 1839.66, 1153.28], ["met5", 10.92, 1194.08], ["met5", 1839.66, 1194.08], ["met5", 10.92, 1234.88],
  ["met5", 1839.66, 1234.88], ["met5", 10.92, 1275.68], ["met5", 1839.66, 1275.68], ["met5", 10.92, 1316.48],
  ["met5", 1839.66, 1316.48], ["met5", 10.92, 1357.28], ["met5", 1839.66, 1357.28], ["met5", 10.92, 1398.08],
  ["met5", 1839.66, 1398.08], ["met5", 10.92, 1438.88], ["met5", 1839.66, 1438.88], ["met5", 10.92, 1479.68],
  ["met5", 1839.66, 1479.68], ["met5", 10.92, 1520.48], ["met5", 1839.66, 1520.48], ["met5", 10.92, 1561.28],
  ["met5", 1839.66, 1561.28], ["met5", 10.92, 1602.08], ["met5", 1839.66, 1602.08], ["met5", 10.92, 1642.88],
  ["met5", 1839.66, 1642.88], ["met5", 10.92, 1683.68], ["met5", 1839.66, 1683.68], ["met5", 10.92, 1724.48],
  ["met5", 1839.66, 1724.48], ["met5", 10.92, 1765.28], ["met5", 1839.66, 1765.28], ["met5", 10.92, 1806.08],
  ["met5", 1839.66, 1806.08]
]
# END OF FEED POINTS
