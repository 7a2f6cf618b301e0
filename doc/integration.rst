==================================
chesterlite-scan integration notes
==================================

1 The block
===========

chesterlite-scan is the zone-map scan scheduler and bitmap merge of the SSD controller. It is
a hard block of 720 x 120 um in the ASAP7 kit, placed with its long north edge towards the
DRAM buffer manager and its south edge towards the flash channel controllers. It holds four
lane partitions and one merge partition under its own top level. Its function, ports and
registers are given in the Specification and the Interface specification.

2 Ports and edges
=================

Every top-level port is registered inside the block. The pin sites and port budgets of the
base revision are given in the following table. Each interface's budget applies to all of
its signals in both directions, and counts from the mean clock arrival at the block's port
registers.

=====================  =========  =====================================  ==============
Interface              Edge       Site                                   Budget
=====================  =========  =====================================  ==============
hdr\_ (128-bit in)     North      West end, above the top west region    400 ps
fetch\_ (64-bit out)   North      West end, beside the header pins       450 ps
page\_ (256-bit in)    North      Centred on x = 330 um                  450 ps
bmp\_ (64-bit out)     East       Centred on y = 60 um                   400 ps
AHB-Lite, hresetn      West       Near the middle                        1.1 ns
clk, hclk, rst_n       West       clk at y = 60 um                       rst_n async
scan_en, test_mode     West                                              test modes
scan_in, scan_out      South      x 8 to 556 um                          test modes
=====================  =========  =====================================  ==============

Every input is timed as driven by BUFx4_ASAP7_75t_R and every output as loading 10 fF. In the
test modes every port has 40% of the 10 ns period on each side. In func mode scan_en and
test_mode are held at 0, scan_in is held still and scan_out is not sampled, and the scan data
ports keep 40% of the core period on each side. The chain of the top's hclk registers is one
of scan_in[2:0] and scan_out[2:0], chosen at stitching (the chain whose root is hclk in the
stitch report; chain 1 in release 1.2). Its ports are counted from the core clock's
reference like the other scan ports, so clk and hclk must reach the block's pins in phase in
the test modes, within the hold margin of those ports, or the chip must time them itself. The top's
own scan ports sit at their chains' ends: scan_in[2:0] and scan_out[2:0] under the top west
region (x 8 to 48 um), scan_in[3] at x = 330 um and scan_out[3] at x = 556 um; the partitions'
scan ports sit under their partitions. The east fifth of the south edge holds no pin in the
base revision, so that the bitmap bus can move there (section 8).

3 Clocks and resets
===================

clk runs at 1.0 GHz and hclk at 400 MHz, asynchronous to each other. The scan shift runs at
100 MHz on both. The block's own clock trees are built and balanced inside it, and the chip's
tree drives one clk pin and one hclk pin on the west edge.

rst_n is asynchronous and is synchronized inside the block. hresetn can be asserted at any
time, asynchronously to hclk as AHB-Lite allows, but must be released in step with hclk, as
the AHB system does, because it is used without a synchronizer. A configuration write whose
data phase ends on hresetn's first low edge is written whole, and other accesses then are
lost (Interface specification, section 6.2). Each reset can
be applied alone or with the other, at any time, for at least the minimum lengths given in
the Interface specification, section 6.4.
While the core is in reset every stream tready and tvalid of the block is low. While the
fabric is in reset the AHB-Lite port answers every access with no wait state and OKAY, and
the access has no effect.

4 What the buffer manager must guarantee
========================================

The block relies on the buffer manager for the following rules, which the Interface
specification states in full.

* Every page ends with page_tlast on its last beat. A missing or early tlast is flagged as an
  error, and the page's tag stays in use until its tlast arrives.
* Beats of one page arrive in order, tagged with the page_tid of its fetch. Pages may
  interleave.
* page_tvalid never stays low for the quiet time while an answer is outstanding, between
  the beats of a page as well as before its first beat (Interface specification, section
  6.4). After a core reset the block drops page data until page_tvalid has been low for the
  quiet time, and this rule makes sure that no old beat can follow. Ending every page within
  256 cycles of its fetch meets it.
* After a core reset the buffer manager may keep answering old fetches. Those beats are
  dropped, and fetches resume only after the quiet time.
* The sustained rate depends on the answer time, from a fetch's presentation to its page's
  first beat. The rate for each width and answer time is given in the Specification,
  section 7.3. At 8-bit pages an answer time above 30 cycles costs rate.
