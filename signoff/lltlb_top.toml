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
    ["M9", 17.632, 25.000], ["M9", 22.384, 25.000], ["M9", 27.136, 25.000], ["M9", 31.888, 25.000],
    ["M9", 17.632, 125.000], ["M9", 22.384, 125.000], ["M9", 27.136, 125.000], ["M9", 31.888, 125.000],
    ["M9", 17.632, 225.000], ["M9", 22.384, 225.000], ["M9", 27.136, 225.000], ["M9", 31.888, 225.000],
    ["M9", 17.632, 325.000], ["M9", 22.384, 325.000], ["M9", 27.136, 325.000], ["M9", 31.888, 325.000],
    ["M9", 69.904, 75.000], ["M9", 74.656, 75.000], ["M9", 79.408, 75.000], ["M9", 69.904, 175.000],
    ["M9", 74.656, 175.000], ["M9", 79.408, 175.000], ["M9", 69.904, 275.000], ["M9", 74.656, 275.000],
    ["M9", 79.408, 275.000], ["M9", 117.424, 25.000], ["M9", 122.176, 25.000], ["M9", 126.928, 25.000],
    ["M9", 131.680, 25.000], ["M9", 117.424, 125.000], ["M9", 122.176, 125.000], ["M9", 126.928, 125.000],
    ["M9", 131.680, 125.000], ["M9", 117.424, 225.000], ["M9", 122.176, 225.000], ["M9", 126.928, 225.000],
    ["M9", 131.680, 225.000], ["M9", 117.424, 325.000], ["M9", 122.176, 325.000], ["M9", 126.928, 325.000],
    ["M9", 131.680, 325.000], ["M9", 169.696, 75.000], ["M9", 174.448, 75.000], ["M9", 179.200, 75.000],
    ["M9", 169.696, 175.000], ["M9", 174.448, 175.000], ["M9", 179.200, 175.000], ["M9", 169.696, 275.000],
    ["M9", 174.448, 275.000], ["M9", 179.200, 275.000], ["M9", 217.216, 25.000], ["M9", 221.968, 25.000],
    ["M9", 226.720, 25.000], ["M9", 231.472, 25.000], ["M9", 217.216, 125.000], ["M9", 221.968, 125.000],
    ["M9", 226.720, 125.000], ["M9", 231.472, 125.000], ["M9", 217.216, 225.000], ["M9", 221.968, 225.000],
    ["M9", 226.720, 225.000], ["M9", 231.472, 225.000], ["M9", 217.216, 325.000], ["M9", 221.968, 325.000],
    ["M9", 226.720, 325.000], ["M9", 231.472, 325.000], ["M9", 269.488, 75.000], ["M9", 274.240, 75.000],
    ["M9", 278.992, 75.000], ["M9", 269.488, 175.000], ["M9", 274.240, 175.000], ["M9", 278.992, 175.000],
    ["M9", 269.488, 275.000], ["M9", 274.240, 275.000], ["M9", 278.992, 275.000], ["M9", 317.008, 25.000],
    ["M9", 321.760, 25.000], ["M9", 326.512, 25.000], ["M9", 331.264, 25.000], ["M9", 317.008, 125.000],
    ["M9", 321.760, 125.000], ["M9", 326.512, 125.000], ["M9", 331.264, 125.000], ["M9", 317.008, 225.000],
    ["M9", 321.760, 225.000], ["M9", 326.512, 225.000], ["M9", 331.264, 225.000], ["M9", 317.008, 325.000],
    ["M9", 321.760, 325.000], ["M9", 326.512, 325.000], ["M9", 331.264, 325.000], ["M9", 369.280, 75.000],
    ["M9", 374.032, 75.000], ["M9", 378.784, 75.000], ["M9", 369.280, 175.000], ["M9", 374.032, 175.000],
    ["M9", 378.784, 175.000], ["M9", 369.280, 275.000], ["M9", 374.032, 275.000], ["M9", 378.784, 275.000],
    ["M9", 421.552, 25.000], ["M9", 426.304, 25.000], ["M9", 431.056, 25.000], ["M9", 421.552, 125.000],
    ["M9", 426.304, 125.000], ["M9", 431.056, 125.000], ["M9", 421.552, 225.000], ["M9", 426.304, 225.000],
    ["M9", 431.056, 225.000], ["M9", 421.552, 325.000], ["M9", 426.304, 325.000], ["M9", 431.056, 325.000],
    ["M9", 469.072, 75.000], ["M9", 473.824, 75.000], ["M9", 478.576, 75.000], ["M9", 469.072, 175.000],
    ["M9", 473.824, 175.000], ["M9", 478.576, 175.000], ["M9", 469.072, 275.000], ["M9", 473.824, 275.000],
    ["M9", 478.576, 275.000], ["M9", 521.344, 25.000], ["M9", 526.096, 25.000], ["M9", 530.848, 25.000],
    ["M9", 521.344, 125.000], ["M9", 526.096, 125.000], ["M9", 530.848, 125.000], ["M9", 521.344, 225.000],
    ["M9", 526.096, 225.000], ["M9", 530.848, 225.000], ["M9", 521.344, 325.000], ["M9", 526.096, 325.000],
    ["M9", 530.848, 325.000], ["M9", 568.864, 75.000], ["M9", 573.616, 75.000], ["M9", 578.368, 75.000],
    ["M9", 568.864, 175.000], ["M9", 573.616, 175.000], ["M9", 578.368, 175.000], ["M9", 568.864, 275.000],
    ["M9", 573.616, 275.000], ["M9", 578.368, 275.000], ["M9", 621.136, 25.000], ["M9", 625.888, 25.000],
    ["M9", 630.640, 25.000], ["M9", 621.136, 125.000], ["M9", 625.888, 125.000], ["M9", 630.640, 125.000],
    ["M9", 621.136, 225.000], ["M9", 625.888, 225.000], ["M9", 630.640, 225.000], ["M9", 621.136, 325.000],
    ["M9", 625.888, 325.000], ["M9", 630.640, 325.000], ["M9", 668.656, 75.000], ["M9", 673.408, 75.000],
    ["M9", 678.160, 75.000], ["M9", 682.912, 75.000], ["M9", 668.656, 175.000], ["M9", 673.408, 175.000],
    ["M9", 678.160, 175.000], ["M9", 682.912, 175.000], ["M9", 668.656, 275.000], ["M9", 673.408, 275.000],
    ["M9", 678.160, 275.000], ["M9", 682.912, 275.000]
]
sources.VSS = [
    ["M9", 20.008, 75.000], ["M9", 24.760, 75.000], ["M9", 29.512, 75.000], ["M9", 20.008, 175.000],
    ["M9", 24.760, 175.000], ["M9", 29.512, 175.000], ["M9", 20.008, 275.000], ["M9", 24.760, 275.000],
    ["M9", 29.512, 275.000], ["M9", 67.528, 25.000], ["M9", 72.280, 25.000], ["M9", 77.032, 25.000],
    ["M9", 81.784, 25.000], ["M9", 67.528, 125.000], ["M9", 72.280, 125.000], ["M9", 77.032, 125.000],
    ["M9", 81.784, 125.000], ["M9", 67.528, 225.000], ["M9", 72.280, 225.000], ["M9", 77.032, 225.000],
    ["M9", 81.784, 225.000], ["M9", 67.528, 325.000], ["M9", 72.280, 325.000], ["M9", 77.032, 325.000],
    ["M9", 81.784, 325.000], ["M9", 119.800, 75.000], ["M9", 124.552, 75.000], ["M9", 129.304, 75.000],
    ["M9", 119.800, 175.000], ["M9", 124.552, 175.000], ["M9", 129.304, 175.000], ["M9", 119.800, 275.000],
    ["M9", 124.552, 275.000], ["M9", 129.304, 275.000], ["M9", 167.320, 25.000], ["M9", 172.072, 25.000],
    ["M9", 176.824, 25.000], ["M9", 181.576, 25.000], ["M9", 167.320, 125.000], ["M9", 172.072, 125.000],
    ["M9", 176.824, 125.000], ["M9", 181.576, 125.000], ["M9", 167.320, 225.000], ["M9", 172.072, 225.000],
    ["M9", 176.824, 225.000], ["M9", 181.576, 225.000], ["M9", 167.320, 325.000], ["M9", 172.072, 325.000],
    ["M9", 176.824, 325.000], ["M9", 181.576, 325.000], ["M9", 219.592, 75.000], ["M9", 224.344, 75.000],
    ["M9", 229.096, 75.000], ["M9", 219.592, 175.000], ["M9", 224.344, 175.000], ["M9", 229.096, 175.000],
    ["M9", 219.592, 275.000], ["M9", 224.344, 275.000], ["M9", 229.096, 275.000], ["M9", 267.112, 25.000],
    ["M9", 271.864, 25.000], ["M9", 276.616, 25.000], ["M9", 281.368, 25.000], ["M9", 267.112, 125.000],
    ["M9", 271.864, 125.000], ["M9", 276.616, 125.000], ["M9", 281.368, 125.000], ["M9", 267.112, 225.000],
    ["M9", 271.864, 225.000], ["M9", 276.616, 225.000], ["M9", 281.368, 225.000], ["M9", 267.112, 325.000],
    ["M9", 271.864, 325.000], ["M9", 276.616, 325.000], ["M9", 281.368, 325.000], ["M9", 319.384, 75.000],
    ["M9", 324.136, 75.000], ["M9", 328.888, 75.000], ["M9", 319.384, 175.000], ["M9", 324.136, 175.000],
    ["M9", 328.888, 175.000], ["M9", 319.384, 275.000], ["M9", 324.136, 275.000], ["M9", 328.888, 275.000],
    ["M9", 371.656, 25.000], ["M9", 376.408, 25.000], ["M9", 381.160, 25.000], ["M9", 371.656, 125.000],
    ["M9", 376.408, 125.000], ["M9", 381.160, 125.000], ["M9", 371.656, 225.000], ["M9", 376.408, 225.000],
    ["M9", 381.160, 225.000], ["M9", 371.656, 325.000], ["M9", 376.408, 325.000], ["M9", 381.160, 325.000],
    ["M9", 419.176, 75.000], ["M9", 423.928, 75.000], ["M9", 428.680, 75.000], ["M9", 419.176, 175.000],
    ["M9", 423.928, 175.000], ["M9", 428.680, 175.000], ["M9", 419.176, 275.000], ["M9", 423.928, 275.000],
    ["M9", 428.680, 275.000], ["M9", 471.448, 25.000], ["M9", 476.200, 25.000], ["M9", 480.952, 25.000],
    ["M9", 471.448, 125.000], ["M9", 476.200, 125.000], ["M9", 480.952, 125.000], ["M9", 471.448, 225.000],
    ["M9", 476.200, 225.000], ["M9", 480.952, 225.000], ["M9", 471.448, 325.000], ["M9", 476.200, 325.000],
    ["M9", 480.952, 325.000], ["M9", 518.968, 75.000], ["M9", 523.720, 75.000], ["M9", 528.472, 75.000],
    ["M9", 518.968, 175.000], ["M9", 523.720, 175.000], ["M9", 528.472, 175.000], ["M9", 518.968, 275.000],
    ["M9", 523.720, 275.000], ["M9", 528.472, 275.000], ["M9", 571.240, 25.000], ["M9", 575.992, 25.000],
    ["M9", 580.744, 25.000], ["M9", 571.240, 125.000], ["M9", 575.992, 125.000], ["M9", 580.744, 125.000],
    ["M9", 571.240, 225.000], ["M9", 575.992, 225.000], ["M9", 580.744, 225.000], ["M9", 571.240, 325.000],
    ["M9", 575.992, 325.000], ["M9", 580.744, 325.000], ["M9", 618.760, 75.000], ["M9", 623.512, 75.000],
    ["M9", 628.264, 75.000], ["M9", 618.760, 175.000], ["M9", 623.512, 175.000], ["M9", 628.264, 175.000],
    ["M9", 618.760, 275.000], ["M9", 623.512, 275.000], ["M9", 628.264, 275.000], ["M9", 671.032, 25.000],
    ["M9", 675.784, 25.000], ["M9", 680.536, 25.000], ["M9", 671.032, 125.000], ["M9", 675.784, 125.000],
    ["M9", 680.536, 125.000], ["M9", 671.032, 225.000], ["M9", 675.784, 225.000], ["M9", 680.536, 225.000],
    ["M9", 671.032, 325.000], ["M9", 675.784, 325.000], ["M9", 680.536, 325.000]
]

# OUTLINE
# Fixed at RTL freeze from the routed area of the first full pass: 702.54 x 351.27 um.
[[goal]]
figure = "die_area_um2"
max = 246782
