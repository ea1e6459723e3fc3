include = "signoff/wib_top.limits.toml"
design = "design.json"

[files]
synth = "build/wib_top/synth.v"
def = "build/wib_top/final.def"
gds = "build/wib_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wib_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wib_top.shift.sdc"]

# test pins, clock drivers and shift mode, which the locked budgets leave out
[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.083]
output_ns = [0.0, 0.083]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["clk", "axi_clk", "rst_n", "axi_rst_n"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.33]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "fill*"
modes = ["shift"]
input_ns = [0.0, 0.42]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]

[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "wib_bank"
lef = "build/wib_bank/wib_bank.lef"
gds = "build/wib_bank/final.gds"
lib = { slow = "build/wib_bank/wib_bank_slow.lib", typical = "build/wib_bank/wib_bank_typical.lib", fast = "build/wib_bank/wib_bank_fast.lib" }

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wstrb"]
reason = "registers are whole words at word-aligned addresses, so the byte address bits and the write strobes are not read"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after the floorplan"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous resets at the pins, each released through its own two-flop synchronizer"

# bump pads on a staggered 50 um grid for each rail, VSS half a pitch from VDD both ways; each 16 um
# pad feeds the M9 straps under it at three points a strap
[power]
sources.VDD = [
  ["M9", 27.5, 19], ["M9", 27.5, 25], ["M9", 27.5, 31],
  ["M9", 70.7, 19], ["M9", 70.7, 25], ["M9", 70.7, 31],
  ["M9", 81.5, 19], ["M9", 81.5, 25], ["M9", 81.5, 31],
  ["M9", 124.7, 19], ["M9", 124.7, 25], ["M9", 124.7, 31],
  ["M9", 167.9, 19], ["M9", 167.9, 25], ["M9", 167.9, 31],
  ["M9", 178.7, 19], ["M9", 178.7, 25], ["M9", 178.7, 31],
  ["M9", 27.5, 69], ["M9", 27.5, 75], ["M9", 27.5, 81],
  ["M9", 70.7, 69], ["M9", 70.7, 75], ["M9", 70.7, 81],
  ["M9", 81.5, 69], ["M9", 81.5, 75], ["M9", 81.5, 81],
  ["M9", 124.7, 69], ["M9", 124.7, 75], ["M9", 124.7, 81],
  ["M9", 167.9, 69], ["M9", 167.9, 75], ["M9", 167.9, 81],
  ["M9", 178.7, 69], ["M9", 178.7, 75], ["M9", 178.7, 81],
  ["M9", 27.5, 119], ["M9", 27.5, 125], ["M9", 27.5, 131],
  ["M9", 70.7, 119], ["M9", 70.7, 125], ["M9", 70.7, 131],
  ["M9", 81.5, 119], ["M9", 81.5, 125], ["M9", 81.5, 131],
  ["M9", 124.7, 119], ["M9", 124.7, 125], ["M9", 124.7, 131],
  ["M9", 167.9, 119], ["M9", 167.9, 125], ["M9", 167.9, 131],
  ["M9", 178.7, 119], ["M9", 178.7, 125], ["M9", 178.7, 131],
  ["M9", 27.5, 169], ["M9", 27.5, 175], ["M9", 27.5, 181],
  ["M9", 70.7, 169], ["M9", 70.7, 175], ["M9", 70.7, 181],
  ["M9", 81.5, 169], ["M9", 81.5, 175], ["M9", 81.5, 181],
  ["M9", 124.7, 169], ["M9", 124.7, 175], ["M9", 124.7, 181],
  ["M9", 167.9, 169], ["M9", 167.9, 175], ["M9", 167.9, 181],
  ["M9", 178.7, 169], ["M9", 178.7, 175], ["M9", 178.7, 181],
  ["M9", 27.5, 219], ["M9", 27.5, 225], ["M9", 27.5, 231],
  ["M9", 70.7, 219], ["M9", 70.7, 225], ["M9", 70.7, 231],
  ["M9", 81.5, 219], ["M9", 81.5, 225], ["M9", 81.5, 231],
  ["M9", 124.7, 219], ["M9", 124.7, 225], ["M9", 124.7, 231],
  ["M9", 167.9, 219], ["M9", 167.9, 225], ["M9", 167.9, 231],
  ["M9", 178.7, 219], ["M9", 178.7, 225], ["M9", 178.7, 231],
  ["M9", 27.5, 269], ["M9", 27.5, 275], ["M9", 27.5, 281],
  ["M9", 70.7, 269], ["M9", 70.7, 275], ["M9", 70.7, 281],
  ["M9", 81.5, 269], ["M9", 81.5, 275], ["M9", 81.5, 281],
  ["M9", 124.7, 269], ["M9", 124.7, 275], ["M9", 124.7, 281],
  ["M9", 167.9, 269], ["M9", 167.9, 275], ["M9", 167.9, 281],
  ["M9", 178.7, 269], ["M9", 178.7, 275], ["M9", 178.7, 281],
  ["M9", 27.5, 319], ["M9", 27.5, 325], ["M9", 27.5, 331],
  ["M9", 70.7, 319], ["M9", 70.7, 325], ["M9", 70.7, 331],
  ["M9", 81.5, 319], ["M9", 81.5, 325], ["M9", 81.5, 331],
  ["M9", 124.7, 319], ["M9", 124.7, 325], ["M9", 124.7, 331],
  ["M9", 167.9, 319], ["M9", 167.9, 325], ["M9", 167.9, 331],
  ["M9", 178.7, 319], ["M9", 178.7, 325], ["M9", 178.7, 331],
  ["M9", 27.5, 369], ["M9", 27.5, 375], ["M9", 27.5, 381],
  ["M9", 70.7, 369], ["M9", 70.7, 375], ["M9", 70.7, 381],
  ["M9", 81.5, 369], ["M9", 81.5, 375], ["M9", 81.5, 381],
  ["M9", 124.7, 369], ["M9", 124.7, 375], ["M9", 124.7, 381],
  ["M9", 167.9, 369], ["M9", 167.9, 375], ["M9", 167.9, 381],
  ["M9", 178.7, 369], ["M9", 178.7, 375], ["M9", 178.7, 381],
]
sources.VSS = [
  ["M9", 45.9, 44], ["M9", 45.9, 50], ["M9", 45.9, 56],
  ["M9", 56.7, 44], ["M9", 56.7, 50], ["M9", 56.7, 56],
  ["M9", 99.9, 44], ["M9", 99.9, 50], ["M9", 99.9, 56],
  ["M9", 143.1, 44], ["M9", 143.1, 50], ["M9", 143.1, 56],
  ["M9", 153.9, 44], ["M9", 153.9, 50], ["M9", 153.9, 56],
  ["M9", 197.1, 44], ["M9", 197.1, 50], ["M9", 197.1, 56],
  ["M9", 45.9, 94], ["M9", 45.9, 100], ["M9", 45.9, 106],
  ["M9", 56.7, 94], ["M9", 56.7, 100], ["M9", 56.7, 106],
  ["M9", 99.9, 94], ["M9", 99.9, 100], ["M9", 99.9, 106],
  ["M9", 143.1, 94], ["M9", 143.1, 100], ["M9", 143.1, 106],
  ["M9", 153.9, 94], ["M9", 153.9, 100], ["M9", 153.9, 106],
  ["M9", 197.1, 94], ["M9", 197.1, 100], ["M9", 197.1, 106],
  ["M9", 45.9, 144], ["M9", 45.9, 150], ["M9", 45.9, 156],
  ["M9", 56.7, 144], ["M9", 56.7, 150], ["M9", 56.7, 156],
  ["M9", 99.9, 144], ["M9", 99.9, 150], ["M9", 99.9, 156],
  ["M9", 143.1, 144], ["M9", 143.1, 150], ["M9", 143.1, 156],
  ["M9", 153.9, 144], ["M9", 153.9, 150], ["M9", 153.9, 156],
  ["M9", 197.1, 144], ["M9", 197.1, 150], ["M9", 197.1, 156],
  ["M9", 45.9, 194], ["M9", 45.9, 200], ["M9", 45.9, 206],
  ["M9", 56.7, 194], ["M9", 56.7, 200], ["M9", 56.7, 206],
  ["M9", 99.9, 194], ["M9", 99.9, 200], ["M9", 99.9, 206],
  ["M9", 143.1, 194], ["M9", 143.1, 200], ["M9", 143.1, 206],
  ["M9", 153.9, 194], ["M9", 153.9, 200], ["M9", 153.9, 206],
  ["M9", 197.1, 194], ["M9", 197.1, 200], ["M9", 197.1, 206],
  ["M9", 45.9, 244], ["M9", 45.9, 250], ["M9", 45.9, 256],
  ["M9", 56.7, 244], ["M9", 56.7, 250], ["M9", 56.7, 256],
  ["M9", 99.9, 244], ["M9", 99.9, 250], ["M9", 99.9, 256],
  ["M9", 143.1, 244], ["M9", 143.1, 250], ["M9", 143.1, 256],
  ["M9", 153.9, 244], ["M9", 153.9, 250], ["M9", 153.9, 256],
  ["M9", 197.1, 244], ["M9", 197.1, 250], ["M9", 197.1, 256],
  ["M9", 45.9, 294], ["M9", 45.9, 300], ["M9", 45.9, 306],
  ["M9", 56.7, 294], ["M9", 56.7, 300], ["M9", 56.7, 306],
  ["M9", 99.9, 294], ["M9", 99.9, 300], ["M9", 99.9, 306],
  ["M9", 143.1, 294], ["M9", 143.1, 300], ["M9", 143.1, 306],
  ["M9", 153.9, 294], ["M9", 153.9, 300], ["M9", 153.9, 306],
  ["M9", 197.1, 294], ["M9", 197.1, 300], ["M9", 197.1, 306],
  ["M9", 45.9, 344], ["M9", 45.9, 350], ["M9", 45.9, 356],
  ["M9", 56.7, 344], ["M9", 56.7, 350], ["M9", 56.7, 356],
  ["M9", 99.9, 344], ["M9", 99.9, 350], ["M9", 99.9, 356],
  ["M9", 143.1, 344], ["M9", 143.1, 350], ["M9", 143.1, 356],
  ["M9", 153.9, 344], ["M9", 153.9, 350], ["M9", 153.9, 356],
  ["M9", 197.1, 344], ["M9", 197.1, 350], ["M9", 197.1, 356],
]
