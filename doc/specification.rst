==============================
chesterlite-scan specification
==============================

1 The design
============

chesterlite-scan filters the column pages of a table inside a computational-storage SSD
controller, between the DRAM buffer manager (north) and the flash channel controllers
(south). Software programs a query through AHB-Lite registers: up to four value ranges for
each of four columns, a mask of the columns in use, and a 16-entry table that combines the
columns' row bits into one selection bit per row.

The buffer manager sends one header per page of a column, with the page's row group, column,
packed width, zone map (least and greatest value) and address. The block tests the zone map
against the column's ranges, drops the pages that cannot hold a matching row and requests
the others with a 64-bit fetch. Pages return on a 256-bit stream in any page order. Four
lanes unpack the values (1 to 32 bits wide), compare each with the ranges and pack one bit
per row. The merge partition holds the column bitmaps of up to 32 row groups, combines them
row by row and sends each row group on a 64-bit stream in row-group order, as eight beats of
64 rows, or as one skip record when every enabled column was dropped.

The block is built in the ASAP7 kit for 1.0 GHz at the slow corner, with 106,089 placed
cells (section 12) and 18 SRAM macros in a top level (zone_scan), four lane partitions
(scan_lane) and one merge partition (bitmap_merge). Everything seen at the ports and
registers is specified in the Interface specification, to which this document refers by
section.

1.1 A query
-----------

A query runs through the following steps in normal operation. Their rules as seen at the
ports are in the Interface specification, section 4 (Function).

1. Software writes the configuration registers and START. The configuration is copied into
   the core clock domain and broadcast to the lanes and the merge, and hdr_tready rises.
2. The first header of a row group takes the next of 32 reorder slots. A page that can
   match takes a free lane buffer in the same cycle and leaves as a tagged fetch request.
   A page that cannot match marks its column as dropped.
3. A lane decodes a returned page from one buffer while its other buffer fills, and sends
   the page's 512 row bits to the merge as 16 half-words.
4. Once a row group is closed and all its pages are written, the merge combines its
   columns, sends it and frees the slot.
5. The ROW_GROUPS count or a CLOSE command closes the last row group. The query ends when
   that row group has left, and software reads the status and counters.

2 Units and pipeline
====================

Every partition input is registered at the partition edge and every partition output is
driven by a flop. Every macro output is registered before any wide logic, because the
macros' clock-to-output time is 218 ps. The units are listed in the following table.

=================  ============  =====  ===============================================
Unit               Level         Clock  Function
=================  ============  =====  ===============================================
ahb_registers      zone_scan     hclk   Registers, START and CLOSE, status copies
config_bridge      zone_scan     both   Start handshake, shadow copy, broadcast
reset_control      zone_scan     clk    rst_n synchronizer, test bypass, pipeline
header_fifo        zone_scan     clk    64 headers in two 64x64 two-port macros
scan_scheduler     zone_scan     clk    Zone-map test, slot and buffer allocation
page_spine         zone_scan     clk    Page pin registers, tag decode, lane branches
bitmap_output      zone_scan     clk    Output FIFO in front of the bmp\_ pins
page_buffer        scan_lane     clk    Two 64x256 macros used as a ping-pong pair
value_unpacker     scan_lane     clk    VALUES_PER_CYCLE values of w bits per cycle
range_compare      scan_lane     clk    Four-range test of each value
bitmap_packer      scan_lane     clk    Row bits into 32-bit half-words
lane_link          scan_lane     clk    Credit link to the merge, page-done
bank_arbiter       bitmap_merge  clk    Link buffers, round-robin write per bank
row_group_tracker  bitmap_merge  clk    Per-slot descriptor and column state
bitmap_combine     bitmap_merge  clk    Table lookup, population count, beats
=================  ============  =====  ===============================================

2.1 Top level
-------------

ahb_registers holds the configuration, the command bits and the status. The address of an
access is registered at the end of its address phase, and a write lands at the end of its
data phase. ahb_hrdata is a register. It is loaded when a read's address phase ends, and it
is 0 in every other cycle and while hresetn is low. On that edge the write whose data phase
ends has not yet landed, so the read takes the values that the write leaves. A read of the
word being written returns ahb_hwdata, masked to the field width, if the write is taken. A
STATUS read takes START_REFUSED and WRITE_IGNORED at their next values, and BUSY and the
status copies as an accepted START in that write leaves them (BUSY = 1, copies 0). Every
other change of BUSY and of the copies shows from the next read. The configuration holding
registers carry no reset, so that a fabric reset can never change what the core is copying
(section 5.2). Their load enables come from flops alone (the address-phase registers and
BUSY), so a write lands whole whenever hresetn falls (section 4.3).

config_bridge runs the four-phase start handshake of section 5.1 and keeps a CLOSE that has
reached the core until the next start, so a fabric reset cannot reopen the input. On the
start it loads the
core's shadow registers from the holding registers in one cycle, clears the query's counters
and flags, and then broadcasts 34 configuration words to the lanes and the merge on a 32-bit
bus, one word per cycle (range words 0 to 31, the range enables in word 32, and the column
enables with the table in word 33). hdr_tready rises after the last word has reached every
partition.

reset_control holds the rst_n synchronizer, its test-mode bypass and the reset pipeline
(section 4.2). header_fifo stores 64 headers, bits 63:0 in one macro and bits 127:64 in the
other, with a bypass when it is empty. The oldest header sits in a head register of its own,
so the zone-map test starts from flops.

The header input closes at the port. A copy of the row-group count and seen columns at the
FIFO input follows the accepted headers with the scheduler's rejection rules, and it lowers
hdr_tready on the edge that accepts the last header of the ROW_GROUPS-th row group, or a
header that would open row group ROW_GROUPS + 1. A header held over from the previous query
is counted in the copy as the query's first header, in the cycle in which the scheduler tests
it again with the new configuration. Because hdr_tready is a register, it is high at most
every other cycle while the next header could be that one. CLOSE lowers hdr_tready on the
next edge.

scan_scheduler takes one header per cycle in four steps: read of the FIFO head, the range
test (for each of four ranges, low <= max and min <= high), the order check with slot and
buffer allocation, and the fetch register. Slot allocation uses a ring pointer
over 32 slots and a credit count. Buffer selection is a find-first over eight busy flags, in
the same cycle as the slot. A fetch that meets a low fetch_tready waits in a two-entry skid
buffer, and its dispatch to the lane waits with it: the dispatch is registered on the edge
that presents the fetch (section 2.4). The scheduler closes row groups, sends their descriptors to the
merge, and counts headers and pages.

