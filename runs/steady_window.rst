===========================
Steady window and run RC10
===========================

1 Change
========

The workload run's steady window (Specification, section 7.2) counts the
values accepted at page\_. A lane holds at most two pages, so the count can
differ from the rows decoded in the window by up to 4 x 2 x 512 = 4,096
values, whatever the window's length. Over the 16,384 cycles of release
1.5 that is 250 rows per 1,000 cycles, and the check at exactly 32,000
rested on it: the run passed or failed by the seed's plan, while the lanes
decoded at the peak or within a few idle cycles of it.

Commit db90b0a makes the window 65,536 cycles (1,024 pages per lane at the
peak), where the slack is 62.5 rows per 1,000 cycles, and fails the run
when the count plus the slack falls below 32 rows per cycle, that is below
31,937.5 rows per 1,000 cycles. The workload has 1,100 row groups, so the
window ends before the last fetch (its last fetch is at cycle 70,760 in
seed 1, the window ends at 67,018). Commit 863c0df states the same in
section 7.2. Nothing else of the bench, the RTL or the layout changed.

2 Bench runs
============

The workload run of commit db90b0a, with seeds 1 to 8, in both simulators
(scripts/run_bench.sh's build, and the same runs with +seed=N). Figures
are rows per 1,000 cycles; the window figure is the count divided by
65.536, to one decimal. Every run passes.

====  ===================  ===================  ==================  ==================
Seed  Window, Verilator    Window, simulator    Overall, Verilator  Overall, simulator
====  ===================  ===================  ==================  ==================
1     32,001.1             32,003.9             31,958              31,959
2     31,984.0             32,000.0             31,955              31,958
3     32,005.3             32,003.6             31,956              31,960
4     31,992.1             31,998.5             31,962              31,957
5     31,996.2             31,986.5             31,955              31,950
6     32,007.7             31,999.5             31,957              31,958
7     31,998.4             31,992.9             31,960              31,958
8     31,997.3             31,991.7             31,958              31,960
====  ===================  ===================  ==================  ==================

Seed 1 is the one that sign-off runs. The two simulators build different
plans from one seed (README, open items), so their figures differ.

3 Probes
========

Two changes to the unpacker, made in a copy of the RTL outside the
repository and run through the workload run of commit db90b0a in
Verilator with seed 1:

* A start of the next page is blocked in the cycle after a page's last
  group, so every lane loses one cycle per page. The run fails: "BENCH FAIL
  workload: workload's steady window reached 2064704 values in 65536 cycles
  (31504 rows per 1000 cycles), below 32000 less the count's slack of 4096
  values". Section 7.2 gives 31,508 for this loss.
* The choice of the next buffer is reversed (the buffer read last is taken
  first when both can start). The window reads 31,984.0 and the overall
  rate 31,958 falls to 31,945, below every seed of table 2; the run passes.
  A loss of this size lies inside the count's slack, and neither figure
  judges it. It is listed in the README's open items.

A third probe, with a copy of the bench, ran the case that Interface
specification, section 6.3 now states: a START 20, 40 or 60 cycles into
the quiet time (STATUS reads BUSY 1), hresetn low 2 to 4 hclk cycles later
(the first access after it reads BUSY 1), rst_n low 5 to 40 clk cycles
after that. In each, STATUS read 0 40 clk cycles after rst_n's release and
hdr_tready stayed low for 600 cycles after the quiet time. No run of the
bench checks this case.

4 Run RC10
==========

Run RC10 is one ``make -j 3 SIGNOFF_CORES=12 signoff`` on commit 863c0df
from a clean clone with an empty build folder (layout 8 minutes, sign-off
and own checks 87 minutes), then ``make handoff`` and ``make hold-cells``
on the same build. Every final DEF and GDS, and the top's synthesized
netlist and the lane's fast timing view, equal run RC9's byte for byte
(md5 of both builds compared). Every level of both revisions gives SIGNOFF
PASS. Its sign-off figures are given in the following table, setup at SS
and hold at FF in ps.

=============  ==============  =======  =======  ==========  =============================
Level          Verdict         Setup    Hold     Power       Coverage, mutants
=============  ==============  =======  =======  ==========  =============================
scan_lane      PASS, 28        +35.5    +12.6    19.4 mW     27 of 30, 18 of 20
bitmap_merge   PASS, 28        +34.4    +13.5    55.7 mW     27 of 30, 16 of 20
zone_scan      PASS, 29        +23.8    +6.3     156.1 mW    lines 1,299 of 1,299,
                                                             branches 455 of 455;
                                                             28 of 30, 15 of 20
zone_scan_eco  PASS, 30        +22.9    +4.7     156.1 mW    as zone_scan
=============  ==============  =======  =======  ==========  =============================

The bench figures of every level are the workload's 31,958 overall and
32,001 in the window, width8's 21,240, 15,925 and 7,969, and the latency
run's 3 and 3 cycles. Against RC9, the branches missed there are reached
(commit 3e0fbc8), power rises by up to 0.4 mW with the longer workload's
activity, and two mutants that RC9's bench caught survive: lane mutant
100 (rtl/value_unpacker.sv:182, page_active inverted in the condition
that keeps the last buffer started) and top mutant 107
(rtl/value_unpacker.sv:131, lane 3 starts a page only once its buffer has
ended). Both lower the rate by less than the window count's slack. Their
probes, outside the repository, Verilator, workload seeds 1 to 4:

==========  =====================  ================
Mutant      Window                 Overall
==========  =====================  ================
None        32,001, 31,984,        31,958, 31,955,
            32,005, 31,992         31,956, 31,962
Lane 100    32,000, 31,976,        31,952, 31,941,
            32,005, 31,985         31,950, 31,953
Top 107     31,977, 31,977,        31,938, 31,931,
            31,986, 31,985         31,937, 31,938
==========  =====================  ================

Both pass the width8 run too (lane 100: 21,240, 15,925, 7,969; top 107:
21,220, 15,869, 7,969). No check judges them; they are listed in the
README's open items.

The own checks gave RC9's results: flat timing base +23.6 / +6.8 ps and
late change +22.8 / +4.8 ps; late change budgets on the ECO pass (page
inputs +25.5 ps, bitmap outputs +56.1 ps, bmp_tready +22.8 ps), and on
the base fail as ``signoff/pending`` lists (bmp_tready -81.5 ps); ECO 154
cells (0.43%), 57 removed; spares lane 360 (20.2 um), merge 270 (19.0
um), top 610 in 61 groups (24.9 um); hold cells lane 1,995, merge 1,935,
top 2,287, ECO 2,244; scan shift (24 chains), four-state, SLVT 0%, ECO
equivalence to the RTL and the base, floorplan checks (30, 61, 51 and 52
items) pass; clock-gate share top 22.04%, block 32.04%; hand-off
18 of 18 sessions pass. ``runs/signoff.csv`` holds RC10's figures, as the
run wrote them.
