=========================================
chesterlite-scan interface specification
=========================================

1 Overview
==========

chesterlite-scan takes page headers from the buffer manager, issues fetch requests for the
pages that can match the query, decodes the returned pages and sends one selection bitmap
per row group. It has three AXI4-Stream interfaces in the core clock domain (clk), one
output stream, and an AHB-Lite subordinate in the fabric clock domain (hclk). This document
gives every rule that can be seen at the ports and registers.

2 Ports
=======

The ports are listed in the following table. Every input is registered inside the block,
and every stream output and ahb_hrdata is driven from a flop.

=============  ===  =====  ======  ====================================================
Port           Dir  Width  Clock   Description
=============  ===  =====  ======  ====================================================
clk            in   1              Core clock, 1.0 GHz
rst_n          in   1      async   Core reset, active low
hclk           in   1              AHB clock, 400 MHz, asynchronous to clk
hresetn        in   1      hclk    AHB reset, active low, synchronous to hclk
hdr_tvalid     in   1      clk     Header stream
hdr_tready     out  1      clk
hdr_tdata      in   128    clk     Header (section 3.1)
page_tvalid    in   1      clk     Page data stream
page_tready    out  1      clk
page_tdata     in   256    clk     Page beat (section 3.4)
page_tid       in   3      clk     Tag {lane[1:0], buffer}
page_tlast     in   1      clk     Last beat of a page
fetch_tvalid   out  1      clk     Fetch request stream
fetch_tready   in   1      clk
fetch_tdata    out  64     clk     Fetch request (section 3.2)
bmp_tvalid     out  1      clk     Bitmap stream
bmp_tready     in   1      clk
bmp_tdata      out  64     clk     Bitmap beat (section 3.3)
bmp_tuser      out  25     clk     Beat attributes (section 3.3)
bmp_tlast      out  1      clk     Last beat of a row group
ahb_hsel       in   1      hclk    AHB-Lite subordinate select
ahb_haddr      in   12     hclk    Byte address in the 4 KB register window
ahb_htrans     in   2      hclk
ahb_hwrite     in   1      hclk
ahb_hsize      in   3      hclk    Ignored, every access acts as 32-bit
ahb_hwdata     in   32     hclk
ahb_hready     in   1      hclk
ahb_hreadyout  out  1      hclk    Always 1 (no wait states)
ahb_hrdata     out  32     hclk
ahb_hresp      out  1      hclk    Always 0 (OKAY)
scan_en        in   1      test    Scan shift enable
test_mode      in   1      test    Test mode, bypasses the rst_n synchronizer
scan_in        in   24     test    Chains 0 to 3 top, 4 to 7 u_merge, 8 + 4i to 11 + 4i
                                   u_lane i
scan_out       out  24     test    Same chains, driven after chain stitching
=============  ===  =====  ======  ====================================================

A stream transfer takes place on a rising clk edge with tvalid and tready both high. Once
tvalid is high it holds, with its data, until the transfer. The block keeps this rule on
fetch\_ and bmp\_ except when a core reset withdraws a pending beat (section 6.1), and it
expects the rule on hdr\_ and page\_. In func mode scan_en and test_mode are 0.

3 Formats
=========

3.1 Header
----------

The header fields on hdr_tdata are given in the following table.

=======  ===============  ==============================================================
Bits     Field            Meaning
=======  ===============  ==============================================================
31:0     min              Least value on the page, unsigned
63:32    max              Greatest value on the page, unsigned
103:64   address          Byte address of the page in the buffer manager
108:104  width_minus_one  Packed width w - 1, so w is 1 to 32
110:109  column           Column 0 to 3
111      reserved         Ignored
127:112  row_group        Row group number
=======  ===============  ==============================================================

3.2 Fetch request
-----------------

The fetch request fields on fetch_tdata are given in the following table.

=====  =======  ===============================================================
Bits   Field    Meaning
=====  =======  ===============================================================
39:0   address  Copied from the header
46:40  beats    2w, from 2 to 64
49:47  tag      {lane[1:0], buffer}, returned on page_tid
63:50  zero     Always 0
=====  =======  ===============================================================

