# ============================================================================
# zone_scan.toml    Sign-off configuration of the block top
# ============================================================================

include = "signoff/zone_scan.limits.toml"
design  = "$design_file"

# The tester drives clk and hclk from one source in the test modes, where the
# SDC times the ports and SI pins across them together, and bounds and cuts
# the paths between their registers' D pins as the functional SDC does.
related_clocks = [["clk", "hclk"]]

# ============================================================================
# Build
# ============================================================================

# The layout stage can be moved back for a partial run, as in
# signoff run signoff/zone_scan.toml --only crossings -D stage=3_2_place
# A build made in another folder (make BUILD=...) is judged with
# -D build_dir=FOLDER; the partitions' views and streams come from there too.
# Another design description (RTL and bench) is given with
# -D design_file=FILE.
[vars]
stage = "final"
build_dir = "build"
design_file = "design.json"

[files]
synth = "$build_dir/zone_scan/1_synth.v"
def   = "$build_dir/zone_scan/$stage.def"
gds   = "$build_dir/zone_scan/final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/zone_scan.func.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/zone_scan.capture.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/zone_scan.shift.sdc"]

# Scan ports in the functional mode take the test share of the period, 40%,
# as in the test modes.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "scan_lane"
lef  = "$build_dir/scan_lane/abstract/scan_lane.lef"
gds  = "$build_dir/scan_lane/final.gds"
lib  = { slow = "$build_dir/scan_lane/abstract/scan_lane_slow.lib", typical = "$build_dir/scan_lane/abstract/scan_lane_typical.lib", fast = "$build_dir/scan_lane/abstract/scan_lane_fast.lib" }
# The partition's own whole run, which must pass on this stream
report = "$build_dir/signoff/scan_lane/report.json"

[[macro]]
name = "bitmap_merge"
lef  = "$build_dir/bitmap_merge/abstract/bitmap_merge.lef"
gds  = "$build_dir/bitmap_merge/final.gds"
lib  = { slow = "$build_dir/bitmap_merge/abstract/bitmap_merge_slow.lib", typical = "$build_dir/bitmap_merge/abstract/bitmap_merge_typical.lib", fast = "$build_dir/bitmap_merge/abstract/bitmap_merge_fast.lib" }
# The partition's own whole run, which must pass on this stream
report = "$build_dir/signoff/bitmap_merge/report.json"

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "the asynchronous core reset enters a two-flop synchronizer, whose output feeds the reset pipeline and stops the start handshake"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["capture", "shift"]
reason = "test_mode lets the port drive the reset pipeline past the synchronizer, and the tester changes it in step with clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.req", "u_bridge.close_req"]
reason = "start request and close request, levels held by the fabric until the core's acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.ack"]
reason = "core acknowledge of the start handshake, a level that falls after the query has ended or on a core reset at least four clk cycles after it rose"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.taken"]
reason = "a request taken by the core and not yet loaded, a level that keeps BUSY high after a fabric reset has cleared req"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.*"]
to     = ["u_bridge.shadow_*"]
reason = "configuration holding registers stay still while BUSY is 1, and the shadow copy loads once, on the synchronized req or the request that the core took from it"

[[crossing]]
scheme = "other"
from   = ["u_bridge.*_flag", "u_bridge.row_groups_sent_count", "u_bridge.stale_beats_gray",
          "u_scheduler.header_error", "u_scheduler.headers_rejected", "u_scheduler.pages_dropped", "u_scheduler.pages_fetched"]
to     = ["u_bridge.status_sample_*"]
reason = "counters and flags are sampled on every hclk edge, and a status copy takes a field only while BUSY is 0 and two successive samples of it agree, so it holds a value that the field held; STALE_BEATS is sampled in Gray code, so each of its samples is a count it held"

[[crossing]]
scheme = "other"
from   = ["hresetn"]
reason = "hresetn may fall at any time and rises in step with hclk; it reaches only flops that take it each on its own (the access flag, requests, flags, status copies and read data), never the enable of a holding register, so a configuration word changes only by a whole write"

[[crossing]]
scheme = "other"
from   = ["*"]
to     = ["scan_out*"]
modes  = ["func"]
reason = "scan_out carries no function outside the test modes, and a chain of the top's own logic may end on an hclk flop"

# ============================================================================
# Coverage
# ============================================================================

# phase holds three named codes in two bits. Reset loads PHASE_IDLE and every
# arm assigns a named phase, so only a scan load could reach the fourth code.
[[coverage.exclude]]
module = "config_bridge"
text   = ["default: begin"]
reason = "no input reaches the unused fourth code of the core's query phase register, and scan chains are stitched only after placement"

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

# AHB-Lite: no wait state and no error response, so hreadyout and hresp are
# constant; every access is taken as a word, so the byte lanes of haddr,
# hsize and the SEQ/NONSEQ bit of htrans are not read.
[[allow]]
what   = "constant_output"
names  = ["ahb_hreadyout", "ahb_hresp"]
reason = "the subordinate never inserts a wait state or answers ERROR"

[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize[0]", "ahb_hsize[1]", "ahb_hsize[2]", "ahb_htrans[0]"]
reason = "registers are 32-bit words and every access is taken as one"

# A page is 2w beats, so the beat count's lowest bit is 0, and bits 63:50 of
# a fetch request are reserved as 0.
[[allow]]
what   = "constant_output"
names  = ["fetch_tdata[40]", "fetch_tdata[50]", "fetch_tdata[51]", "fetch_tdata[52]", "fetch_tdata[53]",
          "fetch_tdata[54]", "fetch_tdata[55]", "fetch_tdata[56]", "fetch_tdata[57]", "fetch_tdata[58]",
          "fetch_tdata[59]", "fetch_tdata[60]", "fetch_tdata[61]", "fetch_tdata[62]", "fetch_tdata[63]"]
reason = "even beat count and reserved fields of the fetch request"

# ============================================================================
# Power
# ============================================================================

[power]
workload = "test=workload"
