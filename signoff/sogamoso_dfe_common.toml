# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

# NETLIST
[[allow]]
what = "unread_input"
names = ["cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no register has bits 31 to 28, and writes to bits outside a register's fields are ignored"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and chains are stitched after global placement"

# Shift mode keeps the functional port delays, counted from the mean clock arrival, and gives
# the reset and scan ports 4 ns. The limits name budgets for functional mode only.
[[timing.port]]
name = "adc_a_data"
modes = ["shift"]
input_ns = [0.080, 0.400]

[[timing.port]]
name = "adc_a_valid"
modes = ["shift"]
input_ns = [0.080, 0.400]

[[timing.port]]
name = "adc_a_frame"
modes = ["shift"]
input_ns = [0.080, 0.400]

[[timing.port]]
name = "adc_b_data"
modes = ["shift"]
input_ns = [0.080, 0.400]

[[timing.port]]
name = "adc_b_valid"
modes = ["shift"]
input_ns = [0.080, 0.400]

[[timing.port]]
name = "adc_b_frame"
modes = ["shift"]
input_ns = [0.080, 0.400]

[[timing.port]]
name = "hist_*"
modes = ["shift"]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "cfg_req"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "cfg_we"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "cfg_addr"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "cfg_wdata"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "cfg_ack"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "cfg_rdata"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*_rst_n"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_in"
modes = ["shift"]
input_ns = [0.0, 4.0]

# In functional mode the scan ports keep a delay of their chain's clock, so that every port has
# one: 0.4 ns on the core and converter chains, 4 ns on the cfg_clk chain (15).
[[timing.port]]
name = "scan_in[15]"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out[15]"
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_in"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_out"
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_out"
modes = ["shift"]
output_ns = [0.0, 4.0]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_a.write_gray", "u_rx_a.write_pointer[3]", "u_rx_b.write_gray"]
reason = "Gray write pointers of the converter FIFOs, one bit changing a word, each bit through its own sync_bit into core_clk. The top Gray bit equals the binary one, so synthesis keeps a single flop for it in converter A"

[[crossing]]
scheme = "qualified"
from = ["u_rx_a.entry", "u_rx_b.entry"]
reason = "FIFO words are selected by read_index, which follows the synchronized write pointers, so a word is read only after its pointer has passed the synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_level", "u_reg_file.done"]
reason = "register handshake levels, the request into core_clk and done back into cfg_clk, each through sync_bit"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_we", "u_reg_port.request_addr", "u_reg_port.request_wdata"]
reason = "request fields are held from acceptance until done is seen, and the core loads them only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.read_data"]
reason = "read data is held from the end of an access until the next one, and reg_port loads it only on the synchronized done"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "adc_a_rst_n", "adc_b_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset port asserts its own reset_sync asynchronously and is released through its two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_adc_a.rst", "u_reset_adc_b.rst"]
reason = "converter-side reset states into core_clk through u_sync_reset_a and u_sync_reset_b, for the pairing rule"

[[crossing]]
scheme = "static"
from = ["scan_mode", "scan_en"]
reason = "test inputs, held at 0 in functional use and driven only by the tester in scan test"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "adc_a_rst_n", "adc_b_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so in shift each reset port drives the two retiming flops of its domain directly and is timed as an input of that domain"