* Headers of a row group arrive together, one per enabled column, and row groups arrive in
  increasing order. Headers that break these rules are rejected and counted.
* Headers of the next query are presented only after the current query's last header, or
  once its CLOSE has lowered hdr_tready (three or four clk edges after the CLOSE write's data
  phase ends), because a query whose last row group misses a header would otherwise take or
  reject them. They are accepted only after the next START has been loaded.

5 Software sequence
===================

A query is run by the following steps.

1. Read STATUS until BUSY is 0. After any reset this also waits for the core's state to reach
   the fabric side.
2. Write COLUMN_ENABLE, COMBINE_TABLE (entry 0 must be 0), RANGE_ENABLE, ROW_GROUPS and the
   RANGE_LOW and RANGE_HIGH of every enabled range. The configuration registers have no reset
   value and keep their contents between queries, so only changed values need rewriting.
3. Write START (CONTROL bit 0). Read STATUS and check that START_REFUSED is 0.
4. Let the buffer manager send the headers. When the query's headers are fewer than
   ROW_GROUPS row groups, or the last row group may miss a header, write CLOSE (CONTROL bit 1)
   after the last header has been sent.
5. Read STATUS until BUSY is 0, then read the error bits and the counters. Clear
   START_REFUSED and WRITE_IGNORED by writing 1 to them.

A configuration write or START while BUSY is 1 is ignored and flagged, and the running query
is not disturbed. After a fabric reset during a query, software writes CLOSE again if the
query needs one and BUSY still reads 1.

6 Power and test
================

The block's supply pins are M7 straps over the whole die. The block takes 3% static IR drop
per rail from those pins (1.5% in the top level and 1.5% in each partition), so the chip grid
must deliver the nominal supply at the M7 straps. Macro power is 23.4 mW, and the logic's
power follows the workload's activity. Full scan uses 24 chains, four per partition and four
in the top's own logic, with scan_en as the shift enable and the clock gates' test enable. In
test_mode the rst_n synchronizer is bypassed, so rst_n reaches the first register of the reset
pipeline directly and the units two or three clk edges later.

The tester drives clk and hclk from one source, in phase, at 10 ns. What it drives in each
mode is given in the following table (Specification, section 9.1).

=======  =======  =========  ========================================================
Mode     scan_en  test_mode  Clocks and resets
=======  =======  =========  ========================================================
shift    1        1          clk and hclk pulse together on every shift cycle. rst_n
                             and hresetn are held inactive
capture  0        1          Each capture cycle pulses clk or hclk, never both. rst_n
                             acts on clk's edges, hresetn on hclk's
func     0        0          clk and hclk asynchronous; scan_in still, scan_out not
                             sampled
=======  =======  =========  ========================================================

Patterns that pulse clk and hclk on the same capture edge are not supported, because the
constraints time paths from one clock's registers to the other's D pins as a crossing in
every mode, with no hold check, so such a capture can race. Test generation must therefore
treat clk and hclk as two capture clocks that are never pulsed in one cycle, pulse both in
every shift cycle, hold both low between pulses (the clock gates are latches transparent
while the clock is low), and settle scan_en before the first capture edge. The capture and
shift constraints that the views carry (section 7) assume this procedure.

7 Views handed off
==================

The Makefile builds the views of both revisions (make handoff), each into a folder of its own
with a MANIFEST that lists every file with its SHA-256 hash. The base revision is in
build/handoff/base and the late change in build/handoff/eco. Both folders hold the files in
the following table, under the same names. Timing that rests on the SRAM macros uses their
typical-only Liberty views derated by 10%, and is an estimate.

===================================  ================  ===========  ====================================================
File                                 Mode              Corner       Contents
===================================  ================  ===========  ====================================================
zone_scan.gds                        (layout)          (all)        The block merged with the kit's cells and macros
                                                                    and the partitions' streams
zone_scan.lef                        (layout)          (all)        Outline, pins, supply straps and routing
                                                                    blockages up to M7
zone_scan_slow.lib                   func              SS           Timing model of the block, written in a session
                                                                    with that corner alone and without the
                                                                    constraints' input drivers
zone_scan_typical.lib                func              TT           As above
zone_scan_fast.lib                   func              FF           As above
zone_scan.v                          (all)             (all)        Verilog of the routed top, with the scan chains
                                                                    stitched
scan_lane.v, bitmap_merge.v          (all)             (all)        Verilog of the routed partitions
zone_scan.spef                       (all)             SS, TT, FF   Extracted parasitics of the top. The kit has one
                                                                    set of extraction rules, which serves every corner.