3.3 Bitmap beat
---------------

A row group leaves as eight beats k = 0 to 7, with bmp_tlast on beat 7, or as one skip beat.
Bit i of bmp_tdata in beat k is the selection bit of row 64k + i. The bmp_tuser fields are
given in the following table.

=====  ==========  =====================================================================
Bits   Field       Meaning
=====  ==========  =====================================================================
15:0   row_group   Row group of the beat
22:16  count       Number of ones in this beat's bmp_tdata (0 to 64)
23     skip        1 only on a skip beat, which has bmp_tdata 0, count 0 and bmp_tlast 1
24     error       Row group error flag, the same on every beat of the row group
=====  ==========  =====================================================================

3.4 Page data
-------------

A page holds 512 values of w bits in a bit stream of 512w bits, and takes 2w beats. Beat b
(from 0) carries stream bits 256b to 256b + 255, and value j occupies stream bits jw to jw +
w - 1, least significant first. A value may straddle two beats. Values are unsigned and
zero-extended to 32 bits. The beats of one page arrive in order, and the beats of different
pages may be interleaved in any way.

4 Function
==========

4.1 Selection
-------------

Each column c (0 to 3) has four ranges r (0 to 3) with limits low[c][r] and high[c][r]
(unsigned, inclusive), enabled by RANGE_ENABLE bit 4c + r. The selection is defined as
follows.

* A header of column c passes the zone-map test if some enabled range of c has
  low <= max and min <= high. A column with no enabled range fails every test.
* The row bit of a value v in column c is 1 if some enabled range of c has
  low <= v <= high.
* In a row group, a column is absent when COLUMN_ENABLE excludes it, live when its header
  passed the test and its page was fetched, and dropped when its header failed the test or
  no header arrived before the row group was closed.
* The selection bit of row j is COMBINE_TABLE bit {b3, b2, b1, b0}, where b_c is column c's
  row bit if c is live and 0 if c is dropped or absent. A row that a truncated page never
  wrote (section 4.4) has selection bit 0.
* A row group with no live column leaves as one skip beat. Any other row group leaves as
  eight beats, even when every bit is 0.

4.2 Header order and closing
----------------------------

The headers of one row group arrive together, one for each enabled column in any column
order, and row groups arrive in increasing row_group order, with gaps allowed. The outcome
of each header is given in the following table. A rejected header is dropped, increments
HEADERS_REJECTED, sets HEADER_ERROR, leaves the open row group unchanged and causes no
fetch.

==================================================  =========================================
Header                                              Outcome
==================================================  =========================================
First accepted header of a query                    Opens a row group, which takes a slot
Open row group, enabled column not yet seen         Joins the open row group
Higher row_group than the open one, enabled column  Closes the open row group and opens a new
                                                    one, which takes a slot
Disabled column, any row_group                      Rejected
Open row group, column already seen                 Rejected
Lower row_group than the open one                   Rejected
Completes a row group (every enabled column seen)   Closes it at once
Completes the ROW_GROUPS-th row group               Closes it at once, and the input closes
Would open row group ROW_GROUPS + 1                 Closes the open row group, and the input
                                                    closes. The header is held for the next
                                                    query
==================================================  =========================================

When a row group is closed, every enabled column without a header counts as dropped and the
row group's error flag is set. A header that waits for a slot or a buffer holds the headers
behind it, and hdr_tready falls when the header FIFO (64 headers) is full. With fetches
stalled at fetch\_, the block then holds 68 headers: 64 in the FIFO, one in the zone-map
test and three whose fetches wait at the fetch port and in its skid buffer.

Headers are assigned to queries in order. Every header up to the one that completes the
ROW_GROUPS-th row group belongs to the running query. hdr_tready falls on the edge that
transfers that header, so no later header is transferred in the query. While the next header
could be that one, hdr_tready is high at most every other cycle. A header that would open
row group ROW_GROUPS + 1 is transferred, belongs to the next query, and is processed only
after that query's START has been loaded. hdr_tready also falls on the edge that transfers
it. The held header is the next query's first header, and the rules above count it there.
The buffer manager presents the next query's headers only after this query's last header or
once CLOSE has lowered hdr_tready, because a query whose last row group misses a header
would otherwise take or reject them. A query with fewer row groups
than ROW_GROUPS, or whose last row group misses a header, is ended by CLOSE (section 5.4).
After CLOSE has taken effect, every header transferred before hdr_tready fell belongs to the
closed query.

