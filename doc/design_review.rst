===============================
chesterlite-scan design review
===============================

1 Findings
==========

The architecture was reviewed against the requirements before design work began, by working
concrete cases through it and recomputing its budgets. Rows R1 to R13 are the faults found
then. Rows S1 to S7 come from the review of the changes that followed, and rows M1 to M7 from
the counterexamples and decisions of the protocol models (Protocol models, sections 6 and 7).
Row P1 comes from the merge's sign-off power check after the RTL freeze, and rows C1 to C9
from a review of the runs, reports and layout picture of the first full pass. Rows T1 to T9
come from the review of the test clocking of release 1.2 (Specification, section 9.1),
made against the requirements, the specification and the RTL before the constraints
changed, by working the three cases of that section and the remaining port paths through
it. Rows V1 to V12 come from the review of release 1.4's change of the overlong page rule
and of the spare cell plan of release 1.3, made against the requirements and the
specification by working three cases through the RTL with the change (an overlong page in a
row group that also has a short page, an overlong page whose tlast comes late, and an
overlong page across a core reset) and by simulating them in a scratch bench. Rows F1 to F8
come from simulating release 1.4 at its ports against the Interface specification and from
reading its crossings against the Specification, section 5; F8 was found by reasoning while
the start handshake was mended.
Every fix is part of the Specification and the Interface specification. The last column
names the bench run (+test=NAME), the model run by make model or the flow run that checks
the case, and says so where that check has not run yet. The findings are given in the
following table.

