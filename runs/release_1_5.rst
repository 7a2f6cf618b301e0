=============
Release 1.5
=============

1 Change
========

Release 1.5 mends seven faults of release 1.4's RTL, found by simulating the
block at its ports against the Interface specification and by reading its
crossings against the Specification, section 5. They are rows F1 to F7 of
the design review: the header port's closing copy and the held header, a
fabric reset after CLOSE, a START in the quiet time and a fabric reset, a
START and a core reset together, a stale beat before its fetch is
presented, the status copies across the clocks, and an asynchronous
hresetn on a configuration write. Each is mended at its cause in commit
07f0158, and commit 2832644 removes two assertions of that commit that
fired from a random start.

The mends do not fit the spares. The top gains 208 flops (40 on clk in the
fetch skid entries and the west dispatch stage, 168 on hclk in the status
samples and the taken synchronizer), against 59 spare flops, all on clk.
Release 1.5 is therefore a new run of the levels that change. The RTL now
holds release 1.4's overlong page rule too (commit d7dc614), so the lane
is built from its RTL again and release 1.4's metal-only change, its
patches and its sign-off configuration stay in the tree outside the build
(they run at tag v1.4). The merge is built from unchanged sources, and
its synthesized netlist, routed netlist and DEF are byte for byte those of
release 1.4 (the merge of tag v1.4 was built again in another folder and
compared). The top's ports keep release 1.4's places (commit e6e0ec3).

2 Bench
=======

Each fault of rows F1 to F5 has a check at the ports that fails on release
1.4 and passes on release 1.5, inside one of the twelve runs that sign-off
takes, and also as a run of its own in scripts/run_bench.sh. The checks
and their failures on release 1.4 (Verilator) are given in the following
table.

=====================================  ============  ===================================================
Check (+test)                          Sign-off run  Failure on release 1.4
=====================================  ============  ===================================================
held_header_completes (F1, input a)    skips         hdr_tready high after the input closed at cycle
                                                     744, before the next START
held_header_lower (F1, input b)        skips         hdr_tready low for 400 cycles with the header
                                                     completing row group 41 offered
close_fabric_reset (F2)                fabric_reset  hdr_tready high after the input closed at cycle
                                                     577, before the next START
quiet_start_fabric_reset (F3)          both_resets   first access after hresetn reads STATUS 00000000,
                                                     expected BUSY 1
start_core_reset (F4)                  core_reset    START aborted or held against the rule for rst_n
                                                     falling 7 of 29 judged offsets from t0
stale_before_fetch (F5)                pages         bitmap mismatch, row group 1 beat 0
stale_at_presentation (F5)             pages         bitmap mismatch, row group 0 beat 0 (tag 0)
=====================================  ============  ===================================================

The both_resets run's start handshake phases follow the Interface
specification, section 6.3 as it now reads: with hresetn overlapping the
core reset, every START of that loop is either aborted or lost, BUSY reads
0 and no query runs (row F8). The width8 run now also holds widths 12, 16
and 32 to 99% of the data port's bound (Specification, section 7.2).

3 Builds before the release run
===============================

Three builds led to the release run, each a full build of every level.
Their sign-off or flow figures (SS setup and FF hold, in ps) are given in
the following table.

======  =======  ===================================  ===============  ===============  ===============  ===============
Build   Commit   Change                               Lane             Merge            Top              Late change
======  =======  ===================================  ===============  ===============  ===============  ===============
D1      07f0158  first build of the new RTL            +35.5 / +12.6    +34.4 / +13.5    +20.3 / -1.0     +18.1 / +2.8
H1      5d7be66  hold swap after the routed repair     as D1            as D1            +18.7 / +2.0     not signed off
H2      e6e0ec3  top ports at release 1.4's places     as D1            as D1            +23.8 / +6.3     ECO built, not
                                                                                                          signed off
======  =======  ===================================  ===============  ===============  ===============  ===============

D1 was one ``make signoff`` in the working build folder. Every level
failed. The lane and the merge failed gatesim, a check that sign-off runs
from this release's command on: the bench on the synthesized and final
netlists from three random starts and from all ones. From the second
random start, two assertions that commit 07f0158 had added to the
scheduler's RTL (the replayed header with the port idle, the dispatch with
its fetch) fired on the first clk edge, before the reset pipeline had
cleared the scheduler. Commit 2832644 removed them; the bench checks both
rules at the ports. The top missed hold by 1.0 ps at FF on one end:

    fail hold/func/FF: -0.001045 ns (at least 0), bmp_tready to u_output/count[3]$_DFF_P_/D

The flow's routed repair had added no buffer there, because the end had
11.7 ps of setup in the flow's view and a buffer costs 10 ps or more at FF
and twice that at SS. H1 (commit 5d7be66) swaps one cell of such a path for
the size that meets hold by 1 ps and keeps the most setup; it took
hold9130 from HB1xp67 to BUFx4. Both tops' scan chains reached 1,395 flops
against the plan's 1,382 (the new RTL adds 208 flops to the top), and the
plan is now 1,395 (commit a875ade). D1 also moved 594 of the top's 690
ports, which the pin placer places from the netlist; H2 holds every port
at release 1.4's place (commit e6e0ec3), which gave the top 5 ps more
setup and 4 ps more hold. The lane and the merge of H1 equal those of D1
byte for byte.

A first release run, RC8 on commit 9f691e4, was stopped after 48 minutes
inside the lane's sign-off. The runs added to the bench had made one
routine of 98,000 lines of C++ out of the bench, and each of its builds
took 15 to 22 minutes, which sign-off repeats for the bench, coverage,
mutants, gates and power at every level. Commit bb4e799 starts each run
from an initial block of its own, with no check changed, and a build then
took 2.4 minutes.