hdr_tready is low from a core reset until a START has been loaded and broadcast, and low
again from the close of the input to the next loaded START. CLOSE lowers it on the third clk
edge after the hclk edge that ends the CLOSE's data phase (the fourth if the synchronizer
resolves late). The query ends when its input is closed and every closed
row group has left at bmp\_ (its last beat transferred).

4.3 Slots and buffers
---------------------

The scheduler keeps 32 reorder slots in a ring and a credit count of free slots (32 at the
start of a query). The header that opens a row group takes the slot at the ring pointer, and
waits while no credit is left. A page that passes the zone-map test takes the lowest free
buffer index {lane, buffer} of eight in the same cycle as its slot, and its fetch carries
that index as its tag. When no buffer is free the header waits. A page that fails the test
takes no buffer and causes no fetch. Slots are freed strictly in ring order, each once its
row group's last beat has entered the output FIFO (eight beats, and one more at the pins)
and every page fetched for it has been written. Each free returns one credit. With
bmp_tready held low, 33 one-page row groups can therefore take slots and fetch before any
row group has left at bmp\_.

A tag is in use from the presentation of its fetch until its page's tlast has been accepted
and its last word has been read. The block never issues a fetch with a tag in use, so each
beat belongs to exactly one page. The buffer manager may send a page's first beat in any
cycle after its fetch transfer.

4.4 Page handling
-----------------

A page ends at its tlast or at its 2w-th beat, whichever comes first. The outcomes of the
page cases are given in the following table.

====================================  =====================================================
Case                                  Outcome
====================================  =====================================================
tlast on the 2w-th beat               Normal page
tlast on beat b, before the 2w-th     The page ends at b and is in error. A row j is not
                                      selected when (j + 1) w > 256 (b + 1)
2w-th beat without tlast              The page ends by count and is decoded. Later beats
                                      of the tag up to and including tlast are dropped,
                                      not counted as stale, and set PAGE_ERROR. The tag
                                      stays in use until tlast. The bitmap is correct, so
                                      the page does not set its row group's error flag
Beat of a tag with no page filling    Dropped, STALE_BEATS incremented, STALE_DATA set.
and no surplus beats awaited          This covers a tag never fetched and a page already
                                      ended by its tlast
Beat during the quiet time            Dropped, counted as above (section 6.4)
====================================  =====================================================

A short page sets PAGE_ERROR and the error flag of its row group. An overlong page (one that
ends by count and is followed by surplus beats) sets PAGE_ERROR only. Because a tag is not
reused before the page's tlast, surplus beats of an overlong page can never land in the next
page with the same tag.

4.5 Bitmap output
-----------------

Row groups leave at bmp\_ in the order in which they were opened, which is increasing
row_group order, and every closed row group leaves exactly once. A row group leaves once it
has been closed, every live column's page has been written, and every earlier row group has
left. Its error flag is set when a column was missing at its close or a live column's page
was short (section 4.4). A row group with an overlong page leaves only after that page's
tlast, because the lane holds the page's last half-word until then. bmp_tvalid holds each beat until bmp_tready, under any pattern of
bmp_tready, and no beat is lost or repeated.

Inside the merge, the half-words from the four lanes are written to eight banks, and each
bank takes one half-word per cycle in round-robin order among the lanes. The arbitration
changes only the time at which a row group leaves, never its bits. A page's last half-word
also carries its row limit, the number of rows whose last bit lies in a written beat (512
for a complete page). The merge clears the selection bit of every row at or above the least
row limit among the row group's live pages.

5 Registers
===========

5.1 Register map
----------------

The registers are 32-bit words at the offsets of the following table. Unused bits read 0.

