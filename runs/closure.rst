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

10 Peak rate: the late change made robust
==========================================

The lane of section 9 meets the peak goal, and its base top passes sign-off, but the late
change's ECO did not close on the top built with it (W1). Two further attempts were made on
the cause of that miss, the page inputs' window between hold at FF and setup at SS at the
page port registers. Both keep the lane of section 9 (commits 00a9850, e7b8521 and 0402002
of branch free-port-capture-late, the same changes as 61ace70, 3a8201b and 98db1fc).

Attempt 2 (build W3, commit 5790dd3) takes page_tvalid off the page port registers' D pins.
W1's ECO failed on 193 ends whose worst paths ran from page_tvalid through its buffered
fanout and hold padding to an AO32 load-enable mux at each of the 260 data, tag and last
registers. Every register behind the port loads only under port_valid, so the port
registers now take the pins every cycle, and each page input keeps its hold delay on a net
of its own. The bench passes all 12 runs (window 32,000). W3's base closed in the flow
(+3.6 ps setup, +5.4 ps hold) and its lane passed sign-off (SIGNOFF PASS, 28 checks), but
its ECO left the page inputs at -31.7 ps of setup in its own timing (page_tdata[200] to
port_data[200], TNS -755.0 ps). The enable paths were gone, and the data paths themselves
no longer fitted the window: on this base the port registers' capture clock lay 113 ps
after the inputs' reference at FF (582.6 against 469.7 ps), against 79 ps on the release
base, so each page input needed about 126 ps of hold delay at FF. Built of RVT BUFx4
(17.0 ps at FF, 41.5 ps at SS on these paths) that takes about 307 ps at SS, and SS left
313 ps. The sign-off run of W3 was stopped during the merge's run, since its late change
could not pass.

Attempt 3 closes the base for the late window itself, as the late change's readiness asks
(specification, section 10), in two steps judged on the routed top and its ECO.

=====  =====================================================  ===================  ===================
Build  Change over W3                                         Base top (flow)      ECO (own timing)
=====  =====================================================  ===================  ===================
W3     none                                                   +3.6 ps, +5.4 ps     -31.7 ps, -0.4 ps
W4     the flow times the page data inputs at 550 ps          -19.6 ps, -4.9 ps    +4.9 ps, +0.4 ps
       (commit 49504b4)
E1     W4, and repair behind the top's tree takes LVT         -0.1 ps, -5.7 ps     +3.8 ps, +3.9 ps
       buffers only (commit 6e490c7)
=====  =====================================================  ===================  ===================

