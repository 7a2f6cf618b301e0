=========================================
Top: hold repair by cause
=========================================

1 Design
========

Hold repair at the top pads every path whose capture clock can come later
than its launch by more than the data path takes. Most of the top's paths
share no clock path with their capture: the ports count from a reference
register, and clk and hclk enter at two ports. The 5% derates then act on
the whole latency of both ends, about 530 ps a side at FF and about 1 ns
at SS, with no reconvergence credit. This record sorts the top's hold
cells by the paths that they serve and records the changes tried against
each class.

2 Method
========

Each hold cell (instance name ``hold*``) is given the class of the worst
FF hold path through its input, and each end that such a path reaches is
counted once. The classes are taken from the path's start and end points
and their clocks. The script is ``scripts/hold_classes.tcl``, run in the
place-and-route shell with the top's stage environment (LEVEL, RESULTS_DIR,
BUILD_DIR, SDC_FILE) and STAGE and HOLD_REPORTS set. It reads the stage's
database, the flow constraints with the built tree, and the extracted SPEF
where the stage has one (global-route estimates otherwise), and writes
``STAGE_buffers.csv`` and ``STAGE_classes.txt``. The base is the routed
build in ``build/part_final`` at commit 5078436, copied into a clone;
the partitions were not rerun.

3 Base
======

The hold cells of every level in the base build are given in the following
table, counted by name in each stage's DEF.

==============  ===========  ==========  ==========  ==========
Level           Clock tree   Global      Routed      Cells
                                route                  (routed)
==============  ===========  ==========  ==========  ==========
zone_scan       10,035       10,997      11,984      45,952
scan_lane       1,937        2,358       2,358       23,203
bitmap_merge    741          788         788         19,108
==============  ===========  ==========  ==========  ==========

The four lanes hold 9,432 hold cells between them and the merge 788, so
the top carries more than the five partitions together.

The top's classes at global route and on the routed database are given in
the following table (ends / hold cells).

=======================================  ==============  ==============
Class                                    Global route    Routed
=======================================  ==============  ==============
hclk to clk, u_bridge shadow registers   1,078 / 9,047   1,078 / 9,047
clk to hclk, u_bridge status copies      82 / 703        82 / 909
Fabric inputs (ahb_*, hresetn)           33 / 163        33 / 163
Page and header inputs                   109 / 267       113 / 275
Other inputs (ready, scan and test)      19 / 92         22 / 105
Outputs                                  160 / 348       161 / 448
Scan hops into SI pins, clk              240 / 304       296 / 623
Partition interface, clk                 22 / 52         189 / 228
Other clk paths inside the top           12 / 21         175 / 186
Total                                    1,755 / 10,997  2,149 / 11,984
=======================================  ==============  ==============

The shadow registers alone take three quarters of the routed top's hold cells, eight or nine
a register (``u_bridge/shadow_range_low`` 4,315, ``shadow_range_high``
4,311, the rest on the enables, combine table and row groups). Note that
the fabric inputs reach few ends: the range registers load from an hclk
register of the write port, so the paths that fail there belong to the
crossing.

4 Causes
========

4.1 Crossings between clk and hclk
----------------------------------

The test modes time clk and hclk in phase, so capture mode checks hold
from every ``u_registers`` range register into its ``u_bridge`` shadow.
The two trees share nothing. hclk is padded by 24 copies of a trunk stage
to meet the core clock, so both sides carry about 530 ps at FF. On the
clock tree database, with the cells of 512 ``shadow_range_low`` ends
taken out, the worst of them read -36.1 ps at FF and -72.4 ps at SS, and
repair brought them to +65.9 to +82.6 ps at FF. The repair is therefore
sized by SS, where the hclk launch arrives at 906.0 ps (early) and the clk
capture at 1,066.0 ps (late). About 98 ps of that is the derates on two
latencies of about 1 ns, and about 60 ps is the clk branch (four pads,
the clock gate and its tree) running later than the hclk copies at SS,
since the branches are balanced midway between the corners.

The flow adds 20 ps of hold uncertainty between the clocks in both
directions. On the routed top the flow's own extraction puts the hclk tree
40.0 ps earlier than sign-off's (607.4 against 647.4 ps at
``u_bridge/status_row_groups_sent[2]`` at FF, reproduced by reading
sign-off's SPEF into the flow's timing), and the clk tree 4.5 ps earlier.
The flow is thus about 36 ps optimistic from clk to hclk, which is why the
three status copies failed sign-off by up to 9.9 ps, and about 36 ps
pessimistic from hclk to clk. The 24 copies stand on one line at x 30 um
without the trunk's spacing rule, and their nets couple up to 11 fF to
each other.