================  ================  ======  =======  =========================================
Offset            Name              Access  Reset    Contents
================  ================  ======  =======  =========================================
0x000             CONTROL           W       none     START (bit 0), CLOSE (bit 1), reads 0
0x004             STATUS            R/W1C   0        Section 5.2
0x008             COLUMN_ENABLE     RW      none     Bits 3:0, column c enabled
0x00C             COMBINE_TABLE     RW      none     Bits 15:0, entry {b3, b2, b1, b0}
0x010             RANGE_ENABLE      RW      none     Bit 4c + r, range r of column c
0x014             ROW_GROUPS        RW      none     Bits 15:0, row groups in the query
0x020             PAGES_FETCHED     R       0        Bits 15:0, fetch requests transferred
0x024             PAGES_DROPPED     R       0        Bits 15:0, pages failing the zone map
0x028             ROW_GROUPS_SENT   R       0        Bits 15:0, row groups sent, skips included
0x02C             HEADERS_REJECTED  R       0        Bits 15:0, rejected headers
0x030             STALE_BEATS       R       0        Bits 15:0, stale and quiet-time beats
0x100 + 8(4c+r)   RANGE_LOW c r     RW      none     Bits 31:0, low limit
0x104 + 8(4c+r)   RANGE_HIGH c r    RW      none     Bits 31:0, high limit
================  ================  ======  =======  =========================================

Registers with reset "none" are the configuration holding registers. No reset changes them,
and they read as unknown until written. Before the first START software must write
COLUMN_ENABLE, COMBINE_TABLE, RANGE_ENABLE, ROW_GROUPS and the limits of every enabled
range. The counters are 16 bits wide and wrap.

5.2 STATUS
----------

The STATUS fields are given in the following table.

====  ==============  ======  =============================================================
Bit   Name            Access  Set by
====  ==============  ======  =============================================================
0     BUSY            R       An accepted START, until the query ends (section 5.4)
8     START_REFUSED   W1C     A refused START
9     WRITE_IGNORED   W1C     A configuration write while BUSY is 1
16    HEADER_ERROR    R       A rejected header in the query
17    PAGE_ERROR      R       A short or overlong page in the query
18    STALE_DATA      R       A stale or quiet-time beat
====  ==============  ======  =============================================================

Bits 16 to 18 and the counters are kept by the core. The core clears them when it takes a
START and on a core reset, counts through the query, and holds them from the end of the
query. STALE_BEATS and STALE_DATA also count stale beats between queries, so they can change
while BUSY is 0. The hclk side copies them while BUSY is 0, each field once it has held
still for two hclk edges, and clears its copies on an accepted START, so they read 0 while
BUSY is 1. A read returns the query's final values once an earlier access has read BUSY as
0, and never a value that a field did not hold.

5.3 Access rules
----------------

The AHB-Lite accesses follow these rules.

* An access takes place when ahb_hsel, ahb_hready and ahb_htrans[1] are high in its address
  phase. IDLE and BUSY transfers have no effect.
* ahb_haddr[11:2] selects the word. ahb_haddr[1:0] and ahb_hsize are ignored.
* Every access completes with no wait state and an OKAY response.
* Read data is captured when the read's address phase ends, and ahb_hrdata is 0 outside a
  read's data phase.
* A read in the access right after a taken write to the same register returns ahb_hwdata,
  masked to the register's field width. After an ignored write it returns the old value.
  CONTROL always reads 0.
* A STATUS read in the access right after an accepted START shows BUSY = 1 and the status
  copies 0. After a write to STATUS it shows the flags as that write left them.
* Reads of unmapped offsets return 0. Writes to unmapped offsets and to read-only registers
  are ignored with no flag.
* A write to a configuration register while BUSY is 1 is ignored and sets WRITE_IGNORED.
  Writes to CONTROL and STATUS are always taken.

5.4 START, CLOSE and BUSY
-------------------------

A write to CONTROL is judged against BUSY as it reads in the write's data phase.

* START with BUSY = 0, COMBINE_TABLE[0] = 0 and ROW_GROUPS not 0 is accepted, and BUSY rises
  at once. The query runs with the configuration as it stood at the START.
