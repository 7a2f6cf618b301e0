==========================================
Partitions from clock tree to GDS, first
==========================================

1 Runs
======

The lane (``scan_lane``) and the merge (``bitmap_merge``) were taken from
placement to GDS with the stages ``4_1_cts`` to ``final`` and the stream
merge (``make -j2 scan_lane-gds bitmap_merge-gds``), four threads a level,
two levels side by side. Seven runs decided the flow. Runs A1 to A3 were
made on the RTL of the working tree before its changes of the same
evening, A4 to A6 on the changed RTL, which each level took again from
synthesis, and A7 after the placement stage began to buffer every port. Figures come from the stage logs (``build/LEVEL/*.log``) and
``build/LEVEL/reports/``. Setup is read at the slow corner (SS) and hold at
the fast corner (FF), with both corners loaded and the macros' typical
views in both.

The runs and what each decided are given in the following table.

=====  ===============================================  ==========================================
Run    Reached                                          Decision
=====  ===============================================  ==========================================
A1     detailed route stops (DRT-0073) on both levels   memory origins on the 48 nm track grid
A2     lane: global route stops, one edge at capacity;  memories moved so that their pins lie
       merge: 1,815 router markers, extraction stops    between M5 tracks; strip beside the
                                                        lane memories' pin edges
A3     both routed with no marker                       fillers of both implants; the strip's
                                                        DEF form (section 5)
A4     both written to GDS                              views for the top
A5     lane: global route stops, one M2 edge one        lane M2 adjustment 0.15; merge pins
       track over; merge: 63 router markers             centred between M5 tracks
A6     both written to GDS, views written               none
A7     both written to GDS, views written               final, after port buffers at placement
=====  ===============================================  ==========================================

2 Pin access of the memories
============================

Run A1 placed, clocked and routed both levels globally without overflow
(setup +18.9 ps in the lane and +46.3 ps in the merge at global route,
hold met), but the detailed router found no way into the memory pins::

    [ERROR DRT-0073] No access point for u_page_buffer/g_memory\[0\].u_memory/u_macro/rd_out[0]
    (fakeram7_64x256). 521 pins have none ... 521 pins of blocks lie on no track of their layer
    (merge: 1680 pins, every bank in both orientations)

The memory pins are squares of 36 x 24 nm (fakeram7_64x256) and 24 x 24 nm
(fakeregfile_128x64) on M4, drawn on the 48 nm grid of the M4 and M5
tracks. The floorplan placed the memories with ``place_macro -exact`` at
origins snapped to sites (54 nm) and rows (270 nm), which puts the pins
between the M4 tracks and, for most, clear of every M5 track. The floorplan
now moves each memory and partition origin to the nearest point of the
48 nm grid inside the core.

In run A2 the lane routed, but the merge ended with 1,815 markers, 769 of
them M4 spacing and 424 shorts, with 130 cut spacing markers on V4 and V5,
all at the pin edges of the four R0 banks (131 markers at each), against
10 to 16 at the mirrored ones::

    Cut Short  net:g_bank\[1\].u_bank/_016_ net:g_bank\[1\].u_bank/_018_
               (29.4240, 71.4880) - (29.4480, 71.5200) on Layer V5

On the grid, an M5 track runs through the middle of each R0 bank's pins,
and the router enters every pin by a via stack; pins 48 nm apart then
short each other's cuts. The mirrored banks' pins lay between M5 tracks and
were entered on M4 alone. Each memory is now moved by 20 to 30 nm so that
its pins lie midway between two M5 tracks (floorplan, ``clear_of_m5_tracks``).

In the same run, global routing of the lane stopped on one M2 edge at its
capacity (19 of 19 tracks) at (44.5, 74.7) um, beside the pin edge of the
west page buffer, where the nets of its 521 pins start. The tightest area
read 105% of what detailed routing can fill. A strip of 4 um beside each
lane memory's pin edge is now kept free of logic by a soft placement
blockage.

3 Lane M2 and merge pin margins
===============================

On the changed RTL (A5) the lane's global route stopped twice on a single
M2 edge at (71.3, 55.9) um, one track over (13 of 13 at an M2 adjustment of
0.30, 15 of 14 at 0.25). The nets there are those of the range compare's 32
clock gates and the roots of their gated trees. The tightest area read 94%
of what detailed routing can fill, and M2 as a whole 16%, so the lane's M2
adjustment is now 0.15. The merge then left 63 markers (M4 spacing and end
of line, V4 cut spacing) at the pin edges of the mirrored banks 2 and 6.
Their pins lay 4 nm from an M5 track, so the router still dropped vias on
some. Every memory's pins now stand midway between two M5 tracks.

4 Results
=========

The results of run A7 after routing are given in the following table.
Cells exclude taps and fillers; area is the cell area of the same cells.

============  =======  =========  ==========  ==========  ==========  =========  =========  ===========
Level         Placed   Final      Cell area   Setup WNS   Setup TNS   Hold WNS   Overflow   Router
              cells    cells      (um2)       SS (ps)     SS (ps)     FF (ps)    (edges)    markers
============  =======  =========  ==========  ==========  ==========  =========  =========  ===========
scan_lane     18,392   23,203     3,583       +27.6       0           +12.0      0          0
bitmap_merge  16,350   18,738     2,769       +28.2       0           +12.1      0          0
============  =======  =========  ==========  ==========  ==========  =========  =========  ===========

The clock pin of each partition is at the middle of its south edge
(66.0 um in the lane, 45.0 um in the merge), as the clock stage checks. The
trees have a latency of 238 to 247 ps (lane) and 214 to 219 ps (merge),
with skew of 9 and 6 ps. The memory clock pins were taken off the tree and
hung on the nearest leaf net of the register tree, 5 to 37 um from its
driver. Setup slack changed little from global route to extraction
(+27.3 to +27.6 ps in the lane, +20.3 to +28.2 ps in the merge), so the
routed repair of the hook was not needed. ``check_wiring`` found no fault
and the antenna check found none (the kit has no antenna rules). The
streams hold 266,628 (lane) and 202,991 (merge) via instances in the top
cell, and the memories stay as empty cells. The pictures beside this
record (``scan_lane_final.png``, ``bitmap_merge_final.png``) were drawn
from the final DEF of A7. The merge's tightest global-route area stayed at
119% of what detailed routing can fill (1.8% of the die above 100%), over
the west banks, and routed clean.

5 Faults met on the way
=======================

* A partial placement blockage (50% density) in the lane's strip stopped
  detailed placement (DPL-0033), because the fixed end caps of the rows lie
  under it. Made soft and partial, it was written to the DEF as
  ``+ SOFT + PARTIAL 50``, which the DEF reader refuses (ODB-0421), so the
  picture failed; sign-off and CI read the DEFs too. The strip is now soft
  without a density.
* Fillers of RVT alone stopped filler placement in the merge
  (``DPL-0050 No fillers found for LVTN``). The stage now takes the fillers
  of each threshold flavour in use.

6 Weaknesses and unchecked items
================================

The partial sign-off run ``signoff run signoff/LEVEL.toml --only
placement,macros,grid,routing --out build/bk_signoff/LEVEL`` was made on
the final DEF and stream of A7. It passed every item on both levels
(placement 4, grid 7, macros 7, routing 6). No other sign-off check was
run, and the kit's DRC deck was not run on the streams.

Hold repair at the clock tree stage inserted 3,667 buffers in the lane and
1,964 in the merge (hold margin 15 ps at FF), about a sixth of the cells.
The share that goes to scan shift paths was not measured. The partition
views were written from the final databases, each corner in a session of
its own, and were not compared with flat timing at the top.