.. csv-table::
   :header: "ID", "Failing case", "Severity", "Fix", "Covered by"
   :widths: 5, 37, 8, 30, 20

   R1, "Long runs of skipped row groups fill all 32 slots while a fetched page of the oldest one
   still decodes. A younger slot frees first, the ring hands the busy slot to a new row group,
   and the old page's last write lands in it.", high, "Slots free strictly in ring order, each
   only once it has been sent and drained.", "skips; slot_protocol model"
   R2, "At 8 bits with a 40-cycle answer the refill of a buffer takes 74 cycles against 64 of
   decode, so lanes idle and 32 rows per cycle is not sustained.", high, "Peak and sustained
   rate stated apart, with the sustained rate as a function of the answer time.", "width8
   (31,661 against 27,675); workload (31,601 against 28,000)"
   R3, "With one enabled column and table entry 0 set, a dropped page gave eight all-ones beats
   instead of a skip. With two columns and one dropped, a skip went out where eight zero beats
   were due.", medium, "Skip only when every enabled column is dropped. A START with entry 0 set
   is refused and flagged.", "skips"
   R4, "A 1-bit page is read in two cycles, page-done leaves early, and the next dispatch
   overwrites the width, column and slot of the page still being decoded.", medium, "The
   unpacker copies the page's description when it reads the first word.", "pages; both
   models"
   R5, "Headers sent column by column fill every slot with row groups that cannot complete, and
   the engine deadlocks. A late header breaks row-group order.", medium, "Header order is part
   of the interface. A higher row group closes the open one, and its missing columns are dropped
   with the error flag set.", "errors; slot_protocol model"
   R6, "A core reset in mid-traffic reissues a tag while the buffer manager still answers the
   old fetch, and the stale beats land in the new page with no error.", high, "After a core
   reset page data is dropped, and no fetch is issued, until page_tvalid has been low for the
   quiet time.", "core_reset"
   R7, "An AHB write in the first cycle after hresetn completes OKAY but is lost behind a reset
   synchronizer. During hresetn a low hreadyout stalls the whole AHB bus.", high, "hresetn is
   used directly as a synchronous reset. During it hreadyout is 1, hresp is OKAY, and an access
   has no effect and reads 0.", "fabric_reset"
   R8, "A width of 0 or above 32, or a tlast one beat early or late, makes a page never end,
   wrap its buffer or spill into the next page with the same tag.", high, "The width field holds
   w - 1. A page ends at tlast or its 2w-th beat, a mismatch is flagged, surplus beats are
   dropped and unwritten rows are not selected.", "pages"
   R9, "A header right after a core reset meets ranges never loaded, or pages decode while the
   broadcast is still running. hresetn in a start handshake leaves a mixed
   copy.", medium, "hdr_tready stays low until the configuration is loaded and broadcast. Writes
   and START while busy are refused and flagged. The hclk side holds the configuration through
   the handshake.", "registers; fabric_reset; four-state check after reset"
   R10, "A registered skid stage behind the merge's registered port loses one beat and repeats
   another when bmp_tready falls inside a row group.", high, "Every valid and ready link across
   a partition boundary uses credits, with the receiving buffer sized to the round
   trip.", "random, seeds 1 and 2"
   R11, "A clock trunk of twice the minimum wire width breaks the kit's M4.W.3 to M7.W.3 rules,
   which stock blocks do not break.", high, "Double spacing at minimum width.", "top-level
   sign-off DRC: passes on C11 and in the release run (both revisions)"
   R12, "The late change's 550 ps and 500 ps port budgets were claimed met by wire length alone,
   and the margin was never measured.", medium, "Port registers balanced to the mean clock
   arrival. The base layout is timed with the late budgets and pin sites from the first
   clock-tree run.", "flow reports at the clock-tree and route stages of the base top, not
   yet run"
   R13, "The first regions hold only a few percent more cells than the estimates at 50%, while
   the cell limits allow twice the estimates.", medium, "VALUES_PER_CYCLE = 8 from trial
   synthesis. Regions resized for 50% after the scan swap, outline kept at 720 x 120
   um.", "trial synthesis; Placement of every level, first"
   S1, "If hdr_tready stays high between queries, a second query's header that arrives before
   its START reaches the core is filtered with the first query's ranges.", high, "ROW_GROUPS
   closes the header input after the last row group, and a START is taken only when
   idle.", "registers; slot_protocol model"
   S2, "A header missing from the last row group leaves it open for ever, so the query never
   ends.", high, "The CLOSE command closes the open row group and the input.", "errors;
   slot_protocol model"
   S3, "The surplus beats of an overlong page arrive after its buffer was released and are
   written into the next page with the same tag.", high, "The tag and its buffer stay reserved
   until the page's tlast.", "pages; slot_protocol model"
   S4, "hresetn during a START lets the core copy a configuration that the reset has partly
   changed.", high, "The configuration holding registers take no reset from hresetn, and writes
   are blocked while it is low.", "fabric_reset"
   S5, "A truncated page's row group leaves without its error flag.", medium, "A page-error bit
   on the lane-to-merge link sets the row group's error flag.", "pages"
   S6, "At placement the FIFO head select and the zone-map test missed setup by 271.5 ps in
   one cycle, and the last-row-group compare by 44.8 ps. In a trial, bmp_tready to the
   end-of-row-group pulse missed by 22.8 ps.", medium, "Head header in a register of its own,
   limits selected by a registered one-hot column, last-row-group test one cycle ahead. Two
   stages on the end-of-row-group pulse, so BUSY falls a cycle later. Payload registers of
   fetch\_ and bmp\_ behind clock gates.", "Top placement: scan ports and RTL paths;
   latency (header to fetch 3)"
   S7, "With a page read while it still fills, a read and a beat's write meet at the lane's
   single-port page macro. With the write first, the workload's steady window lost 60 lane
   cycles and read 31,922.", medium, "A one-beat hold register in the page buffer takes the
   colliding beat and writes it in the next cycle without a read of its buffer, and only
   the held word waits to be read (Specification, section 2.2).", "workload (window 32,000);
   every bench run; RC3 sign-off of the lane"
   M1, "START then CLOSE with no header. close_sync rose while the configuration loaded, the
   edge was missed and the query never ended.", high, "The core takes CLOSE as a level while
   its header input is open.", "errors (CLOSE with no header); slot_protocol model"
   M2, "An overlong 1-bit page sent both half-words before its surplus beat and tlast, so its
   row group left without the error flag.", medium, "The lane holds a page's last half-word
   until the page's tlast is accepted.", "pages (surplus beat delayed); slot_protocol model"
   M3, "The unpacker took the error flag of the next page on the same buffer, so a clean row
   group left in error.", medium, "The error flag is copied with width, column and slot at the
   first word read. The RTL takes it at the last word read, after tlast and before the
   release, which is an open point.", "pages; slot_protocol model"
   M4, "With the input closed at the allocation stage, hdr_tready stayed high behind the last
   header and a header of the next query was taken.", high, "The input closes at the port.
   hdr_tready falls on the edge that accepts the last header of the ROW_GROUPS-th row group,
   and CLOSE lowers it at once.", "registers; scheduler_pipeline model"
   M5, "With four dispatch stages, a first beat answered a cycle after its fetch reached the
   lane before its dispatch and was dropped as stale.", high, "The dispatch path to a lane is
   never longer than the path through fetch\_, one cycle of answer and
   page\_.", "scheduler_pipeline model"
   M6, "A core reset before the acknowledge crossed lost it, and a header of the aborted query
   was taken by the next one.", high, "The request stays high, the core restarts the same query
   after the quiet time and BUSY does not fall. A reset after the crossing aborts the
   query.", "core_reset (restart); slot_protocol model"
   M7, "The quiet time can end while an answer is still in flight if the buffer manager pauses
   between beats of a page.", medium, "page_tvalid never stays low for QUIET_CYCLES while an
   answer is outstanding, between beats as well as before the first.", "slot_protocol model;
   interface rule on the buffer manager"
   P1, "The merge had no clock gate, and its power check read 57.7 mW on the workload against
   18.9 mW for a lane. Its 880 link buffer entry flops and 640 slot descriptor flops took the
   clock every cycle behind hold multiplexers, for 1.77 mW, while loading in at most 6% of
   cycles.", low, "A clock gate for each of the 16 buffer entries and 32 slot descriptors,
   with the test enable on scan_en. The banks stay ungated, because their 43.1 mW of clock
   pin power comes from an abstract timing view and the clock tree step would need a change
   (Specification, section 6.7).", "all twelve bench runs; equivalence of the placed merge;
   make clock-gate-share (43.2%); the merge's power check on the routed merge (55.6 mW, with
   1.6 mW less in registers and 0.4 mW less in the clock tree)"
   C1, "The flow's extraction read 7.4% more net capacitance than sign-off's on the same
   routed top and timed long coupled wires faster, so the flow passed a setup path that
   sign-off failed by 2.5 ps. hclk reached u_bridge 40 ps later in sign-off.", high, "Routed
   stages, partition views and flat timing extract as sign-off does. hclk's copied trunk
   stages take the trunk's routing rule.", "Extraction correlation with sign-off (within 0.4 ps
   on four paths); Closure of every level, section 8 (sign-off slack of C11)"
   C2, "About 11,000 hold cells at the top, a quarter of its cells, three quarters of them on
   the shadow registers that the test modes time from hclk to clk.", medium, "Partition
   branches balanced at their insertion midway between the corners, which lowered the
   balance target from 853 to 781 ps. In release 1.2 the tester pulses one clock in each
   capture cycle (Specification, section 9.1), so the paths between the clocks' registers
   are crossings in every mode, and hold repair behind the top's tree may take the LVT delay
   cells.", "Hold cells by cause (12,948 hold cells on the routed top of RC4, 9,108 of them
   on the crossings; 4,174 in RC5); sign-off of run RC5 (top +15.7/+4.9 ps, every mode)"
   C3, "On the base layout the page data inputs read -89.3 ps at the late change's 550 ps and
   bmp_tready -48.0 ps at its later site, more than the ECO can repair.", high, "The flow
   times the page data inputs at 550 ps and the bitmap outputs at 500 ps. The page port
   registers have no load enable, and repair behind the top's tree uses LVT buffers, whose
   delay changes less between the corners, so the page inputs' hold delay fits beside the
   late budget. bmp_tready at its later site is left to the ECO, after three attempts on
   the base.", "make late-change-timing on RC3 (page +12.1 ps; bmp_tready -100.3 ps, open);
   make late-change-timing-eco and sign-off of the ECO on RC3 (closure record, section 10)"
   C4, "The merge placed at 59.1% in a region sized before its row-limit logic.", medium,
   "Merge 102 x 96 um (49.5% with its clock gates), lanes 128 x 96 um (53.6%), west region 54
   um wide, outline unchanged.", "floorplan and scan check on C11"
   C5, "The worst setup path of the top crossed the die behind 13 buffers after a far copy
   placed by its source.", medium, "Every far copy, its output inverters and its enable
   multiplexer are moved to the mean of its loads after global placement.", "flow timing of
   C1 (+151.9 ps from the far copies, +37.0 ps into them); sign-off slack of C11 (+7.8 ps)"
   C6, "bitmap_merge had no clock gate.", low, "Row P1.", "Row P1; make clock-gate-share
   (43.22% of the merge's flops, 33.52% of the block's)"
   C7, "The top's own logic holds 5,354 scan flops, so four chains cannot stay within
   1,320.", low, "The specification (section 9) plans the top's chains at the least length
   that its clk flops allow in three chains beside the hclk chain. The check holds each level
   to its own planned length.", "floorplan and scan check on C11"
   C8, "The peak figure was estimated from bitmap times.", low, "The peak is counted at page\_
   in a steady window of the workload run (Specification, section 7.2). A lane decodes a
   page from its first written word, which brings the window to 32,000.", "workload
   (32,000); RC3 sign-off goals of both top configurations (closure record, section 10)"
   C9, "The top's surviving mutants were judged by reading only.", low, "The mutated top was
   run against the current testbench, and every survivor was compared with the design at
   every output in all twelve runs.", "Peak rate at the ports and the top's mutant runs (28
   of 30, 16 of 20)"
   T1, "The hold exception between the clocks also cut SI pins. A later stitch that put an hclk
   flop into a clk chain would race in shift, where both clocks pulse, and no check would
   see it.", medium, "The exceptions of the capture, shift and flow modes end on D pins only,
   so SI pins keep their in-phase hold check.", "Constraints as read in capture and shift on
   the RC4 layout (hold between the clocks left only on scan_out[1] and one SI pin of the
   hclk chain); sign-off of run RC5 (capture and shift pass)"
   T2, "With the registers cut apart in the test modes, the crossings check might treat
   capture and shift as crossing modes, and the hclk chain's scan_out would be
   unlisted.", medium, "The check was run. It still takes the clocks as related in the test
   modes, where the ports are timed across them, and lists only rst_n there. The comment
   on related_clocks says so.", "Crossings check on the placed top with the new constraints
   (1 passed: 1,284 rows in func, 2 in capture); sign-off crossings check of run RC5"
   T3, "The count of hold cells on the crossings cited a record section that did not
   exist.", medium, "The routed top of RC4 was counted by class, and the figure cites that
   count.", "Hold cells by cause, section 2"
   T4, "The flow still padded hclk to the core clock for a reason that the change
   removes.", medium, "hclk stays balanced, because the hclk chain's scan ports and scan_en
   count from the core clock's reference and the views keep the tree. The comments give that
   reason, and the cost of a short hclk tree is stated.", "Specification, section 9.1; not run
   as a layout"
   T5, "The integration notes did not say which scan ports belong to the hclk chain, that they
   count from clk, how to set up test generation, or that the test-mode constraints collect
   registers by clock.", medium, "Integration notes, sections 2, 6 and 7.", "Read only"
   T6, "Row C2 was not updated.", low, "Row C2 names the change and its runs.", "Row C2"
   T7, "No run backed the change, and synthesis might not accept the register
   collections.", low, "Synthesis read the constraints with no warning, and the top was laid
   out again and signed off with them.", "Hold cells by cause, sections 3 and 5; run RC5"
   T8, "Section 9.1 left out the synchronizers' first stages and the enable of the shadow load,
   and the documents said that the scan data ports had no external delay in func.", low,
   "Section 9.1 and the integration notes corrected. In func the scan data ports keep 40% of
   the core period, as the constraints give.", "Read only"
   T9, "Changes to the stage stamps rode in the same change.", low, "Committed apart.", "Commit
   history"
   V1, "The bench and its reference model still expected an overlong page to set its row
   group's error flag, so the pages and latency runs failed on the changed RTL, and the change's
   rules read a bench patch that did not exist.", high, "The bench patch of the change
   (reference model, the pages run's overlong cases, and the overlong checks) applies to the
   changed copy beside the RTL patch.", "Bench runs on the changed RTL; make overlong-test;
   sign-off of the changed lane and of both tops with it (run RC7)"
   V2, "No run stated the change's own cases: an overlong and a short page in one row group,
   a row group that waits for its overlong page's tlast, and a core reset while surplus beats
   are awaited.", medium, "The overlong checks cover the three cases, and the errors run
   ends with them.", "make overlong-test (passes), make overlong-test-base (fails on release
   1.3's lane)"
   V3, "The Specification (section 2.2) and Protocol models (section 6.2) still gave the old
   rule, and the slot_protocol model still models it.", medium, "Both documents give the
   release 1.4 rule. The model keeps the release 1.3 rule, which Protocol models, section
   6.2 states.", "Read only; the model was not run again"
   V4, "Interface specification, section 4.5 did not say that a row group with an overlong
   page waits for that page's tlast.", low, "Section 4.5 says so.", "Read only; the overlong
   checks of the bench"
   V5, "make signoff built and signed off only the base, never the changed lane or the tops
   with it, and the release 1.3 views were not committed.", high, "make signoff builds release
   1.3, the change and a build folder with the changed lane, and signs off the merge, the
   changed lane and both tops with it, then runs the own checks there (make metal-checks).
   The hashes of the release 1.3 base's routed views are committed in views/release_1_3.", "Run RC7"
   V6, "The spare check could not pass on the changed lane, whose fix takes five spares and
   ties a pin of the logic to a spare tie net.", medium, "The check takes the spares in use
   and the tied pins as expected counts for the changed lane.", "make metal-checks
   (check-spares)"
   V7, "The change's script stated without a check that no rerouted net had a wire above M4,
   and reported no slack for the added inverter load.", low, "The script stops when a
   touched net has or gains a wire on V4 to M6 (make metal-test fails it on M3 and M4 taken
   as frozen), and reports the lane's slack after the change.", "make metal-test; the
   change's log; sign-off frozen check of the changed lane"
   V8, "The Integration notes said nothing about spares or releases 1.3 and 1.4.", medium,
   "Integration notes, section 9: names, mix, test generation, the masks that a fix may
   change per level, the shared lane masks and the views that release 1.4 changes.", "Read
   only"
   V9, "The top's spare flip-flops are all on clk, so a fix in the hclk domain has no spare
   state bit on its own tree.", low, "Not changed in release 1.3; Integration notes, section
   9 states it.", "Open"
   V10, "The reach check measures to the nearest spare of any kind, and the change's script
   took the nearest spare of a kind with no bound.", low, "The script stops beyond 30 um. The
   check's way of measuring is stated in the record of the spare cells.", "The change's
   log (every spare within 9 um); Spare cells of release 1.3, section 4"
   V11, "The figures of Specification, section 6.8 and the release 1.3 hashes rested on a
   build with no record.", medium, "Run RC6 is recorded, and the figures come from it.",
   "Spare cells of release 1.3; runs.csv"
   V12, "The patch kept a page_error term that is now always true without saying why.",
   low, "The patch's header says that page_error keeps the logic of release 1.3 for the
   equivalence of the metal-only change.", "Read only"
   F1, "The header port's closing copy was cleared at the load and never counted the header
   held over from the previous query. It missed the completion by the next header, so
   hdr_tready stayed high and took the next query's header, and it took a lower row group
   behind the held header for a new one, so the port closed early and the query hung until
   CLOSE.", high, "The copy counts the held header as the query's first header, in the
   cycle of its retest (Specification, section 2.1).", "skips (held_header_completes,
   held_header_lower)"
   F2, "A fabric reset after CLOSE had lowered hdr_tready cleared close_req, and the core,
   which took CLOSE as a live level, opened the header input again while accepted headers
   waited in the FIFO.", high, "The core keeps a CLOSE that has reached it until the next
   load or a core reset (Specification, section 5.1).", "fabric_reset (close_fabric_reset)"
   F3, "A START accepted in the quiet time waited there untaken, so a fabric reset cleared
   req and the START was lost with BUSY 0.", high, "The core takes a request as soon as it
   crosses and holds it (taken, synchronized into BUSY) until the quiet time has passed;
   req still falls only on the load's acknowledge, so a second core reset keeps the
   request.", "both_resets (quiet_start_fabric_reset)"
   F4, "In the five clk edges from rst_n to the units, the bridge could still load a request
   and raise ack, which the reset cut to a pulse of one to three cycles that hclk might or
   might not see. Whether the START was aborted or restarted depended on a race that no port
   shows.", high, "No request is taken or loaded once the reset has passed its
   synchronizer, so an ack lasts four clk cycles or more and always crosses. Interface
   specification, section 6.1 gives the outcome in clk edges after rst_n falls.",
   "core_reset (start_core_reset, rst_n swept from -3 to +5 ns in 0.25 ns steps)"
   F5, "The scheduler dispatched to the lane at allocation, while the fetch could still wait
   in the skid buffer, and lanes 0 and 1 took the dispatch a cycle before the presentation
   even with no stall. A beat on such a tag landed in the new page.", high, "The skid
   entries carry the dispatch, which leaves as the fetch is presented, and lanes 0 and 1
   take it through a west stage like the far lanes' (Specification, section 2.4).", "pages
   (stale_before_fetch, stale_at_presentation)"
   F6, "The status copies decoded STALE_BEATS from Gray code before the hclk flops, and
   loaded every field on every hclk edge while BUSY was 0, so a count stepping between
   queries or cleared by a core reset near an edge could be copied half changed. The
   crossing waiver's reason was false in both cases.", medium, "Each field is sampled twice
   in hclk and copied only when both samples agree; STALE_BEATS is decoded after its
   samples (Specification, section 5.2). The waiver states this.", "Sign-off crossings
   check (scheme other, taken on its reason); not shown in simulation, which has no
   metastability or skew"
   F7, "hresetn gated the data phase of every write, so an asynchronous assertion in the
   setup window of the edge that ends a configuration write reached the word's 32 enables
   through different delays and could tear the word.", medium, "The enables come from flops
   alone, and only the access flag takes hresetn (Specification, section 4.3). Interface
   specification, section 6.2 and Integration notes, section 3 state what hresetn may do.",
   "Sign-off crossings check (hresetn listed as asynchronous, scheme other); not shown in
   simulation"
   F8, "With both resets, a START whose request hresetn clears while the core is in reset,
   or within two clk edges of rst_n's fall, cannot be kept, nor one that waits for the end
   of the quiet time when hresetn clears its request and rst_n then falls before it is
   loaded. Only a register that neither reset clears could hold it, and such a register has
   no defined value at power-up, when both resets are low and no START was made.", low,
   "Interface specification, section 6.3 states that such a START is lost and BUSY reads
   0.", "both_resets (start handshake phases); the quiet-time case is not simulated"
