include = ["signoff/lltlb_top.limits.toml", "signoff/lltlb_top.power$power_variant.toml"]
name = "lltlb_top$power_variant"
design = "design.json"

# The functional-power run is the variant "-func", so that a pending row
# can name it alone (lltlb_top-func). The shift-mode IR run is the variant
# "-shift", after the slice's own, whose report gives each slice its power:
#   signoff run signoff/lltlb_top.toml -D power_variant=-shift -D slice_variant=-shift
# An early run on the placed top takes the slice's placed views:
#   -D slice_views=build/lltlb_slice/views
[vars]
power_variant = "-func"
slice_variant = ""
slice_views = "build/lltlb_slice/final"

[files]
synth = "build/lltlb_top/synth/lltlb_top.v"
def = "build/lltlb_top/final/lltlb_top.def"
gds = "build/lltlb_top/final/lltlb_top.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/lltlb_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lltlb_top/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/lltlb_top/bist.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/lltlb_top/capture.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "lltlb_slice"
lef = "$slice_views/lltlb_slice.lef"
gds = "build/lltlb_slice/final/lltlb_slice.gds"
lib = { slow = "$slice_views/lltlb_slice_SS.lib", typical = "$slice_views/lltlb_slice_TT.lib", fast = "$slice_views/lltlb_slice_FF.lib" }
report = "build/signoff/lltlb_slice$slice_variant/report.json"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY, and bursts are not supported"

[[allow]]
what = "unread_input"
names = [
    "ahb_hwdata[2]", "ahb_hwdata[3]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]",
    "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]",
    "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]",
    "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]",
    "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]",
    "ahb_hwdata[30]", "ahb_hwdata[31]"
]
reason = "the writable register fields use write data bits 6:4 and 1:0 only"

[[allow]]
what = "unread_input"
names = [
    "walk_fill_data[101]", "walk_fill_data[102]", "walk_fill_data[103]", "walk_fill_data[104]",
    "walk_fill_data[105]", "walk_fill_data[106]", "walk_fill_data[107]", "walk_fill_data[108]",
    "walk_fill_data[109]", "walk_fill_data[110]", "walk_fill_data[111]", "walk_fill_data[112]",
    "walk_fill_data[113]", "walk_fill_data[114]", "walk_fill_data[115]", "walk_fill_data[116]",
    "walk_fill_data[117]", "walk_fill_data[118]", "walk_fill_data[119]", "walk_fill_data[120]",
    "walk_fill_data[121]", "walk_fill_data[122]", "walk_fill_data[123]", "walk_fill_data[124]",
    "walk_fill_data[125]", "walk_fill_data[126]", "walk_fill_data[127]"
]
reason = "fill word bits 127:101 are zero by the interface"

[[allow]]
what = "constant_output"
names = ["walk_req_data[78]", "walk_req_data[79]"]
reason = "walk request bits 79:78 are zero by the interface"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains are stitched after the first placement and the slices' chains inside each slice; scan_out[111:96] is tied low in the RTL"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["func", "bist"]
reason = "asserted asynchronously and released through a two-flop reset synchronizer in its own domain"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["shift", "capture"]
reason = "test mode holds both synchronized resets released, and the raw resets still reach only the unscanned synchronizers"

# SCAN INPUTS OUTSIDE SHIFT
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
modes = ["func", "bist", "capture"]
reason = "scan data, which the slices' scan flops take only while scan_en is high; scan_en is held low in function, BIST and capture, and a slice's scan_in reaches only SI pins (scripts/check_scan_ports.tcl)"

# TEST PINS
[[crossing]]
scheme = "synchroniser"
from = ["bist_start"]
reason = "an outside pin with no clock, taken through two flops on clk_core before its rising edge is detected"

