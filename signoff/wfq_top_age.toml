include = "signoff/wfq_top.limits.toml"
design = "designs/wfq_top_age.json"
patience = 4

[vars]
top = "build/flow/wfq_top/results/asap7/wfq_top/age"
slice = "build/flow/wfq_slice/results/asap7/wfq_slice/age"
views = "build/flow/wfq_top/slice_age"

[files]
synth = "build/flow/wfq_top/results/asap7/wfq_top/base/1_2_yosys.v"
odb = "$top/6_final.odb"
gds = "$top/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/wfq_top/wfq_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/wfq_top/wfq_top.sdc"]

# scan, test, clock and reset pins in functional mode, where they carry no data (5%)
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.058]
output_ns = [0.0, 0.058]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# every port in shift mode, at 30% of the 10 ns period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# macros
[[macro]]
name = "wfq_slice"
lef = "$views/wfq_slice.lef"
gds = "$slice/6_final.gds"
lib = { slow = "$views/wfq_slice_SS.lib", typical = "$views/wfq_slice_TT.lib", fast = "$views/wfq_slice_FF.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

# crossings
[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers, so in shift the reset pins act as plain inputs of the scan flops"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "asynchronous reset pins, each released through its own two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request$*"]
to = ["u_ahb_core.u_sync_request.stage1_q*"]
reason = "request of the four-phase AHB handshake, raised and dropped on hclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_core.acknowledge$*", "u_ahb_core.core_ready$*"]
to = ["u_ahb_slave.u_sync_acknowledge.stage1_q*", "u_ahb_slave.u_sync_core_ready.stage1_q*"]
reason = "acknowledge of the four-phase AHB handshake and the core-ready status, both from core_clk registers"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.request_addr*", "u_ahb_slave.request_write*", "u_ahb_slave.request_wdata*"]
reason = "address and data held stable while the request is up, captured on core_clk only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_core.reply_error*", "u_ahb_core.reply_data*"]
reason = "reply held stable while the acknowledge is up, read on hclk only after the synchronized acknowledge"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops after floorplan and stitches the top's chains after global placement"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]",
  "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]",
  "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]",
  "ahb_hburst[0]", "ahb_hburst[1]", "ahb_hburst[2]", "ahb_hprot[0]", "ahb_hprot[1]", "ahb_hprot[2]", "ahb_hprot[3]",
  "ahb_htrans[0]",
  "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]",
  "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]",
  "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the slave decodes a 64 KB window (haddr 15:0), serves bursts as single transfers and ignores protection, tells NONSEQ and SEQ from IDLE and BUSY by htrans bit 1, and its registers hold at most 16 written bits"