scan_lane.spef, bitmap_merge.spef    (all)             SS, TT, FF   Extracted parasitics of the partitions
constraints/                         func, capture,    slow,        Constraints by mode and the files they read, with
                                     shift             typical,     every timing exception and its reason, and the
                                                       fast         generated reference pins of each corner
===================================  ================  ===========  ====================================================

The test modes have no Liberty model. At 10 ns they are timed from the netlists, the SPEF
files and the capture and shift constraints. The base revision's modes are
zone_scan.func.sdc, zone_scan.capture.sdc and zone_scan.shift.sdc, which read zone_scan.sdc.
The late change's modes are zone_scan_eco.func.sdc, zone_scan_eco.capture.sdc and
zone_scan_eco.shift.sdc, which read the base files and zone_scan.late.sdc. Both revisions
contain the same partitions, so scan_lane.v, bitmap_merge.v and their SPEF files are equal
in the two folders. The capture and shift constraints collect the block's registers with
all_registers -clock clk and -clock hclk. Read in a chip-level session they would take every
register on clocks of those names, so a chip team that merges them must first limit the two
collections to the block's instance.

Every port budget counts from the mean clock arrival at the top's own registers. The
constraints place it at a reference pin, the clock pin of the register nearest that mean,
which differs by corner and by revision. zone_scan.sdc and zone_scan.late.sdc take the pins
from zone_scan.reference.sdc. The shipped copy of that file reads them from
zone_scan.reference_pins.tcl, which make handoff generates in one timing session per
revision and corner, with that corner's Liberty views, the routed top and its SPEF, in the
same way that sign-off chooses them. The shipped file also propagates clk and hclk, because
the block's clock trees are built. The constraints read no file outside the folder.

The corner must be named before a mode file is read, by setting the Tcl variable
zone_scan_corner to slow, typical or fast, as in the following example. The constraints stop
with an error when the variable is not set, names another corner, or when a reference pin
is missing from the netlist.

.. code-block:: tcl

   set zone_scan_corner slow
   read_sdc constraints/zone_scan_eco.func.sdc

The reference pins of release 1.2 (run RC5) are given in the following table. They are the
pins of sign-off's own sessions in every mode.

========  =======  ===========================================  ==================================================
Revision  Corner   clk reference                                hclk reference
========  =======  ===========================================  ==================================================
Base      slow     cfg_far_data[10]$_DFFE_PP_/CLK               u_bridge/status_pages_dropped[5]$_SDFFE_PP0P_/CLK
Base      typical  u_bridge/shadow_range_low[287]$_DFF_P_/CLK   u_registers/range_low[297]$_DFFE_PP_/CLK
Base      fast     u_bridge/shadow_range_high[265]$_DFF_P_/CLK  u_registers/range_high[365]$_DFFE_PP_/CLK
Late      slow     u_header_fifo/in_data[92]$_DFFE_PP_/CLK      u_registers/range_low[214]$_DFFE_PP_/CLK
Late      typical  u_bridge/shadow_range_high[146]$_DFF_P_/CLK  u_bridge/status_pages_fetched[15]$_SDFFE_PP0P_/CLK
Late      fast     u_bridge/shadow_range_high[11]$_DFF_P_/CLK   u_registers/range_high[365]$_DFFE_PP_/CLK
========  =======  ===========================================  ==================================================

make handoff then reads each folder as a chip team would (make handoff-check). A session of
the open timer for every revision, mode and corner reads only the folder and the kit's and
macros' Liberty, links the netlists flat with their SPEF files and reads the mode's
constraints. It fails on a file from elsewhere, a message while the constraints are read, a
port delay without its reference pin, or an unclocked register or unconstrained endpoint
beyond those that the top's sign-off configuration allows. The figures are in the run
record "Hand-off constraints without the sign-off helper" (runs/).

The kit's ICGx1 views hold the clock arcs under the condition (ENA) + (!ENA * SE). With
scan_en held at 1 in shift, OpenSTA then passes no edge through a clock gate and leaves the
gated registers unclocked (8,942 flops over the top and the partitions, Specification,
section 6.7). Sign-off and make handoff-check read copies of the kit's sequential views
without that condition. A chip team that times the shift mode in OpenSTA must do the same,
or it loses the shift timing of every gated register.

8 The late change
=================

A later chip floorplan places the compaction engine south of the block's east end and
lengthens the buffer manager's routes. Two revisions are therefore delivered, and the chip
team uses the one that matches the approved neighbour budgets. Their differences are given
in the following table.

