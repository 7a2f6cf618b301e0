==========================================
Second whole sign-off of every level
==========================================

1 What changed after the first runs
===================================

The first whole sign-off run of the top (record "Merge and top, first whole
sign-off runs", section 2) failed slack, clocks, levels and record. Each
failure was read in the run's reports and in the flow's own timing of the
routed top, and the following changes were made, each in a commit of its own.

======================================  =============================================  =============================================
Report                                  Cause found                                    Change
======================================  =============================================  =============================================
func SS setup -964.8 ps, scan_in[1]     The top's hclk chain starts at scan_in[1];     In func mode the hclk chain's scan ports are
into an hclk register's SI pin          the clk-to-hclk bound of one core period,      bounded to one fabric period (2.5 ns), with a
                                        counted from the port's reference register,    written reason; the flow keeps ten core
                                        already held 0.97 ns of latency and the        periods
                                        0.4 ns budget
func SS setup -111.6 ps, u_output to    The pin placer had put the top's eight scan    The top's own scan pins are placed at their
scan_out[3]                             pins at x 2 and 360 um; chain 3 ends at x      chains' ends: x 8 to 48 um under the west
                                        715 um                                         region, scan_in[3] at 334 um, scan_out[3] at
                                                                                       556 um
capture and shift FF hold -11.5 ps,     The flow timed the same path at -1.9 ps on     The flow repairs clk/hclk hold with 20 ps
clk to hclk status copies in u_bridge   its own extraction; both trees' latencies      more in hand (flow constraints only)
                                        read about 40 ps later in sign-off
port skew 78.2 ps at SS (limit 50),     The 48 fetch word registers behind the fetch   Three pads ahead of the fetch clock gate
49 of 561 port registers                clock gate sit on a short tree below a long    (about 25 ps each at SS and 11 ps at FF)
                                        wire; the flow's routed timing put them 58 ps
                                        ahead of the mean at SS
clock pin slew 72.1 ps at TT (limit     The header FIFO's memory clock pins loaded     A clock buffer for each header FIFO memory,
60), 47 pins                            the leaves of its input registers              as in the merge
levels                                  The partitions' runs judged other streams      The top is built on the partitions that their
                                        than the top was built on                      own runs judge; the GDS is written without
                                                                                       time stamps, so a rebuild streams the same
                                                                                       bytes
record                                  The run was made without --record              Every run is recorded (make signoff too)
======================================  =============================================  =============================================

Two more changes came from the runs that followed. First, the scan data
ports had been given ten core periods in the flow's own constraints, so the
flow never repaired their func setup, and a lane chain's output (scan_out[20])
read -25.5 ps behind 14 hold buffers in the flow's timing of the rebuilt
top. A func mode without external delay on the scan data ports was tried in
the top's second whole run, and sign-off's sdc check refused it (input and
output delay at least 0.4 ns, 40% of the period). The func mode keeps the
0.4 ns budget, and the flow now times the scan data ports with it and keeps
the test modes' hold. Second, the flow's sessions carry the slow and the
fast corner, so the register that at_mean_arrival picks as reference can lie
a few ps from the slow corner's mean, from which sign-off counts with one
corner a session. The page inputs read +6.9 ps in the flow and -0.6 ps in a
one-corner session and in flat timing. The flow now holds every port 10 ps
tighter for setup than the sign-off modes.

2 Builds
========

All three levels were built with ``make zone_scan-gds scan_lane-gds
bitmap_merge-gds BUILD=build/part_final`` (four threads). The lane had been
built in that folder before the merge's clock buffer change to the clock
tree stage; rebuilt with it, it gave a layout equal to the one judged
before (a layout comparison in KLayout), and a stream that differed only in
its time stamps. The top takes about 5 minutes from synthesis to GDS, and
was rebuilt after each constraint change above. Its last build gave the
figures in the following table.

======================  ==============  ==============  ==============
Figure (top, flow)      Clock tree      Global route    Final
======================  ==============  ==============  ==============
Setup WNS at SS         -13.8 ps        -56.8 ps        +8.1 ps
Hold WNS at FF          +10.1 ps        +2.7 ps         +6.7 ps
Cells                   36,954          44,588          45,952
Cell area               4,757.3 um2     5,536.0 um2     5,641.5 um2
Overflow                                0 edges
Router markers                                          0
======================  ==============  ==============  ==============

In the flow's own timing of the final top, with one mode's constraints at a
time, func setup is +8.1 ps and hold +6.9 ps, capture and shift hold +6.9
ps, and the port registers lie between 7.2 ps before and 9.4 ps after the
mean clock arrival at SS (limit 50 ps).

A top built with the flow's setup margin at 15 ps in place of 5 ended at
-2.0 ps (hdr_tvalid into the header FIFO, behind 11 buffers), and was not
kept. Builds are repeatable: the top, built twice from the same inputs,
streamed the same bytes, and a clean clone of commit fa433bb built all
three levels with ``make gds`` in 10 min 17 s to streams byte for byte
equal to those of build/part_final at that commit.

3 Sign-off runs
===============

One whole run at a time, four cores each, in this order:
``signoff run signoff/scan_lane.toml -D level_dir=build/part_final/scan_lane
-j 4 --record``, the same for the merge, then
``signoff run signoff/zone_scan.toml -D build_dir=build/part_final -j 4
--record``, each with ``--out build/part_final/signoff/LEVEL``.

3.1 Lane
--------

SIGNOFF PASS in 31 min 36 s (27 checks passed; frozen, antenna, rebuilt,
levels, goals, faults and record not applicable). Its figures equal those
of its first passing run, as its layout does: setup +43.7 ps, hold +14.0
ps, 17,030 synthesized cells, 18.9 mW.

3.2 Merge
---------

SIGNOFF PASS in about 41 minutes (27 checks passed; the same seven not
applicable). Its figures equal those of its first passing run: setup +43.7
ps at SS, hold +12.5 ps, clock pin slew 26.5 ps at TT, port skew 5.5 ps,
IR drop 0.99% (VDD) and 0.76% (VSS), 57.7 mW on the workload at TT, lines
and branches 100%, mutants 86.7% of 30 (26 caught) and 70% of 20 in the
control logic (14 caught), each exactly at its bar. Four survivors are
named in the run's notes: bit 2 of the bank arbiter's entry column, bit 1
of its last-grant write, and two comparisons of the row-group tracker's
row limits.

3.3 Top
-------

The top took four whole runs in all (the first is recorded in "Merge and
top, first whole sign-off runs"). The second (85 min) judged the top with
the scan data ports untimed in func mode. Its sdc check refused that (two
items), and slack, clocks, levels and record failed only on their pending
rows, whose items had all passed: setup +15.6 ps, hold +5.8 ps. A third
run was stopped after ten minutes, when a one-corner session read -0.6 ps
on the page inputs of the same layout. The fourth judged the last build
(91 min, on a machine shared with CI and the partial runs below)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 62 s
    PASS  structure    7 of 7 items passed, 65 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 92 s
    PASS  crossings    11 of 11 items passed, 143 s
    PASS  equiv        6 of 6 items passed, 232 s
    PASS  placement    4 of 4 items passed, 718 s
    PASS  grid         7 of 7 items passed, 763 s
    PASS  rtl          6 of 6 items passed, 805 s
    PASS  bench        16 of 16 items passed, 926 s
    PASS  lvs          7 of 7 items passed, 1027 s
    PASS  coverage     4 of 4 items passed, 1261 s
    PASS  parasitics   3 of 3 items passed, 1354 s
    PASS  electrical   19 of 19 items passed, 1354 s
    FAIL  slack        51 of 54 items passed, 1356 s
    PASS  corners      14 of 14 items passed, 1356 s
    PASS  power        4 of 4 items passed, 1530 s
    PASS  macros       15 of 15 items passed, 1619 s
    PASS  routing      6 of 6 items passed, 2082 s
    PASS  ir           2 of 2 items passed, 2233 s
    PASS  gatesim      24 of 24 items passed, 3031 s
    FAIL  exceptions   2 of 3 items passed, 3072 s
    PASS  constrained  26 of 26 items passed, 3074 s
    PASS  clocks       24 of 24 items passed, 3074 s
    PASS  sdc          30 of 30 items passed, 3076 s
    PASS  mutants      2 of 2 items passed, 4823 s
    PASS  drc          3 of 3 items passed, 5474 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL zone_scan (not signed off): 27 passed; failed: slack, exceptions; not applicable: frozen, antenna, rebuilt, faults, record

The slack items that failed are the following::

    fail setup/func/SS: -0.002505 ns (at least 0), desc_far_row_group[2]$_DFFE_PP_/QN to u_merge/desc_row_group[2]; 1 of 12420 endpoints miss
    fail hold/capture/FF: -0.00988 ns (at least 0), u_bridge/row_groups_sent_count[2]$_DFFE_PP_/QN to u_bridge/status_row_groups_sent[2]$_SDFFE_PP0P_/D; 3 of 12419 endpoints miss
    fail hold/shift/FF: the same three endpoints

The exceptions item failed because the constraints were edited while the
run was in progress (the condition on the top's stitched chains added four
lines above the false paths, and the check read the reasons against the
edited file). A run of ``--only exceptions,sdc,constrained`` on the same
layout with the committed constraints passed all three checks.

The remaining misses come from the flow timing the routed top a few ps
more optimistic than sign-off on these paths. The desc_far_row_group[2]
path reads +11.4 ps with the flow's extraction and -2.6 ps with sign-off's
(the same database and constraints in one session), and sign-off's
extraction gives about 7% less net capacitance (median over 46,927 nets)
while its clock trees come out later: hclk reaches the bridge's status
copies 40 ps later at FF than in the flow's timing, clk 4.5 ps later. The
cause was not found in this pass: a process corner defined before the
extraction and zeroed layer RC in the database gave the same capacitance.

The top's figures from the fourth run are given in the following table.

==========================  ==============================================
Figure                      Value
==========================  ==============================================
Setup slack, worst mode     -2.5 ps (func, SS), one endpoint
Hold slack, worst mode      -9.9 ps (capture and shift, FF), three
                            endpoints
Port skew at SS             12.3 ps clk, 2.8 ps hclk (limits 50, 125 ps)
Clock pin slew at TT        29.0 ps (limit 60 ps)
Static IR drop              1.32% VDD, 1.29% VSS (limit 1.5%)
Power (workload, TT)        156.2 mW
Lines and branches          100%, 100%
Mutants caught              28 of 30, 16 of 20 in control
Synthesized cells (own)     17,779
==========================  ==============================================


4 Own checks on the final databases
===================================

Run on build/part_final with CHECKS_STAGE=final, on the top's last build.

=============================  ===========================================================  ========
Check                          Result                                                       Verdict
=============================  ===========================================================  ========
Scan shift                     24 chains of the top (1,382, 1,209, 1,382, 1,381 flops in    PASS
                               the top's own; 880 and 877 in the merge; 1,113 in each
                               lane), 256 bits compared each, no mismatch; each partition
                               alone too
Scan shift, bad netlist        a lane chain that skips one flop: FAIL 1 of 4 chains         fails as
                                                                                            it must
Four-state after reset         RTL and final netlists: no control output unknown in 400     PASS
                               clk and 160 hclk cycles after reset
Four-state, bad RTL            bmp_tlast left out of the core reset: reported               fails as
                                                                                            it must
SLVT share                     0.00% at every level                                         PASS
SLVT share, bad layouts        a layout over the limit and a truncated DEF                  fail as
                                                                                            they must
Flat timing, SS setup          +5.8 ps (through partition ports +5.8 ps)                    PASS
Flat timing, FF hold           +6.0 ps (through partition ports +20.7 ps)                   PASS
Flat timing, half period       -489.4 ps at SS (on the top's previous build)                fails as
                                                                                            it must
Floorplan and scan (top)       50 items pass; longest chain 1,382 flops against 1,320       pending
Late change budgets            base budgets: page_ inputs +20.0 ps, bitmap outputs          FAIL
                               +233.4 ps, bmp_tready +19.8 ps; late budgets with the
                               bitmap pins on the east fifth of the south edge: page_
                               inputs -80.0 ps, bitmap outputs +67.3 ps, bmp_tready
                               -29.8 ps
=============================  ===========================================================  ========

Flat timing first read -29.5 ps of hold at FF on 282 endpoints, 230 of them
page input registers. Its port budgets had counted from the mean over every
partition's register as well, which lay about 25 ps later; the top's own
timing counts from the top's own registers. Flat timing now names the top's
own register nearest their mean, and the hold misses went with it. The
clock-path slew is not measured by an own check, since the constraints set
no clock slew limit; sign-off's clocks check holds clock pins to 60 ps at TT.

5 Surviving mutants
===================

The mutation check passed at every level, but left mutants alive. Each was
read against the RTL and the specification. Six are now caught by new
checks in the testbench (shown by running the mutated netlists of the
lane's and the merge's runs with the new testbench); the others are listed
with the reason that no check at the block's ports catches them. The top's
survivors come from its first whole run (same RTL and testbench), and were
judged by reading the RTL only.

========  ==============================================  ===================================================
Mutant    Change                                          Verdict
========  ==============================================  ===================================================
lane 18   value_rows update enabled in every cycle        caught: pages run, surplus tlast sweep
lane 91   page_active held                                caught: latency run, page-done after a late tlast
merge 18  row_limit bit 1 of slot 15                      caught: pages run, limits 19 then 18 in every slot
merge 27  cross-lane row-limit comparison                 caught: pages run, two limits meeting
merge 99  slot 30's error flag follows every descriptor   caught: errors run, flags of every slot
merge 104 slot 16's described flag                        caught: errors run (and the registers run)
lane 0    group_first_bit enable stuck at 1               not observable: read only in the cycle after an
                                                          issue, which both versions set alike
lane 21   page buffer's ended flag                        not observable: a buffer is never dispatched before
                                                          its release has cleared the flag
lane 101  reset value of link_last                        not observable: read only with its valid, which is
                                                          low in reset
merge 97  reset value of out_last                         not observable, as lane 101
lane 103  page_error from a stale buffer's error bit      not observable at the top: it sets a sticky flag
                                                          that the first surplus beat has set already
merge 108 configuration valid copy in reset               not observable: the next START's broadcast
                                                          overwrites a table written in reset
merge 110 core_reset of the configuration copy            not observable: out_credit is already low in the
                                                          merge's reset
merge 16  arbiter entry column bit 2                      not reached: it needs three entries in one lane's
                                                          link buffer, which the link's rate never fills
lane 14   lane link credit count                          timing only: credits and grant order change when
merge 17  last-grant write                                a row group leaves, never its bits; the
merge 94  grant order after reset                         specification gives no cycle timing for the merge
top 106   grant order after reset
top 11    bank word upper half mask                       not observable (by reading): the upper half is
                                                          always written after the lower half
top 19    page memory read enable                         not observable (by reading): read data is used only
                                                          in its valid cycle
top 96    header FIFO input register load                 not observable (by reading), as top 19
top 102   spine west_last load                            not observable (by reading), as top 19
top 103   far configuration data load                     not observable (by reading), as top 19
========  ==============================================  ===================================================

Partial runs of the sign-off command on the partitions with the new
testbench (``--only bench,coverage,mutants``, each with its own output
folder) gave the figures in the following table; bench and coverage passed
in both.

=============  ======================  ======================
Level          Whole run (before)      Partial run (after)
=============  ======================  ======================
scan_lane      26 of 30, 17 of 20      27 of 30, 18 of 20
bitmap_merge   26 of 30, 14 of 20      28 of 30, 16 of 20
=============  ======================  ======================

The timing-only survivors stay as listed misses: catching them would need a
cycle-exact model of the merge, which the specification does not define.
The window in which the pages run makes two row limits meet in one cycle
was set on the current RTL; a change of pipeline depth could move the
meeting out of the window without a failure.