# Bumps stand on a 40 um pitch for each rail, VDD on the M9 straps at x = 20.28 + 40i and
# y = 20 + 40j, VSS on those at x = 45.28 + 40i and y = 40 + 40j. Each bump feeds three
# points of its strap under the 16 um pad.
[power]
sources.VDD = [
  ["M9", 20.28, 14], ["M9", 20.28, 20], ["M9", 20.28, 26], ["M9", 60.28, 14], ["M9", 60.28, 20], ["M9", 60.28, 26], ["M9", 100.28, 14], ["M9", 100.28, 20], ["M9", 100.28, 26], ["M9", 140.28, 14], ["M9", 140.28, 20], ["M9", 140.28, 26], ["M9", 180.28, 14], ["M9", 180.28, 20], ["M9", 180.28, 26], ["M9", 220.28, 14], ["M9", 220.28, 20], ["M9", 220.28, 26], ["M9", 260.28, 14], ["M9", 260.28, 20], ["M9", 260.28, 26], ["M9", 300.28, 14], ["M9", 300.28, 20], ["M9", 300.28, 26], ["M9", 340.28, 14], ["M9", 340.28, 20], ["M9", 340.28, 26], ["M9", 380.28, 14], ["M9", 380.28, 20], ["M9", 380.28, 26], ["M9", 420.28, 14], ["M9", 420.28, 20], ["M9", 420.28, 26], ["M9", 460.28, 14], ["M9", 460.28, 20], ["M9", 460.28, 26], ["M9", 500.28, 14], ["M9", 500.28, 20], ["M9", 500.28, 26], ["M9", 540.28, 14], ["M9", 540.28, 20], ["M9", 540.28, 26], ["M9", 580.28, 14], ["M9", 580.28, 20], ["M9", 580.28, 26], ["M9", 620.28, 14], ["M9", 620.28, 20], ["M9", 620.28, 26], ["M9", 660.28, 14], ["M9", 660.28, 20], ["M9", 660.28, 26],
  ["M9", 20.28, 54], ["M9", 20.28, 60], ["M9", 20.28, 66], ["M9", 60.28, 54], ["M9", 60.28, 60], ["M9", 60.28, 66], ["M9", 100.28, 54], ["M9", 100.28, 60], ["M9", 100.28, 66], ["M9", 140.28, 54], ["M9", 140.28, 60], ["M9", 140.28, 66], ["M9", 180.28, 54], ["M9", 180.28, 60], ["M9", 180.28, 66], ["M9", 220.28, 54], ["M9", 220.28, 60], ["M9", 220.28, 66], ["M9", 260.28, 54], ["M9", 260.28, 60], ["M9", 260.28, 66], ["M9", 300.28, 54], ["M9", 300.28, 60], ["M9", 300.28, 66], ["M9", 340.28, 54], ["M9", 340.28, 60], ["M9", 340.28, 66], ["M9", 380.28, 54], ["M9", 380.28, 60], ["M9", 380.28, 66], ["M9", 420.28, 54], ["M9", 420.28, 60], ["M9", 420.28, 66], ["M9", 460.28, 54], ["M9", 460.28, 60], ["M9", 460.28, 66], ["M9", 500.28, 54], ["M9", 500.28, 60], ["M9", 500.28, 66], ["M9", 540.28, 54], ["M9", 540.28, 60], ["M9", 540.28, 66], ["M9", 580.28, 54], ["M9", 580.28, 60], ["M9", 580.28, 66], ["M9", 620.28, 54], ["M9", 620.28, 60], ["M9", 620.28, 66], ["M9", 660.28, 54], ["M9", 660.28, 60], ["M9", 660.28, 66],
  ["M9", 20.28, 94], ["M9", 20.28, 100], ["M9", 20.28, 106], ["M9", 60.28, 94], ["M9", 60.28, 100], ["M9", 60.28, 106], ["M9", 100.28, 94], ["M9", 100.28, 100], ["M9", 100.28, 106], ["M9", 140.28, 94], ["M9", 140.28, 100], ["M9", 140.28, 106], ["M9", 180.28, 94], ["M9", 180.28, 100], ["M9", 180.28, 106], ["M9", 220.28, 94], ["M9", 220.28, 100], ["M9", 220.28, 106], ["M9", 260.28, 94], ["M9", 260.28, 100], ["M9", 260.28, 106], ["M9", 300.28, 94], ["M9", 300.28, 100], ["M9", 300.28, 106], ["M9", 340.28, 94], ["M9", 340.28, 100], ["M9", 340.28, 106], ["M9", 380.28, 94], ["M9", 380.28, 100], ["M9", 380.28, 106], ["M9", 420.28, 94], ["M9", 420.28, 100], ["M9", 420.28, 106], ["M9", 460.28, 94], ["M9", 460.28, 100], ["M9", 460.28, 106], ["M9", 500.28, 94], ["M9", 500.28, 100], ["M9", 500.28, 106], ["M9", 540.28, 94], ["M9", 540.28, 100], ["M9", 540.28, 106], ["M9", 580.28, 94], ["M9", 580.28, 100], ["M9", 580.28, 106], ["M9", 620.28, 94], ["M9", 620.28, 100], ["M9", 620.28, 106], ["M9", 660.28, 94], ["M9", 660.28, 100], ["M9", 660.28, 106],
  ["M9", 20.28, 134], ["M9", 20.28, 140], ["M9", 20.28, 146], ["M9", 60.28, 134], ["M9", 60.28, 140], ["M9", 60.28, 146], ["M9", 100.28, 134], ["M9", 100.28, 140], ["M9", 100.28, 146], ["M9", 140.28, 134], ["M9", 140.28, 140], ["M9", 140.28, 146], ["M9", 180.28, 134], ["M9", 180.28, 140], ["M9", 180.28, 146], ["M9", 220.28, 134], ["M9", 220.28, 140], ["M9", 220.28, 146], ["M9", 260.28, 134], ["M9", 260.28, 140], ["M9", 260.28, 146], ["M9", 300.28, 134], ["M9", 300.28, 140], ["M9", 300.28, 146], ["M9", 340.28, 134], ["M9", 340.28, 140], ["M9", 340.28, 146], ["M9", 380.28, 134], ["M9", 380.28, 140], ["M9", 380.28, 146], ["M9", 420.28, 134], ["M9", 420.28, 140], ["M9", 420.28, 146], ["M9", 460.28, 134], ["M9", 460.28, 140], ["M9", 460.28, 146], ["M9", 500.28, 134], ["M9", 500.28, 140], ["M9", 500.28, 146], ["M9", 540.28, 134], ["M9", 540.28, 140], ["M9", 540.28, 146], ["M9", 580.28, 134], ["M9", 580.28, 140], ["M9", 580.28, 146], ["M9", 620.28, 134], ["M9", 620.28, 140], ["M9", 620.28, 146], ["M9", 660.28, 134], ["M9", 660.28, 140], ["M9", 660.28, 146],
  ["M9", 20.28, 174], ["M9", 20.28, 180], ["M9", 20.28, 186], ["M9", 60.28, 174], ["M9", 60.28, 180], ["M9", 60.28, 186], ["M9", 100.28, 174], ["M9", 100.28, 180], ["M9", 100.28, 186], ["M9", 140.28, 174], ["M9", 140.28, 180], ["M9", 140.28, 186], ["M9", 180.28, 174], ["M9", 180.28, 180], ["M9", 180.28, 186], ["M9", 220.28, 174], ["M9", 220.28, 180], ["M9", 220.28, 186], ["M9", 260.28, 174], ["M9", 260.28, 180], ["M9", 260.28, 186], ["M9", 300.28, 174], ["M9", 300.28, 180], ["M9", 300.28, 186], ["M9", 340.28, 174], ["M9", 340.28, 180], ["M9", 340.28, 186], ["M9", 380.28, 174], ["M9", 380.28, 180], ["M9", 380.28, 186], ["M9", 420.28, 174], ["M9", 420.28, 180], ["M9", 420.28, 186], ["M9", 460.28, 174], ["M9", 460.28, 180], ["M9", 460.28, 186], ["M9", 500.28, 174], ["M9", 500.28, 180], ["M9", 500.28, 186], ["M9", 540.28, 174], ["M9", 540.28, 180], ["M9", 540.28, 186], ["M9", 580.28, 174], ["M9", 580.28, 180], ["M9", 580.28, 186], ["M9", 620.28, 174], ["M9", 620.28, 180], ["M9", 620.28, 186], ["M9", 660.28, 174], ["M9", 660.28, 180], ["M9", 660.28, 186],
  ["M9", 20.28, 214], ["M9", 20.28, 220], ["M9", 20.28, 226], ["M9", 60.28, 214], ["M9", 60.28, 220], ["M9", 60.28, 226], ["M9", 100.28, 214], ["M9", 100.28, 220], ["M9", 100.28, 226], ["M9", 140.28, 214], ["M9", 140.28, 220], ["M9", 140.28, 226], ["M9", 180.28, 214], ["M9", 180.28, 220], ["M9", 180.28, 226], ["M9", 220.28, 214], ["M9", 220.28, 220], ["M9", 220.28, 226], ["M9", 260.28, 214], ["M9", 260.28, 220], ["M9", 260.28, 226], ["M9", 300.28, 214], ["M9", 300.28, 220], ["M9", 300.28, 226], ["M9", 340.28, 214], ["M9", 340.28, 220], ["M9", 340.28, 226], ["M9", 380.28, 214], ["M9", 380.28, 220], ["M9", 380.28, 226], ["M9", 420.28, 214], ["M9", 420.28, 220], ["M9", 420.28, 226], ["M9", 460.28, 214], ["M9", 460.28, 220], ["M9", 460.28, 226], ["M9", 500.28, 214], ["M9", 500.28, 220], ["M9", 500.28, 226], ["M9", 540.28, 214], ["M9", 540.28, 220], ["M9", 540.28, 226], ["M9", 580.28, 214], ["M9", 580.28, 220], ["M9", 580.28, 226], ["M9", 620.28, 214], ["M9", 620.28, 220], ["M9", 620.28, 226], ["M9", 660.28, 214], ["M9", 660.28, 220], ["M9", 660.28, 226],
  ["M9", 20.28, 254], ["M9", 20.28, 260], ["M9", 20.28, 266], ["M9", 60.28, 254], ["M9", 60.28, 260], ["M9", 60.28, 266], ["M9", 100.28, 254], ["M9", 100.28, 260], ["M9", 100.28, 266], ["M9", 140.28, 254], ["M9", 140.28, 260], ["M9", 140.28, 266], ["M9", 180.28, 254], ["M9", 180.28, 260], ["M9", 180.28, 266], ["M9", 220.28, 254], ["M9", 220.28, 260], ["M9", 220.28, 266], ["M9", 260.28, 254], ["M9", 260.28, 260], ["M9", 260.28, 266], ["M9", 300.28, 254], ["M9", 300.28, 260], ["M9", 300.28, 266], ["M9", 340.28, 254], ["M9", 340.28, 260], ["M9", 340.28, 266], ["M9", 380.28, 254], ["M9", 380.28, 260], ["M9", 380.28, 266], ["M9", 420.28, 254], ["M9", 420.28, 260], ["M9", 420.28, 266], ["M9", 460.28, 254], ["M9", 460.28, 260], ["M9", 460.28, 266], ["M9", 500.28, 254], ["M9", 500.28, 260], ["M9", 500.28, 266], ["M9", 540.28, 254], ["M9", 540.28, 260], ["M9", 540.28, 266], ["M9", 580.28, 254], ["M9", 580.28, 260], ["M9", 580.28, 266], ["M9", 620.28, 254], ["M9", 620.28, 260], ["M9", 620.28, 266], ["M9", 660.28, 254], ["M9", 660.28, 260], ["M9", 660.28, 266],
  ["M9", 20.28, 294], ["M9", 20.28, 300], ["M9", 20.28, 306], ["M9", 60.28, 294], ["M9", 60.28, 300], ["M9", 60.28, 306], ["M9", 100.28, 294], ["M9", 100.28, 300], ["M9", 100.28, 306], ["M9", 140.28, 294], ["M9", 140.28, 300], ["M9", 140.28, 306], ["M9", 180.28, 294], ["M9", 180.28, 300], ["M9", 180.28, 306], ["M9", 220.28, 294], ["M9", 220.28, 300], ["M9", 220.28, 306], ["M9", 260.28, 294], ["M9", 260.28, 300], ["M9", 260.28, 306], ["M9", 300.28, 294], ["M9", 300.28, 300], ["M9", 300.28, 306], ["M9", 340.28, 294], ["M9", 340.28, 300], ["M9", 340.28, 306], ["M9", 380.28, 294], ["M9", 380.28, 300], ["M9", 380.28, 306], ["M9", 420.28, 294], ["M9", 420.28, 300], ["M9", 420.28, 306], ["M9", 460.28, 294], ["M9", 460.28, 300], ["M9", 460.28, 306], ["M9", 500.28, 294], ["M9", 500.28, 300], ["M9", 500.28, 306], ["M9", 540.28, 294], ["M9", 540.28, 300], ["M9", 540.28, 306], ["M9", 580.28, 294], ["M9", 580.28, 300], ["M9", 580.28, 306], ["M9", 620.28, 294], ["M9", 620.28, 300], ["M9", 620.28, 306], ["M9", 660.28, 294], ["M9", 660.28, 300], ["M9", 660.28, 306],
  ["M9", 20.28, 334], ["M9", 20.28, 340], ["M9", 20.28, 346], ["M9", 60.28, 334], ["M9", 60.28, 340], ["M9", 60.28, 346], ["M9", 100.28, 334], ["M9", 100.28, 340], ["M9", 100.28, 346], ["M9", 140.28, 334], ["M9", 140.28, 340], ["M9", 140.28, 346], ["M9", 180.28, 334], ["M9", 180.28, 340], ["M9", 180.28, 346], ["M9", 220.28, 334], ["M9", 220.28, 340], ["M9", 220.28, 346], ["M9", 260.28, 334], ["M9", 260.28, 340], ["M9", 260.28, 346], ["M9", 300.28, 334], ["M9", 300.28, 340], ["M9", 300.28, 346], ["M9", 340.28, 334], ["M9", 340.28, 340], ["M9", 340.28, 346], ["M9", 380.28, 334], ["M9", 380.28, 340], ["M9", 380.28, 346], ["M9", 420.28, 334], ["M9", 420.28, 340], ["M9", 420.28, 346], ["M9", 460.28, 334], ["M9", 460.28, 340], ["M9", 460.28, 346], ["M9", 500.28, 334], ["M9", 500.28, 340], ["M9", 500.28, 346], ["M9", 540.28, 334], ["M9", 540.28, 340], ["M9", 540.28, 346], ["M9", 580.28, 334], ["M9", 580.28, 340], ["M9", 580.28, 346], ["M9", 620.28, 334], ["M9", 620.28, 340], ["M9", 620.28, 346], ["M9", 660.28, 334], ["M9", 660.28, 340], ["M9", 660.28, 346],
]
sources.VSS = [
  ["M9", 45.28, 34], ["M9", 45.28, 40], ["M9", 45.28, 46], ["M9", 85.28, 34], ["M9", 85.28, 40], ["M9", 85.28, 46], ["M9", 125.28, 34], ["M9", 125.28, 40], ["M9", 125.28, 46], ["M9", 165.28, 34], ["M9", 165.28, 40], ["M9", 165.28, 46], ["M9", 205.28, 34], ["M9", 205.28, 40], ["M9", 205.28, 46], ["M9", 245.28, 34], ["M9", 245.28, 40], ["M9", 245.28, 46], ["M9", 285.28, 34], ["M9", 285.28, 40], ["M9", 285.28, 46], ["M9", 325.28, 34], ["M9", 325.28, 40], ["M9", 325.28, 46], ["M9", 365.28, 34], ["M9", 365.28, 40], ["M9", 365.28, 46], ["M9", 405.28, 34], ["M9", 405.28, 40], ["M9", 405.28, 46], ["M9", 445.28, 34], ["M9", 445.28, 40], ["M9", 445.28, 46], ["M9", 485.28, 34], ["M9", 485.28, 40], ["M9", 485.28, 46], ["M9", 525.28, 34], ["M9", 525.28, 40], ["M9", 525.28, 46], ["M9", 565.28, 34], ["M9", 565.28, 40], ["M9", 565.28, 46], ["M9", 605.28, 34], ["M9", 605.28, 40], ["M9", 605.28, 46], ["M9", 645.28, 34], ["M9", 645.28, 40], ["M9", 645.28, 46],
  ["M9", 45.28, 74], ["M9", 45.28, 80], ["M9", 45.28, 86], ["M9", 85.28, 74], ["M9", 85.28, 80], ["M9", 85.28, 86], ["M9", 125.28, 74], ["M9", 125.28, 80], ["M9", 125.28, 86], ["M9", 165.28, 74], ["M9", 165.28, 80], ["M9", 165.28, 86], ["M9", 205.28, 74], ["M9", 205.28, 80], ["M9", 205.28, 86], ["M9", 245.28, 74], ["M9", 245.28, 80], ["M9", 245.28, 86], ["M9", 285.28, 74], ["M9", 285.28, 80], ["M9", 285.28, 86], ["M9", 325.28, 74], ["M9", 325.28, 80], ["M9", 325.28, 86], ["M9", 365.28, 74], ["M9", 365.28, 80], ["M9", 365.28, 86], ["M9", 405.28, 74], ["M9", 405.28, 80], ["M9", 405.28, 86], ["M9", 445.28, 74], ["M9", 445.28, 80], ["M9", 445.28, 86], ["M9", 485.28, 74], ["M9", 485.28, 80], ["M9", 485.28, 86], ["M9", 525.28, 74], ["M9", 525.28, 80], ["M9", 525.28, 86], ["M9", 565.28, 74], ["M9", 565.28, 80], ["M9", 565.28, 86], ["M9", 605.28, 74], ["M9", 605.28, 80], ["M9", 605.28, 86], ["M9", 645.28, 74], ["M9", 645.28, 80], ["M9", 645.28, 86],
  ["M9", 45.28, 114], ["M9", 45.28, 120], ["M9", 45.28, 126], ["M9", 85.28, 114], ["M9", 85.28, 120], ["M9", 85.28, 126], ["M9", 125.28, 114], ["M9", 125.28, 120], ["M9", 125.28, 126], ["M9", 165.28, 114], ["M9", 165.28, 120], ["M9", 165.28, 126], ["M9", 205.28, 114], ["M9", 205.28, 120], ["M9", 205.28, 126], ["M9", 245.28, 114], ["M9", 245.28, 120], ["M9", 245.28, 126], ["M9", 285.28, 114], ["M9", 285.28, 120], ["M9", 285.28, 126], ["M9", 325.28, 114], ["M9", 325.28, 120], ["M9", 325.28, 126], ["M9", 365.28, 114], ["M9", 365.28, 120], ["M9", 365.28, 126], ["M9", 405.28, 114], ["M9", 405.28, 120], ["M9", 405.28, 126], ["M9", 445.28, 114], ["M9", 445.28, 120], ["M9", 445.28, 126], ["M9", 485.28, 114], ["M9", 485.28, 120], ["M9", 485.28, 126], ["M9", 525.28, 114], ["M9", 525.28, 120], ["M9", 525.28, 126], ["M9", 565.28, 114], ["M9", 565.28, 120], ["M9", 565.28, 126], ["M9", 605.28, 114], ["M9", 605.28, 120], ["M9", 605.28, 126], ["M9", 645.28, 114], ["M9", 645.28, 120], ["M9", 645.28, 126],
  ["M9", 45.28, 154], ["M9", 45.28, 160], ["M9", 45.28, 166], ["M9", 85.28, 154], ["M9", 85.28, 160], ["M9", 85.28, 166], ["M9", 125.28, 154], ["M9", 125.28, 160], ["M9", 125.28, 166], ["M9", 165.28, 154], ["M9", 165.28, 160], ["M9", 165.28, 166], ["M9", 205.28, 154], ["M9", 205.28, 160], ["M9", 205.28, 166], ["M9", 245.28, 154], ["M9", 245.28, 160], ["M9", 245.28, 166], ["M9", 285.28, 154], ["M9", 285.28, 160], ["M9", 285.28, 166], ["M9", 325.28, 154], ["M9", 325.28, 160], ["M9", 325.28, 166], ["M9", 365.28, 154], ["M9", 365.28, 160], ["M9", 365.28, 166], ["M9", 405.28, 154], ["M9", 405.28, 160], ["M9", 405.28, 166], ["M9", 445.28, 154], ["M9", 445.28, 160], ["M9", 445.28, 166], ["M9", 485.28, 154], ["M9", 485.28, 160], ["M9", 485.28, 166], ["M9", 525.28, 154], ["M9", 525.28, 160], ["M9", 525.28, 166], ["M9", 565.28, 154], ["M9", 565.28, 160], ["M9", 565.28, 166], ["M9", 605.28, 154], ["M9", 605.28, 160], ["M9", 605.28, 166], ["M9", 645.28, 154], ["M9", 645.28, 160], ["M9", 645.28, 166],
  ["M9", 45.28, 194], ["M9", 45.28, 200], ["M9", 45.28, 206], ["M9", 85.28, 194], ["M9", 85.28, 200], ["M9", 85.28, 206], ["M9", 125.28, 194], ["M9", 125.28, 200], ["M9", 125.28, 206], ["M9", 165.28, 194], ["M9", 165.28, 200], ["M9", 165.28, 206], ["M9", 205.28, 194], ["M9", 205.28, 200], ["M9", 205.28, 206], ["M9", 245.28, 194], ["M9", 245.28, 200], ["M9", 245.28, 206], ["M9", 285.28, 194], ["M9", 285.28, 200], ["M9", 285.28, 206], ["M9", 325.28, 194], ["M9", 325.28, 200], ["M9", 325.28, 206], ["M9", 365.28, 194], ["M9", 365.28, 200], ["M9", 365.28, 206], ["M9", 405.28, 194], ["M9", 405.28, 200], ["M9", 405.28, 206], ["M9", 445.28, 194], ["M9", 445.28, 200], ["M9", 445.28, 206], ["M9", 485.28, 194], ["M9", 485.28, 200], ["M9", 485.28, 206], ["M9", 525.28, 194], ["M9", 525.28, 200], ["M9", 525.28, 206], ["M9", 565.28, 194], ["M9", 565.28, 200], ["M9", 565.28, 206], ["M9", 605.28, 194], ["M9", 605.28, 200], ["M9", 605.28, 206], ["M9", 645.28, 194], ["M9", 645.28, 200], ["M9", 645.28, 206],
  ["M9", 45.28, 234], ["M9", 45.28, 240], ["M9", 45.28, 246], ["M9", 85.28, 234], ["M9", 85.28, 240], ["M9", 85.28, 246], ["M9", 125.28, 234], ["M9", 125.28, 240], ["M9", 125.28, 246], ["M9", 165.28, 234], ["M9", 165.28, 240], ["M9", 165.28, 246], ["M9", 205.28, 234], ["M9", 205.28, 240], ["M9", 205.28, 246], ["M9", 245.28, 234], ["M9", 245.28, 240], ["M9", 245.28, 246], ["M9", 285.28, 234], ["M9", 285.28, 240], ["M9", 285.28, 246], ["M9", 325.28, 234], ["M9", 325.28, 240], ["M9", 325.28, 246], ["M9", 365.28, 234], ["M9", 365.28, 240], ["M9", 365.28, 246], ["M9", 405.28, 234], ["M9", 405.28, 240], ["M9", 405.28, 246], ["M9", 445.28, 234], ["M9", 445.28, 240], ["M9", 445.28, 246], ["M9", 485.28, 234], ["M9", 485.28, 240], ["M9", 485.28, 246], ["M9", 525.28, 234], ["M9", 525.28, 240], ["M9", 525.28, 246], ["M9", 565.28, 234], ["M9", 565.28, 240], ["M9", 565.28, 246], ["M9", 605.28, 234], ["M9", 605.28, 240], ["M9", 605.28, 246], ["M9", 645.28, 234], ["M9", 645.28, 240], ["M9", 645.28, 246],
  ["M9", 45.28, 274], ["M9", 45.28, 280], ["M9", 45.28, 286], ["M9", 85.28, 274], ["M9", 85.28, 280], ["M9", 85.28, 286], ["M9", 125.28, 274], ["M9", 125.28, 280], ["M9", 125.28, 286], ["M9", 165.28, 274], ["M9", 165.28, 280], ["M9", 165.28, 286], ["M9", 205.28, 274], ["M9", 205.28, 280], ["M9", 205.28, 286], ["M9", 245.28, 274], ["M9", 245.28, 280], ["M9", 245.28, 286], ["M9", 285.28, 274], ["M9", 285.28, 280], ["M9", 285.28, 286], ["M9", 325.28, 274], ["M9", 325.28, 280], ["M9", 325.28, 286], ["M9", 365.28, 274], ["M9", 365.28, 280], ["M9", 365.28, 286], ["M9", 405.28, 274], ["M9", 405.28, 280], ["M9", 405.28, 286], ["M9", 445.28, 274], ["M9", 445.28, 280], ["M9", 445.28, 286], ["M9", 485.28, 274], ["M9", 485.28, 280], ["M9", 485.28, 286], ["M9", 525.28, 274], ["M9", 525.28, 280], ["M9", 525.28, 286], ["M9", 565.28, 274], ["M9", 565.28, 280], ["M9", 565.28, 286], ["M9", 605.28, 274], ["M9", 605.28, 280], ["M9", 605.28, 286], ["M9", 645.28, 274], ["M9", 645.28, 280], ["M9", 645.28, 286],
  ["M9", 45.28, 314], ["M9", 45.28, 320], ["M9", 45.28, 326], ["M9", 85.28, 314], ["M9", 85.28, 320], ["M9", 85.28, 326], ["M9", 125.28, 314], ["M9", 125.28, 320], ["M9", 125.28, 326], ["M9", 165.28, 314], ["M9", 165.28, 320], ["M9", 165.28, 326], ["M9", 205.28, 314], ["M9", 205.28, 320], ["M9", 205.28, 326], ["M9", 245.28, 314], ["M9", 245.28, 320], ["M9", 245.28, 326], ["M9", 285.28, 314], ["M9", 285.28, 320], ["M9", 285.28, 326], ["M9", 325.28, 314], ["M9", 325.28, 320], ["M9", 325.28, 326], ["M9", 365.28, 314], ["M9", 365.28, 320], ["M9", 365.28, 326], ["M9", 405.28, 314], ["M9", 405.28, 320], ["M9", 405.28, 326], ["M9", 445.28, 314], ["M9", 445.28, 320], ["M9", 445.28, 326], ["M9", 485.28, 314], ["M9", 485.28, 320], ["M9", 485.28, 326], ["M9", 525.28, 314], ["M9", 525.28, 320], ["M9", 525.28, 326], ["M9", 565.28, 314], ["M9", 565.28, 320], ["M9", 565.28, 326], ["M9", 605.28, 314], ["M9", 605.28, 320], ["M9", 605.28, 326], ["M9", 645.28, 314], ["M9", 645.28, 320], ["M9", 645.28, 326],
]

# The top's own layout is release 1.0's: only the slice inside it changes, and its GDS is merged again.
# The start is release 1.0's final top DEF: its database is byte-equal to the ECO top's, and sign-off refuses
# a start that is the final layout itself.
[frozen]
start = "build/flow/wfq_top/results/asap7/wfq_top/eco/6_final.def"
keep = ["netlist", "placement", "clock_tree", "pins", "pin_order", "outline", "base_layers"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

# nothing of the top's own may change
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0