* START with BUSY = 1, COMBINE_TABLE[0] = 1 or ROW_GROUPS = 0 is refused. It sets
  START_REFUSED and has no other effect.
* CLOSE with BUSY = 1 is held until the query's configuration has been loaded, so it is
  never lost, and it never reaches the next query. Once every header accepted so far has
  been processed, the open row group is closed (missing columns dropped, error flag set) and
  the input closes. With no open row group, CLOSE only closes the input. A second CLOSE has
  no further effect.
* CLOSE with BUSY = 0 is ignored, with no flag.
* A write with both START and CLOSE is judged as two commands against the same BUSY. When
  BUSY is 0 the START is taken or refused and the CLOSE is ignored. When BUSY is 1 the START
  is refused and the CLOSE is taken.
* BUSY falls when the query has ended (section 4.2), after the acknowledge has crossed to
  hclk. With the input already closed, the acknowledge falls 4 clk cycles after the
  transfer of the query's last bmp\_ beat. The first STATUS read that shows BUSY 0 is the
  one whose address phase ends on the third hclk edge after the acknowledge falls (the
  fourth if the synchronizer resolves late). BUSY also falls after a core reset aborts the
  query (section 6.1).

6 Resets
========

6.1 Core reset
--------------

A core reset (rst_n alone) reaches the ports through the synchronizer and the reset
pipeline. Until then the ports work normally. The stream ports are low from the sixth clk
edge after rst_n falls (the seventh if the synchronizer resolves late), and from the fourth
in capture mode. While the core is in reset, hdr_tready, page_tready, fetch_tvalid and
bmp_tvalid are low, so no stream transfers. The effects are these.

* The query is aborted. No further fetch or bitmap beat of it leaves, and a row group cut
  short at bmp\_ ends without bmp_tlast. Headers accepted but not yet processed are lost.
* A START that the core has loaded on or before the second clk edge after rst_n falls (the
  third if the synchronizer resolves late) is aborted. Its acknowledge always reaches hclk,
  and BUSY falls. A START not loaded by then stays requested: the core starts the same query
  after the quiet time with the configuration held since the START, and BUSY stays 1. The
  core loads a START on the third clk edge after the hclk edge that ends its data phase (the
  fourth if the synchronizer resolves late), once it is idle and past its quiet time. A
  STATUS read after the bound of section 6.3 shows which outcome the START got.
* After the release page_tready is high, but every beat is dropped and counted until the
  quiet time has passed (section 6.4), and no fetch is issued. hdr_tready stays low until a
  START has been loaded. A START accepted during the quiet time is loaded when it ends.
* The counters and core flags are cleared, then count the beats dropped in the quiet time.
* The AHB side is unaffected, and every access works in the first cycle after the release.

6.2 Fabric reset
----------------

hresetn can fall at any time and rises in step with hclk, as AHB-Lite allows. While it is
low, ahb_hreadyout is 1, ahb_hresp is OKAY and an access has no effect. ahb_hrdata is 0 from
the first hclk edge at which hresetn is low. A configuration write whose data phase ends on
the first low edge is written whole. A START, CLOSE or STATUS write whose data phase ends on
a low edge, and a configuration write whose data phase ends on a later one, are lost. The
effects are these.

* START_REFUSED, WRITE_IGNORED, the start and close requests and the status copies are
  cleared. The status copies read 0 until they are next copied.
* The configuration holding registers keep their values.
* The core goes on with its query. BUSY after the reset reads the core's state.
* A START accepted before hresetn's first low edge is carried out with the configuration as
  it stood at the START, and BUSY reads 1 from the first access after the reset.
* A CLOSE that the core has not yet acted on can be lost. If BUSY still reads 1 after the
  reset, software writes CLOSE again when its query needs one.

6.3 Both resets
---------------

