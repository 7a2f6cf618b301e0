# ============================================================================
# bitmap_merge.toml    Sign-off configuration of the merge partition
# ============================================================================

include = "signoff/bitmap_merge.limits.toml"
design  = "designs/bitmap_merge.json"

# ============================================================================
# Build
# ============================================================================

# The layout stage can be moved back for a partial run, as in
# signoff run signoff/bitmap_merge.toml --only placement,macros -D stage=3_2_place
# A build made in another folder (make BUILD=...) is judged with
# -D level_dir=FOLDER/bitmap_merge.
[vars]
stage = "final"
level_dir = "build/bitmap_merge"

[files]
synth = "$level_dir/1_synth.v"
def   = "$level_dir/$stage.def"
gds   = "$level_dir/final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/bitmap_merge.func.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/bitmap_merge.capture.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bitmap_merge.shift.sdc"]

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
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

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

# The configuration bus is shared with the lanes. Word 33 carries the column
# enables in its upper half, which the merge does not need.
[[allow]]
what   = "unread_input"
names  = ["cfg_data[16]", "cfg_data[17]", "cfg_data[18]", "cfg_data[19]",
          "cfg_data[20]", "cfg_data[21]", "cfg_data[22]", "cfg_data[23]",
          "cfg_data[24]", "cfg_data[25]", "cfg_data[26]", "cfg_data[27]",
          "cfg_data[28]", "cfg_data[29]", "cfg_data[30]", "cfg_data[31]"]
reason = "the merge reads only the combine table of the shared configuration bus"

# ============================================================================
# Power
# ============================================================================

[power]
workload = "test=workload"
