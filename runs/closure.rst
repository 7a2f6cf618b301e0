==============================
Closure of every level
==============================

1 Builds
========

Every level was rebuilt in a new folder (``make BUILD=build/close4``, four
threads) after the outlines, the merge's clock gates and the routed
extraction changed. The partitions were built once. The top was rebuilt
from its clock tree in four runs (C6 to C9 in runs/runs.csv) while its
clock balance and hold repair were settled, and once more from its power
grid (C10, section 6). C10 is the build that the sign-off runs of section 8
judge. Runs C1 to C5 were made in scratch folders on the way, and each is
listed with the reason it was not kept.

The floorplan changed as given in the following table. The merge's region
was sized before its row-limit logic grew it from 11,060 to 15,081 cells,
and its clock gates (commit 77c7a01) then brought it down to 12,304. The
lanes gave up 4 um each and the top's west region took the rest, so the
die stays 720 x 120 um and every channel stays 8 um wide between regions.

===================  ===============  ===============  ==================
Region               Before (um)      After (um)       Placed utilization
===================  ===============  ===============  ==================
scan_lane            132 x 96         128 x 96         51.0% to 53.6%
bitmap_merge         90 x 96          102 x 96         59.1% to 49.5%
Top west region      50 x 120         54 x 120         not judged apart
===================  ===============  ===============  ==================

The scan stitching of this build gave the chain lengths that the
specification now plans (section 9): 1,113 flops in each lane chain, 877 to
880 in the merge's and 1,381, 1,382, 1,382 and 1,209 in the top's. The top
holds 4,145 flops on clk and 1,209 on hclk, and a chain keeps to one clock
root, so 1,382 is the least that its clk chains can hold.

2 Far copies at their loads
===========================

Global placement left each register named ``*_far_*`` beside its source,
whose other loads outnumber its own, and the worst setup path of the last
top (desc_far_row_group[2] to u_merge, -2.5 ps in sign-off) crossed the die
behind 13 buffers after the register. The 85 far copies are now moved to the
mean of their loads after each global placement (``pull_to_loads`` in
flow/common.tcl), with the inverters and buffers that lead there and with
the enable multiplexer ahead of D, which also takes the register's own
output. In C5 the multiplexer had been left at the source, and
cfg_far_data[0] read -448.9 ps at global route behind 28 buffers, half of
them on each side of it.

==========================================  ===========  ===========
Flow's worst setup slack at SS               part_final   C1
==========================================  ===========  ===========
From a far copy (desc_far_row_group)        +8.1 ps      +151.9 ps
Into a far copy (cfg_far_data)              +147.5 ps    +37.0 ps
==========================================  ===========  ===========

3 Flow against sign-off
=======================

The record "Extraction correlation with sign-off" gives the cause: the
router's own extraction splits long wires into short pieces and reads 15 to
22% more capacitance on short nets, so the flow read 7.4% more capacitance
in total and timed long coupled wires faster than sign-off does. Routed
stages, partition views and flat timing now extract as sign-off does, and
the flow's final stage read sign-off's slack within 0.4 ps on the four
paths of that record. The router's repair between rounds still uses its own
extraction, so the routed stage's figures are taken after a last
extraction of the sign-off kind.

hclk reached u_bridge 40 ps later in sign-off because 24 copies of a trunk
stage that delay hclk stand in one column and were routed without the
trunk's rule, so they coupled to each other. They now take the trunk's
rule (flow/clock_trunk.tcl).

4 Clock balance and hold repair
===============================

The record "Top: hold repair by cause" classifies the top's hold cells.
Three changes followed, each judged at global route on the top alone.

1. A partition's clock branch was taken as its pin's arrival midway between
   the corners plus the insertion delay of its slow view, while every other
   branch was taken midway. That put each partition 51 to 72 ps late, and
   the own branches were padded to meet it. With the insertion midway
   between the slow and fast views, the balance target fell from 853 to
   781 ps and global route went from -61.7 ps setup, -9.8 ps hold and 4,665
   hold buffers (C8) to -3.2 ps, +2.0 ps and 432 (C9).
2. hclk is brought 40 ps (midway) after the core clock's branches, for the
   test modes' hold from the shadow registers' hclk launch to their clk
   capture, which is sized at SS. Its effect was not measured apart from
   change 1.
3. The HB delay cells were tried for the top's hold repair. They cut the
   hold cells at global route from 10,997 to 6,920 on the last base, but on
   the new floorplan the page pins overflowed (39, 16 and 6 edges in C3, C4
   and C7), and their padding, slower at SS for each ps at FF, left the page
   inputs -113 ps at global route in C6. They stay barred.