4 Release run RC9
=================

Run RC9 is one ``make -j 3 SIGNOFF_CORES=12 signoff`` on commit bb4e799
from a clean clone with an empty build folder. It took 74 minutes and
every level of both revisions gives SIGNOFF PASS. Its sign-off figures are
given in the following table, setup at SS and hold at FF in ps.

=============  ==============  =======  =======  ========  ============  ==============================
Level          Verdict         Setup    Hold     Cells     Cell area     Coverage, mutants
=============  ==============  =======  =======  ========  ============  ==============================
scan_lane      PASS, 28        +35.5    +12.6    23,273    3,726.7 um2   27 of 30, 19 of 20
bitmap_merge   PASS, 28        +34.4    +13.5    17,784    2,699.2 um2   27 of 30, 16 of 20
zone_scan      PASS, 29        +23.8    +6.3     35,503    4,780.7 um2   lines 100%, branches 99.1%;
                                                                         28 of 30, 16 of 20
zone_scan_eco  PASS, 30        +22.9    +4.7     35,564    4,786.8 um2   as zone_scan
=============  ==============  =======  =======  ========  ============  ==============================

The merge's figures are release 1.4's, as its layout is. The own checks in the run passed except three. ``make late-change-timing``
failed on the base as listed in ``signoff/pending`` (bmp_tready -81.5 ps at
its late site, bitmap outputs +73.6 ps, page inputs +21.1 ps). ``make
check-floorplan-final`` and ``make check-floorplan-eco`` stopped before
judging the top, with ``tclsh could not read flow/zone_scan.tcl: can't
read "flow_dir"``: the top's settings now source the port places from
``flow_dir``, which the check's own Tcl session did not define. Commit
1c8d7d5 sets it there, changes no input of a layout stage, and both checks
then passed on RC9's build (51 and 52 items). ``make handoff`` stopped on
the same variable in the reference-pin session; commit f26984c sets it,
and the hand-off was made again on RC9's build. The other checks on RC9's
build are given in the following table.

==============================  ===========================================================
Check                           Result (RC9)
==============================  ===========================================================
Flat timing, base               setup +23.6 ps, hold +6.8 ps
Flat timing, late change        setup +22.8 ps, hold +4.8 ps
Late change budgets, ECO        page inputs +25.5 ps, bitmap outputs +56.1 ps,
                                bmp_tready +22.8 ps
ECO cells                       154 added, resized or moved (0.43%), 57 removed
Spares                          lane 360 (1.57%, 20.2 um), merge 270 (1.54%, 19.0 um),
                                top 610 in 61 groups (1.75%, 24.9 um)
Hold cells                      lane 1,995, merge 1,935, top 2,287, ECO top 2,244
Scan shift, four-state, SLVT    pass (24 chains; 0% SLVT)
Equivalence of the ECO          equal to the RTL and to the base netlist
Clock-gate share                top 22.04%, lane 32.90%, merge 43.22%, block 32.04%
Hand-off                        18 of 18 sessions pass (both revisions, 3 modes, 3 corners), commit f26984c
==============================  ===========================================================

``runs/signoff.csv`` holds RC9's figures. The run's own record of them was
lost when that file was checked out in the run's clone, so its rows were
written again from the four report.json files of RC9, with the same
figures and rounding; the merge's rows equal release 1.4's.

5 Open and not checked
======================

* Branch coverage in RC9 is 99.1% (451 of 455) against release 1.4's 100%.
  No run of bb4e799's bench reaches the status copies' branches where a
  HEADER_ERROR, PAGE_ERROR or HEADERS_REJECTED sample changes while BUSY is
  0, or a held header whose column the next query does not enable. Commit
  3e0fbc8, after the release, adds both cases (a core reset alone across
  reads of every status register in the core_reset run, and a held header
  of a disabled column in the skips run). Sign-off's design and coverage
  checks on that commit read 1,299 of 1,299 lines and 455 of 455 branches;
  its other checks and the other levels have not been run on it.
* The steady-window figure of Specification, section 7.2 is still counted
  at page_. A count of the rows decoded in the lanes needs the bench to
  reach into the design, which sign-off's design check refuses, and no
  exact count at the ports was found. A probe outside the repository read
  the following over eight seeds of the workload run.

====  ====================  ======================  ====================
Seed  At page_ (judged)     Decoded in the lanes    Idle lane-cycles
====  ====================  ======================  ====================
1     32,000                31,995.6                0, 0, 9, 0
2     31,988                31,993.7                7, 0, 6, 0
3     32,013                31,999.0                0, 0, 2, 0
4     32,036                31,998.5                1, 1, 0, 1
5     31,967                31,997.1                0, 2, 3, 1
6     32,033                32,000.0                0, 0, 0, 0
7     32,051                31,994.1                2, 3, 6, 1
8     31,960                31,999.5                0, 0, 0, 1
====  ====================  ======================  ====================

* The bench draws several random values inside one expression, whose
  order the language leaves open, so Verilator and the simulator build
  different plans from one seed. In the simulator the workload run reads
  31,980 in its steady window and fails; sign-off runs Verilator (32,000).
* Both resets (design review, row F8): a START whose request hresetn
  clears while the core is in reset, or within two clk edges of rst_n's
  fall, is lost, as Interface specification, section 6.3 states.
* Items 6 and 7 of the mends rest on the sign-off crossings check's
  reasons, taken as given, and on reading the RTL; no simulation shows
  metastability or skew.
* The slot_protocol model was not run again.
