include = ["signoff/lltlb_slice.limits.toml", "signoff/lltlb_slice.power$power_variant.toml"]
name = "lltlb_slice$power_variant"
design = "designs/lltlb_slice.json"

# The shift-mode IR run is the variant "-shift":
#   signoff run signoff/lltlb_slice.toml -D power_variant=-shift
[vars]
power_variant = ""

[files]
synth = "build/lltlb_slice/synth/lltlb_slice.v"
def = "build/lltlb_slice/final/lltlb_slice.def"
gds = "build/lltlb_slice/final/lltlb_slice.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/lltlb_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lltlb_slice/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/lltlb_slice/bist.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/lltlb_slice/capture.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# PORT BUDGETS
# Each slice port has a register beside its pin. The crossbar, walk, fill
# and control hops leave the slice the last 20% of the cycle, and the scan
# and test pins, which run unregistered to the top's west edge, the last 40%.
[[timing.port]]
name = ["test_mode", "scan_en", "scan_in*", "scan_out*"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]

# The request register of the top stands at the slice's column, so the
# slice keeps 40% of the cycle on its request inputs.
[[timing.port]]
name = ["req_valid", "req_data*"]
input_pct = [0.0, 60.0]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 80.0]
output_pct = [0.0, 80.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice has no clock mux of its own, and the pin stays so that every copy matches the top's test controls"

[[allow]]
what = "unread_input"
names = [
    "fill_data[101]", "fill_data[102]", "fill_data[103]", "fill_data[104]", "fill_data[105]",
    "fill_data[106]", "fill_data[107]", "fill_data[108]", "fill_data[109]", "fill_data[110]",
    "fill_data[111]", "fill_data[112]", "fill_data[113]", "fill_data[114]", "fill_data[115]",
    "fill_data[116]", "fill_data[117]", "fill_data[118]", "fill_data[119]", "fill_data[120]",
    "fill_data[121]", "fill_data[122]", "fill_data[123]", "fill_data[124]", "fill_data[125]",
    "fill_data[126]", "fill_data[127]"
]
reason = "fill word bits 127:101 are zero by the interface and the top ties them low"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after the first placement; the RTL ties scan_out low and leaves scan_in unread"

# OUTLINE
# Fixed at RTL freeze from the routed area of the first full pass: 165.996 x 129.87 um.
[[goal]]
figure = "die_area_um2"
max = 21558