The top's hold cells at global route by class are given in the following
table (ends / cells).

=======================================  ==============  ==============
Class                                    part_final      C9
=======================================  ==============  ==============
hclk to clk, u_bridge shadow registers   1,078 / 9,047   1,078 / 7,550
clk to hclk, u_bridge status copies      82 / 703        82 / 618
Fabric inputs                            33 / 163        38 / 180
Page and header inputs                   109 / 267       263 / 1,571
Other inputs                             19 / 92         35 / 126
Outputs                                  160 / 348       89 / 144
Scan hops, partition interface, other    274 / 377       244 / 389
Total                                    1,755 / 10,997  1,829 / 10,578
=======================================  ==============  ==============

The page and header inputs took more cells in C9, and the cause was not
traced. The shadow registers remain the largest class: both
clocks carry about 900 ps at SS from two ports with no common path, so the
5% derates alone ask about 90 ps of them in the test modes.

5 Margin for the late change
============================

The late change needs the page data inputs at 550 ps. Three attempts were
made on the base, as given in the following table. None met it.

=====  ===========================================  ==============================
Run    Change                                       Result
=====  ===========================================  ==============================
C1     Flow times the page data inputs at 550 ps    setup met, hold -60.7 ps at FF
                                                    in the flow and -69.0 ps in
                                                    sign-off (func, 450 ps)
C2     C1 with each scene's own reference register  5_1_grt overflow, 37 edges at
                                                    the page pins
C9     Lower clock latency (section 4, change 1)    page inputs -87.9 ps at 550 ps
=====  ===========================================  ==============================

The cause is the hold check at the port registers. The budget counts from
the register nearest the mean clock arrival, and an input delay launched
from that register's clock pin gets no reconvergence credit, so the 5%
derates act on both whole latencies (about 515 ps at FF and 905 ps at SS).
With 8 ps of skew to the port registers, 8 ps of uncertainty and 10 ps of
margin, the page inputs need about 82 ps of delay at FF, and the cells that
give it cost about three times as much at SS, beside the 90 ps that the
derates take from setup. The base therefore closes at 450 ps, and the
figures that make late-change-timing reads on C11 are given in section 8.
The bitmap outputs are timed by the flow at the late change's 500 ps. The
ECO then takes off the page inputs' padding that hold leaves room for. It
read -2.2 ps in sign-off at 550 ps on E9, and +0.7 ps on E10, which also
takes hold buffers off page_tvalid's fanout branches (record "Late change
ECO on the routed top", section 8).

6 IR drop at the top
====================

The top's first whole run on C9 failed the ir check with 2.33% of drop on
VDD and 2.32% on VSS (limit 1.5%), both at u_merge (656.976, 59.877 um).
Sign-off's analysis draws a partition's whole current at its middle, and
the voltage there follows the distance to the nearest M7 strap, as given in
the following table (VDD, run on C9).

==========  ==================  =====================  ===========
Partition   Middle x (um)       Nearest M7 strap (um)  Drop (mV)
==========  ==================  =====================  ===========
u_lane0     126.0               3.3                    4.8
u_lane1     262.0               0.3                    2.3
u_lane2     398.0               4.7                    5.5
u_lane3     534.0               0.9                    2.0
u_merge     657.0               4.9                    16.3
==========  ==================  =====================  ===========

The merge draws the largest current (55.5 mW). The M7 straps' offset was
moved from 2.0 to 7.12 um, which puts a VDD and a VSS strap within 0.8 um
of the merge's middle, and the top was rebuilt from its grid (C10). The
flow's figures moved from setup +11.7 ps and hold -4.0 ps (C9) to -0.3 ps
and -8.7 ps (C10), both on the ports and crossings that the flow holds 10
and 20 ps tighter than sign-off. The top's run on C10 then read the merge
at 1.2 mV, but the header FIFO memory u_word0, whose middle now lay 3.7 um
from the nearest strap, at 12.3 mV on VDD (1.76%) and 10.8 mV on VSS
(1.55%). With a pitch of 10.8 um no offset brings all seven middles within
2.5 um of both nets, so the straps now stand every 5.4 um, at an offset
(2.95 um) that leaves every middle within 2.4 um of both, and the header
FIFO memories within 1.3 um (C11).

7 Clock gating
==============

