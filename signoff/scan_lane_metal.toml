# ============================================================================
# scan_lane_metal.toml    Sign-off of the lane's metal-only change
# ============================================================================

include = "signoff/scan_lane.limits.toml"
design  = "designs/scan_lane_metal.json"

# ============================================================================
# Build
# ============================================================================

# The change is made on the routed lane of release 1.3, which make rebuilds
# in build/scan_lane from the committed base, and writes its databases into
# build/scan_lane_metal. The synthesis of the changed RTL is the netlist that
# equiv compares.
[vars]
level_dir = "build/scan_lane_metal"
base_dir  = "build/scan_lane"

[files]
synth = "$level_dir/1_synth.v"
def   = "$level_dir/final.def"
gds   = "$level_dir/final.gds"

# ============================================================================
# Frozen base
# ============================================================================

# The same cells stand in the same places, fill too, with the clock tree,
# ports, pins and outline of the base. The check compares the wires, vias
# and fill of the layers listed: M5, M6 and the vias that reach them keep
# the base's masks. The masks that change are M1 to M4 and the vias V1 to
# V3 between them, where the change's nets are routed.
[frozen]
start  = "$base_dir/final.def"
keep   = ["base_layers", "clock_tree", "ports", "pins", "outline"]
layers = ["V4", "M5", "V5", "M6"]
reason = "a metal-only change on the spare cells of release 1.3's lane, whose masks change on M1 to M4 and V1 to V3 only"

# ============================================================================
# Release 1.3 base
# ============================================================================

# The rebuilt base lane is the one that release 1.3 signed off: the hashes
# of its routed netlist, DEF and timing views, as make base-views writes
# them.
[[rebuilt]]
committed = "views/release_1_3/scan_lane.sha256"
built     = "$base_dir/release_views.sha256"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/scan_lane.func.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/scan_lane.capture.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/scan_lane.shift.sdc"]

# ============================================================================
# Port budgets
# ============================================================================
# Every port is registered at the partition's edge. Each side keeps 40% of the
# period and the channel takes 20%, so the outside of a port is 60%.

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name       = ["*"]
modes      = ["capture", "shift"]
input_pct  = [0, 60]
output_pct = [0, 60]

# A channel repeater drives each input, and each output sees a repeater's
# input and a short run of channel wire.
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added after placement, and scan_out is tied low in the RTL"

# ============================================================================
# Structure
# ============================================================================

# The partition has no reset bypass or other test logic of its own, but keeps
# test_mode so that every level offers the same test interface.
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "test port kept for a uniform test interface; the partition has no test-mode logic"

# ============================================================================
# Power
# ============================================================================

[power]
workload = "test=workload"
