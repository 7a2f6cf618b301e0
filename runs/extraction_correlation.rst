=====================================
Extraction correlation with sign-off
=====================================

1 Design and symptom
====================

The routed top (zone_scan, build/part_final, the layout of the fourth whole
sign-off run in "Second whole sign-off of every level") was timed by the
flow on its own extraction and by sign-off on its own. Sign-off failed three
items that the flow had passed, as given in the following table. The
sign-off figures come from ``signoff run signoff/zone_scan.toml --only
timing -D build_dir=/work/main/build/part_final -j 2`` into a scratch
folder, which repeated the fourth run's slack to the last digit.

=====================================================  ==========  ========
Path                                                   Sign-off    Flow
=====================================================  ==========  ========
func SS setup, desc_far_row_group[2] to                -2.5 ps     +11.4 ps
u_merge/desc_row_group[2]
capture FF hold, u_bridge/status_row_groups_sent[2]    -9.9 ps     +26.7 ps
capture FF hold, u_bridge/status_pages_dropped[2]      -7.0 ps     +29.2 ps
capture FF hold, u_bridge/status_headers_rejected[2]   -1.7 ps     +34.6 ps
=====================================================  ==========  ========

The flow figures are those of the final stage (the same database, session
and extraction) with the sign-off mode's constraints in place of the flow
constraints. Shift mode reads as capture mode on every path here.

2 Comparison of the two SPEF files
==================================

2.1 Totals
----------

The flow's SPEF of the final stage and sign-off's SS.spef (byte for byte
equal to its FF.spef) describe the same DEF. Their totals are given in the
following table. Coupling is summed on both nets of each pair.

=========================  ============  ============
Figure                     Flow          Sign-off
=========================  ============  ============
Nets in the file           46,933        46,927
Total capacitance          88.81 pF      82.72 pF
Ground capacitance         48.64 pF      29.93 pF
Coupling capacitance       40.17 pF      52.80 pF
Coupling pairs             455,673       564,496
Resistors                  449,946       358,615
Sum of resistances         16.11 Mohm    16.35 Mohm
=========================  ============  ============

The flow reads 7.4% more capacitance in total and 12.4% more on the median
net. The excess falls on short nets, as the following table shows, with
nets binned by their sign-off resistance as a measure of length.

=================  ========  ==========  ==========  =====
Net resistance     Nets      Flow        Sign-off    Ratio
=================  ========  ==========  ==========  =====
under 100 ohm      16,401    1.67 pF     1.36 pF     1.22
100 to 300 ohm     16,112    7.64 pF     6.65 pF     1.15
300 to 1000 ohm    9,864     39.40 pF    37.77 pF    1.04
1000 ohm and over  4,550     40.12 pF    36.94 pF    1.09
=================  ========  ==========  ==========  =====

2.2 Nets of the worst paths
---------------------------

On the hclk trunk (clock_trunk_35 to clock_trunk_58, 24 stages of
BUFx16f_ASAP7_75t_R about 50 um apart) the nets are more than half
coupling, and sign-off reads 5.1% more capacitance than the flow (175.4
against 166.9 fF over the 24 nets). On the clk trunk (clock_trunk_0 to
clock_trunk_27) the nets are three quarters ground, and sign-off reads 3.4%
less (157.2 against 162.7 fF).

The two extractions also place the capacitance differently. On
clock_trunk_37_net the flow has 19 resistors of 17 to 47 ohm with 6.32 fF
spread over their nodes. Sign-off keeps the straight M-layer run as one
resistor of 615 ohm and puts 4.93 fF of the net's 6.64 fF, nearly all its
coupling, on the far node of that resistor::

    flow      *RES  11 *23538:10 *23538:11 47.2984        (13 alike)
    sign-off  *CAP   5 *7448:24 0.00152441                (ground, far node)
              *CAP  16 *7448:24 *7455:26 0.00111731       (coupling, far node)
              *RES   4 *7448:22 *7448:24 615.267

A short net shows the excess of section 2.1. _06092_ (0.41 um of M2 and two
M1 to M2 vias) reads 0.131 fF in the flow and 0.069 fF in sign-off, at the
same resistance (46.5 and 47.2 ohm). The flow's extraction evidently prices
the via and pin landings, which sign-off's does not; this was inferred from
such nets and not traced further.

2.3 Timer against extraction
----------------------------

