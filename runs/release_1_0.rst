===========
Release 1.0
===========

1 The run
=========

Release 1.0 is commit db30765. It was cloned into an empty folder with an empty build
folder, and one command rebuilt and judged it:

::

   make -j 3 SIGNOFF_CORES=8 signoff

The run started at 13:11 UTC and ended at 15:27 UTC (135 minutes). It synthesized and laid
out the lane, the merge and the top, ran the late change's ECO on the routed top, wrote the
GDS and the partitions' timing views, and then ran the sign-off command once on each
configuration, one after another: scan_lane, bitmap_merge, zone_scan and zone_scan_eco,
each whole and recorded (--record). Last, it ran the project's own checks. Four threads
served each layout step and eight each sign-off run.

The final DEF of every level equals, byte for byte, that of build close4: the lane, the
merge and the top C11 ("Closure of every level") and the ECO E10 ("Late change ECO on the
routed top", section 8). The flow therefore repeats exactly from committed files.

An earlier run of the same command on commit c880379 reached the same DEFs and passed
scan_lane. It was stopped during the merge's sign-off run so that the release could carry
the ECO's own scan shift and four-state checks and the own checks on the final netlists
(commits 83da493 and db30765).

2 Verdicts
==========

The last line of each sign-off run was the following.

::

   SIGNOFF PASS scan_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bitmap_merge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN zone_scan (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN zone_scan_eco (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record

The goals check of both top configurations failed on one item, which stands in
signoff/pending:

::

   OPEN  goals        4 of 5 items passed, 0 s
     fail bench_peak_rows_per_kilocycle: 31812 (at least 32000)

The lane and the merge are signed off. The top is not signed off in either revision: every
check but goals passes, and the peak rate of the workload misses its goal by 0.6%. The runs
were made without the release bars (--release), under which an open item fails; with them
both top configurations fail on the same item. The partitions were then judged again on
the same build with the release bars (signoff run signoff/LEVEL.toml --release, one after
the other, at commit ee69cbe, each with its own --out), which also compare the figures
with runs/signoff.csv:

::

   SIGNOFF PASS scan_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bitmap_merge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

3 Figures
=========

The figures of the four runs are given in the following table (runs/signoff.csv holds the
recorded ones).

===========================  =============  =============  =============  ==============
Figure                       scan_lane      bitmap_merge   zone_scan      zone_scan_eco
===========================  =============  =============  =============  ==============
Verdict                      PASS           PASS           OPEN (goals)   OPEN (goals)
Setup at SS (worst mode)     +37.5 ps       +36.1 ps       +7.8 ps        +0.7 ps
Hold at FF (worst mode)      +9.7 ps        +7.3 ps        +6.9 ps        +5.9 ps
Port skew, clk at SS         17.4 ps        5.8 ps         13.8 ps        13.4 ps
Clock pin slew at TT         53.0 ps        29.9 ps        26.4 ps        26.4 ps
Static IR drop (VDD, VSS)    0.30%, 0.31%   0.68%, 0.70%   1.26%, 1.21%   1.26%, 1.21%
Power on the workload        18.8 mW        55.5 mW        153.9 mW       153.6 mW
Mutants (all, control)       27/30, 18/20   27/30, 16/20   28/30, 16/20   28/30, 16/20
Synthesized cells            17,030         12,296         17,751         17,751
Frozen base                  n/a            n/a            n/a            pass (7 items)
DRC, LVS                     pass, pass     pass, pass     pass, pass     pass, pass
===========================  =============  =============  =============  ==============

The worst setup of the late change is +0.7 ps, from page_tvalid to u_spine/port_data[249]
at 550 ps in func mode. The run's effective func constraints at SS give -max 0.55 ns to the
261 page data inputs and -max 0.5 ns to the 91 bitmap outputs, so the late budgets are the
ones timed. The frozen check kept ports, clock trees, logic, outline, pins and pin order of
the base's routed DEF, with the 92 bmp\_ pins excepted.

4 Own checks
============

make signoff ran the own checks after the sign-off runs. Its sub-make stopped at the first
failing check (late-change-timing on the base, which is pending), so five of the ECO's
checks did not run in it. They were run on the same build at commit ee69cbe, whose only
change to the build is that the recipe now keeps going (-k) and adds the floorplan check
on the routed top (check-floorplan-final):

::

   make -k -j 3 CHECKS_STAGE=final check-floorplan-final eco-cell-count check-floorplan-eco \
     equiv-eco scan-shift-eco four-state-eco

The results of both are given in the following table.

=============================================  ==============================================
Check                                          Result
=============================================  ==============================================
Flat timing (make flat-timing)                 setup +7.8 ps, hold +7.0 ps, PASS
Scan shift, final netlists                     lane 4, merge 4 and top 24 chains, PASS
Four-state after reset, RTL and final          PASS, no unknown value in 400 clk cycles
netlists
SLVT share, final layouts                      0% at every level, PASS
Clock gate share, final netlists               top 22.67%, lane 34.86%, merge 43.22%,
                                               block 33.52%
Late change timing, base (make                 FAIL: page\_ -86.0 ps, bmp_tready -107.1 ps,
late-change-timing)                            bitmap outputs +31.4 ps (pending)
Late change timing, ECO (make                  PASS: page\_ +1.6 ps, bitmap outputs +41.1 ps,
late-change-timing-eco)                        bmp_tready +3.9 ps
Floorplan and scan targets (check-floorplan-   lane 30, merge 61 (placed) and top 51 items
final)                                         (routed) pass
ECO cells changed (make eco-cell-count)        1,295 added, resized or moved, 2.89% of 44,767
                                               (limit 3%), 678 removed; PASS
ECO floorplan and pins (check-floorplan-eco)   52 items pass
ECO equivalence (make equiv-eco)               equal to the RTL and to the base netlist, PASS
ECO scan shift, final netlist                  24 chains, PASS
ECO four-state after reset, final netlist      PASS, no unknown value in 400 clk cycles
ECO SLVT share (scripts/slvt_share.py on its   0% of 44,960 cells, PASS
final DEF, run by hand)
ECO flat timing (make flat-timing-eco, at      setup +4.0 ps, hold +5.8 ps, PASS
commit 36cfd2c)
=============================================  ==============================================

5 Hand-off and CI
=================

make handoff ran in the release's folder after its build, at commit db30765, and ended
with exit 0. It wrote build/handoff/base and build/handoff/eco, each with the GDS, LEF,
Liberty at SS, TT and FF, the netlists, the SPEF files, the constraints of each mode and a
MANIFEST of SHA-256 hashes. Each corner's Liberty view was written in a session with that
corner alone: the fast view gives bmp_tvalid a clock-to-output of 0.56 ns in the base and
0.61 ns in the late change, against 1.01 ns and 1.10 ns in the slow view.

CI (bash .ci/run with HOME unset) passed on clean clones of commit 4b29f60, which differs
from the release only in run records and documents, and of commit 7d8548f, which adds the
recipe's -k, check-floorplan-final and this record.

6 Left open
===========

* The peak rate of the workload, 31,812 rows per 1,000 cycles against 32,000 (goals of
  zone_scan and zone_scan_eco). Its answers take 24 to 40 cycles; with every answer at 24
  cycles the same window reads 32,000.
* make late-change-timing on the base: the base keeps its own budgets, and the late change
  is met by the ECO.
* The release bars (--release) were applied to the partitions only (both pass); the top
  configurations would fail under them on the same goal.