=======================  ================================  ================================
Item                     Base revision                     Late change
=======================  ================================  ================================
bmp\_ pins (92)          East edge, M4, y 50.028 to        South edge, M5, x 641.436 to
                         69.996 um                         654.540 um
page\_ input budget      450 ps                            550 ps (page_tvalid, page_tdata,
                                                           page_tid, page_tlast)
bmp\_ output budget      400 ps                            500 ps (bmp_tvalid, bmp_tdata,
                                                           bmp_tuser, bmp_tlast)
page_tready, bmp_tready  450 ps, 400 ps                    Unchanged
Other pins and budgets   As in section 2                   Unchanged, at the same sites
Clock trees              Built                             Unchanged
Views                    build/handoff/base                build/handoff/eco
=======================  ================================  ================================

The bitmap bus keeps its order round the south-east corner. The bmp\_ pin lowest on the
east edge of the base revision stands nearest the corner (largest x) in the late change.
The pins of the late change sit three M5 tracks apart (0.144 um), centred on x = 648 um,
the middle of the east fifth of the south edge. No other pin stands in that fifth.

For the integrator the late change differs only at the bitmap interface and in the two
budgets. The chip's bitmap routes must reach the south edge, and the chip's timing must use
the late change's LEF, Liberty views and zone_scan_eco constraints together. The ports,
their functions and the scan chains are those of the base revision. The late change is a
script applied to the routed top of the base revision, and its netlist is proved equivalent
to the unchanged RTL and to the base netlist. It has its own sign-off configuration with the
same limits. Its status and figures are given in the run record "Late change ECO on the
routed top" (runs/).

Release 1.2 delivers both revisions from one build (run RC5, "Hold cells by cause",
section 5), and every level of both revisions passes sign-off. On the base revision the
page inputs already meet the late change's 550 ps. bmp_tready and the bitmap outputs meet
their late budgets only in the late change, whose ECO buffers the moved nets, so the base's
views must not be used with the bitmap bus on the south edge.

9 Spare cells and metal-only fixes
==================================

Every level carries spare cells for functional fixes after the base layers
are frozen (Specification, section 6.8). No placed standard cell is farther than 30 um from
a spare. The spares of each level are given in the following table.

============  ======  ======  =========  =============================================
Level         Groups  Spares  Tie cells  Set of a group
============  ======  ======  =========  =============================================
scan_lane     12      360     48         Two each of INVx1, BUFx2, NAND2x1, NOR2x1 and
                                         SDFHx1, one each of AOI21x1, OAI21x1, XOR2x1,
                                         AO22x1 and TIEHIx1, twice over
bitmap_merge  9       270     36         As scan_lane
zone_scan     61      610     122        One of each kind
============  ======  ======  =========  =============================================

The spares are named spare_gNN_KIND_N, their tie cells spare_gNN_tieN and the tie nets
spare_gNN_loN, where NN is the group. Every input of a spare is on its group's TIELO net and
every output is open. The flip-flops are clocked from clk and their SE and SI inputs are tied
low, so they hold no scan state and appear in no chain. Test generation must leave the
spares out of its fault lists, treat the flip-flops as unscanned with a constant input, and
generate the patterns again after a fix that takes spares into the logic. The top's spare
flip-flops are all on clk, so a fix that needs a state bit on hclk (the top west region's
registers) has no spare on its own clock tree. The late change's top keeps the base's
spares.

A metal-only fix is made on the routed level by a script, as eco/scan_lane_metal.tcl made
release 1.4's change of the lane: it takes the spares nearest to the logic that it changes, moves their
inputs from the tie net to the signals, connects their outputs, ties inputs of the logic to
a spare tie net where a term is removed, and routes only the nets that it touched, on M2 to
M4. The cells, their places and the fill stay as they are. The fix is judged by sign-off's
frozen check against the routed base (same cells in the same places, and unchanged M5, M6
and vias V4 and V5 in a partition), and its netlist is proved equivalent to the changed RTL.

Because the four lane instances share one layout, a fix of the lane changes all four, and
the chip's masks of the layers that the fix changes. A fix of a partition may change M1 to
M4 and V1 to V3, and keeps M5, M6 and V4 and V5. A fix of the top may also change M5 to M7
outside the partitions, which the partitions' abstracts block.

No spare is in use. Every level is built from its RTL, which holds release 1.4's change of
the lane, so the masks of every layer of the lane and the top differ from release 1.4's, and
the merge's equal them. Every pin, outline and the lane's LEF are unchanged.