page_spine registers page data within 30 um of the page pins, decodes page_tid, and carries
each beat east and west to the four lanes through registered branches. Its data, tag and
last registers take the pins every cycle, and a registered page_tvalid marks the beats, so
page_tvalid drives no load enable of the 260 data registers and each page input keeps its
hold delay on a net of its own (section 10). It also holds the
quiet-time counter of section 8. bitmap_output is a FIFO of OUTPUT_CREDITS = 8 entries
placed in the east channel. It returns one credit to the merge for every beat that leaves at
bmp\_.

2.2 Lane
--------

page_buffer holds two 64x256 single-port macros. Each holds one page of 512 values (2w beats
of 256 bits). A buffer is FREE, FILLING from its dispatch until the page ends, and then
ENDED until it is released. A page is read from its first written word on, so a buffer can
be read while it fills. A beat whose buffer is read in the same cycle waits one cycle in a
hold register (256 bits, with its buffer and address). The held beat is written in the
first cycle without a read of its buffer, and at the latest when the next beat comes, which
then takes its place; the unpacker reads neither that buffer in such a cycle nor the held
word. So a macro is never read and written in the same cycle, at most one macro is written
in a cycle, and page_tready never falls for the lanes.

value_unpacker starts a page once its first word is written, and reads each further word
once it is written, waiting otherwise. Before the page ends, a group of values is issued
only when all of its bits are written, so the row limit (rows whose last bit lies in a
written beat) is that of the ended page. The page's last word is known only once the page has
ended, and from that read on the unpacker keeps the page's beat count, since the buffer can
then be dispatched again. It registers the macro output into a two-word
window, aligns the window in a coarse and a fine shift, and extracts VALUES_PER_CYCLE values
of w bits, zero-extended to 32 bits. A value may straddle two words. The page's width,
column, slot and error flag are copied into the unpacker when its first word is read, and
the flag then follows the buffer's flag only until the page's tlast. After page-done the
buffer's description and flags belong to the next page, which a new dispatch can start at
once. The lane holds a page's last half-word until the page's tlast has been accepted, by
holding back the read of its last word, so the page's tag stays in use until tlast. The
buffer's error flag is set by a short page only (tlast before the 2w-th beat). The surplus
beats of an overlong page leave it clear, because the page's bitmap is correct, and raise
page_error, which sets PAGE_ERROR.

range_compare tests every value against the four ranges of its column (four low and four
high comparisons per value), from the lane's own copy of all ranges. bitmap_packer packs the
row bits least significant first into 32-bit half-words. lane_link sends each half-word with
its slot, column, word and half, and marks the 16th with link_last and, if the page was in
error, link_error. The 16th also carries link_rows (10 bits), the page's count of written
rows, which the unpacker sums from its live rows. It sends only with a credit. page-done
leaves the lane when the last word has been read and the page's tlast has been accepted.

2.3 Merge
---------

The merge holds eight 128x64 two-port banks. A half-word of column c, word k and slot s is
written to bank {c, k[0]} at address {s, k[2:1]} with the bank's bit mask, so the four
columns of one word are read in one cycle. bank_arbiter keeps a buffer of LINK_CREDITS = 4
entries for each link and grants each bank to one link per cycle in round-robin order.
row_group_tracker keeps, per slot, the descriptor (row group, live columns, header error),
one complete bit per column and a page-error bit. bitmap_combine works on the head slot
only. Once its descriptor has arrived and every live column is complete, it reads word k
from the four banks, applies the table, counts the ones and sends the beat. It then frees
the slot, which returns a credit to the scheduler. Slots free strictly in ring order.

2.4 Links between partitions
----------------------------

Both ends of every partition link are registered, and the top adds channel stages where a
run is longer than one cycle allows, so a valid and ready handshake would take several
cycles to turn round. The links that can back up (lane to merge, merge to bitmap_output) use
credits, with the receiving buffer sized to the round trip. The others never back up. Each
channel stage counts against the latency budgets of section 7.

A lane takes a tag's beats from the presentation of its fetch on, and never later than the
page's first legal beat, in the cycle after the fetch transfer. The dispatch is registered on
the edge that presents the fetch, and then passes a channel stage (west for lanes 0 and 1,
north for lanes 2 and 3) and the lane's input register, three registers in all. A beat passes
three too, from page\_ (the port register, the spine's branch and the lane's input
register). A beat transferred on the presenting edge therefore finds its buffer not yet
filling and is dropped as stale, and every later beat of the tag finds it filling. A fetch
that waits in the skid buffer holds its dispatch back with it.

3 Size
======

VALUES_PER_CYCLE is the number of values each lane decodes per cycle. It is a constant of
the common package (zone_scan_pkg), because sign-off allows no parameter override at an
instance. The RTL works for every value from 4 to 8, and the peak rate is 4 x
VALUES_PER_CYCLE rows per cycle for widths up to 8 bits.

VALUES_PER_CYCLE is set to 8. Trial synthesis gave a lane 10,924 cells at 4 and 15,416 at 8,
and the whole block 87,943 at 8, so every value from 4 to 8 leaves the block short of the
110,000 cells of the estimate, and 8 comes nearest. No logic was added to make up the
difference. Only the unpacker, comparators and packer grow with VALUES_PER_CYCLE, which is
why a lane at 4 keeps 71% of its count at 8.

The estimates, cell limits and measured counts of each level are given in the following
table. Each limit is twice the estimate, because synthesis settings alone move the count by
half. The runs behind the measured counts are named in section 12.

=====================  =========  ========  ==========  =========  =======  ==========
Level                  Instances  Estimate  Cell limit  Trial      Placed   Macros
                                                        synthesis
=====================  =========  ========  ==========  =========  =======  ==========
scan_lane              4          20,000    40,000      15,416     17,694   2 x 64x256
bitmap_merge           1          18,000    36,000      9,991      11,643   8 x 128x64
zone_scan, own logic   1          12,000    24,000      17,100     23,670   2 x 64x64
Total                             110,000               87,943     106,089  18
=====================  =========  ========  ==========  =========  =======  ==========

Counts are per instance. The trial synthesis total is one run of the whole block. The top's
own logic came out well above its estimate, and after the fixes of its timing paths its
placed count is 330 cells short of its limit.

The macros are the kit's, behind wrappers, as the following table shows. Their Liberty views
are typical only. Sign-off derates them by 10%, and every figure that rests on them is an
estimate.