Each timer was run on each SPEF to separate the extraction from the timing.
The results are given in the following table (capture FF hold of
status_row_groups_sent[2], func SS setup of desc_row_group[2]).

====================================================  ==========  ==========
Session                                               Hold        Setup
====================================================  ==========  ==========
OpenROAD, sign-off's database and SPEF                -9.9 ps     not run
OpenROAD, sign-off's database, the flow's SPEF        +27.0 ps    not run
The router, the flow's database and SPEF              +26.7 ps    +11.4 ps
The router, the flow's database, sign-off's SPEF      -10.2 ps    -2.6 ps
====================================================  ==========  ==========

The timers agree within 0.4 ps on the same SPEF, so the difference lies in
the extraction alone. Note that the flow's SPEF declares ``/`` as its
divider while the flat names hold ``/`` too. Read so by OpenROAD, it leaves
over 1,000 pins unannotated and gives the hold path +20.9 ps, so the row
above was read with the divider changed to ``|``.

2.4 Candidate causes ruled out
------------------------------

Each candidate was checked as given in the following table.

=============================  ============================================================
Candidate                      Check and result
=============================  ============================================================
Coupling threshold             Sign-off grounds couplings under 0.1 fF. The flow's extraction
                               with the same threshold gave the same totals, and both timers
                               count coupling as ground.
Extraction corner              The rules file holds one model (DensityModel 0), which sign-off
                               selects. The flow's extraction under its five engine versions
                               gave 88.73 to 88.81 pF.
Via resistance                 The flow's database holds V1 to V8 at the platform's values
                               (17.2, 11.8, 8.2 and 6.3 ohm a cut), which sign-off also sets.
                               The resistance sums differ by 1.5%.
Layer RC of the database and   The flow's extraction of sign-off's DEF, read with no layer RC
of set_wire_rc                 in the database, gave 88.81 pF, as from the flow's database.
Fill against the DEF           Neither layout holds metal fill. The database and the DEF have
                               the same 617,633 instances and 46,956 nets. Without the DEF's
                               50,558 router patches the flow's total fell by 0.15%.
Partitions' abstracts          Both timings read the same LEF and Liberty views.
SPEF for each corner           Sign-off's SS and FF files are equal, and the router reading
                               sign-off's file for each scene gave sign-off's slack.
Database before extraction     final.def equals 5_3_fill.def apart from its first line, and
                               the flow's extraction of final.odb equals that of the final
                               stage.
=============================  ============================================================

3 Cause
=======

The flow's routed timing used the router's own extraction, which differs
from sign-off's (OpenROAD's) in two ways. It spreads each wire's coupling
along the wire in pieces of at most 50 ohm, where sign-off puts the coupling
of a straight run on one node at its far end, and it reads 15 to 22% more
capacitance on short nets. The first makes long, coupled wires faster in
the flow, the second makes short nets slower, and on these paths the first
wins.

hclk reaches u_bridge later in sign-off because its trunk is 24 long,
coupling-dominated stages. On sign-off's parasitics these stages read up to
3.9 ps slower each and 1.6 ps on average (clock_trunk_37 25.8 against 29.7
ps, clock_trunk_45 24.2 against 27.6 ps at FF), from the far-node coupling
and the 5% more capacitance, and the port and the tree below add 0.7 ps.
The early arrival at the clock pin of status_row_groups_sent[2] is 607.4 ps
on the flow's parasitics and 647.4 ps on sign-off's. clk reaches the
launching register only 4.5 ps later (485.1 against 489.6 ps), since its
trunk is mostly ground and its wires read alike, and the data path, on
short nets, is 1.6 ps faster. The router's timing of that hold path thus
goes from +26.7 to -10.2 ps.

The desc_far_row_group[2] path loses 14.0 ps in the same way. The launch
clock's leaf tree arrives 7.5 ps later and the data path takes 5.5 ps
longer (2.4 ps of it on the last wire into u_merge), while the capture
clock arrives 1.4 ps later and the merge view's setup check, which follows
the slower slew at its pin, takes 2.6 ps more.

4 Fix
=====

Routed parasitics now come from the extraction that sign-off runs.
flow/extract.tcl reads the LEF files and a DEF, sets the cut resistances,
selects the rules' one model and extracts with the kit's rules file into a
SPEF, in a session of its own that the make includes name (EXTRACT_CMD).
It serves three places.