The merge's clock gates and the share figures are given in the
specification, section 6.7. scripts/clock_gate_share.py reads the final
netlists of C9 as follows: the lane 34.86% of 4,452 flops behind 34 gates,
the merge 43.22% of 3,517 behind 48, the top's own logic 22.67% of 5,354
behind 3, and the whole block 33.52% of 26,679.

8 Results
=========

The lane and the merge were judged by whole recorded runs on the partitions of build close4
(the lane at commit 3d7347d, the merge at 2561a7f), and the top by a whole recorded run on
C11 (commit 3cb12e5). The top's runs on C9 and C10 were stopped once their ir check had
failed (section 6). The top's run on C11 passed 28 checks, and its
goals check stayed open on the peak rate, which stands in signoff/pending.
Their verdicts and main figures are given in the following table.

===========================  ===============  ===============  ===============
Figure                       scan_lane        bitmap_merge     zone_scan (C11)
===========================  ===============  ===============  ===============
Verdict                      SIGNOFF PASS     SIGNOFF PASS     SIGNOFF OPEN
Setup at SS (worst mode)     +37.5 ps         +36.1 ps         +7.8 ps
Hold at FF (worst mode)      +9.7 ps          +7.3 ps          +6.9 ps
Port skew                    17.4 ps          6.0 ps           13.8 ps
Clock pin slew at TT         53.0 ps          29.9 ps          26.4 ps
Static IR drop               0.31%            0.70%            1.26%
Power on the workload        18.8 mW          55.5 mW          153.9 mW
Mutants (all, control)       27/30, 18/20     27/30, 16/20     28/30, 16/20
Coverage (lines, branches)   100%, 100%       100%, 100%       100%, 100%
DRC, LVS                     pass, pass       pass, pass       pass, pass
===========================  ===============  ===============  ===============

The own checks on C11 gave the following results.

=========================================  =================================
Check                                      C11
=========================================  =================================
Flat timing (make flat-timing)             setup +7.8 ps, hold +7.0 ps, PASS
Scan shift, final netlists                 24 chains, PASS
Four-state after reset, RTL and netlists   PASS
SLVT share                                 0% at every level, PASS
Clock gating share                         PASS (section 7)
Floorplan and scan check                   51 items pass at the top
Late change timing (base)                  page -92.2 ps, bitmap outputs
                                           +70.8 ps, bmp_tready -57.7 ps
=========================================  =================================

The late change's ECO on C11 is recorded in "Late change ECO on the routed top".

9 Peak rate: decode from the first written word
================================================