=============  ==================  ============  =====  ============  ==============
Use            Kit macro           Size (um)     Count  Area (um2)    Wrapper
=============  ==================  ============  =====  ============  ==============
Header FIFO    fakeregfile_64x64   8.36 x 28.0   2      234.1 each    regfile_64x64
Page buffer    fakeram7_64x256     33.25 x 46.8  8      1,556.1 each  sram_64x256
Bitmap bank    fakeregfile_128x64  8.36 x 33.6   8      280.9 each    regfile_128x64
=============  ==================  ============  =====  ============  ==============

4 Clocks, modes and resets
==========================

4.1 Clocks and modes
--------------------

The two clocks are asynchronous to each other. Their periods and uncertainties are given in
the following table.

=====  ====  ===========  ================  ==============  ============================
Clock  Port  Func period  Test period       Setup uncert.   Hold uncert.
=====  ====  ===========  ================  ==============  ============================
clk    clk   1.0 ns       10 ns             30 ps (100 ps)  8 ps
hclk   hclk  2.5 ns       10 ns             75 ps (100 ps)  8 ps
=====  ====  ===========  ================  ==============  ============================

The values in parentheses apply in the test modes. The block is timed at SS, 0.63 V, 100 C
with 5% OCV for setup, and also at FF for hold. Two ports set the three modes: func (scan_en
0, test_mode 0), capture (0 and 1, synchronizer bypassed) and shift (1 and 1, scan shift at
100 MHz with the clock gates open).

4.2 Core reset
--------------

rst_n is asynchronous and active low. It passes a two-flop synchronizer (plain flops behind
the synchronizer wrapper) and then a register pipeline of the same depth to every unit
(RESET_STAGES = 3), so that every unit leaves reset on the same edge. It is used as a
synchronous active-high reset (core_reset), because ASAP7 has no scan flop with an
asynchronous reset. In test_mode the port drives the pipeline directly. Control registers
are reset. Datapath registers, macros and the shadow configuration are not.

A core reset alone aborts the query. The core drops its acknowledge at once, clears its
slots, buffers, credits, FIFO pointers, counters and flags, and lowers every tready and
tvalid of the streams. The fabric side keeps its state. After the release the core takes a
pending request at once but waits out the quiet time of section 8 before it loads it.

4.3 Fabric reset and both resets
--------------------------------

hresetn can be asserted at any time and is released by the AHB system in step with hclk, as
AHB-Lite allows. Its release is timed as an AHB input (1.1 ns), and it is used directly as
the hclk domain's synchronous reset, with no synchronizer, so the block leaves fabric reset on
the same edge as the AHB manager. hresetn resets the start and close requests, the flags, the
status copies, ahb_hrdata and the address phase's access flag. Each of these takes it on its
own, so an assertion near an edge can only move the edge on which each of them clears. The
configuration holding registers carry no reset, and their load enables hold no term of
hresetn, so a write whose data phase ends as hresetn falls is written whole. Writes are
blocked from the edge after the first low edge, because the access flag is then clear. A
fabric reset alone leaves the core running.

With both resets the core aborts and the fabric side resets, in any order of assertion and
release. BUSY reaches hclk through the acknowledge synchronizer, so it can read 1 for a
short time after hresetn ends if the core's reset has not yet been seen. The port behaviour
of every case is given in the Interface specification, section 6 (Resets).

4.4 Minimum reset lengths
-------------------------

A reset must hold long enough to pass its synchronizer, to reach every register, and to
clear every handshake in flight. The core reset's minimum follows from the terms in the
following table.

=================================================================  ======
Term (clk cycles)                                                  Cycles
=================================================================  ======
Synchronizer, each asynchronous edge resolves on one of two edges  1
Distribution pipeline of equal depth, so no unit loses a cycle     0
Longest credit loop to empty (bitmap_output, OUTPUT_CREDITS)       8
Required                                                           9
Stated minimum                                                     16
=================================================================  ======

Channel stages and credit returns are emptied by running the clock while their sources are
held in reset, whether or not a stage has a reset of its own. The longest loop, from the
merge to bitmap_output and back, is eight cycles. The start handshake adds no term, because
the core neither takes nor loads a request once the reset has passed its synchronizer. The stated 16 cycles leave
seven cycles of margin.

The fabric reset's minimum follows from the start handshake. A START accepted on the edge
before hresetn's first low edge leaves the request high for one hclk period (2.5 ns), which
the core's synchronizer always catches. The core takes the request at once, in its quiet
time too, and holds it (taken) until it loads the query with the held configuration, so the
first access after the reset must already see BUSY = 1 through taken's synchronizer. The
events are given in the following table, in hclk edges after the START (E0), for a reset
that is low on edges E1 to En.

==============================================================  ==============
Event                                                           Latest edge
==============================================================  ==============
START accepted, request set                                     E0
Request cleared by the first low edge                           E1
taken set in the core (3 clk of synchronizer, 1 clk), 4 ns      before E2
taken_sync set (two hclk stages, one more if metastable)        E4
Address phase of the first access after the reset               E(n + 1)
Required, E(n + 1) at or after E4                               n >= 3
Stated minimum                                                  4 cycles
==============================================================  ==============

One cycle of margin covers an extra core cycle between the request and taken. The
address-phase and request registers need only one low edge. A core in reset takes no
request, so a START accepted while rst_n's reset is under way, or on the edges just before,
relies on req alone, and a fabric reset in that time loses it (Interface specification,
section 6.3). Both minimums are stated, as
port rules, in the Interface specification, section 6.4 (Minimum lengths and quiet time).

5 Clock-domain crossings
========================

Every path between clk and hclk passes a two-flop synchronizer, is a qualified copy of data
that is stable while it is read, or is a status sample that is copied only once it has held
still. The crossings are listed in the following table.

======================  ============  ==============================================
Signal                  Direction     Method
======================  ============  ==============================================
req                     hclk to clk   Synchronizer (req_sync)
ack                     clk to hclk   Synchronizer (ack_sync)
taken                   clk to hclk   Synchronizer (taken_sync)
close_req               hclk to clk   Synchronizer (close_sync)
Configuration           hclk to clk   Qualified copy, enabled by the start
Counters, core flags    clk to hclk   Sampled twice, copied while BUSY = 0 and the
                                      two samples agree
rst_n                   pin to clk    Synchronizer, bypassed in test_mode
hresetn                 pin to hclk   Assertion at any time, release in step with hclk
======================  ============  ==============================================

5.1 Start and CLOSE
-------------------

