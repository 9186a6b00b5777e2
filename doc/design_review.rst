=============
Design review
=============

The plan was reviewed before design work by working concrete cases through it and
recomputing its budgets. Each finding below was shown with a failing case and fixed in
the plan, and the specification carries the fix as built. A finding is closed only when
the test or run named for it has passed on the design as built (LANES = 2, and LANES = 4 for items 22 to 30). Until then
it is pending.

Items 11 to 16 were worked through later, against the RTL as built, and were found
already handled by it. The specification now states each rule and its reason, and the
tests named for them are the review bench's cases. Items 17 to 21 concern the clock tree
and the power grid, and were worked through after run R5. Their fixes are in the
specification, run R6 covers items 17 to 20 and run E1 item 21. Items 22 to 27 concern
the four-lane bank and were worked through on its plan before its RTL. Runs L2 and L3
cover them, with the benches run at LANES = 4. Items 28 to 30 came from the four-lane
bank's first routed pass (L3) and are covered by its four-lane benches and run C1.

Bench runs are named by their ``+test=`` argument, and every one passes at LANES = 2.
The Murphi models and the update buffer's bound are checked by ``make model``, and every
check passes. Placement and timing runs are recorded in ``runs/``. Placed timing is with
ideal clocks, so findings 3 and 10 are checked again after the clock tree and routing.

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 26 20 16

   * - item
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - 1
     - With one failed macro in an unmarked row every READ hit corrects, and each
       correction needs a map read and a map write. With no free map slot that forces a
       bubble per read and halves the rate to 35.2 GB/s for 256 × threshold reads. Two
       failed macros in one row, or upsets at different positions in its two ways, keep
       it so for ever.
     - serious
     - An entry is written only when it changes. A marked row never counts or moves
       its mark. The update buffer merges by row, count updates use free map slots and
       never a bubble, and dropped updates are counted in ``CNT_DROPPED``.
     - ``+test=failed_macro``, one failed macro at full read rate and then two in one
       row, printing the read rate and the marks set. ``+test=workload``, READ hits at
       full rate.
     - closed by both runs
   * - 2
     - Read A sets a mark, a miss frees a map slot, and the buffer writes the entry and
       lets it go. Read D of the same row read the map before that write and finds the
       mark nowhere. With the failed symbol and one upset it reports uncorrectable.
       Count increments are lost the same way.
     - serious
     - DEC takes the entry from the newest of its own previous decision, the update
       buffer, the map writes of the last two slots and the DRD copy, and builds every
       update from that view. The plan's four map writes were cut to the two slots
       that the model check shows are needed and enough.
     - ``+test=mark_visibility``, a threshold mark followed by reads of the row 1, 2,
       3 and 4 slots behind, each with one more bad symbol. ``+test=mixed`` with seeds
       1 to 3. The map path models ``pipeline_map`` and ``pipeline_map_firmware``
       (``make model``).
     - closed for marks by the bench runs, and for counts by the map path models. They
       found a count-only entry pushed out by a mark change while a read or
       ``MAP_CMD`` of its row is in PRE, and that read keeps the count that was
       dropped. Decoding is not affected. The RTL is frozen, so the specification now
       states that an increment reported in ``CNT_DROPPED`` can still reach the map in
       this way and that a row's count is advisory, and the models check that and
       pass. They have the one-cycle DEC of LANES = 4, so the second DEC pass of
       LANES = 2 is covered by the bench runs only. At LANES = 2 nothing is ever
       dropped (item 12).
   * - 3
     - Solving in one stage (values, locate and mark decision) with the mark loop is
       about 19 gate levels, 940 ps at SS before wire, against 909 ps. SLVT gains only
       about 20%.
     - serious
     - Decode is split into PRE (everything independent of the mark), DEC (mark as a
       one-hot select, locate, decision) and VAL (values). The loop is a select and a
       few gates, and the latency is 11 with no wait at LANES = 4 and 12 at LANES = 2.
     - placement run in ``runs/``, placed timing at SS with the worst path of the DEC
       loop in the run record
     - closed at placement by run P3, where the worst DEC loop path has +31.3 ps
   * - 4
     - At LANES = 2 the plan allowed two cycles of wait. A WRITE followed by two READs
       then takes 13 cycles. A FILL or INVAL decoding its victim also collides with a
       READ one slot later.
     - serious
     - The wait is bounded per LANES. At LANES = 4 a command waits at most one cycle.
       At LANES = 2 data-reading commands issue at most every other cycle and
       ``cmd_ready`` follows the slots, so nothing waits.
     - ``+test=latency``, write-then-read sequences on the LANES value built, printing
       the longest hit latency. ``+test=workload`` and ``+test=mixed`` with seeds 1 to
       3, where the latency of every response is checked.
     - closed by these runs
   * - 5
     - READ hits every cycle leave no free map slot and the buffer stays empty, so no
       bubble comes and an APB map read holds ``apb_pready`` low for ever.
     - serious
     - A mark change, a firmware write and a ``MAP_CMD`` read each take an issue bubble
       within 8 cycles.
     - ``+test=apb_map``, map reads and writes under full-rate reads with the bound on
       ``apb_pready`` asserted
     - closed by this run
   * - 6
     - Nothing initialises the tag macro or the map. From power-up contents 99.5% of
       sets hold an uncorrectable tag entry, about 13% of ways look valid and dirty, and
       the map holds random marks. In four-state simulation hit, victim and ``apb_irq``
       go unknown.
     - serious
     - A 256-cycle sweep after every core reset writes invalid tag rows and clear map
       rows with good check bits. ``cmd_ready`` is low and core-bound APB requests get
       ``apb_pslverr`` until it ends.
     - four-state simulation from unknown macro contents
       (``scripts/four_state_sim.sh``), and ``+test=core_reset`` with a command in the
       first cycle after the sweep
     - closed by both
   * - 7
     - The APB toggle handshake loses step when one domain resets alone. A core reset
       after the request toggled lets the core later perform a write that was reported
       failed, or return stale data. An APB reset alone starts a request nobody made.
     - serious
     - The core copies the request toggle once, at the end of its sweep. The APB side
       keeps its toggle through its own reset and copies the answer toggle once, from a
       core that holds it at 0 while the APB side is down. Neither side starts or
       accepts a request while the other side is down. The plan's copy on leaving
       reset was dropped because the model check found a phantom request with it.
     - ``+test=core_reset`` and ``+test=apb_reset``, each reset alone with an access in
       flight and then an access in the first cycle after it. The handshake model
       (``make model``).
     - closed by the bench runs. The handshake model checks the rules as first fixed,
       in which the APB side clears its toggle instead of copying it after its settle
       count, so it does not yet cover the APB side as built.
   * - 8
     - With the tag macro and map at the centre, about 2,100 µm² is left there for about
       3,600 µm² of lanes, request pipeline and map control at full density. The lanes
       spread about 165 µm along the south band and lengthen the mark loop.
     - serious
     - The tag macro, the map and the request pipeline move to the west end. The centre
       is a decode block without macros, sized from the lane area at about 65% density.
     - first floorplan and placement run in ``runs/``, with the decode block's area and
       density in the run record
     - closed as placed. In run R6 the block holds 39% of the decode unit's 2,135
       µm² (30% local density) and the lanes spread west, pulled by the map's view
       register and update buffer, which the buffer's write into the map (+16.2 ps)
       ties to the west end. The mark loop keeps +8.4 ps at SS after global routing and
       -10.8 ps with the late update's +10% wire capacitance. A placement trial with the
       lanes fenced at 65% in the block's middle made the loop about 20 ps worse
       (-5.6 ps at placement), so no region is used (``scripts/decode_spread.tcl``, run
       record R6). Routed and extracted, the loop keeps +45.3 ps at SS in run R7 and
       +29.3 ps with the update's wire capacitance (run E1), and sign-off's worst path
       after the update, from the map's view register into DEC, has +17.3 ps. The
       decode unit's nets are 80.0 mm inside it and 75.7 mm to other units on R7's
       routes. So the spread placement meets the loop with and without the update; a
       routed run with the lanes held in the block was not made, so what the spread
       costs in wire and power against it is not known
   * - 9
     - With a firmware mark on a healthy macro, a clean read (S = 0) also passed the
       erasure-only test and was reported as erasure-corrected.
     - minor
     - S = 0 is clean first, marked or not. A single error at another position of a
       marked row is a plain correction (result 1).
     - ``+test=errors``, firmware mark on a healthy macro
     - closed by ``+test=errors``
   * - 10
     - LKP held SEC-DED, compare, PLRU and victim choice in one cycle with about 70 ps
       of margin.
     - minor
     - SEC-DED moves into TAG, after the tag macro's output.
     - placement run in ``runs/``, placed timing at SS
     - closed at placement by run P3, where the worst TAG to LKP path has +36.1 ps
   * - 11
     - An INVAL of a dirty line and a FILL with a dirty victim return corrected data. If
       their map slot counted as free, a buffered update could be written there, the
       read would miss its row's mark, and a failed macro plus one more bad symbol
       would come back uncorrectable instead of erasure-corrected.
     - serious
     - A slot is free only when it reads no data. Every FILL and every INVAL hit on a
       dirty line read the map at DRD and decide in DEC, as a READ hit does. This was
       already so in the RTL and the specification now says why.
     - review bench case 1, a marked row with a failed macro and one more bad symbol,
       returned by a dirty INVAL and by a FILL of the present dirty line. Python model
       test of dirty victims.
     - closed, case 1 passes. At LANES = 2 only a firmware entry was seen waiting at such a slot, never a count or mark update.
   * - 12
     - A row at count 3 with threshold 4 is corrected while the update buffer is full
       of counts. If the mark change found no room, reads of the row three or more
       slots later would decode without the mark.
     - serious
     - A mark change pushes out a count-only entry. At LANES = 2 the map is read at
       most once in each pair of cycles that starts where DRD may read, and each read
       inserts at most one row, so the buffer never holds more than two entries and
       nothing is dropped or pushed out.
       The bound is derived in the specification, and the RTL also asserts at most
       three buffered mark changes. LANES = 4 would need every acceptance given to
       bubbles while a mark waits and seven general entries, which is not built.
     - the buffer bound of ``make model``, every sequence of cycles that the LANES = 2
       slot rules allow (at most two entries in 820 states, and six with DRD in both
       parities, which fails as it must). The review bench's watch, bound into the map
       control, asserts in every run on the RTL that DRD keeps one parity, that at most
       two entries are buffered and that no update is dropped. Review case 2,
       the marking read behind bursts of count updates to other rows, followed by
       reads of the row with one more bad symbol. Python model test of the mark after
       a threshold of 4.
     - closed at LANES = 2. The case it names, a full buffer of counts when a mark
       change arrives, cannot occur there, so case 2 checks the bound instead of
       reaching it. The review runs saw at most one entry buffered, and the bound of
       two was seen to fail the bench when lowered to zero. Open for LANES = 4.
   * - 13
     - A firmware mark or clear could be overwritten later by an older count update
       still in the buffer, and a firmware read could return an entry older than the
       one the next read would use.
     - serious
     - A firmware command reads its row in a free slot and passes the pipeline like a
       read. In DEC its result is built from the newest view and takes the place of its
       slot's decision, so a set or clear replaces the row's buffered entry, and
       MAP_DATA shows that result.
     - review bench case 3, sets of a row under READs of it with a count update
       buffered, and a read of the row right after. Rounds 8 to 15 leave an idle
       issue slot after each READ, so that a command can read its row in the cycle
       after that slot, and the case fails unless a set decides while a count of its
       row is still buffered. ``+test=apb_map``.
     - closed, case 3 passes. 2 of its 16 sets decided with a count of the row still
       buffered, and 14 replaced a buffered count with their own entry. Without the
       spaced rounds none decided over a buffered count, and the case failed.
   * - 14
     - Errors can come every other cycle at 1.1 GHz while an APB transfer takes several
       ``pclk`` cycles. Counters or sticky bits kept on the ``pclk`` side behind a busy
       handshake would lose events.
     - serious
     - Counters, IRQ_STATUS and both error logs are ``clk``-domain registers updated
       at full rate. A read crosses as a held snapshot, and a clear acts in the
       ``clk`` domain at one edge. Only the IRQ_STATUS levels cross for ``apb_irq``.
     - review bench case 4, corrected and uncorrectable reads at full rate while the
       counters and logs are read over APB, counts compared with the reads sent
     - closed, case 4 passes
   * - 15
     - An APB reset while the core waits for a bubble to finish a ``MAP_CMD`` write.
       If each side simply copied the other's toggle, the core's late flip would leave
       the toggles apart while idle, a false request or a false completion.
     - serious
     - While the core sees ``apb_up`` low it takes no request, holds its answer toggle
       at 0 and finishes the taken command without answering it. The APB side keeps
       its toggle through reset and copies the held 0 once, 20 ``pclk`` cycles after
       release, before it raises ``apb_up`` at 31.
     - review bench case 5, the APB reset during a ``MAP_CMD`` under full-rate reads,
       then accesses right after it. ``+test=apb_reset``.
     - closed, case 5 passes. The core was waiting for its slot in 4 of the 20 resets during a ``MAP_CMD``.
   * - 16
     - Two READ misses to a sector bring two FILLs of it. A second FILL that chose an
       invalid way would leave two valid copies of one tag.
     - minor
     - A FILL whose tag is present uses that way as its victim and reports hit = 1,
       the old dirty bit and, for a dirty line, the old data.
     - review bench case 6, two misses and two FILLs of one sector, then an INVAL and
       a READ that must miss. Python model test of the refill.
     - closed, case 6 passes
   * - 17
     - M8 and M9 were budgeted as if they cost almost nothing. The kit's layer table
       gives ohms per micron at 0.04 µm width, in kilohms, so M8 and M9 are about
       0.34 Ω/sq and a 0.4 µm M9 strap is 0.89 Ω/µm. A model of run R5 with these
       values gives a mean of 18 mV in the logic and a peak of 66 mV, where R5
       measured 17 mV and 65.5 mV.
     - serious
     - M8 and M9 are used at high density, and the drop is shared out from values per
       square.
     - static IR analysis of the placed design before routing and sign-off's ir check
       on the routed design, each compared with the specification's share-out, run
       R6
     - closed. Before routing the estimate on R5's placement gave 14.6 mV on VDD and
       10.2 mV on VSS, on R6's placement 14.2 and 10.1 mV. Sign-off on R6's routed
       design measured 14.3 mV (2.04%) and 10.2 mV (1.46%), within the share-out's
       19 mV
   * - 18
     - Via stacks from every rail up to M9 block M6. Each stack leaves a 0.054 µm M6
       pad, which is wide metal under the kit's table and needs 0.072 µm of spacing.
       Run R5 had 2,814 M6 spacing violations and did not converge in two routing
       passes.
     - serious
     - The rails reach the mesh through vertical M5 straps, and every M5 strap is
       joined to every M8 strap of its net.
     - global routing, and the detailed router's violation table after each pass with
       M6 spacing counted, against R5's, run R6
     - closed. M6 spacing after the first pass fell from 7,079 to 55, and the router
       converged to zero in five passes. Sign-off's routing, drc and lvs pass
   * - 19
     - A repeated clock spine with a tap for each column pair is not balanced by its
       structure. At SS the tap of the farthest column pair comes 50 to 60 ps after
       the decode block's.
     - serious
     - Branches of equal length from the centre, an H-tree laid along the strip.
     - register latency by column at SS from ``scripts/clock_report.tcl``, and the
       slack of the worst syndrome-tree path after routing, run R6
     - closed. The regions' mean latencies at SS lie within 18.3 ps, the decode block
       +6.3 and -1.7 ps against the end column pairs. Setup after routing passes at
       +5.9 ps at SS, worst on the tag compare, not on a syndrome tree
   * - 20
     - The ends of the strip size the mesh. With bumps on a 50 µm pitch for each net,
       the last bump of one net can be 25 to 50 µm from an end, and with R5's strap
       widths the worst end drops 18.7 mV.
     - serious
     - M8 and M9 are sized for the worst bump phase, or the integration notes require
       a bump of each net within 25 µm of each end of the strip.
     - the IR map of the routed design, with the location of its worst point, run R6
     - closed for the analysed bump plan, in which one net's last bump lies 36 to
       37.5 µm from an end: the worst point is the erasure map's macro at 14.3 mV,
       not a strip end. The integration notes state that bump distance as what the
       block needs
   * - 21
     - The grid is frozen for the ECO but was sized on the power before the kit
       update. The 10% more wire capacitance and the x1 cells that replace smaller
       ones raise the logic's power by about 6 mW.
     - medium
     - At least 2 mV of the 21 mV budget is kept in reserve.
     - sign-off's ir check on the design after the ECO
     - closed by run E1. After the late update the drop is 14.3 mV (2.04%) on VDD and
       10.4 mV (1.49%) on VSS at 154.7 mW, against 14.3 and 10.2 mV at 154.2 mW before
       it (run R7), so 6.7 mV of the 21 mV limit is left
   * - 22
     - Four-lane bank: the update buffer's search was put inside the one-cycle mark
       loop. An eleven-entry search (row compare, eleven-way select, merge) adds about
       six gate levels to a loop that had +31.3 ps at placement in the two-lane bank.
     - serious
     - The released view structure is kept. The buffer, the write history and the DRD
       copy are searched in PRE and registered, and DEC chooses only between its own
       last decision and that register.
     - the mark loop's placed slack at SS with the updated RC, run L3, and its routed
       slack in L3's sign-off
     - closed at placement: the loop from DEC's decision registers back into them has
       +111.3 ps at SS with the updated RC (L3, ``scripts/loop_timing.tcl``), so the
       lanes need no region. The worst path out of those registers goes to the map
       control's bubble request (-18.2 ps placed, repaired by the tree stage). After
       routing, sign-off reads +35.7 ps or more on every path into the decision
       registers
   * - 23
     - Four-lane bank: a buffer of the reads in flight plus one (ten entries) throttles
       a single row that keeps changing, such as corrections alternating between the
       ways of a row, at one lost cycle in ten. The plan's claim that bubbles stop once
       rows are marked is false at threshold 0, where no row marks.
     - serious
     - Eleven general entries beside the firmware entry. The read rate with a failed
       macro is measured for rows that mark and rows that never mark, with no target.
     - locked bench run ``failed_macro`` at LANES = 4; four-lane bench runs
       ``two_macros``, ``alternating``, ``failed_macro`` and ``failed_macro_off``; the
       four-lane buffer search of ``make model``
     - closed. All pass at LANES = 4. The single changing row keeps 70.4 GB/s with no
       lost cycle, a failed macro gives 60.2 GB/s at threshold 2 and 36.2 GB/s at
       threshold 0, and the search throttles that row with ten entries and not with
       eleven
   * - 24
     - Four-lane bank: the grid was kept although the macros are read every cycle.
       Scaling R7 by the macros' activity gives about 20.6 mV, and with the logic's
       power doubled about 22.5 mV, over the 21 mV limit.
     - serious
     - The grid is checked again from the four-lane workload power by an IR analysis of
       the placed design before the freeze, keeping 2 mV in reserve.
     - the IR estimate on the four-lane database after the tree and global routing
       (run L2) and sign-off's ir check on the routed bank (run L3)
     - closed before routing: 15.3 mV (2.18%) on VDD and 11.2 mV on VSS at 167.3 mW
       measured with the workload's activity, so the grid is kept with 5.7 mV left.
       The macros' models draw about the same at either read rate, which the scaling
       missed. Sign-off on the routed bank (L3): 14.2 mV (2.02%) at 163.7 mW
   * - 25
     - Four-lane bank: a throttle bubble put into the queue delays the commands
       accepted after it. A WRITE at 0, READs at 1 to 3, a bubble taken at 4 and a
       READ at 5 give the READ a latency of 12 where 11 is due.
     - minor
     - The throttle holds ``cmd_ready`` low until the issue queue is empty, so no
       accepted command is delayed.
     - locked bench runs ``mixed`` (three seeds) and ``latency`` at LANES = 4, which
       check each latency exactly
     - closed. Both pass at LANES = 4
   * - 26
     - The plan counted 640 syndrome bits a cycle into the decode block. Four codewords
       give 16 syndromes of 8 bits, 128 bits, and 640 are the received symbol bits.
     - minor
     - The plan's figure is corrected to 128 bits summed from both halves, with the
       values and positions of four codewords going back out to the 20 columns.
     - the four-lane floorplan and placement, run L3
     - closed. The specification never used the wrong figure
   * - 27
     - The plan's clock tree list for the four-lane bank left out the decode block's
       own tap, one of the released tree's branches.
     - minor
     - Added: a tap for each column pair, the decode block and the west end.
     - the tree's latency by region, run L3
     - closed. The decode block's tap serves 1,127 registers at a mean of 500.0 ps at
       SS, within 25 ps of every other region
   * - 28
     - Four-lane bank, after its first routed pass: the six review cases and the cover
       cases ``map_contention`` and ``tag_write_back`` had not run at LANES = 4, because
       the locked review and cover benches state the two-lane buffer and accept timing.
     - serious
     - Four-lane forms of both benches, written from the specification and run as extra
       benches of the four-lane sign-off, with the map watch sized from LANES and held
       to the bound of eight entries, and general entries 0 to 6 reached in at least two
       allocation orders each.
     - ``tb/lopburi_lanes4_review_tb.sv`` (review cases 1 to 6, ``buffer_entries``) and
       ``tb/lopburi_lanes4_cover_tb.sv`` (``map_contention``, ``map_contention_full``,
       ``tag_write_back``)
     - closed. ``map_contention_full`` failed on the RTL of aedc04c (a firmware clear of
       a row whose entry changes on every read never completed). With the firmware entry
       leaving at its write (commit 9eab5cd) all 14 runs pass, and sign-off's coverage and
       mutant checks of the four-lane bank pass
   * - 29
     - Four-lane bank, run L3: the repair after routing saw +0.6 ps of hold at FF, and
       sign-off read -6.0 ps at four scan inputs. The port budgets' reference register
       was picked before any parasitics were read, 11.5 ps later at FF than sign-off's.
     - serious
     - The four-lane stages estimate or extract the wires before the constraints are
       read, and a closing ECO mends on the routed database what is left under 2 ps.
     - ``scripts/slack_correlation.tcl`` on L3 (every one of the 40 endpoints within
       0.5 ps of sign-off) and run C1
     - closed. Sign-off of C1: hold +3.0, +12.3 and +23.2 ps at FF, TT and SS, and the
       flow's routed view within 0.2 ps of it
   * - 30
     - Four-lane bank, run L3: seven pins at 0.3293 ns against the 0.32 ns slew limit at
       SS, on one inverter with 16 loads over 130 µm that global route estimated at
       0.317 ns.
     - minor
     - The repair after routing swaps to SLVT every driver within 10% of the limit, and
       the closing ECO swaps any driver still over it.
     - run C1
     - closed. Sign-off of C1: no pin over the limit, worst 0.2924 ns at SS and
       0.3099 ns at FF

The review also recomputed the following and found them within budget: the outline
against the macro sizes and the pin count of each edge, the tag path, the address
broadcast, the syndrome trees, the correction broadcast, the port budgets, the cell
estimates, the static IR drop, the decode rules for up to four bad symbols with and
without a mark, and the late update's cost in XOR delay (an LVT XOR2x1 is 7 to 8 ps a
level slower than SLVT at SS).