4.2 Page and header inputs
--------------------------

The eight cells of about 300 ps at SS between ``page_tdata[147]`` and
``u_spine/port_data[147]`` follow from the port's reference. The budget
counts from ``u_header_fifo/head_register[107]`` on own tap 0 (x 45 um),
at 484.0 ps early at FF, while the port register hangs on own tap 1 at
556.6 ps late. The input delay launched from a reference pin gets no
reconvergence credit (0.0 ps in the report), so the derates on about
520 ps count in full (about 52 ps), and tap 0 runs about 20 ps ahead of
tap 1.

4.3 The rest
------------

Scan hops, outputs and the partition interface are paths within clk whose
ends lie on different own taps or in a partition. Their cells are few and
one or two a path.

5 Changes
=========

The changes tried on the top, each from the stage that it touches to
global route, are given in the following table. The figures are those of
``5_1_grt``, setup at SS and hold at FF, from the stage log and the class
script.

=====  ==============================================  ===========  =========  ========  ========  ========
Run    Change                                          Hold cells   Setup WNS  Hold WNS  Cells     Overflow
=====  ==============================================  ===========  =========  ========  ========  ========
base   as built                                        10,997       -56.8 ps   +2.7 ps   44,588    0
B      HB delay cells freed for the top's repair       6,920        -15.5 ps   +5.6 ps   39,415    0
A      B, with the inter-clock hold uncertainty        7,181        -62.6 ps   +5.1 ps   39,557    0
       +40 ps clk to hclk and +0 ps hclk to clk
=====  ==============================================  ===========  =========  ========  ========  ========

Run B keeps the platform's bar on the weak xp cells and frees only
HB1xp67 to HB4xp67, in the top's stage settings. Cell area at global
route fell from 5,536.0 to 5,123.1 um2, and no slew, capacitance or
fanout limit was broken. It was run twice, from the clock tree and, after
run A was taken back, from synthesis, with the same figures. It is kept.

Run A left the shadow registers' padding where it was (3,987 cells), since
SS sets it, and lost 47 ps of setup at global route. It is not kept. Its
change from clk to hclk answers a sign-off miss that only a routed run can
show, and stays open.

The classes of run B at global route against the base are given in the
following table (ends / hold cells).

=======================================  ==============  ==============
Class                                    Base            Run B
=======================================  ==============  ==============
hclk to clk, u_bridge shadow registers   1,078 / 9,047   1,078 / 3,826
clk to hclk, u_bridge status copies      82 / 703        84 / 422
Fabric inputs (ahb_*, hresetn)           33 / 163        58 / 134
Page and header inputs                   109 / 267       208 / 286
Other inputs (ready, scan and test)      19 / 92         27 / 70
Outputs                                  160 / 348       161 / 410
Scan hops into SI pins, clk              240 / 304       307 / 687
Partition interface, clk                 22 / 52         209 / 313
Other paths inside the top               12 / 21         618 / 772
Total                                    1,755 / 10,997  2,750 / 6,920
=======================================  ==============  ==============

Run B's cells are 3,210 HB4xp67, 922 HB2xp67, 667 HB3xp67 and 2,088
HB1xp67, with 33 buffers. More ends carry a cell, since a delay cell is
also chosen where a buffer of 11 ps would have overshot. The partitions
were not rerun, so their counts in section 3 stand for both.

6 Open
======

Run B was taken to global route only. Its routed repair, its stream and
sign-off's timing of the three modes were not run, so its hold at
sign-off, the HB cells' DRC and LVS and the capture and shift modes are
unchecked. The following causes were found and not yet cut:

- The hclk copies and the clk branch of the shadow gate drift apart over
  the corners (about 60 ps at SS). Balancing hclk for SS, or placing hclk
  a few tens of ps after clk on purpose, would take most of the shadow
  class, at the cost of the 84 status copies.
- The flow's extraction of the coupled hclk copies reads 40 ps short of
  sign-off's. The trunk's spacing rule on the copies, or copies spread
  apart, should close the gap, after which the 20 ps between the clocks
  can follow the measured direction.
- Port budgets launched from a reference register get no reconvergence
  credit. A reference register and port registers on one tap, or on a
  shorter branch, would shrink the page and header class.
- Trunk layer and repeater spacing, the clock wire RC that the balance
  assumes, and port registers placed at their pins were not tried.
