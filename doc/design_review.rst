Aflao-KPF design review
=======================

The plan was reviewed twice before design work. The table gives each fault
that was found, with the case that shows it, the change made to the design,
and the test or run that covers it. Rows O (ordinary operation), L (limits
and mode changes) and B1 to B5 (budgets) come from the first review, and rows
C from the second. Row B6 was found on a routed layout. Testbench runs are
named by their ``+test`` plusarg.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - Readiness was registered for the head of each queue only, so a burst
       on one queue left every second cycle, and its sixth descriptor took
       14 cycles.
     - high
     - Readiness is kept for the first two descriptors of each queue.
     - ``+test=hit_rate`` on a single queue, over at least 16 descriptors
       (``hit_throughput_pct`` 100, ``hit_latency_cycles`` at most 13)
   * - O2
     - The hold read bank was fixed a cycle ahead without a stage for it, so
       a write could meet a read in one bank, or readiness and pick fell into
       one cycle.
     - medium
     - The pick is registered at P7, the read is at P8, and a write takes
       the bank not read at its edge. The hit path is 10 stages.
     - assertion in the hold wrapper (no bank read and written at one edge)
       in every run, and ``hit_latency_cycles`` in ``+test=hit_rate``
   * - O3
     - Three new keys per descriptor need three entries per cycle of entry
       life, so 32 entries held full rate only up to a life of about 10
       cycles, and wire stages would break it.
     - high
     - Entries are released at P9, ``KW_ENTRIES`` is at least three times the
       life, and each added stage costs 3 entries, up to 48.
     - ``+test=hit_rate`` with three new keys on three banks, printing the
       peak window occupancy
   * - O4
     - Descriptors behind a 100-cycle miss keep their entries, so the window
       fills after about 10 descriptors and stops every queue while the hold
       buffer is nearly empty.
     - medium
     - None in hardware. A per-slot sidecar store (16,384 flops) is too large.
       The limit of ``KW_ENTRIES``/3 waiting descriptors is specified and
       measured, and repeated keys take no entry.
     - ``+test=review_slots`` (two alternating slots, one 100-cycle miss,
       releases of the other slot counted during the miss)
   * - O5
     - A LOCAL_INV closed the entry for its key to every queue, so other
       queues waited for the refetch.
     - medium
     - The fence table holds (key, queue), and only later descriptors of that
       queue bind behind the fence.
     - ``+test=review_fence`` (miss, LOCAL_INV on slot 1, stream on slot 2,
       slot 2 release rate), Murphi message model
   * - L1
     - With registered readies and synchronous resets, ``din_ready`` was
       still 1 at the first edge of a core reset, and ``db_ready`` stayed 1
       for up to three PCIe edges, so transfers were lost.
     - high
     - Every ready is cleared by the asynchronously asserted reset
       synchronizer output, and ``db_ready`` falls on either reset.
     - ``+test=resets`` (each reset alone and both, valid held high, assertion
       swept across the period, ready low at every edge in reset)
   * - L2
     - A LOCAL_INV for a cached key with no window entry closed nothing, and
       two LOCAL_INVs on one key from two queues could drop out of order and
       let a descriptor refetch before the fence of its queue.
     - high
     - Every LOCAL_INV takes a fence row at acceptance, and a new entry waits
       for the rows of its queue.
     - ``+test=review_fence`` against the reference model, Murphi message
       model, ``test_local_invalidate_fences_own_slot`` in the model tests
   * - L3
     - At full rate with spare stages in use the window runs out, and
       descriptors held for a doorbell that never comes block every queue.
     - high
     - As O3 and O4. Upstream sends a doorbell before its descriptor, and
       disabling a slot releases its held descriptors.
     - ``+test=review_slots`` (8 unrung slot-3 descriptors, then rung slot-5
       traffic, then slot 3 disabled, slot 5 and then slot 3 released)
   * - L4
     - After a core reset the producer indices restart, so half of the index
       space is released without a doorbell. A record crossing the FIFO at a
       PCIe reset was lost.
     - high
     - Every slot has a valid bit that either reset clears, a slot releases
       no descriptor without ``S[120]`` before its first doorbell, and the
       host rings every active slot again.
     - ``+test=doorbell`` (core reset with slot 3 at 0x9C50, then 0x9C60 held,
       and a PCIe reset in each PCIe cycle of a record's crossing),
       ``test_core_reset_clears_slots_and_held_descriptors``
   * - L5
     - Registers changed at P1 but the PD check ran at P10, so up to seven
       earlier descriptors, and any held for a doorbell, were checked against
       the new PD.
     - high
     - A slot write waits until the slot holds nothing, and a global write
       waits until the block is idle.
     - ``+test=review_slots`` (slot-4 descriptors, PD write, more
       descriptors, with and without a held doorbell),
       ``test_register_writes_in_stream_order``
   * - B1
     - Bank columns (105.6 um) over the window over the hold group (93.6 um)
       left 3.8 um for the window in a 203 um core.
     - high
     - The hold group moves to the south-east, out of the x range of the bank
       columns, and the window sits under the banks.
     - floorplan run with macros placed by query, macro legality check in CI,
       density map of the window region at global placement
   * - B2
     - Two hold macros facing one 10 um channel needed about 80% of its rows
       for hold buffers and the read mux.
     - high
     - The four hold macros stand in one column and face the east strip
       (24 um, at least 20 um), which holds the read select and the hold
       buffers. Up to r36 the two banks stood back to back, each with a
       channel of at least 20 um, and that plan was replaced because of the
       nets that crossed the group (B6).
     - trial run through the clock tree and hold repair on the back-to-back
       plan (channel density, displacement, overflow, buffers per macro
       input, hold slack at the macros), channel width of the floorplan check
       in CI (20 um for the hold macros)
   * - B3
     - Window size against spare stages, as O3.
     - high
     - As O3.
     - as O3
   * - B4
     - Via stacks from M8 at a coarse pitch missed the channels between bank
       columns, whose rows are cut off by the macro obstructions.
     - medium
     - M5 straps with a VDD and a VSS strap in every channel and cut-off row
       segment, found by query, and M8 straps centred on rails of their net.
     - ``check_power_grid`` on VDD and VSS in CI, ``signoff`` grid and IR
       checks
   * - B5
     - The plan counted about 14,500 flops without the scan swap (about
       1,000 um2 more) and about 14,000 hold buffers, above the repair's
       default cap.
     - medium
     - The outline is sized from the netlist after the swap, with taps, and
       the repair's buffer cap is raised.
     - cell count and area after the swap at the first synthesis, utilization
       check in CI, trial hold repair without RSZ-0060
   * - B6
     - Found on the routed layout of r36, not in review. With the hold banks
       back to back, the write data of bank 1 came from the west and the
       read data of bank 0 went east to the read select, so about 1,000 nets
       crossed the whole group (66 to 72 um) in a band about 40 um high, where
       M6 is the only horizontal layer over the macros. They were routed over
       200 to 290 um, and 1,268 of the 4,114 pins over the 75 ps transition
       limit at SS on r36n lay on 688 of them.
     - high
     - The four hold macros stand in one column against the east strip, all
       facing east, with the two macros of each half next to each other. Only
       the write data crosses a macro, 33 um over its width, spread over the
       189 um height of the column.
     - hold rule of the floorplan check in CI, which must fail on the report
       of the back-to-back group (``floorplan_bad_hold_back_to_back.txt``),
       and the layout run r37 on the one-column plan, judged at global route
       only (3,030 pins over the limit against 3,477 on r36, 147 over 150 ps
       against 650, runs record r37)
   * - C1
     - A key that merges with a ready entry skips P2 to P5, so its descriptor
       is ready at E2, picked at E3 and read at E4, while its hold write
       waited for a bank free of reads and could come later.
     - high
     - The hold write always happens at E1, in the bank not read at E1, so it
       precedes the earliest read.
     - assertion in the hold wrapper (no slot read before its write) in every
       run, ``+test=review_fence`` with a merged key that is already ready
   * - C2
     - Descriptors waited for a doorbell that the host had taken back, after
       a PCIe reset or after a record that moved the producer index back
       behind them. The window entries, fence rows, hold slots and idle
       condition that they held stopped any packet at the head of the input
       buffer that needed one of them, so a disable standing behind that
       packet, behind any number of packets (thirteen in the hold-slot
       case), never reached P1, and the input stopped for good.
     - high
     - A PCIe reset marks every slot stale until its next doorbell record,
       and the descriptors of a stale slot leave at once with ``S[120]``
       set, as for a disabled slot. A record that moves the producer index
       back, or the first record after a reset, takes the doorbell back from
       the descriptors sent before it, and those it does not cover leave in
       the same way. Both are judged only after the slot has taken no
       descriptor for three cycles. A disable never waits.
     - ``+test=disable_behind_window``, ``+test=disable_behind_hold``,
       ``+test=disable_behind_fence`` and ``+test=disable_behind_idle``
       (one for each resource after a PCIe reset), the
       ``+test=withdrawn_*`` tests (one for each resource after a record
       moved back, and one with four packets ahead of the disable),
       ``+test=review_slots`` (PCIe reset, then slot disabled while holding
       descriptors), ``test_disable_releases_unrung_slot`` and the model
       tests of withdrawn doorbells
   * - C3
     - The fence dropped at release, so the refetch could reach memory before
       the execution engine had carried out the invalidate, and the old
       context was cached again.
     - high
     - The fence drops at the LOCAL_INV's transfer on ``dout_``, and the
       memory partner orders every later read behind the engine's update.
     - ``+test=review_fence`` with a memory partner that changes the context
       at the transfer, ``test_local_invalidate_fences_own_slot``
   * - C4
     - No check covered the aged slow corner. A path of 1.120 ns cell delay
       passes with OCV by 36 ps and fails with aging by 23 ps.
     - high
     - Both SDCs derate every late cell by 1.1025 (1.05 OCV x 1.05 aging),
       the launch clock's cells included, so the sign-off command's setup
       check at SS on the final layout is the aged check. No second timing
       check is written.
     - ``signoff`` slack at SS in ``make signoff``
   * - C5
     - The LEF view carried the M7 blockage, so it blocked the tracks reserved
       for the top level.
     - high
     - The blockage applies only while the block is routed. The LEF obstructs
       the M7 tracks that the block uses and leaves the reserved ones open,
       and supply via stacks keep off them.
     - custom check of the reserved M7 tracks on the final layout and LEF