# REGISTER CROSSING
[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.u_fabric.request*"]
reason = "the fabric half's request, taken through two flops on the core side"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.u_fabric.held_*"]
reason = "write, index and write data held while request is high, captured only on the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.u_receive.acknowledge*"]
reason = "the core half's acknowledge, taken through two flops on the fabric side"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.u_receive.read_data*"]
reason = "read data held from the access until the request falls, taken on the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_test_ctrl.u_core_reset_sync*"]
reason = "the synchronized core reset, taken through two flops on the fabric side so that transfers to core-side registers answer ERROR during a core reset"

# POWER
# The VDD and VSS bumps alternate at a 50 um pitch over the die. Each feeds
# the M9 straps of its own net under its 16 um pad, at the pad's centre line.
# The lists are generated: the grid stage finds the feed points on the built
# straps, and 'scripts/power_sources.py write' copies them here. The grid
# stage fails while the two differ.
[power]
sources.VDD = [
    ["M9", 17.000, 25.000], ["M9", 23.000, 25.000], ["M9", 29.000, 25.000], ["M9", 17.000, 125.000],
    ["M9", 23.000, 125.000], ["M9", 29.000, 125.000], ["M9", 17.000, 225.000], ["M9", 23.000, 225.000],
    ["M9", 29.000, 225.000], ["M9", 17.000, 325.000], ["M9", 23.000, 325.000], ["M9", 29.000, 325.000],
    ["M9", 71.000, 75.000], ["M9", 77.000, 75.000], ["M9", 83.000, 75.000], ["M9", 71.000, 175.000],
    ["M9", 77.000, 175.000], ["M9", 83.000, 175.000], ["M9", 71.000, 275.000], ["M9", 77.000, 275.000],
    ["M9", 83.000, 275.000], ["M9", 119.000, 25.000], ["M9", 125.000, 25.000], ["M9", 131.000, 25.000],
    ["M9", 119.000, 125.000], ["M9", 125.000, 125.000], ["M9", 131.000, 125.000], ["M9", 119.000, 225.000],
    ["M9", 125.000, 225.000], ["M9", 131.000, 225.000], ["M9", 119.000, 325.000], ["M9", 125.000, 325.000],
    ["M9", 131.000, 325.000], ["M9", 167.000, 75.000], ["M9", 173.000, 75.000], ["M9", 179.000, 75.000],
    ["M9", 167.000, 175.000], ["M9", 173.000, 175.000], ["M9", 179.000, 175.000], ["M9", 167.000, 275.000],
    ["M9", 173.000, 275.000], ["M9", 179.000, 275.000], ["M9", 221.000, 25.000], ["M9", 227.000, 25.000],
    ["M9", 233.000, 25.000], ["M9", 221.000, 125.000], ["M9", 227.000, 125.000], ["M9", 233.000, 125.000],
    ["M9", 221.000, 225.000], ["M9", 227.000, 225.000], ["M9", 233.000, 225.000], ["M9", 221.000, 325.000],
    ["M9", 227.000, 325.000], ["M9", 233.000, 325.000], ["M9", 269.000, 75.000], ["M9", 275.000, 75.000],
    ["M9", 281.000, 75.000], ["M9", 269.000, 175.000], ["M9", 275.000, 175.000], ["M9", 281.000, 175.000],
    ["M9", 269.000, 275.000], ["M9", 275.000, 275.000], ["M9", 281.000, 275.000], ["M9", 317.000, 25.000],
    ["M9", 323.000, 25.000], ["M9", 329.000, 25.000], ["M9", 317.000, 125.000], ["M9", 323.000, 125.000],
    ["M9", 329.000, 125.000], ["M9", 317.000, 225.000], ["M9", 323.000, 225.000], ["M9", 329.000, 225.000],
    ["M9", 317.000, 325.000], ["M9", 323.000, 325.000], ["M9", 329.000, 325.000], ["M9", 371.000, 75.000],
    ["M9", 377.000, 75.000], ["M9", 383.000, 75.000], ["M9", 371.000, 175.000], ["M9", 377.000, 175.000],
    ["M9", 383.000, 175.000], ["M9", 371.000, 275.000], ["M9", 377.000, 275.000], ["M9", 383.000, 275.000],
    ["M9", 419.000, 25.000], ["M9", 425.000, 25.000], ["M9", 431.000, 25.000], ["M9", 419.000, 125.000],
    ["M9", 425.000, 125.000], ["M9", 431.000, 125.000], ["M9", 419.000, 225.000], ["M9", 425.000, 225.000],
    ["M9", 431.000, 225.000], ["M9", 419.000, 325.000], ["M9", 425.000, 325.000], ["M9", 431.000, 325.000],
    ["M9", 467.000, 75.000], ["M9", 473.000, 75.000], ["M9", 479.000, 75.000], ["M9", 467.000, 175.000],
    ["M9", 473.000, 175.000], ["M9", 479.000, 175.000], ["M9", 467.000, 275.000], ["M9", 473.000, 275.000],
    ["M9", 479.000, 275.000], ["M9", 521.000, 25.000], ["M9", 527.000, 25.000], ["M9", 533.000, 25.000],
    ["M9", 521.000, 125.000], ["M9", 527.000, 125.000], ["M9", 533.000, 125.000], ["M9", 521.000, 225.000],
    ["M9", 527.000, 225.000], ["M9", 533.000, 225.000], ["M9", 521.000, 325.000], ["M9", 527.000, 325.000],
    ["M9", 533.000, 325.000], ["M9", 569.000, 75.000], ["M9", 575.000, 75.000], ["M9", 581.000, 75.000],
    ["M9", 569.000, 175.000], ["M9", 575.000, 175.000], ["M9", 581.000, 175.000], ["M9", 569.000, 275.000],
    ["M9", 575.000, 275.000], ["M9", 581.000, 275.000], ["M9", 617.000, 25.000], ["M9", 623.000, 25.000],
    ["M9", 629.000, 25.000], ["M9", 617.000, 125.000], ["M9", 623.000, 125.000], ["M9", 629.000, 125.000],
    ["M9", 617.000, 225.000], ["M9", 623.000, 225.000], ["M9", 629.000, 225.000], ["M9", 617.000, 325.000],
    ["M9", 623.000, 325.000], ["M9", 629.000, 325.000], ["M9", 671.000, 75.000], ["M9", 677.000, 75.000],
    ["M9", 683.000, 75.000], ["M9", 671.000, 175.000], ["M9", 677.000, 175.000], ["M9", 683.000, 175.000],
    ["M9", 671.000, 275.000], ["M9", 677.000, 275.000], ["M9", 683.000, 275.000]
]
sources.VSS = [
    ["M9", 20.000, 75.000], ["M9", 26.000, 75.000], ["M9", 32.000, 75.000], ["M9", 20.000, 175.000],
    ["M9", 26.000, 175.000], ["M9", 32.000, 175.000], ["M9", 20.000, 275.000], ["M9", 26.000, 275.000],
    ["M9", 32.000, 275.000], ["M9", 68.000, 25.000], ["M9", 74.000, 25.000], ["M9", 80.000, 25.000],
    ["M9", 68.000, 125.000], ["M9", 74.000, 125.000], ["M9", 80.000, 125.000], ["M9", 68.000, 225.000],
    ["M9", 74.000, 225.000], ["M9", 80.000, 225.000], ["M9", 68.000, 325.000], ["M9", 74.000, 325.000],
    ["M9", 80.000, 325.000], ["M9", 122.000, 75.000], ["M9", 128.000, 75.000], ["M9", 122.000, 175.000],
    ["M9", 128.000, 175.000], ["M9", 122.000, 275.000], ["M9", 128.000, 275.000], ["M9", 170.000, 25.000],
    ["M9", 176.000, 25.000], ["M9", 182.000, 25.000], ["M9", 170.000, 125.000], ["M9", 176.000, 125.000],
    ["M9", 182.000, 125.000], ["M9", 170.000, 225.000], ["M9", 176.000, 225.000], ["M9", 182.000, 225.000],
    ["M9", 170.000, 325.000], ["M9", 176.000, 325.000], ["M9", 182.000, 325.000], ["M9", 218.000, 75.000],
    ["M9", 224.000, 75.000], ["M9", 230.000, 75.000], ["M9", 218.000, 175.000], ["M9", 224.000, 175.000],
    ["M9", 230.000, 175.000], ["M9", 218.000, 275.000], ["M9", 224.000, 275.000], ["M9", 230.000, 275.000],
    ["M9", 272.000, 25.000], ["M9", 278.000, 25.000], ["M9", 272.000, 125.000], ["M9", 278.000, 125.000],
    ["M9", 272.000, 225.000], ["M9", 278.000, 225.000], ["M9", 272.000, 325.000], ["M9", 278.000, 325.000],
    ["M9", 320.000, 75.000], ["M9", 326.000, 75.000], ["M9", 332.000, 75.000], ["M9", 320.000, 175.000],
    ["M9", 326.000, 175.000], ["M9", 332.000, 175.000], ["M9", 320.000, 275.000], ["M9", 326.000, 275.000],
    ["M9", 332.000, 275.000], ["M9", 368.000, 25.000], ["M9", 374.000, 25.000], ["M9", 380.000, 25.000],
    ["M9", 368.000, 125.000], ["M9", 374.000, 125.000], ["M9", 380.000, 125.000], ["M9", 368.000, 225.000],
    ["M9", 374.000, 225.000], ["M9", 380.000, 225.000], ["M9", 368.000, 325.000], ["M9", 374.000, 325.000],
    ["M9", 380.000, 325.000], ["M9", 422.000, 75.000], ["M9", 428.000, 75.000], ["M9", 422.000, 175.000],
    ["M9", 428.000, 175.000], ["M9", 422.000, 275.000], ["M9", 428.000, 275.000], ["M9", 470.000, 25.000],
    ["M9", 476.000, 25.000], ["M9", 482.000, 25.000], ["M9", 470.000, 125.000], ["M9", 476.000, 125.000],
    ["M9", 482.000, 125.000], ["M9", 470.000, 225.000], ["M9", 476.000, 225.000], ["M9", 482.000, 225.000],
    ["M9", 470.000, 325.000], ["M9", 476.000, 325.000], ["M9", 482.000, 325.000], ["M9", 518.000, 75.000],
    ["M9", 524.000, 75.000], ["M9", 530.000, 75.000], ["M9", 518.000, 175.000], ["M9", 524.000, 175.000],
    ["M9", 530.000, 175.000], ["M9", 518.000, 275.000], ["M9", 524.000, 275.000], ["M9", 530.000, 275.000],
    ["M9", 572.000, 25.000], ["M9", 578.000, 25.000], ["M9", 572.000, 125.000], ["M9", 578.000, 125.000],
    ["M9", 572.000, 225.000], ["M9", 578.000, 225.000], ["M9", 572.000, 325.000], ["M9", 578.000, 325.000],
    ["M9", 620.000, 75.000], ["M9", 626.000, 75.000], ["M9", 632.000, 75.000], ["M9", 620.000, 175.000],
    ["M9", 626.000, 175.000], ["M9", 632.000, 175.000], ["M9", 620.000, 275.000], ["M9", 626.000, 275.000],
    ["M9", 632.000, 275.000], ["M9", 668.000, 25.000], ["M9", 674.000, 25.000], ["M9", 680.000, 25.000],
    ["M9", 668.000, 125.000], ["M9", 674.000, 125.000], ["M9", 680.000, 125.000], ["M9", 668.000, 225.000],
    ["M9", 674.000, 225.000], ["M9", 680.000, 225.000], ["M9", 668.000, 325.000], ["M9", 674.000, 325.000],
    ["M9", 680.000, 325.000]
]

# OUTLINE
# Fixed at RTL freeze from the routed area of the first full pass: 702.54 x 351.27 um.
[[goal]]
figure = "die_area_um2"
max = 246782