An accepted START raises req. The core sees req_sync and takes the request at once (taken),
in its quiet time too, unless a core reset has passed its synchronizer. Once the core is idle
and past its quiet time it copies the configuration into its shadow registers, clears the
query's counters and flags and raises ack. The hclk side lowers req once it sees ack_sync.
taken falls once the broadcast has ended and req_sync is low, and ack falls when the query
has ended and req_sync is low. BUSY is req OR ack_sync OR taken_sync, so it is continuous
from the START to the end of the query, also when a fabric reset clears req while the core
holds the request in taken. The hclk side holds the configuration from the START until the
handshake completes, because writes are refused while BUSY is 1.

The core takes the request as a level, not as an edge, and req falls only on the
acknowledge of the load. A core reset before the load therefore leaves req high, so the core
takes the same query again and loads it after the quiet time, and BUSY does not fall. The
core neither takes nor loads a request from the clk edge on which the reset leaves its
synchronizer, so an ack raised before that edge stays high until the reset reaches the
bridge, four clk cycles or more, which ack_sync always catches: the query is aborted and BUSY
falls. Which outcome a START gets follows from that one edge (Interface specification,
section 6.1).

A CLOSE written while BUSY is 1 sets close_req, which stays set until BUSY is 0. The core
takes close_sync as a level, not as an edge, while its header input is open, so a CLOSE
written in the access right after START is held until the broadcast has ended and is never
lost. Once it has acted (close_command lowers hdr_tready), the core keeps the CLOSE itself
until the next load or a core reset, so a fabric reset that clears close_req cannot reopen
the input. close_req is cleared while BUSY is 0, and the broadcast of 34 words outlasts the
close synchronizer, so the CLOSE of one query never reaches the next.

The end of each row group at bmp\_ reaches the bridge's count through three registers, two
in bitmap_output (the first next to the pins) and one channel stage. When the input has
already closed, ack therefore falls on the fourth clk edge after the edge that transfers the
query's last beat, and BUSY falls two or three hclk edges later through ack_sync.

5.2 Qualified copies and status samples
---------------------------------------

The configuration is stable from one hclk period before req rises until ack_sync is seen,
and the core copies it at least one clk period after req. The counters and core flags cross
the other way as samples. Each field is sampled on every hclk edge and sampled again on the
next, and a status copy takes a field only while BUSY is 0 and its two samples agree, so it
never takes a value half changed. Most fields change only in a query, but a core reset
clears them all in one clk edge at any time, and STALE_BEATS counts stale beats at any time.
STALE_BEATS steps by at most one per cycle and is sampled in Gray code and decoded after the
samples, so each of its samples is a count that it held. The counters stop at least one clk
period before ack falls, so the samples agree by the time BUSY reads 0 and a read after that
returns the query's final values. Each crossing path is held to one core period (1.0 ns) of
delay, ignoring clock latency, which leaves the first sample most of an hclk period to
settle before it is compared. That is the written reason for the exception. No blanket
false path is used.

6 Floorplan and clocking
========================

6.1 Area
--------

Regions are sized for 50% utilization of cells and macros over the region after the scan
swap. The first regions were derived from the estimates of section 3 at 0.15 um2 per cell.
They were resized from trial synthesis, because the lane and the merge came out below their
estimates and the top's own logic above. The merge was widened again when the row-limit
logic grew it from 11,060 to 15,081 synthesized cells, and narrowed to 102 um when its clock
gates (section 6.7) brought it to 12,304. The lanes gave up 4 um each and the top west
region took the rest, so the outline stays 720 x 120 um. The first and final regions are given in the following
table, with the cell area and utilization of the placement in "Closure of every level",
section 1.

===============  ==========  ==========  =========  ==========  ===========
Region           First (um)  Final (um)  Cells um2  Macros um2  Utilization
===============  ==========  ==========  =========  ==========  ===========
scan_lane        130 x 96    128 x 96    3,202      3,112       53.6%
bitmap_merge     108 x 96    102 x 96    2,383      2,247       49.5%
Top west region  40 x 120    54 x 120    3,817      468         none apart
===============  ==========  ==========  =========  ==========  ===========

The top's channel stages and output FIFO sit in the channels, so the top west region has no
utilization of its own. The top holds 75% of its core with the partitions counted as
macros.

6.2 Outline and regions
-----------------------

The outline is 720 x 120 um (6:1, 86,400 um2), with the buffer manager to the north and the
flash channels to the south. The regions are given in the following table, west to east.

===================  =====================  ===========  ===========================
Region               x (um)                 y (um)       Holds
===================  =====================  ===========  ===========================
Top west region      0 to 54                0 to 120     AHB, bridge, FIFO, scheduler
u_lane0 to u_lane3   62 + 136 i, 128 wide   12 to 108    Lanes
u_merge              606 to 708             12 to 108    Merge
East channel         708 to 720             12 to 108    bitmap_output
North channel        54 to 720              108 to 120   Spine, dispatch, config
South channel        54 to 720              0 to 12      Links, done, clock trunk
Vertical channels    Gaps, 8 wide           12 to 108    Partition separation
===================  =====================  ===========  ===========================

The regions (65,424 um2) and channels (20,976 um2) fill the outline, and cells and macros
cover 39% of the die after placement.

Macro signal pins lie on the west edge on M4, so macros are placed R0 (pins west) or MY
(pins east), facing their logic. In each lane the page buffers sit in the north-west (MY)
and north-east (R0) corners, with 65.5 um between them for the unpacker. In the merge the
banks sit in mirrored pairs along the north and south edges, each facing a logic column,
with the links entering the west edge and the output leaving the east edge. The header FIFO
macros sit in the north-west corner, next to the header pins.

6.3 Channels
------------

The north, south and east channels are 12 um wide and the vertical ones 8 um, inside the 12
um limit. A 12 um channel offers 250 tracks on M4 (0.048 um pitch) and 187 on M6 (0.064 um
pitch), 437 in all, with M2 left to the channel's own cells. Over a partition the top can
use only M7, which runs north to south, so every east-west run stays in a channel. The
widest cross-sections are given in the following table.

=======================  ==============================================  =====  =====
Channel, position        Signals                                         Wires  Share
=======================  ==============================================  =====  =====
North, x = 194 um        Page beat and tag 261, dispatch 42, config 39   342    78%
South, west of u_merge   Links with credits 228, descriptors 28          256    59%
=======================  ==============================================  =====  =====

The lanes take page data, dispatch and configuration on their north edge, so the north
channel is the fuller. Its share is counted on M4 and M6 alone, with M2 in reserve, and the
first global route's overflow confirms it. The south channel also carries the clock trunk.
The vertical channels carry no long run. They separate the partitions and take short hops to
the north and south channels on M3 and M5.

6.4 Pins
--------

Pins are placed at three tracks' pitch (0.144 um) on M5 along the north and south edges and
on M4 along the west and east edges. The pin sites are given in the following table.

