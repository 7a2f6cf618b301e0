=========================================
Top clock trunk and balance of branches
=========================================

1 Design
========

The core clock enters the top at the middle of the west edge (0, 60 um).
A buffered trunk drops into the south channel (y 0 to 12 um) and runs east.
Each partition takes its clock from a tap buffer under its south-middle
clock pin. The top's own registers, its clock gates and hclk get trees of
the tree builder, which is given the tap nets with ``-clk_nets``, so the
trunk stays as built and the partitions' clock pins count with the
insertion delay of their timing views. The trunk nets carry a non-default
rule of double spacing at minimum width. The script is ``flow/clock_trunk.tcl``,
its settings ``flow/zone_scan.finish.tcl``.

2 Runs
======

Each run below was the clock tree stage (``4_1_cts``) of the top, with hold
repaired at the fast corner afterwards. T1 was made on the placement of the
top with the partitions' placement views, T2 to T5 on the placement with
the routed views of the same evening. T1 and T5 ran the stage script on a
copy of the placed database outside the build folder; T2 to T4 ran in it. The runs are given in the following
table.

=====  ================================================  ===============================  ==================
Run    Trunk and balance                                 Branch arrivals                  Hold repair
=====  ================================================  ===============================  ==================
T1     line, BUFx12f every 70 um, six own taps           own trees 35 to 200 ps apart;    not judged
                                                         partition pins 830 to 1,000 ps
                                                         (placement views)
T2     line, BUFx16f every 100 um, pads to the latest    own taps within 25 ps at SS      4,794 ends,
       own tap at SS                                                                      5,786 buffers
T3     line, 50 um, arrivals midway between corners      own taps within 24 ps; port      4,936 ends,
                                                         registers 57 to 82 ps after the  5,794 buffers
                                                         mean at FF
T4     binary tree along the channel, 8 leaves 90 um     all branches within 16 ps,       5,450 ends,
       apart, three own taps, all branches padded to     hclk 30 ps early                 5,784 buffers
       the latest, hclk by trunk-stage copies
T5     as T4, clock gates on taps of their own,          all branches within 21 ps,       4,930 ends,
       balanced as branches                              hclk 30 ps early                 5,796 buffers
=====  ================================================  ===============================  ==================

3 Findings
==========

The tree builder balances each listed net on its own. In T1 the tree of an
own tap with two registers ended at 35 ps and one with 1,131 at 200 ps, and
a gated tree built apart ends later by the gate's delay and its own tree. In
T2 the trunk reached x = 712 um some 430 ps after x = 25 um. Each trunk stage
costs about 36 ps at SS (BUFx16f, 50 um of wire)::

     1    9.2   17.5   36.4  172.9 ^ clock_trunk_4/Y (BUFx16f_ASAP7_75t_R)

so the branches were padded. Pads of BUFx2 are all cell delay and shrink at
FF more than the trunk's wire, and a balance made at SS left the FF
arrivals up to 170 ps apart among own registers (T2). Taking arrivals
midway between the corners halved that, and the binary tree (T4), whose
leaves all lie behind the same buffers and wire, needs pads only for the
differences of the trees and partitions. hclk is padded first with copies
of a trunk stage, which follow the trunk over the corners.

With the branches balanced, the hold repair still met about 4,900 failing
ends. 1,210 of them fail by more than 13 ns (section 4). Of the rest, the
largest groups are the crossings from hclk registers to their clk shadows
(``u_bridge/shadow_range_*``, about 1,260 ends), the fabric inputs to
``u_registers/range_*`` (about 880) and the page and header inputs. These
paths share no clock path with their capture, so no reconvergence credit
applies, and the 5% derates on a clock latency of about 550 ps at FF count
in full. Within one branch the credit is there::

    -50.7  540.8   clock reconvergence pessimism
     24.1          slack (MET)   u_output/entries[0][0] to u_output/bmp_tdata[0]

The repair stopped at its cap of 20% of the cells in T2 to T5. At a cap of
40% and a margin of 10 ps (T6) the stage stopped when the cap was reached
(RSZ-0060). With the cap at 100% (T7) the repair inserted 13,121 hold
buffers, the cell count rose from 24,539 to 36,037 and setup stayed at
+0.9 ps. The record "Top from global route to GDS" follows on from there.

4 Constraint finding
====================

The flow constraints give the scan and test inputs a hold multicycle of 9
core periods. Where those inputs reach hclk registers (``SE`` and ``SI``
pins in ``u_bridge`` and ``u_registers``), the hold check lands 13.5 ns
later, which no layout can meet::

    Startpoint: scan_in[1] (input port clocked by clk)
    Endpoint: u_bridge/status_stale_beats[8]$_SDFFE_PP0P_ (clocked by hclk)
    13500.0 13500.0   clock hclk (rise edge)
       -13518.1   slack (VIOLATED)

The repair leaves these 1,210 ends (RSZ-9497), and the hold WNS of the top
reads -13.5 ns while they stand. This belongs to the constraints and is
left to their owner.