The release run left one item of the top open: bench_peak_rows_per_kilocycle read 31,812
against the goal of 32,000 in both top configurations. A probe of the workload run's
steady window (the unpacker's issue, page_buffer's state, VALUES_PER_CYCLE = 8, the
simulator's fast build) classed every lane cycle without an issue. Of 65,536 lane cycles,
354 (0.54%) issued nothing, and every one of them was a lane whose next page had some but
not all of its beats written: the unpacker started a page only once its buffer had ended.
No lane waited for an answer that had not begun, for a dispatch or for link credit.

The lane was changed in three steps, each judged by the same probe and the whole bench (all
12 runs pass at each). The last step is kept on branch first-word-decode: its RTL (commit
61ace70), the bench constant that follows it (3a8201b) and the specification (98db1fc).

================================================  =========  ========  ========  ==========
Lane                                              Idle lane  Window    Overall   width8
                                                  cycles                         (floor
                                                                                 27,675)
================================================  =========  ========  ========  ==========
Release 1.0: start at the ENDED buffer            354        31,812    31,638    31,661
Start at the first written word, write first      60         31,922    31,835    31,661
Hold register, reads wait while it holds a beat   11         31,979    31,858    31,674
Hold register, written when the next beat comes   9          32,000    31,858    31,676
================================================  =========  ========  ========  ==========

With a page read while it fills, a read and a beat's write meet at the single-port macro;
with the write first, 60 lane cycles of the window were lost to it. A hold register in the
page buffer then takes the beat for one cycle instead. In its first form a read of the held
beat's buffer waited while the register was full; in the kept form the held beat is written
in the first cycle without a read of its buffer, and at the latest when the next beat comes,
and only the held word itself waits to be read (specification of branch first-word-decode,
section 2.2). A trial with an ideal two-port memory in place of the macros, which is no
design, read 32,015 in the window and gives the bound of the idea. The decode of a 1-bit page on an idle lane now starts one
cycle earlier, so DONE_PIPE falls from 36 to 35 cycles (probe on u_lane0's done_valid in the
latency run), and the bench's constant follows (3a8201b). The specification's section 7.3
keeps its refill terms as a floor.

The branch was built and judged by ``make -j 3 SIGNOFF_CORES=8 signoff`` in a clean clone
with an empty build folder (run W1 in runs/runs.csv), started at 61ace70; 3a8201b was
pulled into the clone 1.5 minutes after the lane's sign-off run had begun, before its
bench check, and differs from 61ace70 only in the latency run's two constants.

=============================  =========================  ===============================
Figure                         Release 1.0 (R1)           First-word decode (W1)
=============================  =========================  ===============================
scan_lane cells (flow final)   22,002                     22,843
scan_lane verdict              SIGNOFF PASS               SIGNOFF PASS (28 checks)
scan_lane setup, hold          +37.5 ps, +9.7 ps          +46.1 ps, +10.5 ps
scan_lane mutants              27/30, 18/20               26/30, 17/20
bitmap_merge verdict           SIGNOFF PASS               SIGNOFF PASS (28 checks)
zone_scan flow final           +5.0 ps, hold +5.9 ps      +11.0 ps, hold -3.2 ps
zone_scan verdict              SIGNOFF OPEN (goals)       SIGNOFF FAIL, on the goals
                                                          check's stale pending row only
zone_scan setup, hold          +7.8 ps, +6.9 ps           +5.4 ps, +7.9 ps
zone_scan IR drop, power       1.26%, 153.9 mW            1.26%, 155.5 mW
zone_scan mutants              28/30, 16/20               28/30, 15/20
Workload window (bench)        31,812                     32,000
Workload overall (bench)       31,638                     31,858
=============================  =========================  ===============================

Sign-off and flow figures of W1 come from its sign-off reports and flow logs. The merge's
layout is the release's (same RTL and inputs). At the top every check passed, the goals
among them in figure (peak 32,000 against at least 32,000), and the goals check failed only
because the pending row zone_scan:goals had nothing left to cover. The top's RTL is
unchanged, but the lanes' new timing views and clock latency moved its placement, trees and
repair. The flow's final hold miss (-3.2 ps, u_scheduler's pages_dropped[4] to u_bridge's
status copy, clk to hclk) is not one in sign-off (+7.9 ps). The mutant draws follow the
RTL, so W1's survivors differ from the release's; one of the top's, in the new start
condition of value_unpacker (a page starting only at ENDED), changes only the rate, which
the bench reports but does not check. W1's survivors were not judged one by one, since the
branch is not kept.