====================  ====  =========  ============================  ========
Interface             Pins  Edge       Site                          Span um
====================  ====  =========  ============================  ========
hdr\_ and fetch\_     196   North      Above the top west region     28.2
page\_                262   North      Centred on x = 330            37.7
bmp\_ (base)          92    East       Centred on y = 60             13.2
bmp\_ (late change)   92    South      East fifth, centred x = 648   13.2
AHB and hresetn       87    West       Beside the clock pins         12.5
clk, hclk, rst_n      3     West       clk at y = 60
scan_en, test_mode    2     West
scan_in, scan_out     48    South      x 40 to 576                   6.9
====================  ====  =========  ============================  ========

The page pins sit above the channel between u_lane1 and u_lane2, which halves the spine to
the far lane.

6.5 Port budgets
----------------

The top's port budgets count from the mean clock arrival at its port registers. The time
left inside the block at each top-level port is given in the following table.

=====================  ======  ======  ===================  ==========
Interface              Dir     Budget  Left inside (func)   Late change
=====================  ======  ======  ===================  ==========
hdr\_                  in      400 ps  570 ps
page\_                 in      450 ps  520 ps               420 ps
fetch\_                out     450 ps  520 ps
bmp\_                  out     400 ps  570 ps               470 ps
AHB, hresetn           both    1.1 ns  1.325 ns
=====================  ======  ======  ===================  ==========

Each partition port gets 0.4 ns on each side (clock to port in the driving partition, port
to capture in the receiving one), and the channel gets the rest. The channel therefore has
1.0 - 0.4 - 0.4 - 0.03 = 0.17 ns. A run that does not fit gets a channel stage (lane0 to
the merge and lane3 to the scheduler are expected to).

6.6 Power grid and IR drop
--------------------------

Partitions have M1 rails, M5 and M6 straps and supply pins on M6. The top adds M7 straps
over the whole die, joined to the partitions' M6 straps, and its supply pins are those
straps. Static IR drop must stay within 3% per rail, and the drops of the levels add, so
the top and each partition get 1.5% (9.45 mV at 0.63 V). Macro power is 2.0 mW per
64x256, 0.8 mW per 128x64 and 0.5 mW per 64x64 (4.0 mW per lane, 6.4 mW in the merge,
1.0 mW in the top). The logic's share comes from the workload run's activity. IR figures
rest on the typical-only macro views and are estimates.

6.7 Clocks
----------

clk enters at the middle of the west edge and runs as a buffered trunk through the top west
region into the south channel and east to the merge, about 710 um. The trunk is built by
script with a non-default rule of double spacing at minimum width. Twice the minimum width
would break the kit's M4.W.3 to M7.W.3 rules, which stock blocks do not break. Each
partition takes clk at a pin at the middle of its south edge (x = 124, 264, 404, 544 and 663
um). The tree builder balances below the trunk and uses the partitions' insertion delays
from their timing views. The top's port registers are balanced to the mean arrival at the
top's registers rather than given short branches. hclk has a local tree inside the top west
region.

Clock gates are ICGx1 cells behind the clock_gate wrapper. A gate takes the place of the
load enable of a register group that loads together under one enable, and its test enable
is scan_en, so every gate is open through the shift. The gates of each level and the flops
that they clock are given in the following table.

============  =======================  =====  =====  ==================================
Level         Register group           Gates  Flops  Enable
============  =======================  =====  =====  ==================================
zone_scan     Shadow configuration     1      1,076  Configuration copy on start
zone_scan     Fetch payload register   1      49     Fetch word load
zone_scan     Bitmap payload register  1      89     Output FIFO advance
scan_lane     Range words              32     1,024  Configuration write to the word
scan_lane     Range enables            1      16     Configuration write to the word
scan_lane     Unpacker window          1      512    New page word read
bitmap_merge  Link buffer entries      16     880    Push to the entry
bitmap_merge  Slot descriptors         32     640    Descriptor for the slot
============  =======================  =====  =====  ==================================

In the top a tready pin therefore drives one gate enable instead of every load enable of
its port. The gated share of flops is 22.7% in the top's own logic, 34.9% in a lane and
43.2% in the merge, and 33.5% over the block (27.8% before the merge was gated), as make
clock-gate-share measures it on the routed netlists and on the merge's placed netlist.

The merge's banks are clocked without a gate. In the merge's sign-off power check of the
second whole sign-off (workload run, TT) they take 50.5 mW of its 57.7 mW. Of that, 43.1 mW
is clock pin energy that the banks' timing view charges on every edge of rclk and wclk
whether or not the port is enabled, and 6.4 mW is the 0.8 mW per bank of section 6.6. The
view is an abstract model, so the saving that a gate on the bank clocks shows there is an
estimate. Such a gate also needs the clock tree step to leave a gated memory clock pin on
its gate, because that step moves every memory clock pin onto the register tree.

6.8 Spare cells
---------------

Every level carries groups of spare cells, so that a functional fix made after the base
layers are frozen can be wired from spares by a change of the upper masks alone. The groups
are placed after global placement by their own stage. A square grid of points 36 um apart
covers the core, and each point that has placed cells or free rows within 26 um is moved
onto the nearest placed cell, or onto the nearest row where no cell is that near. A group is
added for every cell or free row still farther than 26 um from one. The spares are then
legalized onto free sites with the level's own cells held in place, so that no placed cell
moves. No placed standard cell of a level is farther than 30 um from a spare at sign-off.
In the top the groups stand in the top west region and the channels, where its own logic
and its channel stages are, and never over a partition or memory.

The mix of a set is chosen from what a late fix at this block is likely to need: a changed
condition or enable (NAND2, NOR2, AOI21, OAI21), a polarity or a repeater on a rerouted net
(INV, BUF), a comparison bit (XOR2), a select (a 2:1 multiplexer, built from AO22 and the
set's inverter, since the kit has no multiplexer cell), a state bit (SDFH, the scan flop, so
that a fix can also put it on a chain) and a constant 1 (TIEHI). The cells are the smallest
sizes that repair itself uses. The contents of a set are given in the following table.

==========  ============  ==========  ============================================
Kind        Cell          Per set     Use in a fix
==========  ============  ==========  ============================================
inv         INVx1         2 (top 1)   Polarity, select of the multiplexer
buf         BUFx2         2 (top 1)   Repeater
nand2       NAND2x1       2 (top 1)   Gating term
nor2        NOR2x1        2 (top 1)   Gating term
aoi21       AOI21x1       1           Term added to or taken from an enable
oai21       OAI21x1       1           Term added to or taken from an enable
xor2        XOR2x1        1           Comparison bit, polarity by a signal
mux2        AO22x1        1           2:1 multiplexer with an inverter
dff         SDFHx1        2 (top 1)   State bit
tiehi       TIEHIx1       1           Constant 1
==========  ============  ==========  ============================================