With both resets, in any order and overlap, the core behaves as in section 6.1 and the
fabric side as in section 6.2. The core takes an accepted START within four clk cycles of
the end of its data phase, except from the second clk edge after rst_n falls (the third if
the synchronizer resolves late) until the core leaves reset. A START whose request hresetn
clears in that time is lost. A START that waits for the end of the quiet time is also lost
if, after hresetn has cleared its request, rst_n falls before it is loaded. In both cases
BUSY reads 0 once both resets have crossed. BUSY can read 1 after hresetn ends until the
core's reset has crossed to hclk, at most 7 clk cycles (synchronizer, reset pipeline and
acknowledge) and 3 hclk cycles after rst_n falls. An access judged against BUSY = 1 in
that time is handled as while busy. Software therefore reads BUSY as 0 before it writes
the configuration.

6.4 Minimum lengths and quiet time
----------------------------------

The reset and quiet-time rules are given in the following table. Their derivations are in
the Specification, sections 4.4 and 8.

====================================================  ==========================
Rule                                                  Value
====================================================  ==========================
rst_n low                                             At least 16 clk cycles
hresetn low                                           At least 4 hclk cycles
Quiet time, page_tvalid low after a core reset        256 consecutive clk cycles
Buffer manager, page_tvalid low while a beat is owed  Fewer than 256 clk cycles
====================================================  ==========================

The quiet-time count starts when the core leaves reset, and every cycle with page_tvalid
high restarts it. The last rule applies while any answer is outstanding, between the beats
of a page as well as before its first beat. It holds when the buffer manager ends every page
within 256 cycles of its fetch.

6.5 Stale data after a reset
----------------------------

The page buffers, bitmap banks, header FIFO and datapath registers are not cleared by any
reset. No location is read in a query before that query has written it, so no bitmap carries
data of an aborted query or of an earlier one. Page beats of fetches issued before a core
reset are dropped in the quiet time, and later beats of a tag with no page filling are
dropped as stale (section 4.4). The configuration holding registers keep their values
through both resets and are copied again at each START.

7 Requests that meet
====================

Where two requests can meet on one address or resource, the outcome is given in the
following table.

====================================  =====================================================
Requests                              Outcome
====================================  =====================================================
Two lanes' half-words on one bank in  One is written and the other waits in its link
one cycle                             buffer, in round-robin order. They never address the
                                      same entry, so the order is free
Page-done and a dispatch to the same  Cannot meet. The done frees the buffer at the edge
buffer in one cycle                   that it reaches the scheduler, and allocation in that
                                      cycle still sees the buffer busy. It can be taken
                                      from the next cycle
Slot free and slot allocation in one  Both take effect and the credit count is unchanged.
cycle                                 A freed slot's credit is usable from the next cycle,
                                      so a slot is cleared before it is reused
AHB write in the cycle a START is     AHB-Lite carries one access per cycle. The access
accepted                              after the START sees BUSY = 1, so a configuration
                                      write is ignored and flagged. The core copies the
                                      configuration as it stood at the START
START and CLOSE in one write          Section 5.4, both judged against the same BUSY
Configuration write in the cycle      Judged by BUSY in the write's data phase. BUSY 1
BUSY falls                            ignores and flags it, BUSY 0 writes it. A STATUS read
                                      in the next access shows the same BUSY, because its
                                      data is captured as the write's data phase ends
Header in the cycle CLOSE takes       CLOSE takes effect at the edge at which hdr_tready
effect                                falls. A header transferred before that edge belongs
                                      to the query and is processed before the close
CLOSE as the ROW_GROUPS-th row group  The row group is closed once, and the input is closed
completes                             once. The CLOSE has no further effect
Core reset during a start handshake   A START that the core loaded before the reset
                                      passed its synchronizer is aborted and BUSY falls.
                                      Otherwise the request stays high and the same query
                                      starts after the quiet time, with BUSY 1 (section
                                      6.1)
hresetn during a start handshake      A START accepted before the first low edge runs with
                                      its configuration and BUSY reads 1 after the reset.
                                      A START whose data phase meets a low edge is lost
Write, then read of the same          The read returns ahb_hwdata, masked to the field
register in the next access           width, if the write was taken, otherwise the old
                                      value. CONTROL reads 0
Beats of different pages in one       Cannot meet, one beat per cycle. Beats of different
stream                                pages may interleave in any order
====================================  =====================================================
