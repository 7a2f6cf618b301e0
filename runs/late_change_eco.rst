=================================
Late change ECO on the routed top
=================================

1 Design
========

The late change moves the 92 bmp\_ pins of zone_scan from the east edge to the east fifth
of the south edge, raises the page data input delay from 450 to 550 ps (page_tvalid,
page_tdata, page_tid, page_tlast) and the bitmap output delay from 400 to 500 ps. The clock
trees stay frozen, and at most 3% of the top's cells may be added, resized or moved. The
ECO is eco/zone_scan_eco.tcl, which make eco runs on a copy of the routed base top. It
writes its steps (eco_1_pins to eco_5_fill and final) to build/zone_scan_eco. The partitions
are not touched, because the bitmap ports and their output stage are in the top's own logic.

The run recorded here used build/part_final, a copy of the last routed build of every
level. The copy's stamps hashed the layout hook under another clone's path, and once they
were rewritten for this clone they were newer than their databases, so make rebuilt the
three levels from placement on. The rebuilt final DEFs of all three levels equal the copied
ones byte for byte. The ECO was then run on that base with the script of commit 054751d.

2 Steps
=======

The script of commit 054751d took the following steps, and saved a database after each. Sections 7 and 8 give what changed since: the trunk step of item 3 was taken out, the extracted round's hold margin went from 2 ps to 0, and branch hold buffers now come off in the second round.

1. The base's routed nets are extracted, except the bitmap nets. The bmp\_ pins are placed
   on M5 at y = 0, 0.144 um apart and centred on 0.9 of the die width (x = 648 um), in
   their east edge order round the south-east corner. Their old wires are removed.