Every input of a spare is tied low by a TIELO cell of its group (one for up to 16 inputs),
every output is open, and the flip-flops take clk from the level's clock port, so that the
tree builder balances them with the other sinks. Their SE and SI inputs are tied low, which
keeps them out of the scan chains. The gates, the tie cells and the tie nets are marked
dont_touch, so that no repair sizes, moves or removes them. The flip-flops are left free,
because a dont_touch sink stops the tree builder. The spares of each level are given in
the following table, as make check-spares counts them on the routed layouts of run RC9.

============  ======  ====  ======  ==========  ===========================
Level         Groups  Sets  Spares  Tie cells   Share of placed cells
============  ======  ====  ======  ==========  ===========================
scan_lane     12      2     360     48          1.57% of 22,865
bitmap_merge  9       2     270     36          1.54% of 17,478
zone_scan     61      1     610     122         1.75% of 34,771
============  ======  ====  ======  ==========  ===========================

A metal-only fix takes the spares nearest to the logic that it changes, moves their inputs
from the tie net to the signals, connects their outputs, and routes only the nets that it
touched. The cells, their places and the fill stay as they are. The late change's top
(section 10) keeps the base's spares.

7 Latency and throughput
========================

7.1 Latency bounds
------------------

A header reaches its fetch request within 7 cycles, from the clk edge that accepts it at
hdr\_ to the edge at which its request is first presented at fetch\_, when a slot and a
buffer are free, the header FIFO is empty and fetch_tready is high. The latency run reports
header_to_fetch_cycles.

A lane's page-done reaches the next dispatch within 6 cycles, from the edge at which
done_valid leaves the lane to the edge at which the fetch that takes the freed buffer is
presented, when a header that can match waits at the FIFO head. Up to two channel stages are
allowed on the done path. The testbench cannot see the lane's port. For a 1-bit page (two
beats) on an otherwise idle lane, done_valid leaves the lane exactly DONE_PIPE cycles
(section 12) after the page's tlast is accepted at page\_. The latency run measures from
that tlast edge to the fetch, subtracts DONE_PIPE and reports done_to_dispatch_cycles. An
assertion in zone_scan checks the bound on every dispatch that follows a done.

A page whose tlast comes after its stated length has already been decoded waits only for
that tlast. Its done_valid then leaves the lane 4 cycles after the tlast (the tlast's path
into the lane and the read of the last word), so the freed buffer is fetched again within
4 + 6 cycles of it. The latency run checks this on eight such pages, one for each buffer.

7.2 Peak rate
-------------

A lane switches buffers with no idle cycle, so four lanes decode 4 x VALUES_PER_CYCLE rows
in every cycle while each has its next page ready. That is the peak (32 rows per cycle at
8). The workload run (widths 1 to 8, answers after 24 to 40 cycles, 1,100 row groups) must
reach 28,000 rows per 1,000 cycles overall, from the first header accepted to the last
bitmap beat, and 31,937.5 in its steady window, the peak less the window count's slack given
below. The workload run fails below either figure.

The steady window counts rows at page\_, where every value that enters is decoded exactly
once and page_tready stays high through a query. The window is given in the following
table.

===========  =====================================================================
Item         Definition
===========  =====================================================================
Start        1,024 cycles after the query's first page beat is accepted
Length       65,536 cycles (1,024 pages per lane at the peak)
Counted      In each beat accepted in the window, the values whose last bit lies
             in that beat (as the row limit of the Interface specification,
             section 4.5, counts them)
Condition    The window ends before the query's last fetch is transferred
===========  =====================================================================

The start leaves the first fill of both buffers of every lane behind, and the condition
keeps fetches going to the end of the window. A lane whose next page has not yet brought
its first word, or whose read waits for a word or for the hold register (section 2.2),
decodes nothing in that cycle, and the window counts those cycles. A lane holds at most two
pages, so the count can differ from the rows decoded in the window by up to 4 x 2 x 512 =
4,096 values, which is 62.5 rows per 1,000 cycles over this length. Lanes that each lose one
cycle in every page decode 64 of every 65 cycles, 31,508 rows per 1,000 cycles, and fail.

Widths above 8 bits are bound by the 256-bit data port, at 256 / w rows per cycle. A query
of one such width, with answers after 24 to 40 cycles, must reach 99% of that bound over the
whole query, from the first header accepted to the last bitmap beat: 21,120, 15,840 and
7,920 rows per 1,000 cycles at w = 12, 16 and 32. The width8 run checks these three widths
after its own query.

7.3 Sustained rate
------------------

With two buffers, a lane sustains the peak only if the refill of its freed buffer fits in
one page's decode time. The lane starts a page at its first written word (section 2.2), so
the refill needs only the first word in time and each later word before the decode reaches
it. The terms below were set for a lane that waits for the page's last beat, as the first
design did; for the lane as built they give a floor, and the measured rates stand above it
(section 12). A is the answer time in cycles, from the presentation of a fetch at
fetch\_ to its first beat at page\_, with the beats of one page back to back. The time per
page of each lane (V = VALUES_PER_CYCLE) is then as follows.

::

   T(w, A) = max( 512 / V,  8 w,  F + A + 2 w + P )        F = 6,  P = 12
   R(w, A) = 4 x 512 / T(w, A)   rows per cycle

The first term is the decode of 512 values. The second is the data port, since four lanes
need 2w beats each per page from one beat per cycle. The third is the refill. F is the bound
of section 7.1 and P is the design's bound on the pipeline from a page's last beat at page\_
through the buffer write and the first read to its first decoded values, less the lead of
page-done before the other page's decode ends. When beats of several pages are interleaved,
2w is replaced by the cycles that the page's beats take to arrive. The rates at V = 8 are
given in the following table, in rows per cycle (T in parentheses).

=====  =============  =============  =============
Width  A = 24         A = 32         A = 40
=====  =============  =============  =============
1      32.0 (64)      32.0 (64)      32.0 (64)
4      32.0 (64)      32.0 (64)      31.0 (66)
7      32.0 (64)      32.0 (64)      28.4 (72)
8      32.0 (64)      31.0 (66)      27.7 (74)
=====  =============  =============  =============

