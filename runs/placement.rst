=================================
Placement of every level, first
=================================

1 Run
=====

Every level was built from a clean ``build/`` through placement with
``make clean`` and ``make -j2 place``, on the RTL and the flow constraints
(``constraints/LEVEL.flow.sdc``) of the working tree. The run took one
minute on four threads a stage. Figures come from ``build/LEVEL/3_2_place.log``
and the reports under ``build/LEVEL/reports/``. Timing is at the slow
corner with scan flops, ideal clocks, 5% derates and the constraints'
uncertainty, on wires estimated from the placement.

The results at the end of placement are given in the following table.
Utilization counts cells, taps and macros over the core; at the top the
partitions count as macros.

============  ============  =========  ===========  ===========  ==========  ============  ==========
Level         Synthesized   Placed     Cell area    Utilization  Setup WNS   Setup TNS     Hold WNS
              cells         cells      (um2)        scan, place  (ps)        (ps)          (ps)
============  ============  =========  ===========  ===========  ==========  ============  ==========
scan_lane     16,763        17,749     3,120        50%, 51%     +56.1       0             -6.5
bitmap_merge  11,060        11,693     1,966        50%, 51%     +51.9       0             -6.4
zone_scan     16,891        22,965     3,817        75%, 75%     -386.1      -281,728      +0.6
============  ============  =========  ===========  ===========  ==========  ============  ==========

The four lanes, the merge and the top hold 105,654 placed cells together.
Hold is not repaired before the clock tree. Every level passes
``signoff run --early`` on its placed DEF (lock, placement with taps, sdc,
constrained, exceptions), and every chain was traced from its scan input
to its scan output through the placed netlist. The pictures ``scan_lane_place.png``,
``bitmap_merge_place.png`` and ``zone_scan_place.png`` beside this record
were drawn by ``flow/picture.tcl`` from the placed DEF.

2 Regions resized from trial synthesis
======================================

The first regions gave the lane 52% and the merge 43% after the scan swap,
and filled the top's west region to about 90% with the top's own logic,
which came out at 16,900 cells against the 12,000 of the estimate. The
regions were resized for 50% after the scan swap, and the outline stays
720 x 120 um, as the following table shows.

==============  ===========  ===========
Region          First (um)   Now (um)
==============  ===========  ===========
lane            130 x 96     132 x 96
merge           108 x 96     90 x 96
top west        40 x 120     50 x 120
outline         720 x 120    720 x 120
==============  ===========  ===========

3 Scan enable across the top
============================

The top misses setup only on paths from ``scan_en``, apart from the two
RTL paths of section 4. The flow constraints leave ``scan_en`` free and
time it at the 1 ns functional period, from the west edge to every flop of
the top and to the ``scan_en`` pins of all five partitions::

    -386.1  scan_en -> u_lane2/scan_en   buffers 521.4  wire 156.4  distance 436 um
    -359.0  scan_en -> u_merge/scan_en   buffers 485.2  wire 155.0  distance 634 um

No buffering brings a signal 600 um across in the 400 ps that is left.
The enable only changes in the test modes, whose clock is 10 ns, so this
is a constraint matter. A trial in ``build/flow_trials/zone_scan_mcp``
placed the same stitched database with the flow constraints plus a
setup multicycle of 10 and a hold multicycle of 9 from ``scan_en`` and
``test_mode``:

====================================  ==========  ============
Constraints                           WNS (ps)    TNS (ps)
====================================  ==========  ============
flow constraints as they are          -386.1      -281,728
with the scan enable multicycle       +81.6       0
====================================  ==========  ============

The multicycle is only a trial. The constraints need an exception of
their own, with its written reason.

4 RTL paths and timing repair at placement
==========================================

The first placement, without timing repair, left one deep logic path at
the top, which placement cannot mend::

    -200.8  u_header_fifo/queue_head[0] -> u_scheduler/s2_pass
            logic 859.4  buffers 115.5  wire 96.6  21 gates  distance 46 um

It runs from the header FIFO's head pointer through the scheduler's
zone-map test into ``s2_pass`` in one cycle, about 20 cell levels. The
placement stage now runs ``repair_timing`` after ``repair_design``. In the
trial of section 3 that repair met the path. With the flow constraints as
they are it does not, because the repair spends itself on the scan enable
first:

==========================================================  =========  =========
Path (top, flow constraints)                                Levels     Slack
==========================================================  =========  =========
u_header_fifo/queue_head[1] to u_scheduler/s2_pass          20         -271.5
u_scheduler/opened[5] to u_scheduler/input_closed           15         -44.8
==========================================================  =========  =========

Builds of the top on earlier RTL also showed ``u_spine/quiet_done``
reaching the header FIFO and the scheduler 250 to 300 um away through 14
to 18 levels (-79 ps), and the row group and stale counts from the channel
stages into ``u_bridge`` counters 150 to 200 um away (-31 ps). Both meet
in this run. Both carry a long wire and a deep logic cone in one cycle, so
a register next to their destination would take them out of reach.

5 Global route trial
====================

A trial global route of the placed lane and top (``build/flow_trials``,
M2 to M6 and M2 to M7, 25% layer adjustment) ended without overflow at
the top and with one edge one track over the adjusted capacity in the
lane. The tightest top area is at the north-west corner of u_lane3, at 97%
of what detailed routing can fill. Setup read from the global routes was
+45.9 ps in the lane and -279.8 ps at the top, the latter on the scan
enable.

6 Unchecked
===========

The clock tree, detailed routing, static IR drop, hold repair and
equivalence were not run. The top's ``signoff run --early`` first failed
because the partitions' typical and fast views were not yet built by
``make place``, which now builds them. The top's chains hold 1,177 to 1,338 flops, above
the planned 1,200 at most, because the top has 5,189 flops in four chains.