* The detailed route and final stages write the design in hand as DEF,
  extract it and read the SPEF for each scene.
* The routed partition views extract their stage the same way.
* Flat timing extracts each level's final.def.

The router still times every stage, and its routed repair still extracts
with its own engine between rounds.

5 Results
=========

The final stage was run again on a copy of the top's 5_3_fill.odb with the
partitions' views of build/part_final, once with each of the func, capture
and flow constraints (65 to 72 s each on two cores, one minute of it in the
extraction). The worst slack of each mode and corner is compared in the
following table. The SS hold and FF setup figures of the flow come from a
session of the same stage that reads the same SPEF.

=====================  ===========  ==============  ==============
Mode, corner, check    Sign-off     Flow before     Flow after
=====================  ===========  ==============  ==============
func SS setup          -2.5 ps      +8.1 ps         -2.6 ps
func SS hold           +30.1 ps     +30.5 ps        +30.5 ps
func FF setup          +250.6 ps    +249.1 ps       +250.1 ps
func FF hold           +5.4 ps      +6.9 ps         +7.4 ps
capture SS setup       +4654.5 ps   +4647.5 ps      +4654.1 ps
capture SS hold        +30.1 ps     +30.5 ps        +30.5 ps
capture FF setup       +5288.2 ps   +5286.4 ps      +5287.2 ps
capture FF hold        -9.9 ps      +6.9 ps         -10.2 ps
=====================  ===========  ==============  ==============

The named paths are compared in the following table.

=====================================================  ==========  ========  ========
Path                                                   Sign-off    Before    After
=====================================================  ==========  ========  ========
func SS setup, desc_far_row_group[2] to                -2.5 ps     +11.4 ps  -2.6 ps
u_merge/desc_row_group[2]
capture FF hold, u_bridge/status_row_groups_sent[2]    -9.9 ps     +26.7 ps  -10.2 ps
capture FF hold, u_bridge/status_pages_dropped[2]      -7.0 ps     +29.2 ps  -7.3 ps
capture FF hold, u_bridge/status_headers_rejected[2]   -1.7 ps     +34.6 ps  -2.0 ps
=====================================================  ==========  ========  ========

The flow's SPEF now has sign-off's totals to the last digit (82.72 pF,
564,496 couplings, 358,615 resistors). The func FF hold figure stays 2.0
ps above sign-off's on bmp_tready into u_output/count[3]. That port path
counts from the reference register that at_mean_arrival picks, and the
flow's session, which carries both corners, picks u_spine/west_data[87]
where sign-off at FF picks u_bridge/shadow_row_groups[13]. With the flow
constraints the final stage reads setup -2.6 ps and hold -30.2 ps, since
those constraints add 20 ps of clk to hclk hold uncertainty for the gap
described here.

Flat timing (``make flat-timing``) on build/part_final's layouts with the
new extraction reads SS setup -4.3 ps (u_merge/desc_row_group_q[2], two
endpoints, FAIL) and FF hold +5.5 ps (PASS). On the router's extraction it
had read +5.8 and +6.0 ps. The merge's views, written again from its routed
database with the new extraction, move the setup and hold checks of
desc_row_group[2] by 0.6 to 1.4 ps (first entries of their tables). An unset EXTRACT_CMD and a truncated
DEF each stop the extraction with an error, as they must.

6 Not done and open
===================

* The top was not rebuilt, and sign-off was not run on a new layout. The
  four misses stand in the layout, and the flow now reports them.
* The detailed route stage was not run again. Its repair extracts with the
  router's own engine between rounds, which still reads these paths as
  met, so a rebuild alone will not mend them. They need a repair round on
  the new parasitics, or margins that cover the gap in that repair.
* The 20 ps of clk to hclk hold uncertainty in the flow constraints (the
  clocks section of the top's constraints) was kept. On the new parasitics
  it counts the gap a second time in the flow's own figures.
* The partitions' views in build/part_final were not rebuilt. Only the
  merge's were written again, in a scratch folder, and only the checks of
  desc_row_group[2] were compared.
* Six inputs (ahb_haddr[1:0], ahb_hsize[2:0], ahb_htrans[0]) get no
  parasitics from sign-off's extraction, nor now from the flow's. They
  drive no load, and flat timing accepts them as unloaded ports.
* The late change timing still extracts with the router's engine.
* The short-net excess of section 2.1 was attributed to via and pin
  landings from single nets only.