With the page inputs at 550 ps in the flow, W4's ECO closed, but the base's hold repair no
longer fitted beside setup on the page inputs (page_tdata[7] -4.9 ps at FF), and two other
ports timed from the same reference (bmp_tready -19.6 ps and hdr_tvalid -11.1 ps at the
flow's 410 ps) missed setup behind their hold padding. Every such path has no clock path in
common with its capture, so its hold delay at FF must fit within its setup time at SS. An
LVT buffer's delay changes less between the corners than an RVT one's (BUFx2 1.80 times
from FF to SS in LVT, 1.97 in RVT; BUFx4 1.84 and 2.03, Liberty tables at 10 ps and
2.9 fF), so E1 bars the RVT buffers from every repair behind the top's tree. The page
inputs then met hold in the base, bmp_tready came within 0.1 ps of the flow's margin, and
the top's hold cells rose from 12,061 (W3) to 12,948, all LVT. The flow's last hold
figure (-5.7 ps) is on clk to hclk status copies in u_bridge, which sign-off times at
+4.9 ps or better (below). The ECO changed 483 cells (1.03%) and met the late budgets in its
own timing (page inputs +3.8 ps, bitmap outputs +15.9 ps, bmp_tready +5.9 ps).
make late-change-timing on E1's base gave the page inputs +12.1 ps at 550 ps, and
bmp_tready -100.3 ps at its late site, which the ECO repairs.

RC3 is the whole run of commit 6e490c7: ``make -j 3 SIGNOFF_CORES=12 signoff`` in a clean
clone with an empty build folder, with signoff/pending as at c6986c8 (pulled before the
sign-off runs began; that commit takes off the two peak goal rows, which would only have
failed the goals check). Its final DEF of every level equals E1's. Every sign-off
configuration passed, and so did every project check but the base's late-change-timing.

==========================  ============================  =============================
Figure                      Base (zone_scan)              Late change (zone_scan_eco)
==========================  ============================  =============================
Verdict                     SIGNOFF PASS (29 checks)      SIGNOFF PASS (30 checks)
Setup, worst (SS)           +7.7 ps, bmp_tready           +9.2 ps, u_bridge status copy
Hold, worst (FF)            +4.9 ps, bmp_tready           +6.8 ps, page_tdata[13]
Page inputs, setup, hold    +112.1 ps at 450 ps, +9.3 ps  +11.3 ps at 550 ps, +6.8 ps
bmp_tready, setup           +7.7 ps                       +13.3 ps at the late site
Peak, overall (goals)       32,000, 31,858                32,000, 31,858
IR drop, power              1.26%, 155.6 mW               1.26%, 155.7 mW
Mutants                     28/30, 15/20                  28/30, 15/20
Flat timing                 +8.9 ps, +5.0 ps              +9.2 ps, +6.0 ps
make late-change-timing     page +12.1 ps, bmp_tready     page +11.2 ps, bmp_tready
                            -100.3 ps (fails)             +13.3 ps (passes)
==========================  ============================  =============================

The lane passed with +46.1 ps and +10.5 ps (26/30, 17/20 mutants), and the merge as
released (+36.1 ps, +7.3 ps). The ECO changed 483 cells (1.03%) and was proved equal to
the RTL and to the base. The floorplan and scan check, scan shift through every chain of
the final netlists (4, 4 and 24 chains), four-state after reset, SLVT share (0%) and
clock-gate share (lane 32.90%, top 22.67%, merge 43.22%, block 32.24%) passed. The base's
late-change-timing stays open on bmp_tready at its late site, as before (signoff/pending).

10.1 Survivors
--------------

The mutant draws follow the RTL, so RC3's survivors differ from the release's. Each was
run again through the 12 bench runs from its sign-off run's own mutated build, once with
the mutant and once without, with +trace_ports, and the port traces were compared. Two
survivors lowered only the rate: lane 100 (the unpacker's last-buffer choice, window
31,988) and top 106 (a page starts only once its buffer has ended, as in release 1.0,
window 31,812). The bench printed both figures but judged neither. The workload run now
fails below 28,000 overall or 32,000 in the window (commit b4afcf6); the same bench with
the release's lane stopped with "BENCH FAIL workload: workload's steady window reached
31812 rows per 1000 cycles, below 32000". The other survivors are given in the following
table.

==========  ==============================================  ============  ==========================
Mutant      Change                                          Verdict       Port traces, 12 runs
==========  ==============================================  ============  ==========================
lane 0      group_first_bit taken in idle cycles            equivalent    identical
lane 11     bit 19 of range word 21 stuck at 0              not reached   identical
lane 13     link credit count steps on idle cycles          timing only   10 identical, 2 reset
                                                                          runs move their cut
lane 21     dispatch leaves buffer 0's ended flag set       equivalent    identical
lane 101    link_last set in reset                          equivalent    identical
lane 103    every surplus beat of buffer 0 pulses           equivalent    identical
            page_error
merge 5     slot 31's gated clock inverted                  not reached   identical
merge 15    error flag of lane 0's link entry 2 inverted    not reached   identical
merge 17    last-grant pointer records a wrong lane         timing only   width8 moves cycles
merge 95    a grant to lane 2 keeps the old pointer         timing only   width8, pages move cycles
merge 98    out_last set in reset                           equivalent    identical
merge 102   lane 0's link entry 3 loads on every push       not reached   identical
merge 107   tracker slot 14 loads without desc_valid        not reached   identical
top 11      a lower-half write to bank 0 clears bit 55      unreachable   identical
top 19      lane 1 page memory 1 output follows the         equivalent    identical
            address while disabled
top 96      header port register loads in every cycle       equivalent    identical
top 102     spine west_last loads in every cycle            equivalent    identical
top 103     far configuration data loads in every cycle     equivalent    identical
top 107     bank grant pointers reset to lane 0, not 3      timing only   identical
==========  ==============================================  ============  ==========================

The equivalent, unreachable and timing-only verdicts follow the reasons given for the same
lines in "Peak rate at the ports and the top's mutant runs", sections 3 and 4. A
difference counts as timing only where the bench's model accepts every beat and only the
cycles move; in the reset runs that also moves the beat at which a reset cuts a row group
short, so the streams differ there. Five survivors are not reached by the bench's
stimulus and stay as listed misses: range limits never use bit 19 of word 21 in a way that
changes a selection (lane 11); no run's result depends on slot 31's registers loading at
the rising edge in a zero-delay simulation (merge 5); a page's last write through lane 0's
link always lands in entry 3, so entry 2's error flag is never read (merge 15); lane 0's
link never holds entry 3 while a later push arrives (merge 102); and desc_slot never
names slot 14 on a cycle without desc_valid in a way that changes its contents (merge 107).
Runs that would reach them need range limits spread over all 32 bits of every word, a
truncated or short page in lane 0 with an error, and a merge slowed by bank conflicts so
that the link buffers fill. None was added in this work. The verdicts rest on reading the
RTL and on the trace comparison, which covers the bench's stimulus only.

10.2 Run of record
------------------

RC4 is the whole run of commit 662807a, the same as RC3 with the bench's rate checks
(b4afcf6) and documents: ``make -j 3 SIGNOFF_CORES=12 signoff`` in a clean clone with an
empty build folder. Its final DEF of every level and of the late change equals RC3's, and
so do its sign-off figures. The mutants check now catches lane 100 and top 106, which
leaves lane 26 of 30 and 18 of 20, merge 27 of 30 and 16 of 20, and top 28 of 30 and 16 of 20, in both top configurations.
Every level of both revisions gave SIGNOFF PASS, and the project's own checks gave RC3's
results, make late-change-timing on the base failing on bmp_tready (-100.3 ps), the item
that signoff/pending lists. runs/signoff.csv holds RC4's figures, written by its sign-off
runs, and the layout pictures in runs/ are RC4's. The run took 107 minutes. Its verdicts
and the base's late-change-timing read as follows::

    SIGNOFF PASS scan_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bitmap_merge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS zone_scan: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS zone_scan_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    late_change: late     page_ in   12.1 ps, bmp_ out    4.4 ps, bmp_tready -100.3 ps, overall -100.3 ps
    late_change: FAIL negative bmp_tready setup slack -100.3 ps after the late change