The project's own checks ran in the same make run on W1, as make signoff runs them: the
floorplan and scan check (lane 30, merge 61, top 51, ECO top 52 items pass), scan shift on
the final netlists (4, 4 and 24 chains), four-state after reset, SLVT share and clock-gate
share passed (the lane's share fell from 34.86% to 32.90% of its 4,717 flops, since the
hold register's flops have no gate; 32.24% for the block). Flat timing of the base passed
with +5.5 ps of setup and +1.6 ps of hold (release: +7.8 ps and +7.0 ps). make
late-change-timing on the base gave page -94.2 ps and bmp_tready -104.1 ps. On the ECO,
eco-cell-count passed (1,034 cells, 2.21%), equiv-eco proved the netlist equal to the RTL
and to the base, late-change-timing-eco failed (page -36.0 ps) and flat-timing-eco failed
(setup -17.6 ps at SS, 11 ends).

The late change's ECO does not close on this base. The committed script gave page\_ inputs
-33.5 ps of setup in its own extracted timing, and W1's sign-off of zone_scan_eco failed
its slack check at -35.6 ps (func, SS, page_tvalid to u_spine/port_data[27]; 193 of 12,420
ends miss, by 1.366 ns in all), against -2.3 ps and +0.7 ps for E10 on the release base. Its second round's hold repair had put 30 ps buffers (BUFx2 at SS) at the D pins
of u_spine's port_data[27] and [147], which missed hold by about 2 ps and whose D pins also
end the page_tvalid enable paths. Variants of the second round were run on a copy of the
W1 base (patches of the ECO script, kept on branch first-word-decode under eco/variants) as follows.

=======  =====================================================  ==================================
Variant  Change to the second round                             page\_ setup, hold (ECO's timing)
=======  =====================================================  ==================================
W1       committed script                                       -33.5 ps, -0.2 ps
V1       hold repair without leave to break setup, both rounds  stopped at the repair's buffer cap
V2       the same, second round only                            stopped at the repair's buffer cap
V3       hold pads ahead of the shared D pin where setup        -32.7 ps, -0.5 ps (one pad placed)
         through the pin leaves 40 ps
V4       V3, resizing of the port paths down to a hold floor    -31.0 ps, -0.9 ps
         of 0 ps
V5       V4 and a third round                                   -43.2 ps, 0.0 ps
V6       V4, hold misses mended first by slower buffers         -11.2 ps, -0.2 ps (-7.7 ps, 0.0 ps
         already on their own paths (4 swaps)                   before the routing)
V7       V6, resizing down to a hold floor of -20 ps            -28.6 ps, -1.2 ps (-7.7 ps before
         (51 swaps)                                             the routing)
V8       V7 and a third round (its hold repair added 1,048      -15.4 ps, -1.1 ps
         buffers)
V9       V6, failing page ends' own cells resized for setup     -12.5 ps, -0.7 ps (-7.4 ps, 0.0 ps
         (86 cells)                                             before the routing)
V10      V9 and a third round of the same                       -19.5 ps, -0.8 ps
V11      V6, then threshold swaps on the routed wires: 134      -10.3 ps, -0.5 ps
         cells of failing page ends to LVT, 28 buffers of
         hold misses to RVT, no new route
V12      V11, with hold buffers between a failing end's last    -10.3 ps, -0.5 ps
         gate and its D pin moved onto the hold branch (none
         qualified)
V13      V11, with the first round's setup repair at 10 ps      -9.1 ps, -0.9 ps
         and its last gasp allowed
V14      V11, with the first round taking hold buffers off      -10.3 ps, -0.5 ps
         the port paths up to 80 ps of setup (50 in the
         script)
=======  =====================================================  ==================================

V6 left the page_tvalid enable paths 7.7 ps short before routing and 11.2 ps after. Its
worst path, page_tvalid to u_spine/port_data[217], carried four hold buffers of the enable
trunk (about 120 ps at SS) ahead of an RVT AO32x1 shared with the data branch. That gate in
LVT alone gave the end 11.2 ps, but over all failing ends the threshold swaps gained 0.9 ps
(V11) and 1.2 ps (V13): most worst paths end in cells already LVT, behind the shared trunk,
or behind a hold buffer at D (port_data[114]: hold34314, 20.9 ps at SS). At the port
registers the fast corner's capture clock lies 84 ps after the inputs' reference and the
slow corner's 126 ps before it, so the enable paths need about 98 ps at FF within 245 ps at
SS, and a BUFx2 gives about 2.4 times its FF delay at SS (30.5 against 12.9 ps). The release
base met that window by 0.7 ps in sign-off; the W1 base, with its own trees, does not
within the ECO's limits (trees frozen, 3% of the cells). Closing it needs the base's page
port registers and their clocks closed for the late window as well, which is the base's
open late-change item.

V11 and V13 were also run on the release base (a copy of the release build's top): they
gave -5.1 ps and -3.7 ps of setup on the page inputs in the ECO's own timing, against
-2.3 ps for the committed script (E10), so the committed script stays.

A query on V13's routed result with the 256 port_data registers in LVT (SDFHx1) gave
-4.8 ps of setup and -2.2 ps of hold on the page inputs; the ECO keeps every register on a
clock net as the base has it, so this was not run as a variant.

A second build, W2 (branch commit 6ea46ee), was to give the base top LVT port registers
from the scan swap on. The swap made all 256 u_spine/port_data flops LVT, but the placement
stage's repair took them back to RVT and resized them (131 SDFHx1, 124 SDFHx2, 1 SDFHx3 in
the final DEF), so W2 did not test the idea, and keeping them as made with dont_touch
stopped the scan stitching, which must connect their pins. The setting was taken out again
(b2a2f9d). W2's top, rebuilt on the same lanes (final DEF equal to W1's), gave +4.6 ps of
setup and +2.5 ps of hold in the flow, and the late change ECO on it -121.8 ps on the page
inputs as committed, -77.9 ps with V11 and -76.1 ps with V13, all in the ECO's own timing:
its first round took off 307 hold buffers against 542 on W1, and its repair stopped at
-68 ps. The late window moves with each rebuild of the top.

Main therefore keeps the lane of release 1.0 (commit 4574c0c reverts the three commits),
and the peak goal stays in signoff/pending with this attempt, the first on it (W2 did not test its own idea and is not counted). The branch
keeps the RTL, bench constant and specification of the attempt, the ECO variants as patches
(eco/variants) and W1's sign-off figures (runs/signoff.csv, written by those runs).
