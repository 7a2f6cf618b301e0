===============================================
Top: scan-port hold and the last M4 edge
===============================================

1 Cause
=======

After run T10 (record "Top from global route to GDS") the top's hold WNS
read -13.6 ns on 1,210 ends, all paths from scan_in, scan_en and test_mode
into hclk registers of u_bridge and u_registers. The flow constraints gave
those ports a setup multicycle of ten core periods and a hold multicycle of
nine for every capture clock. Into hclk registers the setup edge moved ten
hclk periods out while the set_max_delay bound took over setup, so the hold
check sat 13.6 ns away from any reachable edge. Hold repair spent 12,401
buffers at the clock tree stage on ends it could never mend.

2 Fix
=====

The multicycles now cover core captures only. Paths into hclk registers
keep the set_max_delay of ten core periods for setup and the ordinary hold
check of in-phase clocks, as the test modes time them. The first rerun
(T11) then stopped at global route on a single M4 edge beside the page pins
(x 325 um, y 109 um), at 15 tracks for a capacity of 14 after adjustment,
so M4 now keeps every track at the top. T12 then routed with no marker.

3 Result
========

The runs before and after are given in the following table, setup at SS
and hold at FF, from ``build/zone_scan/*.log``.

=====  ==========  ==========  ============  ========  ===========
Run    Stage       Setup WNS   Hold WNS      Cells     Cell area
=====  ==========  ==========  ============  ========  ===========
T10    clock tree  +1.5 ps     -13,577.9 ps  not read  4,657.8 um2
T10    final       +19.7 ps    -13,609.7 ps  46,564    5,663.6 um2
T12    clock tree  +1.5 ps     +9.0 ps       35,505    4,672.0 um2
T12    final       +14.2 ps    +8.2 ps       46,028    5,676.8 um2
=====  ==========  ==========  ============  ========  ===========

Hold repair at global route still adds about 10,500 buffers at the top.
The top's clock arrives about 780 ps after its pin at SS, and port and
crossing paths share none of that with their launch, so the 5% derates
cost them hold. A shorter trunk or a more central clock entry was not
tried.