2. The timer reads the repair mode (zone_scan_eco.flow.sdc, the late budgets 10 ps
   tighter than sign-off's, as the base flow holds its own). Every clock net and every
   cell on one is set dont_touch and locked in place.
3. Hold buffers on the failing port paths are taken out, the slowest first, while the
   fast corner's hold slack through each stays above 5 ps. A port that still misses by
   more than 30 ps (page_tvalid) then loses the buffers of its trunk, and hold repair pads
   the registers nearest it instead.
4. repair_design buffers the moved nets, setup repair runs without logic rebuilding or
   register copies, and hold repair runs only where an end misses. Unchanged cells are
   locked around detailed_placement. Nets whose pins changed, moved or were resized lose
   their wires, and an incremental global route and a detailed route take them up.
5. On the extracted wires, the cells of each still failing port path take the size and
   threshold flavour that gives the port the most setup slack without lowering its hold
   slack, hold repair pads ends below 2 ps, and the touched nets are routed again.
6. Fillers, extraction, DEF, database, netlist and SPEF follow, and make eco-gds streams
   the GDS through the base's GDS rule.

The script finds every object by query and names no instance or coordinate of this base.

3 Repairs and cell counts
=========================

The first round took 612 hold buffers off the port paths and 20 off page_tvalid's trunk.
Its repairs inserted 93 buffers on the moved nets, resized 393 cells (94 up, 94 down, 205
to another threshold flavour) and added 62 hold buffers. The second round resized 60 cells
of the port paths and added 180 hold buffers. 1,686 nets were routed again in the first
round and 578 in the second, with no antenna violation. One incremental global route left
one gcell edge a track over its adjusted capacity, with free tracks (GRT-9010), and both
detailed routes ended with no violation. The final wiring check found no fault.

make eco-cell-count compares the final DEF with the base's final DEF:

::

   zone_scan    added       421 (hold42779, hold42780, hold42785, ...)
   zone_scan    removed     616 (hold17114, hold17144, hold18965, ...)
   zone_scan    resized     602 (_06434_, _06444_, _06448_, ...)
   zone_scan    moved        75 (_06468_, _06475_, _06481_, ...)
   PASS zone_scan 1098 cells added, resized or moved, 2.39% of the base's 45952 cells (limit 3%, 1378 cells); 616 removed

The limit names added, resized and moved cells, and the ECO uses 2.39% of it. The 616
removed hold buffers are counted apart. With them the ECO changed 1,714 cells, 3.73% of the
base's. make eco-cell-count-test fails, as it must, on the base with every twentieth cell
moved by one site (2,297 cells, 5.00%) and on a DEF cut short.

4 Timing
========

The following table gives the worst slack of each port group before and after the ECO.
Setup is read at SS by make late-change-timing on the base (its late pin sites, the moved
nets estimated) and by make late-change-timing-eco on the ECO's final database, both with
sign-off's budgets and the router's extraction. Hold is read at FF in the ECO's own session
(repair mode, whose hold budgets equal sign-off's), before the first repair and at the end.

=============  ==============  =============  =============  =============
Port group     Setup before    Setup after    Hold before    Hold after
=============  ==============  =============  =============  =============
page\_ inputs  -80.0           -0.6           12.8           0.9
bmp\_ outputs  +67.3           +37.6          77.3           64.9
bmp_tready     -29.8           +22.9          38.4           28.5
=============  ==============  =============  =============  =============

All figures are in ps. The other page\_ inputs keep +10.1 ps or more of setup after the
ECO, page_tid and page_tlast +15.3 ps or more. The check on the ECO reported:

::

   late_change: late     page_ in   -0.6 ps, bmp_ out   37.6 ps, bmp_tready   22.9 ps, overall   -0.6 ps
   late_change: FAIL negative page_ input setup slack -0.6 ps after the late change

page_tvalid fans out to the 256 page data registers through a buffer tree. In the base its
hold padding sat on the trunk, ahead of the fanout, where the nearest register binds hold
and the farthest binds setup, so taking single buffers off could not bring it within the
window. Moving the padding from the trunk to the near registers took it from -79 ps to
-0.6 ps. The bitmap outputs lost their hold buffers and kept the long wire to the south
edge behind drivers that the second round resized. bmp_tready lost hold buffers of its
count paths.

5 Sign-off
==========

signoff/zone_scan_eco.toml includes the locked limits of the top, starts [frozen] at the
base's final DEF and keeps ports, clock_tree, logic, outline, pins and pin_order, with the
bmp\_ pins excepted. Its own [[timing.port]] entries give the late budgets in func mode.
signoff validate accepts it. A partial run on the final ECO database, with
-D build_dir=build/part_final and --out so_eco_partial, reported:

::

   PASS  frozen       7 of 7 items passed
   FAIL  slack        51 of 54 items passed
     fail setup/func/SS: -0.001059 ns, page_tvalid to u_spine/port_data[212]$_DFFE_PP_/D; 1 of 12420 endpoints miss
     fail hold/capture/FF: -0.010066 ns, u_bridge/row_groups_sent_count[2]$_DFFE_PP_/QN to u_bridge/status_row_groups_sent[2]$_SDFFE_PP0P_/D; 3 of 12419 endpoints miss
     fail hold/shift/FF: (the same three paths)
   PASS  electrical   19 of 19 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  corners      14 of 14 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  26 of 26 items passed
   PASS  clocks       24 of 24 items passed
   PASS  sdc          30 of 30 items passed
   SIGNOFF FAIL zone_scan_eco (not signed off): 8 passed; failed: slack

The run's effective func constraints at SS (timing/func/SS/effective.sdc) give -max 0.55 ns
to the 261 page data inputs and -max 0.5 ns to the 91 bitmap outputs, while page_tready
keeps 0.45 ns and bmp_tready 0.4 ns. The late budgets are therefore the ones timed, although
the locked page\_ and bmp\_ entries come first among the port entries. The hold misses are
the base's three status copies in u_bridge (base: -9.9 ps), on clk to hclk paths that the
ECO does not touch. The run started before the zone_scan_eco:slack row was added to
signoff/pending, so its verdict is FAIL rather than OPEN. An earlier partial run, on the ECO
before its trunk step (--out so_eco_partial_first), gave -42.9 ps on page_tvalid with 224
endpoints missing, and the same results otherwise.

6 Equivalence and checks
========================

make equiv-eco-rtl proved the ECO's netlist equal to the unchanged RTL (mode replace,
scan_en held at 0, from both resets). make equiv-eco-base proved it equal to the base's
routed netlist register by register, with no input held, and equiv-eco-base-test found a
changed gate (exit 1). make check-floorplan-eco passes 51 items, with the base's top chain
length pending, and check-floorplan-eco-test fails on the base top's east edge pins.

7 On the closed base
====================

The base was then closed again (record "Closure of every level"), and the ECO was run on
its routed tops C9, C10 and C11 in build/close4. On C9 the script above changed 2,130 cells
(4.83% of 44,129, limit 3%): taking the trunk padding off page_tvalid's fanout made hold
repair pad the 256 page data registers instead (1,510 cells added), and the page inputs
still read -52.9 ps. Without the trunk step the second round's hold repair reached its
buffer cap (RSZ-0060) three times, on a page_tid end 1.3 ps short whose setup could not
give way. The script now leaves the trunk padding in place, and its hold repair may take
setup from a late port path (-allow_setup_violations), since hold keeps the base's budgets
and must be met. On C11 the hold repair on the extracted wires, at a margin of 2 ps, drew
895 buffers for 18 page data ends 1.5 ps short and took the ECO to 3.33% of the cells (E8),
so that repair now keeps no margin. The runs are E2 to E9 in runs/runs.csv. The figures on
C10 (E7) and C11 (E9, script of commit aa29032) are given in the following table.

=============================  ==========================  ==========================
Figure                         C10 (E7)                    C11 (E9)
=============================  ==========================  ==========================
Cells added, resized, moved    858 (1.85%), 588 removed    1,330 (2.97%), 668 removed
page\_ inputs, setup at SS     -73.0 ps                    -6.2 ps
bmp\_ outputs, setup at SS     +7.9 ps                     +40.9 ps
bmp_tready, setup at SS        +22.5 ps                    +11.8 ps
Equivalence (RTL, base)        pass, pass                  pass, pass
Floorplan and scan check       52 items pass               52 items pass
=============================  ==========================  ==========================

The setup figures come from make late-change-timing-eco. A partial sign-off run on E7
(frozen, slack and electrical) passed frozen and electrical, and slack failed only in func
mode at SS: -67.6 ps from page_tvalid to u_spine/port_data[60], with 260 endpoints short,
all on the page inputs. Hold passed in every mode. The same run on E9 (--out
zone_scan_eco_partial) gave the following lines.

::

   PASS  frozen       7 of 7 items passed, 230 s
   PASS  electrical   19 of 19 items passed, 645 s
   FAIL  slack        53 of 54 items passed, 646 s
     fail setup/func/SS: -0.002156 ns (at least 0), page_tvalid to u_spine/port_data[118]$_DFFE_PP_/D; 11 of 12420 endpoints miss, by 0.01396 ns in all

Hold reads +5.6 ps at FF in every mode, and setup at FF +180.3 ps. The run's effective func
constraints at SS give 0.55 ns to the 261 page data inputs.

Up to E9 the page inputs missed 550 ps on this base. Their hold at FF asks about 82 ps of
delay, most of it the 5% derates on both whole clock latencies of a budget counted from a
reference register, and the padding that gives it costs about three times as much at SS
("Closure of every level", section 5). The ECO takes off the padding that hold leaves room
for and no more; section 8 gives the step that closed the last 2.2 ps.

8 Branch hold buffers (E10)
===========================

Sign-off's func SS report on E9 put all 11 failing ends behind one hold buffer, hold33538
(BUFx12f, 25.3 ps at SS). It sat on one branch of page_tvalid's fanout: its input net fed
four loads and its output net one. The script's first round takes off only buffers of a
plain chain (one load on either net), so this buffer stayed in place. A query of the same
database in sign-off's own FF view gave 25.3 ps of hold through the buffer and 10.2 ps
through the page_tvalid trunk ahead of it. The flow's extracted view gave 17.7 ps and 2.6 ps.

The second round now takes such a branch buffer off, the slowest first, where the fast
corner's hold through it, less its own delay, stays at or above the extracted round's
hold margin. Only buffers that repair really removed are counted: repair refuses some
(RSZ-0097), and the first round's figure of 670 had counted two such refusals. With the
routed margin of 5 ps (E10a) no buffer came off and the result was E9's. With the extracted
round's margin of 0 ps (E10, script of commit 0fd5479) 11 came off. The figures of E10,
from its log, make eco-cell-count and make late-change-timing-eco, are the following.

=============================  ==============================  ==============================
Figure                         C11 (E9)                        C11 (E10)
=============================  ==============================  ==============================
Cells added, resized, moved    1,330 (2.97%), 668 removed      1,295 (2.89%), 678 removed
ECO's own page\_ setup, hold   -5.2 ps, +0.1 ps                -2.3 ps, +0.4 ps
page\_ inputs, setup at SS     -6.2 ps (router's extraction)   +1.6 ps (flow's extraction)
bmp\_ outputs, setup at SS     +40.9 ps                        +41.1 ps
bmp_tready, setup at SS        +11.8 ps                        +3.9 ps
=============================  ==============================  ==============================

make late-change-timing-eco used the router's own extraction up to E9. It now writes a DEF
and extracts it as the flow's routed stages and sign-off do, because the router's own
engine reads about 7% more capacitance (record "Extraction correlation with sign-off"). On
E10 the router's extraction gave -5.2 ps on the page inputs, and the flow's gives +1.6 ps.
On the base, the check now drops the moved nets and their coupling capacitors from that
SPEF by script, and estimates the moved nets from placement.

A partial sign-off run on E10 (--only frozen,slack, --out zone_scan_eco_e10, in build
close4) gave the following lines.

::

   PASS  frozen       7 of 7 items passed, 190 s
   FAIL  slack        54 of 55 items passed, 488 s
     fail pending/*: nothing fails under the pending row zone_scan_eco:slack: remove the row
   figures: period_ns=1 setup_slack_ns=0.000729 hold_slack_ns=0.00585

Every timing item passed. The worst setup is +0.7 ps, from page_tvalid to
u_spine/port_data[249] in func mode at SS, and the worst hold is +5.9 ps. The only failure
was the pending row, which was then removed. The release run rebuilds the ECO from a
clean checkout (record "Release 1.0").

9 After the release run
=======================

* The ECO's whole sign-off run was made in the release run (record "Release 1.0"):
  SIGNOFF OPEN, 29 checks pass, frozen, DRC, LVS, IR drop and slack among them, and only
  the goals check stays open on the peak rate, as on the base. Its scan shift, four-state,
  cell count, floorplan and equivalence checks pass on the same build.
* Flat timing across the levels on the ECO (make flat-timing-eco, on the release build):
  setup +4.0 ps and hold +5.8 ps, PASS.
* The flow's own extracted view read the page inputs about 3 ps worse than sign-off on E10
  (-2.3 against +0.7 ps); the ECO stops at the margin of its own view.
