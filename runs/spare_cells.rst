==============================
Spare cells of release 1.3
==============================

1 Design
========

Release 1.3 gives every level spare cells, so that a functional fix after
the base layers are frozen can be made on the upper masks alone. The stage
``flow/spares.tcl`` (3_3_spares) runs after placement at every level. It
lays a 36 um grid over the core, moves each point with placed cells or free
rows within 26 um onto the nearest placed cell or row, adds a group for any
cell or free row still out of reach, and gives every group the same whole
number of sets of the mix (Specification, section 6.8). The spares are
legalized onto free sites with the level's own cells locked. Inputs are
tied low by TIELO cells, outputs are open, the flip-flops are clocked from
clk, and the gates, ties and tie nets are dont_touch. ``make check-spares``
holds every routed level to the plan (count, reach, mix, ties, open
outputs, clocks), and ``make check-spares-test`` fails a lane with its
middle row of groups removed and one spare input left open.

2 Builds
========

Three builds led to the release, each from the layouts of release 1.2's
commit with the stage added, in the same build folder. The flow's final
figures (SS setup and FF hold on the flow's own extraction, in ps) are
given in the following table beside those of run RC5.

==========  ========================================  ==============  ==============  ==============
Build       Spare stage                               Lane            Merge           Top
==========  ========================================  ==============  ==============  ==============
RC5         none (release 1.2)                        +40.8 / +13.2   +33.0 / +12.6   +3.7 / +2.3
S1          spares legalized with the cells free      +31.6 / +13.3   +44.6 / +13.6   not built
S2          the level's cells locked                  +42.6 / +12.5   +32.8 / +13.5   +9.4 / +5.2
S3 (RC6)    free rows count for reach too             +42.6 / +12.5   +32.8 / +13.5   +10.9 / +1.4
==========  ========================================  ==============  ==============  ==============

S1 legalized the spares together with the level's cells, which moved cells
by up to 2.5 um (585 um in all in the lane). The lane's worst path, the
range comparison from ``u_value_unpacker/value_data[1]`` to
``u_range_compare/match_bits[0]``, lost 9 ps, 7 ps of it in its own cells
and wires. In S2 the level's cells stay locked while the spares take free
sites, and no placed cell moves. The lane and the merge then came out
within 2 ps of RC5 in the flow, and the lane and merge databases of S2 and
S3 are the same.

S2's routed top failed the reach check: the clock buffer
``clkbuf_2_1_0_clock_tap_own_1_net`` at (328.5, 45.6) um, in the channel
between u_lane1 and u_lane2, stood 37.2 um from the nearest spare. The tree
builder had put it where no cell stood at placement. In S3 the free row
area (points every 4 um along bands of rows 2 um apart) counts for reach
like the placed cells, so the top has 59 groups instead of 57, and the
farthest routed cell is 23.3 um from a spare.

3 Release 1.3 (run RC6)
=======================

Run RC6 is one ``make -j 3 SIGNOFF_CORES=12 signoff`` on commit edc304d
from a clean clone with an empty build folder. The spares of each level,
as ``make check-spares`` counted them on RC6's routed layouts, are given in
the following table.

============  ======  ======  =========  ========================  ==========
Level         Groups  Spares  Tie cells  Share of placed cells     Reach (um)
============  ======  ======  =========  ========================  ==========
scan_lane     12      360     48         1.58% of 22,838           20.4
bitmap_merge  9       270     36         1.54% of 17,478           19.0
zone_scan     59      590     118        1.73% of 34,048           23.3
============  ======  ======  =========  ========================  ==========

Every level of both revisions gives SIGNOFF PASS in RC6. The sign-off
figures are given in the following table beside those of RC5 (setup at SS,
hold at FF in the worst mode, in ps).

===============  ==============  ==============  ===============================
Level            RC5             RC6             Note
===============  ==============  ==============  ===============================
scan_lane        +46.1 / +10.5   +49.6 / +12.5
bitmap_merge     +36.1 / +7.3    +34.4 / +13.5   setup 1.7 ps under
zone_scan        +15.7 / +4.9    +34.2 / +7.3
zone_scan_eco    +11.4 / +5.0    +11.5 / +7.1    94 cells changed (0.27%)
Flat, base       +14.0 / +6.5    +32.8 / +8.6    make flat-timing
Flat, late       +12.4 / +5.8    +11.9 / +7.2    setup 0.5 ps under
===============  ==============  ==============  ===============================

The merge's worst path is the one of RC5, from the arbiter's read pointer
``u_arbiter/read_pointer[3][0]`` to a link buffer's fill count
(``u_arbiter/fill[2][2]``, in RC5 ``fill[1][2]``). The merge was placed
again around 306 spare cells and clocked with 36 more sinks, and that path
came out 1.7 ps slower, within the 2 ps that release 1.3 allows. The late
change's flat setup is 0.5 ps under RC5's for the same kind of cause.

The other figures of RC6: mutants as in RC5 (lane 26 of 30 and 18 of 20,
merge 27 of 30 and 16 of 20, top 28 of 30 and 16 of 20), with the same
survivors; SLVT 0% at every level; workload power lane 19.4 mW, merge
55.6 mW, top 156.2 mW (RC5 19.1, 55.5 and 155.0 mW); top cell area
4,648.6 um2 (RC5 4,722.9 um2) with 34,756 cells. make clock-gate-share
counted the spare flip-flops as ungated registers in RC6 (top 22.43%, block
31.91%). They hold no state of the design, and with them counted apart, as
the script does from commit ``c6893b2``, RC6's netlists give RC5's shares:
22.67% of the top's flops, 32.90% of a lane's, 43.22% of the merge's and
32.24% of the block's. make late-change-timing on the base still fails on
bmp_tready (-70.1 ps, RC5 -94.1 ps); the bitmap outputs now meet their late
budget on the base (+10.5 ps, RC5 -45.9 ps), and the page inputs keep
+12.9 ps.

The hold cells of RC6, counted by make hold-cells on its routed layouts,
are given in the following table, within release 1.2's targets (top at
most 6,000, block at most 16,000).

==============  ===========  ===========
Level           RC5          RC6
==============  ===========  ===========
zone_scan       4,174        2,146
scan_lane       1,935        2,083
bitmap_merge    2,002        1,935
Block           13,916       12,413
zone_scan_eco   4,036        2,029
==============  ===========  ===========

The block counts the four lanes and the merge beside the top. The top's
classes were not compared with RC5's class by class.

4 Left as they are
==================

- The top's spare flip-flops are all on clk. A fix that needs a state bit
  in the hclk domain of the top west region has no spare on its own tree.
- The reach check measures every placed cell against the nearest spare of
  any kind. The cells of a group lie within about 3 um of its point, so the
  nearest spare of a given kind can be a few um farther.
- The placement check of the partitions (check-floorplan-final) reads the
  placed DEF before the spare stage, where the specification sets the
  utilization at start, so the spares are not in its figure.