# POWER
# SoC bumps on a 43.2 um square per rail. Each bump's 16 um pad lands on the crossings of its
# rail's M8 and M9 straps under it, one line of sources a bump.
[power]
sources.VDD = [
    ["M9", 10.656, 9.360], ["M9", 16.056, 9.360], ["M9", 10.656, 14.760], ["M9", 16.056, 14.760],
    ["M9", 48.456, 9.360], ["M9", 53.856, 9.360], ["M9", 59.256, 9.360], ["M9", 48.456, 14.760], ["M9", 53.856, 14.760], ["M9", 59.256, 14.760],
    ["M9", 91.656, 9.360], ["M9", 97.056, 9.360], ["M9", 102.456, 9.360], ["M9", 91.656, 14.760], ["M9", 97.056, 14.760], ["M9", 102.456, 14.760],
    ["M9", 134.856, 9.360], ["M9", 140.256, 9.360], ["M9", 145.656, 9.360], ["M9", 134.856, 14.760], ["M9", 140.256, 14.760], ["M9", 145.656, 14.760],
    ["M9", 178.056, 9.360], ["M9", 183.456, 9.360], ["M9", 188.856, 9.360], ["M9", 178.056, 14.760], ["M9", 183.456, 14.760], ["M9", 188.856, 14.760],
    ["M9", 10.656, 47.160], ["M9", 16.056, 47.160], ["M9", 10.656, 52.560], ["M9", 16.056, 52.560], ["M9", 10.656, 57.960], ["M9", 16.056, 57.960],
    ["M9", 48.456, 47.160], ["M9", 53.856, 47.160], ["M9", 59.256, 47.160], ["M9", 48.456, 52.560], ["M9", 53.856, 52.560], ["M9", 59.256, 52.560], ["M9", 48.456, 57.960], ["M9", 53.856, 57.960], ["M9", 59.256, 57.960],
    ["M9", 91.656, 47.160], ["M9", 97.056, 47.160], ["M9", 102.456, 47.160], ["M9", 91.656, 52.560], ["M9", 97.056, 52.560], ["M9", 102.456, 52.560], ["M9", 91.656, 57.960], ["M9", 97.056, 57.960], ["M9", 102.456, 57.960],
    ["M9", 134.856, 47.160], ["M9", 140.256, 47.160], ["M9", 145.656, 47.160], ["M9", 134.856, 52.560], ["M9", 140.256, 52.560], ["M9", 145.656, 52.560], ["M9", 134.856, 57.960], ["M9", 140.256, 57.960], ["M9", 145.656, 57.960],
    ["M9", 178.056, 47.160], ["M9", 183.456, 47.160], ["M9", 188.856, 47.160], ["M9", 178.056, 52.560], ["M9", 183.456, 52.560], ["M9", 188.856, 52.560], ["M9", 178.056, 57.960], ["M9", 183.456, 57.960], ["M9", 188.856, 57.960],
    ["M9", 10.656, 90.360], ["M9", 16.056, 90.360], ["M9", 10.656, 95.760], ["M9", 16.056, 95.760], ["M9", 10.656, 101.160], ["M9", 16.056, 101.160],
    ["M9", 48.456, 90.360], ["M9", 53.856, 90.360], ["M9", 59.256, 90.360], ["M9", 48.456, 95.760], ["M9", 53.856, 95.760], ["M9", 59.256, 95.760], ["M9", 48.456, 101.160], ["M9", 53.856, 101.160], ["M9", 59.256, 101.160],
    ["M9", 91.656, 90.360], ["M9", 97.056, 90.360], ["M9", 102.456, 90.360], ["M9", 91.656, 95.760], ["M9", 97.056, 95.760], ["M9", 102.456, 95.760], ["M9", 91.656, 101.160], ["M9", 97.056, 101.160], ["M9", 102.456, 101.160],
    ["M9", 134.856, 90.360], ["M9", 140.256, 90.360], ["M9", 145.656, 90.360], ["M9", 134.856, 95.760], ["M9", 140.256, 95.760], ["M9", 145.656, 95.760], ["M9", 134.856, 101.160], ["M9", 140.256, 101.160], ["M9", 145.656, 101.160],
    ["M9", 178.056, 90.360], ["M9", 183.456, 90.360], ["M9", 188.856, 90.360], ["M9", 178.056, 95.760], ["M9", 183.456, 95.760], ["M9", 188.856, 95.760], ["M9", 178.056, 101.160], ["M9", 183.456, 101.160], ["M9", 188.856, 101.160],
]
sources.VSS = [
    ["M9", 24.156, 22.860], ["M9", 29.556, 22.860], ["M9", 34.956, 22.860], ["M9", 24.156, 28.260], ["M9", 29.556, 28.260], ["M9", 34.956, 28.260], ["M9", 24.156, 33.660], ["M9", 29.556, 33.660], ["M9", 34.956, 33.660],
    ["M9", 67.356, 22.860], ["M9", 72.756, 22.860], ["M9", 78.156, 22.860], ["M9", 67.356, 28.260], ["M9", 72.756, 28.260], ["M9", 78.156, 28.260], ["M9", 67.356, 33.660], ["M9", 72.756, 33.660], ["M9", 78.156, 33.660],
    ["M9", 110.556, 22.860], ["M9", 115.956, 22.860], ["M9", 121.356, 22.860], ["M9", 110.556, 28.260], ["M9", 115.956, 28.260], ["M9", 121.356, 28.260], ["M9", 110.556, 33.660], ["M9", 115.956, 33.660], ["M9", 121.356, 33.660],
    ["M9", 153.756, 22.860], ["M9", 159.156, 22.860], ["M9", 164.556, 22.860], ["M9", 153.756, 28.260], ["M9", 159.156, 28.260], ["M9", 164.556, 28.260], ["M9", 153.756, 33.660], ["M9", 159.156, 33.660], ["M9", 164.556, 33.660],
    ["M9", 196.956, 22.860], ["M9", 202.356, 22.860], ["M9", 207.756, 22.860], ["M9", 196.956, 28.260], ["M9", 202.356, 28.260], ["M9", 207.756, 28.260], ["M9", 196.956, 33.660], ["M9", 202.356, 33.660], ["M9", 207.756, 33.660],
    ["M9", 24.156, 66.060], ["M9", 29.556, 66.060], ["M9", 34.956, 66.060], ["M9", 24.156, 71.460], ["M9", 29.556, 71.460], ["M9", 34.956, 71.460], ["M9", 24.156, 76.860], ["M9", 29.556, 76.860], ["M9", 34.956, 76.860],
    ["M9", 67.356, 66.060], ["M9", 72.756, 66.060], ["M9", 78.156, 66.060], ["M9", 67.356, 71.460], ["M9", 72.756, 71.460], ["M9", 78.156, 71.460], ["M9", 67.356, 76.860], ["M9", 72.756, 76.860], ["M9", 78.156, 76.860],
    ["M9", 110.556, 66.060], ["M9", 115.956, 66.060], ["M9", 121.356, 66.060], ["M9", 110.556, 71.460], ["M9", 115.956, 71.460], ["M9", 121.356, 71.460], ["M9", 110.556, 76.860], ["M9", 115.956, 76.860], ["M9", 121.356, 76.860],
    ["M9", 153.756, 66.060], ["M9", 159.156, 66.060], ["M9", 164.556, 66.060], ["M9", 153.756, 71.460], ["M9", 159.156, 71.460], ["M9", 164.556, 71.460], ["M9", 153.756, 76.860], ["M9", 159.156, 76.860], ["M9", 164.556, 76.860],
    ["M9", 196.956, 66.060], ["M9", 202.356, 66.060], ["M9", 207.756, 66.060], ["M9", 196.956, 71.460], ["M9", 202.356, 71.460], ["M9", 207.756, 71.460], ["M9", 196.956, 76.860], ["M9", 202.356, 76.860], ["M9", 207.756, 76.860],
    ["M9", 24.156, 109.260], ["M9", 29.556, 109.260], ["M9", 34.956, 109.260], ["M9", 24.156, 114.660], ["M9", 29.556, 114.660], ["M9", 34.956, 114.660], ["M9", 24.156, 120.060], ["M9", 29.556, 120.060], ["M9", 34.956, 120.060],
    ["M9", 67.356, 109.260], ["M9", 72.756, 109.260], ["M9", 78.156, 109.260], ["M9", 67.356, 114.660], ["M9", 72.756, 114.660], ["M9", 78.156, 114.660], ["M9", 67.356, 120.060], ["M9", 72.756, 120.060], ["M9", 78.156, 120.060],
    ["M9", 110.556, 109.260], ["M9", 115.956, 109.260], ["M9", 121.356, 109.260], ["M9", 110.556, 114.660], ["M9", 115.956, 114.660], ["M9", 121.356, 114.660], ["M9", 110.556, 120.060], ["M9", 115.956, 120.060], ["M9", 121.356, 120.060],
    ["M9", 153.756, 109.260], ["M9", 159.156, 109.260], ["M9", 164.556, 109.260], ["M9", 153.756, 114.660], ["M9", 159.156, 114.660], ["M9", 164.556, 114.660], ["M9", 153.756, 120.060], ["M9", 159.156, 120.060], ["M9", 164.556, 120.060],
    ["M9", 196.956, 109.260], ["M9", 202.356, 109.260], ["M9", 207.756, 109.260], ["M9", 196.956, 114.660], ["M9", 202.356, 114.660], ["M9", 207.756, 114.660], ["M9", 196.956, 120.060], ["M9", 202.356, 120.060], ["M9", 207.756, 120.060],
]

