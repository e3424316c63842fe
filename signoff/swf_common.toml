# POWER
# Each rail's bumps sit on a 50 um grid on its own M9 straps, the two grids half a pitch apart,
# and a bump feeds its strap at five points, 4 um apart, under its pad. Every bump whose centre
# lies on the die counts, with those of its points that land on the straps inside the core.
[power]
sources.VDD = [
    ["M9", 32.16, 4.35], ["M9", 32.16, 8.35], ["M9", 32.16, 12.35], ["M9", 32.16, 16.35], ["M9", 32.16, 20.35],
    ["M9", 32.16, 54.35], ["M9", 32.16, 58.35], ["M9", 32.16, 62.35], ["M9", 32.16, 66.35], ["M9", 32.16, 70.35],
    ["M9", 32.16, 104.35], ["M9", 32.16, 108.35], ["M9", 32.16, 112.35], ["M9", 32.16, 116.35], ["M9", 32.16, 120.35],
    ["M9", 32.16, 154.35], ["M9", 32.16, 158.35], ["M9", 32.16, 162.35], ["M9", 82.16, 4.35], ["M9", 82.16, 8.35],
    ["M9", 82.16, 12.35], ["M9", 82.16, 16.35], ["M9", 82.16, 20.35], ["M9", 82.16, 54.35], ["M9", 82.16, 58.35],
    ["M9", 82.16, 62.35], ["M9", 82.16, 66.35], ["M9", 82.16, 70.35], ["M9", 82.16, 104.35], ["M9", 82.16, 108.35],
    ["M9", 82.16, 112.35], ["M9", 82.16, 116.35], ["M9", 82.16, 120.35], ["M9", 82.16, 154.35], ["M9", 82.16, 158.35],
    ["M9", 82.16, 162.35], ["M9", 132.16, 4.35], ["M9", 132.16, 8.35], ["M9", 132.16, 12.35], ["M9", 132.16, 16.35],
    ["M9", 132.16, 20.35], ["M9", 132.16, 54.35], ["M9", 132.16, 58.35], ["M9", 132.16, 62.35], ["M9", 132.16, 66.35],
    ["M9", 132.16, 70.35], ["M9", 132.16, 104.35], ["M9", 132.16, 108.35], ["M9", 132.16, 112.35], ["M9", 132.16, 116.35],
    ["M9", 132.16, 120.35], ["M9", 132.16, 154.35], ["M9", 132.16, 158.35], ["M9", 132.16, 162.35], ["M9", 182.16, 4.35],
    ["M9", 182.16, 8.35], ["M9", 182.16, 12.35], ["M9", 182.16, 16.35], ["M9", 182.16, 20.35], ["M9", 182.16, 54.35],
    ["M9", 182.16, 58.35], ["M9", 182.16, 62.35], ["M9", 182.16, 66.35], ["M9", 182.16, 70.35], ["M9", 182.16, 104.35],
    ["M9", 182.16, 108.35], ["M9", 182.16, 112.35], ["M9", 182.16, 116.35], ["M9", 182.16, 120.35], ["M9", 182.16, 154.35],
    ["M9", 182.16, 158.35], ["M9", 182.16, 162.35], ["M9", 232.16, 4.35], ["M9", 232.16, 8.35], ["M9", 232.16, 12.35],
    ["M9", 232.16, 16.35], ["M9", 232.16, 20.35], ["M9", 232.16, 54.35], ["M9", 232.16, 58.35], ["M9", 232.16, 62.35],
    ["M9", 232.16, 66.35], ["M9", 232.16, 70.35], ["M9", 232.16, 104.35], ["M9", 232.16, 108.35], ["M9", 232.16, 112.35],
    ["M9", 232.16, 116.35], ["M9", 232.16, 120.35], ["M9", 232.16, 154.35], ["M9", 232.16, 158.35], ["M9", 232.16, 162.35],
]
sources.VSS = [
    ["M9", 7.16, 29.35], ["M9", 7.16, 33.35], ["M9", 7.16, 37.35], ["M9", 7.16, 41.35], ["M9", 7.16, 45.35],
    ["M9", 7.16, 79.35], ["M9", 7.16, 83.35], ["M9", 7.16, 87.35], ["M9", 7.16, 91.35], ["M9", 7.16, 95.35],
    ["M9", 7.16, 129.35], ["M9", 7.16, 133.35], ["M9", 7.16, 137.35], ["M9", 7.16, 141.35], ["M9", 7.16, 145.35],
    ["M9", 57.16, 29.35], ["M9", 57.16, 33.35], ["M9", 57.16, 37.35], ["M9", 57.16, 41.35], ["M9", 57.16, 45.35],
    ["M9", 57.16, 79.35], ["M9", 57.16, 83.35], ["M9", 57.16, 87.35], ["M9", 57.16, 91.35], ["M9", 57.16, 95.35],
    ["M9", 57.16, 129.35], ["M9", 57.16, 133.35], ["M9", 57.16, 137.35], ["M9", 57.16, 141.35], ["M9", 57.16, 145.35],
    ["M9", 107.16, 29.35], ["M9", 107.16, 33.35], ["M9", 107.16, 37.35], ["M9", 107.16, 41.35], ["M9", 107.16, 45.35],
    ["M9", 107.16, 79.35], ["M9", 107.16, 83.35], ["M9", 107.16, 87.35], ["M9", 107.16, 91.35], ["M9", 107.16, 95.35],
    ["M9", 107.16, 129.35], ["M9", 107.16, 133.35], ["M9", 107.16, 137.35], ["M9", 107.16, 141.35], ["M9", 107.16, 145.35],
    ["M9", 157.16, 29.35], ["M9", 157.16, 33.35], ["M9", 157.16, 37.35], ["M9", 157.16, 41.35], ["M9", 157.16, 45.35],
    ["M9", 157.16, 79.35], ["M9", 157.16, 83.35], ["M9", 157.16, 87.35], ["M9", 157.16, 91.35], ["M9", 157.16, 95.35],
    ["M9", 157.16, 129.35], ["M9", 157.16, 133.35], ["M9", 157.16, 137.35], ["M9", 157.16, 141.35], ["M9", 157.16, 145.35],
    ["M9", 207.16, 29.35], ["M9", 207.16, 33.35], ["M9", 207.16, 37.35], ["M9", 207.16, 41.35], ["M9", 207.16, 45.35],
    ["M9", 207.16, 79.35], ["M9", 207.16, 83.35], ["M9", 207.16, 87.35], ["M9", 207.16, 91.35], ["M9", 207.16, 95.35],
    ["M9", 207.16, 129.35], ["M9", 207.16, 133.35], ["M9", 207.16, 137.35], ["M9", 207.16, 141.35], ["M9", 207.16, 145.35],
]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/swf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/swf_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# PORTS THE SPECIFICATION LEAVES TO THE PROJECT
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "*rst_n"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "lite_rst_n"]
modes = ["func"]
reason = "each reset port is asserted asynchronously and reaches only the first stage of a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "lite_rst_n"]
modes = ["shift"]
reason = "scan_mode routes both reset ports around their synchronizers to the flops, and the tester holds them still while it shifts"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout flow after synthesis"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_araddr[5]",
         "m_axi_arsize", "m_axi_arburst", "m_axi_arlen[0]", "m_axi_arlen[1]", "m_axi_arlen[3]", "m_axi_arlen[4]",
         "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]"]
reason = "reads are 64-byte aligned INCR bursts of 16-byte beats, 4 or 8 beats long, as the interface note fixes; only arlen[2] varies"

[[allow]]
what = "unread_input"
names = ["req_data[7]", "req_data[15]", "req_data[20]", "req_data[21]", "req_data[22]", "req_data[23]", "req_data[24]",
         "req_data[25]", "req_data[26]", "req_data[27]", "req_data[28]", "req_data[29]", "req_data[30]", "req_data[31]",
         "req_data[32]", "req_data[33]", "req_data[34]", "req_data[35]", "req_data[36]", "req_data[37]", "req_data[38]",
         "req_data[39]", "req_data[40]", "req_data[41]", "req_data[42]", "req_data[43]", "req_data[44]", "req_data[45]",
         "req_data[46]", "req_data[47]"]
reason = "the request format reserves bits 47 to 20, and block coordinates run to 127, so bit 7 of block_x and block_y is not read"