At V = 4 the decode term (128 cycles) dominates every entry, and the rate is 16 rows per
cycle throughout. At w = 8 and A = 40 the floor is 2,048 / 74 = 27.68 rows per cycle, that
is 27,675 rows per 1,000 cycles. The width8 run answers every fetch after exactly 40 cycles
and must reach that rate, measured from the first header accepted to the last bitmap beat.
The run is long enough that its fill and drain cost less than 2%. At w = 8 the data port
term equals the decode term, so the four lanes need a beat in every cycle, and each cycle in
which the port waits for an answer costs rate: the width8 run stays about 1% under 32 rows
per cycle (section 12).

8 Quiet time after core reset
=============================

After rst_n, pages of fetches issued before the reset can still arrive, and the tag of such
a fetch may be reissued. The block therefore accepts and drops page data, and issues no
fetch, until page_tvalid has been low for QUIET_CYCLES = 256 consecutive cycles. The count
starts when the core leaves reset, and every cycle with page_tvalid high restarts it.

The quiet time must be longer than any stretch of low page_tvalid that can still be followed
by a stale beat. Such a beat belongs to a fetch transferred before the core entered reset,
so before the first cycle that the count can include. Beats that wait for page_tready during
the reset hold page_tvalid high, so the count cannot run past them. The buffer manager must
therefore never leave page_tvalid low for QUIET_CYCLES consecutive cycles while an answer
is outstanding, between the beats of a page as well as before its first beat. A buffer
manager that ends every page within 256 cycles of its fetch meets that rule (Interface
specification, section 6.4). Answers of up to 40 cycles with pages of up to 64 beats end
near 170 cycles even at half the port's rate. A start accepted during the quiet time is
taken when it ends.

9 Scan and test
===============

Every flop is a scan flop (SDFH). There are 24 chains, four in each partition and four in
the top's own logic, and each stays within its level. A chain keeps to one clock root, so
that no chain needs a lockup latch. The following table gives the planned length of each
level's chains, which the floorplan and scan check holds them to. A partition's chains
were sized for about 1,200 flops, with 10% for growth. The top's own logic holds 5,562
scan flops, 4,185 of them on clk and 1,377 on hclk, so its hclk flops make one chain and
its clk flops three of at most 1,395 flops, which exceeds that size.

============  ==========  ================  ==============  ==========================
Level         Scan flops  Chains            Planned length  Stitched lengths
============  ==========  ================  ==============  ==========================
scan_lane     4,717       4 on clk          at most 1,320   1,180, 1,180, 1,180, 1,177
bitmap_merge  3,517       4 on clk          at most 1,320   877 to 880
zone_scan     5,562       3 on clk, 1 hclk  at most 1,395   1,395, 1,395, 1,395, 1,377
============  ==========  ================  ==============  ==========================

The stitched lengths come from the scan stitching of run RC8.
A load takes about 13.8 us at 100 MHz. The chains' ports are listed in the Interface specification,
section 2 (Ports). The chains are stitched after placement, and scan_out is tied to 0 in the
RTL. No chain ends on a synchronizer's first stage. In test_mode the rst_n synchronizer is
bypassed by the port. Clock gates take their test enable from scan_en, so they are open
through the shift. In the test modes every port has 40% of the 10 ns period on each side.
The scan pins lie on the south edge outside its east fifth; the top's own chains have theirs
at the chains' ends, as the Integration notes, section 2, give. In func mode the scan data
ports carry nothing and keep 40% of the core period on each side, and those of the hclk
chain are bounded to one hclk period.

9.1 Test clocking
-----------------

The tester drives clk and hclk from one source, in phase, at the 10 ns test period. The two
trees share no clock path, so a path between them gets no reconvergence credit, and a hold
check at their common edge carries the 5% derates on both whole latencies (about 1 ns each
at SS). In release 1.1 that check held 9,108 of the routed top's 12,948 hold cells (run RC4,
counted by class in the record "Hold cells by cause", section 2). The tester therefore never
pulses the two clocks on the same capture edge. The procedure is given in the following
table.

==========  =========  =========  ======================================================
Step        scan_en    test_mode  Clocks
==========  =========  =========  ======================================================
Shift       1          1          clk and hclk pulse together on every shift cycle
Capture     0          1          Each capture cycle pulses clk or hclk, never both. A
                                  pattern may capture in both domains, on separate cycles
Func        0          0          Asynchronous, as in section 4.1
==========  =========  =========  ======================================================

In shift every scan multiplexer selects SI, and each chain keeps to one clock root (three
on clk and one on hclk in the top), so no register captures data from the other clock and
no chain needs a lockup latch. In capture a path from one clock's registers to the other's
D pins is launched by the last shift edge or by an earlier capture cycle, and is captured at
least one test period later. No edge of either test mode therefore launches and captures
such a path. The constraints time it in every mode within one core period (1.0 ns),
ignoring clock latency, with no hold check, which is the written reason for the exception
in the capture and shift modes. In func the same bound runs from clock to clock. In the test
modes it runs from registers to D pins only, so a path into an SI pin keeps its hold check,
and a chain that joined the two roots would fail it. The ports keep their budgets and hold
checks, counted from the core clock's reference for scan_en, test_mode, rst_n and the scan
data ports, and from the fabric's for the AHB ports and hresetn.

The trees stay balanced to each other as in release 1.1 (section 6.7), because the hclk
chain's scan ports and scan_en are counted from the core clock's reference. An hclk tree
without the trunk stages that pad it would need about 0.4 ns of hold delay on scan_out of
the hclk chain and would change the insertion delay that the views give for hclk.

Three cases were worked through against this procedure.

* Shift across the former domain boundary. The hclk chain runs from its own scan_in to its
  own scan_out, and no clk chain contains an hclk register, so a shift edge moves data only
  within one clock. The shadow registers (clk) shift their SI while the configuration
  holding registers (hclk) shift theirs on the same edge. The path between them ends at the
  shadow's D pin, which scan_en = 1 does not select.
* Capture of a shadow load. The holding registers and the bridge's phase, req_sync and
  quiet registers are loaded by the last shift edge. The shadow registers load in a clk
  capture cycle only when that state gives the configuration copy's enable (phase idle,
  req_sync and quiet_done, all on clk). They then take data that has been still for a whole
  test period, as do the first stages of req_sync and close_sync. In an hclk capture cycle
  the status copies and the first stage of ack_sync take clk data in the same way, and the
  shadows keep what was shifted in.
* A fabric reset in test_mode. hresetn is the hclk domain's synchronous reset, with no
  synchronizer and no bypass, so it acts only at an hclk capture edge through the D path and
  has no effect in shift. rst_n in test_mode bypasses the synchronizer and reaches the first
  register of the reset pipeline (section 4.2), so it reaches the units two or three clk
  capture edges later.

