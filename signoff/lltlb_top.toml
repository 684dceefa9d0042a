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
modes = ["shift"]
reason = "test mode holds both synchronized resets released, and the raw resets still reach only the unscanned synchronizers"

# SCAN INPUTS OUTSIDE SHIFT
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
modes = ["func", "bist"]
reason = "scan data, which the slices' scan flops take only while scan_en is high; scan_en is held low in function and BIST, and a slice's scan_in reaches only SI pins (scripts/check_scan_ports.tcl)"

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
    ["M9", 18.320, 25.000], ["M9", 20.696, 25.000], ["M9", 23.072, 25.000], ["M9", 25.448, 25.000],
    ["M9", 27.824, 25.000], ["M9", 30.200, 25.000], ["M9", 32.576, 25.000], ["M9", 18.320, 125.000],
    ["M9", 20.696, 125.000], ["M9", 23.072, 125.000], ["M9", 25.448, 125.000], ["M9", 27.824, 125.000],
    ["M9", 30.200, 125.000], ["M9", 32.576, 125.000], ["M9", 18.320, 225.000], ["M9", 20.696, 225.000],
    ["M9", 23.072, 225.000], ["M9", 25.448, 225.000], ["M9", 27.824, 225.000], ["M9", 30.200, 225.000],
    ["M9", 32.576, 225.000], ["M9", 18.320, 325.000], ["M9", 20.696, 325.000], ["M9", 23.072, 325.000],
    ["M9", 25.448, 325.000], ["M9", 27.824, 325.000], ["M9", 30.200, 325.000], ["M9", 32.576, 325.000],
    ["M9", 68.216, 75.000], ["M9", 70.592, 75.000], ["M9", 72.968, 75.000], ["M9", 75.344, 75.000],
    ["M9", 77.720, 75.000], ["M9", 80.096, 75.000], ["M9", 82.472, 75.000], ["M9", 68.216, 175.000],
    ["M9", 70.592, 175.000], ["M9", 72.968, 175.000], ["M9", 75.344, 175.000], ["M9", 77.720, 175.000],
    ["M9", 80.096, 175.000], ["M9", 82.472, 175.000], ["M9", 68.216, 275.000], ["M9", 70.592, 275.000],
    ["M9", 72.968, 275.000], ["M9", 75.344, 275.000], ["M9", 77.720, 275.000], ["M9", 80.096, 275.000],
    ["M9", 82.472, 275.000], ["M9", 118.112, 25.000], ["M9", 120.488, 25.000], ["M9", 122.864, 25.000],
    ["M9", 125.240, 25.000], ["M9", 127.616, 25.000], ["M9", 129.992, 25.000], ["M9", 132.368, 25.000],
    ["M9", 118.112, 125.000], ["M9", 120.488, 125.000], ["M9", 122.864, 125.000], ["M9", 125.240, 125.000],
    ["M9", 127.616, 125.000], ["M9", 129.992, 125.000], ["M9", 132.368, 125.000], ["M9", 118.112, 225.000],
    ["M9", 120.488, 225.000], ["M9", 122.864, 225.000], ["M9", 125.240, 225.000], ["M9", 127.616, 225.000],
    ["M9", 129.992, 225.000], ["M9", 132.368, 225.000], ["M9", 118.112, 325.000], ["M9", 120.488, 325.000],
    ["M9", 122.864, 325.000], ["M9", 125.240, 325.000], ["M9", 127.616, 325.000], ["M9", 129.992, 325.000],
    ["M9", 132.368, 325.000], ["M9", 168.008, 75.000], ["M9", 170.384, 75.000], ["M9", 172.760, 75.000],
    ["M9", 175.136, 75.000], ["M9", 177.512, 75.000], ["M9", 179.888, 75.000], ["M9", 182.264, 75.000],
    ["M9", 168.008, 175.000], ["M9", 170.384, 175.000], ["M9", 172.760, 175.000], ["M9", 175.136, 175.000],
    ["M9", 177.512, 175.000], ["M9", 179.888, 175.000], ["M9", 182.264, 175.000], ["M9", 168.008, 275.000],
    ["M9", 170.384, 275.000], ["M9", 172.760, 275.000], ["M9", 175.136, 275.000], ["M9", 177.512, 275.000],
    ["M9", 182.264, 275.000], ["M9", 217.904, 25.000], ["M9", 220.280, 25.000], ["M9", 222.656, 25.000],
    ["M9", 225.032, 25.000], ["M9", 227.408, 25.000], ["M9", 229.784, 25.000], ["M9", 232.160, 25.000],
    ["M9", 217.904, 125.000], ["M9", 220.280, 125.000], ["M9", 222.656, 125.000], ["M9", 225.032, 125.000],
    ["M9", 227.408, 125.000], ["M9", 229.784, 125.000], ["M9", 232.160, 125.000], ["M9", 217.904, 225.000],
    ["M9", 220.280, 225.000], ["M9", 222.656, 225.000], ["M9", 225.032, 225.000], ["M9", 227.408, 225.000],
    ["M9", 229.784, 225.000], ["M9", 232.160, 225.000], ["M9", 217.904, 325.000], ["M9", 220.280, 325.000],
    ["M9", 222.656, 325.000], ["M9", 225.032, 325.000], ["M9", 227.408, 325.000], ["M9", 229.784, 325.000],
    ["M9", 232.160, 325.000], ["M9", 267.800, 75.000], ["M9", 270.176, 75.000], ["M9", 272.552, 75.000],
    ["M9", 274.928, 75.000], ["M9", 277.304, 75.000], ["M9", 279.680, 75.000], ["M9", 282.056, 75.000],
    ["M9", 267.800, 175.000], ["M9", 270.176, 175.000], ["M9", 272.552, 175.000], ["M9", 274.928, 175.000],
    ["M9", 277.304, 175.000], ["M9", 279.680, 175.000], ["M9", 282.056, 175.000], ["M9", 267.800, 275.000],
    ["M9", 270.176, 275.000], ["M9", 272.552, 275.000], ["M9", 274.928, 275.000], ["M9", 277.304, 275.000],
    ["M9", 279.680, 275.000], ["M9", 282.056, 275.000], ["M9", 317.696, 25.000], ["M9", 320.072, 25.000],
    ["M9", 322.448, 25.000], ["M9", 324.824, 25.000], ["M9", 327.200, 25.000], ["M9", 329.576, 25.000],
    ["M9", 331.952, 25.000], ["M9", 317.696, 125.000], ["M9", 320.072, 125.000], ["M9", 322.448, 125.000],
    ["M9", 324.824, 125.000], ["M9", 327.200, 125.000], ["M9", 329.576, 125.000], ["M9", 331.952, 125.000],
    ["M9", 317.696, 225.000], ["M9", 320.072, 225.000], ["M9", 322.448, 225.000], ["M9", 324.824, 225.000],
    ["M9", 327.200, 225.000], ["M9", 329.576, 225.000], ["M9", 331.952, 225.000], ["M9", 317.696, 325.000],
    ["M9", 320.072, 325.000], ["M9", 322.448, 325.000], ["M9", 324.824, 325.000], ["M9", 327.200, 325.000],
    ["M9", 329.576, 325.000], ["M9", 331.952, 325.000], ["M9", 367.592, 75.000], ["M9", 369.968, 75.000],
    ["M9", 372.344, 75.000], ["M9", 374.720, 75.000], ["M9", 377.096, 75.000], ["M9", 379.472, 75.000],
    ["M9", 381.848, 75.000], ["M9", 367.592, 175.000], ["M9", 369.968, 175.000], ["M9", 372.344, 175.000],
    ["M9", 374.720, 175.000], ["M9", 377.096, 175.000], ["M9", 379.472, 175.000], ["M9", 381.848, 175.000],
    ["M9", 367.592, 275.000], ["M9", 369.968, 275.000], ["M9", 372.344, 275.000], ["M9", 374.720, 275.000],
    ["M9", 377.096, 275.000], ["M9", 379.472, 275.000], ["M9", 381.848, 275.000], ["M9", 417.488, 25.000],
    ["M9", 419.864, 25.000], ["M9", 422.240, 25.000], ["M9", 424.616, 25.000], ["M9", 426.992, 25.000],
    ["M9", 429.368, 25.000], ["M9", 431.744, 25.000], ["M9", 417.488, 125.000], ["M9", 419.864, 125.000],
    ["M9", 422.240, 125.000], ["M9", 424.616, 125.000], ["M9", 426.992, 125.000], ["M9", 429.368, 125.000],
    ["M9", 431.744, 125.000], ["M9", 417.488, 225.000], ["M9", 419.864, 225.000], ["M9", 422.240, 225.000],
    ["M9", 424.616, 225.000], ["M9", 426.992, 225.000], ["M9", 429.368, 225.000], ["M9", 431.744, 225.000],
    ["M9", 417.488, 325.000], ["M9", 419.864, 325.000], ["M9", 422.240, 325.000], ["M9", 424.616, 325.000],
    ["M9", 426.992, 325.000], ["M9", 429.368, 325.000], ["M9", 431.744, 325.000], ["M9", 467.384, 75.000],
    ["M9", 469.760, 75.000], ["M9", 472.136, 75.000], ["M9", 474.512, 75.000], ["M9", 476.888, 75.000],
    ["M9", 479.264, 75.000], ["M9", 481.640, 75.000], ["M9", 467.384, 175.000], ["M9", 469.760, 175.000],
    ["M9", 472.136, 175.000], ["M9", 474.512, 175.000], ["M9", 476.888, 175.000], ["M9", 479.264, 175.000],
    ["M9", 481.640, 175.000], ["M9", 467.384, 275.000], ["M9", 469.760, 275.000], ["M9", 472.136, 275.000],
    ["M9", 474.512, 275.000], ["M9", 476.888, 275.000], ["M9", 479.264, 275.000], ["M9", 481.640, 275.000],
    ["M9", 517.280, 25.000], ["M9", 519.656, 25.000], ["M9", 522.032, 25.000], ["M9", 524.408, 25.000],
    ["M9", 526.784, 25.000], ["M9", 529.160, 25.000], ["M9", 531.536, 25.000], ["M9", 517.280, 125.000],
    ["M9", 519.656, 125.000], ["M9", 522.032, 125.000], ["M9", 524.408, 125.000], ["M9", 526.784, 125.000],
    ["M9", 529.160, 125.000], ["M9", 531.536, 125.000], ["M9", 517.280, 225.000], ["M9", 519.656, 225.000],
    ["M9", 522.032, 225.000], ["M9", 524.408, 225.000], ["M9", 526.784, 225.000], ["M9", 529.160, 225.000],
    ["M9", 517.280, 325.000], ["M9", 519.656, 325.000], ["M9", 522.032, 325.000], ["M9", 524.408, 325.000],
    ["M9", 526.784, 325.000], ["M9", 529.160, 325.000], ["M9", 567.176, 75.000], ["M9", 569.552, 75.000],
    ["M9", 571.928, 75.000], ["M9", 574.304, 75.000], ["M9", 576.680, 75.000], ["M9", 579.056, 75.000],
    ["M9", 581.432, 75.000], ["M9", 567.176, 175.000], ["M9", 569.552, 175.000], ["M9", 571.928, 175.000],
    ["M9", 574.304, 175.000], ["M9", 576.680, 175.000], ["M9", 579.056, 175.000], ["M9", 581.432, 175.000],
    ["M9", 567.176, 275.000], ["M9", 569.552, 275.000], ["M9", 571.928, 275.000], ["M9", 574.304, 275.000],
    ["M9", 576.680, 275.000], ["M9", 579.056, 275.000], ["M9", 581.432, 275.000], ["M9", 617.072, 25.000],
    ["M9", 619.448, 25.000], ["M9", 621.824, 25.000], ["M9", 624.200, 25.000], ["M9", 626.576, 25.000],
    ["M9", 628.952, 25.000], ["M9", 631.328, 25.000], ["M9", 617.072, 125.000], ["M9", 619.448, 125.000],
    ["M9", 621.824, 125.000], ["M9", 624.200, 125.000], ["M9", 626.576, 125.000], ["M9", 628.952, 125.000],
    ["M9", 631.328, 125.000], ["M9", 617.072, 225.000], ["M9", 619.448, 225.000], ["M9", 621.824, 225.000],
    ["M9", 624.200, 225.000], ["M9", 626.576, 225.000], ["M9", 628.952, 225.000], ["M9", 631.328, 225.000],
    ["M9", 617.072, 325.000], ["M9", 619.448, 325.000], ["M9", 621.824, 325.000], ["M9", 624.200, 325.000],
    ["M9", 626.576, 325.000], ["M9", 628.952, 325.000], ["M9", 631.328, 325.000], ["M9", 669.344, 75.000],
    ["M9", 671.720, 75.000], ["M9", 674.096, 75.000], ["M9", 676.472, 75.000], ["M9", 678.848, 75.000],
    ["M9", 681.224, 75.000], ["M9", 669.344, 175.000], ["M9", 671.720, 175.000], ["M9", 674.096, 175.000],
    ["M9", 676.472, 175.000], ["M9", 678.848, 175.000], ["M9", 681.224, 175.000], ["M9", 669.344, 275.000],
    ["M9", 671.720, 275.000], ["M9", 674.096, 275.000], ["M9", 676.472, 275.000], ["M9", 678.848, 275.000],
    ["M9", 681.224, 275.000]
]
sources.VSS = [
    ["M9", 17.132, 75.000], ["M9", 19.508, 75.000], ["M9", 21.884, 75.000], ["M9", 24.260, 75.000],
    ["M9", 26.636, 75.000], ["M9", 29.012, 75.000], ["M9", 31.388, 75.000], ["M9", 17.132, 175.000],
    ["M9", 19.508, 175.000], ["M9", 21.884, 175.000], ["M9", 24.260, 175.000], ["M9", 26.636, 175.000],
    ["M9", 29.012, 175.000], ["M9", 31.388, 175.000], ["M9", 17.132, 275.000], ["M9", 19.508, 275.000],
    ["M9", 21.884, 275.000], ["M9", 24.260, 275.000], ["M9", 26.636, 275.000], ["M9", 29.012, 275.000],
    ["M9", 31.388, 275.000], ["M9", 67.028, 25.000], ["M9", 69.404, 25.000], ["M9", 71.780, 25.000],
    ["M9", 74.156, 25.000], ["M9", 76.532, 25.000], ["M9", 78.908, 25.000], ["M9", 81.284, 25.000],
    ["M9", 67.028, 125.000], ["M9", 69.404, 125.000], ["M9", 71.780, 125.000], ["M9", 74.156, 125.000],
    ["M9", 76.532, 125.000], ["M9", 78.908, 125.000], ["M9", 81.284, 125.000], ["M9", 67.028, 225.000],
    ["M9", 69.404, 225.000], ["M9", 71.780, 225.000], ["M9", 74.156, 225.000], ["M9", 76.532, 225.000],
    ["M9", 78.908, 225.000], ["M9", 81.284, 225.000], ["M9", 67.028, 325.000], ["M9", 69.404, 325.000],
    ["M9", 71.780, 325.000], ["M9", 74.156, 325.000], ["M9", 76.532, 325.000], ["M9", 78.908, 325.000],
    ["M9", 81.284, 325.000], ["M9", 119.300, 75.000], ["M9", 121.676, 75.000], ["M9", 124.052, 75.000],
    ["M9", 126.428, 75.000], ["M9", 128.804, 75.000], ["M9", 131.180, 75.000], ["M9", 119.300, 175.000],
    ["M9", 121.676, 175.000], ["M9", 124.052, 175.000], ["M9", 126.428, 175.000], ["M9", 128.804, 175.000],
    ["M9", 131.180, 175.000], ["M9", 119.300, 275.000], ["M9", 121.676, 275.000], ["M9", 124.052, 275.000],
    ["M9", 126.428, 275.000], ["M9", 128.804, 275.000], ["M9", 131.180, 275.000], ["M9", 169.196, 25.000],
    ["M9", 171.572, 25.000], ["M9", 173.948, 25.000], ["M9", 176.324, 25.000], ["M9", 178.700, 25.000],
    ["M9", 181.076, 25.000], ["M9", 169.196, 125.000], ["M9", 171.572, 125.000], ["M9", 173.948, 125.000],
    ["M9", 176.324, 125.000], ["M9", 178.700, 125.000], ["M9", 181.076, 125.000], ["M9", 169.196, 225.000],
    ["M9", 171.572, 225.000], ["M9", 173.948, 225.000], ["M9", 176.324, 225.000], ["M9", 178.700, 225.000],
    ["M9", 181.076, 225.000], ["M9", 169.196, 325.000], ["M9", 171.572, 325.000], ["M9", 173.948, 325.000],
    ["M9", 176.324, 325.000], ["M9", 178.700, 325.000], ["M9", 181.076, 325.000], ["M9", 219.092, 75.000],
    ["M9", 221.468, 75.000], ["M9", 223.844, 75.000], ["M9", 226.220, 75.000], ["M9", 228.596, 75.000],
    ["M9", 230.972, 75.000], ["M9", 219.092, 175.000], ["M9", 221.468, 175.000], ["M9", 223.844, 175.000],
    ["M9", 226.220, 175.000], ["M9", 228.596, 175.000], ["M9", 230.972, 175.000], ["M9", 219.092, 275.000],
    ["M9", 221.468, 275.000], ["M9", 223.844, 275.000], ["M9", 226.220, 275.000], ["M9", 228.596, 275.000],
    ["M9", 230.972, 275.000], ["M9", 268.988, 25.000], ["M9", 271.364, 25.000], ["M9", 273.740, 25.000],
    ["M9", 276.116, 25.000], ["M9", 278.492, 25.000], ["M9", 280.868, 25.000], ["M9", 268.988, 125.000],
    ["M9", 271.364, 125.000], ["M9", 273.740, 125.000], ["M9", 276.116, 125.000], ["M9", 278.492, 125.000],
    ["M9", 280.868, 125.000], ["M9", 268.988, 225.000], ["M9", 271.364, 225.000], ["M9", 273.740, 225.000],
    ["M9", 276.116, 225.000], ["M9", 278.492, 225.000], ["M9", 280.868, 225.000], ["M9", 268.988, 325.000],
    ["M9", 271.364, 325.000], ["M9", 273.740, 325.000], ["M9", 276.116, 325.000], ["M9", 278.492, 325.000],
    ["M9", 280.868, 325.000], ["M9", 318.884, 75.000], ["M9", 321.260, 75.000], ["M9", 323.636, 75.000],
    ["M9", 326.012, 75.000], ["M9", 328.388, 75.000], ["M9", 330.764, 75.000], ["M9", 318.884, 175.000],
    ["M9", 321.260, 175.000], ["M9", 323.636, 175.000], ["M9", 326.012, 175.000], ["M9", 328.388, 175.000],
    ["M9", 330.764, 175.000], ["M9", 318.884, 275.000], ["M9", 321.260, 275.000], ["M9", 323.636, 275.000],
    ["M9", 326.012, 275.000], ["M9", 328.388, 275.000], ["M9", 330.764, 275.000], ["M9", 368.780, 25.000],
    ["M9", 371.156, 25.000], ["M9", 373.532, 25.000], ["M9", 375.908, 25.000], ["M9", 378.284, 25.000],
    ["M9", 380.660, 25.000], ["M9", 368.780, 125.000], ["M9", 371.156, 125.000], ["M9", 373.532, 125.000],
    ["M9", 375.908, 125.000], ["M9", 378.284, 125.000], ["M9", 380.660, 125.000], ["M9", 368.780, 225.000],
    ["M9", 371.156, 225.000], ["M9", 373.532, 225.000], ["M9", 375.908, 225.000], ["M9", 378.284, 225.000],
    ["M9", 380.660, 225.000], ["M9", 368.780, 325.000], ["M9", 371.156, 325.000], ["M9", 373.532, 325.000],
    ["M9", 375.908, 325.000], ["M9", 378.284, 325.000], ["M9", 380.660, 325.000], ["M9", 418.676, 75.000],
    ["M9", 421.052, 75.000], ["M9", 423.428, 75.000], ["M9", 425.804, 75.000], ["M9", 428.180, 75.000],
    ["M9", 430.556, 75.000], ["M9", 432.932, 75.000], ["M9", 418.676, 175.000], ["M9", 421.052, 175.000],
    ["M9", 423.428, 175.000], ["M9", 425.804, 175.000], ["M9", 428.180, 175.000], ["M9", 430.556, 175.000],
    ["M9", 432.932, 175.000], ["M9", 418.676, 275.000], ["M9", 421.052, 275.000], ["M9", 423.428, 275.000],
    ["M9", 425.804, 275.000], ["M9", 428.180, 275.000], ["M9", 430.556, 275.000], ["M9", 432.932, 275.000],
    ["M9", 468.572, 25.000], ["M9", 470.948, 25.000], ["M9", 473.324, 25.000], ["M9", 475.700, 25.000],
    ["M9", 478.076, 25.000], ["M9", 480.452, 25.000], ["M9", 482.828, 25.000], ["M9", 468.572, 125.000],
    ["M9", 470.948, 125.000], ["M9", 473.324, 125.000], ["M9", 475.700, 125.000], ["M9", 478.076, 125.000],
    ["M9", 480.452, 125.000], ["M9", 482.828, 125.000], ["M9", 468.572, 225.000], ["M9", 470.948, 225.000],
    ["M9", 473.324, 225.000], ["M9", 475.700, 225.000], ["M9", 478.076, 225.000], ["M9", 480.452, 225.000],
    ["M9", 482.828, 225.000], ["M9", 468.572, 325.000], ["M9", 470.948, 325.000], ["M9", 473.324, 325.000],
    ["M9", 475.700, 325.000], ["M9", 478.076, 325.000], ["M9", 480.452, 325.000], ["M9", 482.828, 325.000],
    ["M9", 518.468, 75.000], ["M9", 520.844, 75.000], ["M9", 523.220, 75.000], ["M9", 525.596, 75.000],
    ["M9", 527.972, 75.000], ["M9", 530.348, 75.000], ["M9", 532.724, 75.000], ["M9", 518.468, 175.000],
    ["M9", 520.844, 175.000], ["M9", 523.220, 175.000], ["M9", 525.596, 175.000], ["M9", 527.972, 175.000],
    ["M9", 530.348, 175.000], ["M9", 532.724, 175.000], ["M9", 518.468, 275.000], ["M9", 520.844, 275.000],
    ["M9", 523.220, 275.000], ["M9", 525.596, 275.000], ["M9", 527.972, 275.000], ["M9", 530.348, 275.000],
    ["M9", 532.724, 275.000], ["M9", 568.364, 25.000], ["M9", 570.740, 25.000], ["M9", 573.116, 25.000],
    ["M9", 575.492, 25.000], ["M9", 577.868, 25.000], ["M9", 580.244, 25.000], ["M9", 582.620, 25.000],
    ["M9", 568.364, 125.000], ["M9", 570.740, 125.000], ["M9", 573.116, 125.000], ["M9", 575.492, 125.000],
    ["M9", 577.868, 125.000], ["M9", 580.244, 125.000], ["M9", 582.620, 125.000], ["M9", 568.364, 225.000],
    ["M9", 570.740, 225.000], ["M9", 573.116, 225.000], ["M9", 575.492, 225.000], ["M9", 577.868, 225.000],
    ["M9", 580.244, 225.000], ["M9", 582.620, 225.000], ["M9", 568.364, 325.000], ["M9", 570.740, 325.000],
    ["M9", 573.116, 325.000], ["M9", 575.492, 325.000], ["M9", 577.868, 325.000], ["M9", 580.244, 325.000],
    ["M9", 582.620, 325.000], ["M9", 618.260, 75.000], ["M9", 620.636, 75.000], ["M9", 623.012, 75.000],
    ["M9", 625.388, 75.000], ["M9", 627.764, 75.000], ["M9", 630.140, 75.000], ["M9", 632.516, 75.000],
    ["M9", 618.260, 175.000], ["M9", 620.636, 175.000], ["M9", 623.012, 175.000], ["M9", 625.388, 175.000],
    ["M9", 627.764, 175.000], ["M9", 630.140, 175.000], ["M9", 632.516, 175.000], ["M9", 618.260, 275.000],
    ["M9", 620.636, 275.000], ["M9", 623.012, 275.000], ["M9", 625.388, 275.000], ["M9", 627.764, 275.000],
    ["M9", 630.140, 275.000], ["M9", 632.516, 275.000], ["M9", 668.156, 25.000], ["M9", 670.532, 25.000],
    ["M9", 672.908, 25.000], ["M9", 675.284, 25.000], ["M9", 677.660, 25.000], ["M9", 680.036, 25.000],
    ["M9", 682.412, 25.000], ["M9", 668.156, 125.000], ["M9", 670.532, 125.000], ["M9", 672.908, 125.000],
    ["M9", 675.284, 125.000], ["M9", 677.660, 125.000], ["M9", 680.036, 125.000], ["M9", 682.412, 125.000],
    ["M9", 668.156, 225.000], ["M9", 670.532, 225.000], ["M9", 672.908, 225.000], ["M9", 675.284, 225.000],
    ["M9", 677.660, 225.000], ["M9", 680.036, 225.000], ["M9", 682.412, 225.000], ["M9", 668.156, 325.000],
    ["M9", 670.532, 325.000], ["M9", 672.908, 325.000], ["M9", 675.284, 325.000], ["M9", 677.660, 325.000],
    ["M9", 680.036, 325.000], ["M9", 682.412, 325.000]
]

# OUTLINE
# Fixed at RTL freeze from the routed area of the first full pass: 702.54 x 351.27 um.
[[goal]]
figure = "die_area_um2"
max = 246782
