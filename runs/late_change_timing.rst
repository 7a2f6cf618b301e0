===================================
Late change timing on the base top
===================================

1 Design
========

The late change moves the 92 bmp\_ pins of zone_scan from the east edge (centred on
y = 60 um) to the east fifth of the south edge (centred on x = 648 um), and raises the page
data input delay from 450 to 550 ps and the bitmap output delay from 400 to 500 ps
(chesterlite-scan specification, section 10, and chesterlite-scan design review,
section 1, finding R12). make late-change-timing times the base layout with these budgets
and pin sites. It works on a scratch copy of the top's database under
build/timing_checks, so the flow's own databases are never written.

2 Method
========

The check runs in one session at the slow corner and reports setup only, because the late
change moves only the late (-max) budgets. It takes the following steps.

1. The base figures come from the functional constraints (zone_scan.func.sdc). A routed
   copy is extracted, and a placed one is estimated from its placement.
2. The late budgets are read on top of them (zone_scan.late.sdc), at the base pin sites.
3. The bmp\_ pins are placed on M5 at y = 0 with a pitch of 0.144 um, from x = 641.436 to
   654.540 um. The bus keeps its order round the south-east corner, so the lowest pin of
   the east edge comes nearest the corner.
4. The 92 moved nets are estimated from the placement. On a routed copy every other net
   keeps its extracted parasitics. The late figures are then taken.

The cells, the clock tree and the placement are left as the base stage has them, and no
net is buffered or repaired. The late figures therefore give the margin of the new wires
alone. The check fails when a late figure is negative.

3 Results
=========

The figures below are the worst setup slacks from make late-change-timing, with
LATE_STAGE set for the two earlier stages. All three databases come from one run of the
top's flow. The database column gives the first 16 hex digits of the SHA-256 of the top's
stage database, as the check prints them. page\_ in covers the paths from the page data
inputs, bmp\_ out those to the bitmap outputs, and bmp_tready the paths from the one
bitmap input, which moves with the bus.

=========  ================  =======  ==========  ==========  ==========  =======
Stage      Database          Step     page\_ in   bmp\_ out   bmp_tready  Overall
=========  ================  =======  ==========  ==========  ==========  =======
3_2_place  d9874f5fb595b923  Base     202.7       350.5       210.3       -117.0
3_2_place  d9874f5fb595b923  Budgets  102.7       250.5       210.3       -117.0
3_2_place  d9874f5fb595b923  Late     102.7       120.7       106.4       -117.0
4_1_cts    08234233a1b85ec6  Base     4.6         223.1       6.0         -522.7
4_1_cts    08234233a1b85ec6  Budgets  -95.4       123.1       6.0         -522.7
4_1_cts    08234233a1b85ec6  Late     -95.4       -19.6       -97.1       -522.7
final      9e351c6aebf817e5  Base     10.7        196.0       14.5        -432.2
final      9e351c6aebf817e5  Budgets  -89.3       96.0        14.5        -432.2
final      9e351c6aebf817e5  Late     -89.3       39.3        -48.0       -432.2
=========  ================  =======  ==========  ==========  ==========  =======

All figures are in ps. The run on the final database reported the following:

::

   late_change: late     page_ in  -89.3 ps, bmp_ out   39.3 ps, bmp_tready  -48.0 ps, overall -432.2 ps
   late_change: FAIL negative page_ input setup slack -89.3 ps after the late change
   late_change: FAIL negative bmp_tready setup slack -48.0 ps after the late change
   late_change: FAIL negative overall setup slack -432.2 ps after the late change

4 Paths
=======

The page data inputs keep their pins, so they lose exactly the 100 ps of the new budget.
From the clock tree on, the base keeps only 5 to 11 ps on them. On the final database the
worst path runs from page_tdata[147] to u_spine/port_data[147] through eight hold buffers
(hold45739 to hold24385), about 300 ps together, which hold repair put between the pin and
the register.

The bitmap outputs lose 100 ps to the budget and another 57 ps (final) to 143 ps (clock
tree) to the new wire. On the final database the worst path runs from
u_output/bmp_tuser[22] to load_slew31066 (BUFx3), which stays beside the old east pins
and now drives 25.5 fF to the south edge. On the clock-tree database a BUFx2 (output7654)
drives a like wire to bmp_tlast, and the outputs miss by 19.6 ps. The bmp_tready
budget does not change, but its pin moves, and the wire to its input buffer (input7143,
still at the old site) adds 16 fF and 62 ps on the final database.

The overall figure is the same before and after in every stage and does not come from a
page\_ or bmp\_ path. In the functional constraints scan_in[1] reaches an hclk register
of u_bridge (SI pin) under the one-period bound between the clocks, and its input delay
counts from the clk tree's mean arrival, about 1 ns after the tree is built.

5 Cause and fix
===============

The base margin does not carry the late change by wire length alone. On the final
database the page data inputs miss by 89.3 ps and bmp_tready by 48.0 ps, and the bitmap
outputs keep 39.3 ps. The delay of the page inputs lies in the hold buffers, so a fix must
keep hold at these ports (their early delay is 0) while it shortens the setup path. The
bitmap bus needs its port buffers (load_slew31066 and its like, and input7143) moved to the
south pins, or a buffer there on each moved net, within the late change's 3% of changed
cells.

6 Not checked
=============

- Hold, and the fast corner.
- Routed wires of the moved nets. They are estimated from the placement, and no global
  route of them was made.
- Repair of the moved nets, and whether the late site keeps the 3% limit.
- Electrical limits on the moved nets. Their reports (reports/late_electrical.txt) came
  out empty although the moved ports see about 400 ps of slew after the clock tree, and which limit applies there
  was not checked.