The bench does not exercise the test modes. The scan shift check flushes every chain in the
routed netlists, and the capture procedure rests on the constraints and on this section.

10 Late change readiness
========================

After base sign-off the bitmap bus may move to the east fifth of the south edge (x from 576
to 720 um), with the page data input budget tightened to 550 ps and the bitmap output budget
to 500 ps. The clock trees are then frozen, and at most 3% of any database's cells may
change. The design is prepared from the first floorplan, as follows.

* The page input registers sit within 30 um of the page pins, which leaves 420 ps for a
  short route.
* The bitmap_output stage sits in the south half of the east channel (y 12 to 60 um),
  within 150 um of the east pins and of the late site, centred at x = 648 um.
* No scan pin or other port is placed in the east fifth of the south edge.
* From the first clock-tree run, the flow also times the base layout with the late
  change's budgets and pin sites, while registers and the tree can still move.
* The flow times the page data inputs and the bitmap outputs at the late change's 550 and
  500 ps in the base. Sign-off judges the base at its own budgets.
* The page port registers have no load enable, so each page input's hold delay sits on a
  net of its own (section 2.1).
* Repair behind the top's tree uses LVT buffers only, and hold repair there also the LVT
  delay cells HB1xp67 to HB4xp67. A port path shares no clock path with its capture, so its
  hold delay at FF must fit within its setup time at SS, and an LVT cell's delay changes
  less between the corners (BUFx2 and the delay cells about 1.80 times from FF to SS,
  against 1.97 for BUFx2 in RVT).

The late change is a script on the routed top (eco/zone_scan_eco.tcl), proved equivalent to
the unchanged RTL and to the base netlist, and both revisions are delivered. It moves the
bitmap pins, takes off the hold padding of the port paths where the fast corner leaves
room, and repairs and resizes the port paths. The page data inputs need about 100 ps of
hold delay at FF, because their budget counts from a reference register and the 5% derates
act on both whole clock latencies. The base therefore carries the late page budget itself,
and the ECO mainly repairs bmp_tready at its new site ("Closure of every level",
section 10).

11 Protocol models
==================

The slot protocol and the scheduler pipeline are model-checked, as described in the Protocol
models document and run by make model. The slot_protocol model covers slot and buffer
ownership, tag reuse, output order, CLOSE, the start handshake and a core reset. The
scheduler_pipeline model follows the scheduler's tables cycle by cycle with only the stalls
and bypasses stated here. That document records what the models found, what their sizes
leave out, and the tests made from their counterexamples.

12 Measured values
==================

The trial synthesis and placed cell counts in the following table were measured before the
RTL freeze and the merge's clock gates, and were not measured again. The synthesized counts
of the released RTL are those of the sign-off size check: 17,030 cells in a lane, 12,296 in
the merge and 17,751 in the top's own logic (record "Release 1.0"). Trial synthesis maps
each level alone, and the whole block in one run, at SS before the layout flow. The bench figures come from the runs of the self-checking
testbench at VALUES_PER_CYCLE = 8. DONE_PIPE was measured in the latency run with a probe on
u_lane0's done_valid (36 cycles before the lane decoded a page from its first written word,
35 since, because the decode now starts at the first beat rather than at the tlast beat).
Most of it is the decode of the page's first word (32 cycles), because the lane reads the
second word only when the unpacker's window needs it.

==========================  ============================  ==================================
Value                       Figure                        Run
==========================  ============================  ==================================
VALUES_PER_CYCLE            8                             Trial synthesis (section 3)
Cells, scan_lane            15,416 (10,924 at 4)          Trial synthesis
Cells, bitmap_merge         9,991                         Trial synthesis
Cells, top's own logic      17,100                        Trial synthesis
Cells, whole block          87,943                        Trial synthesis, one run
Placed cells, scan_lane     17,694                        Clean rebuild through placement
Placed cells, bitmap_merge  11,643                        Clean rebuild through placement
Placed cells, top's own     23,670                        Top placement: scan ports and RTL
                                                          paths, section 3
Placed cells, whole block   106,089                       The two runs above
Regions (um)                Lane 128 x 96, merge 102 x    Closure of every level,
                            96, top west 54 x 120         section 1
Flops per scan chain        Lane 1,177 to 1,180, merge    Scan stitching of run RC8
                            877 to 880, top 3 x 1,395,
                            1,377
RESET_STAGES (section 4.2)  3 stages                      RTL, reset_control
DONE_PIPE (section 7.1)     35 cycles                     Latency run
header_to_fetch_cycles      3 (bound 7)                   Latency run
done_to_dispatch_cycles     3 (bound 6)                   Latency run
Workload rate               31,958 rows per 1,000         Workload run, Verilator, seed 1
                            cycles (required 28,000)
Workload steady window      32,001 (required 31,937.5)    Workload run, Verilator, seed 1
width8 rate                 31,676 (stated 27,675)        width8 run
==========================  ============================  ==================================

The clean rebuild synthesized the lane and the merge to the same counts as the first
placement of every level, whose placed counts are 17,749 and 11,693.

13 RTL freeze
=============

The RTL was frozen at commit c20d444 ("Rows past a truncated page's end are never
selected"). One change followed, for a reason from a report: commit 77c7a01 put clock gates
on the merge's link buffer entries and slot descriptors (section 6.7), after the merge's
power check showed its registers loading under common enables. The merge's bench,
coverage, mutants and the equivalence of its placed and routed netlists with the RTL were
run again on that change. Two more followed, each for a reason from a report, and every
level's bench, coverage, mutants and equivalence were run again on them in the whole run
RC4: the lane decodes a page from its first written word (section 2.2), since every idle
lane cycle of the workload's steady window was a lane waiting for a page that had begun to
arrive, and the page port registers take the pins every cycle (section 2.1), since the late
change's ECO on the top built with the new lane missed its page budget on page_tvalid's
load-enable paths. A later RTL change needs a reason from a report, a review or a failing
test, given in its commit. The page buffer's overlong page rule (section 2.2) came that way
and is in the RTL from commit d7dc614, and so are the mends of commit 07f0158 to the header
port's closing copy (section 2.1), the start handshake and CLOSE through resets (section
5.1), the dispatch's timing (section 2.4), the status samples (section 5.2) and the
configuration write enables (section 4.3). Every level's bench, coverage, mutants and
equivalence are run again on them in the release's whole run. The late change of section 10 leaves rtl/ as it is, and so does
release 1.2, whose test clocking (section 9.1) changes the constraints and the tester's
procedure only.
