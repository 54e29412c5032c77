.. ============================================================================
.. design_review.rst : design review findings and their cover
.. ============================================================================

=============================
oeiras_iommu design review
=============================

1. Scope
========

The plan of oeiras_iommu was reviewed against the requirements before any
design work, by working concrete cases through it and recomputing its
budgets. Findings R1 to R13 come from that review. A second reading of the
plan found R14 to R19. Every one of R1 to R19 was fixed in the plan before
the RTL, except R13, which is resolved without a change. The fixed rules stand
in the oeiras_iommu specification and the oeiras_iommu interface document.

The late change, requester blocking (specification, section 13, and
interface document, section 8.7), got the same review from the requirements
and the plan alone, which gave findings R20 to R23. Their fixes stand in the
specification and the interface document and, for R20 and R21, in the ECO's
RTL patch. The bench cases that cover them are in the ECO bench's run
``+test=blocking`` (test plan, section 2.8).

A finding is serious when its case gives a wrong or lost translation, a
deadlock, or a missed target, and minor otherwise. The bench cases named in
the table are written. None of them has yet been run on the complete RTL, and
no figure is claimed for them here. The results of ``make model`` are given in
the oeiras_iommu model checking report, section 6.

2. Findings
===========

The findings are listed in the following table. The last column names the
bench run (``+test=``) or the flow run that covers each one. Where the case
is not yet written in the bench, the table says so.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A walk reads the old leaf and hands its fill to a bank. Software
       rewrites the entry and issues invalidate page. The stall holds the
       fill in front of B0, the command finds nothing and completes, and the
       fill then writes the old PPN and answers from it. A fill between its
       probe and its write does the same.
     - serious
     - Each walk slot has a stale bit, set by every command in the cycle it
       issues its stall. Every IOTLB and walk-cache write checks it in its
       own write cycle, and the slot stays allocated until its fill has
       written or been dropped.
     - ``make model``, invalidation model. ``+test=review``, case
       ``r1_fill_against_page_command``.
   * - R2
     - The plan cleared the walk caches and then marked walks stale. A walk
       that read a level-2 entry before the change fills the walk cache after
       the clear has passed that set.
     - serious
     - Stale bits are set at the stall, and the walker starts no walk and no
       walk-cache access until the clear has ended.
     - ``make model``, invalidation model. ``+test=review``, case
       ``r2_walk_cache_fill_against_requester_command``.
   * - R3
     - Two walk-cache fills read one set a cycle apart. The first writes way 0,
       and the second's merged word writes back the old, invalid contents of
       way 0 with its valid bit set.
     - serious
     - One fill path per walk-cache macro, read and write back to back, the
       way chosen at that read, and the other way written back as read.
     - ``+test=review``, cases ``r3_level2_fills_one_set_N`` and
       ``r3_context_fills_one_set_N``. ``make model``, walk-cache fill
       model.
   * - R4
     - With one arrival register per port at each bank, a grant must cross
       350 um and back in one cycle, or each port and bank pair carries one
       request every two or three cycles, below two hits per cycle.
     - serious
     - A 3-entry arrival queue for each port at each bank, with credits
       returned through a register (specification, section 3.2).
     - ``+test=workload``, case ``two_ports``, goal bench_hits_per_kcycle of
       at least 2000. Placed timing of I1.
   * - R5
     - Eight registered stages made the response valid in cycle 8, with no
       reserve, and the response slots then filled ``RSP_DEPTH`` exactly.
     - serious
     - R0 loads the port's output register directly, so the response is
       valid in cycle 7. ``RSP_DEPTH`` rose from 8 to 10 and the miss queue
       to 40.
     - ``+test=workload``, case ``two_ports``, goal
       bench_hit_latency_cycles of at most 8, expected 7.
   * - R6
     - After a core reset, slot 0 issues a context read with id 0 and takes
       the response to an id 0 read from before the reset, filling a wrong
       PPN without poison.
     - serious
     - After a core reset the walker issues no read for ``FAB_DRAIN`` cycles
       and drops every response in that time. ``FAB_DRAIN`` is an
       integration limit.
     - ``make model``, invalidation model. ``+test=resets``, case
       ``r6_fab_drain``, and the first-access cases after a core reset.
   * - R7
     - A double-bit upset in one tag makes every lookup of its set unable to
       rule that way out, so every requester of the set is poisoned, and no
       selective command can clear the unreadable tag.
     - serious
     - An uncorrectable tag clears its way's valid bit and is logged. The
       request is poisoned only if no other way hits, and every command
       clears ways in scope whose tag is uncorrectable.
     - ``+test=review``, case ``r7_uncorrectable_tag_other_requesters``.
       ``+test=containment``, cases ``tlb_tag_other_way_hits`` and
       ``tlb_tag_cleared_by_command``.
   * - R8
     - Two walks run for one page. The first reads poisoned data and fills
       the entry quarantined, and the second, clean, overwrites it.
     - serious
     - A fill whose probe finds the entry quarantined, or an uncorrectable
       tag, does not write, and its request is answered poisoned.
     - ``+test=review``, case ``r8_poisoned_and_clean_walk_N``. ``make
       model``, bank pipeline model.
   * - R9
     - With the log on axi_clk, an error during an AXI reset alone is
       neither logged nor signalled, and a counter at 2 ns misses events that
       come three to a core cycle.
     - minor
     - The log and counters are core_clk flops cleared only by
       ``core_rst_n``.
     - ``+test=resets``, case ``axi_reset_mid_traffic``.
   * - R10
     - In functional mode a clock gate whose enable is low during reset
       passes no clock, so its registers never take the synchronous reset.
     - minor
     - The clock-gate wrapper ORs the synchronized reset into its enable.
     - Four-state reset simulation (Icarus): not written yet.
   * - R11
     - A 12 um zone beside the first macro gives rows under 14 um, which get
       no tap.
     - minor
     - The macro row starts 20 um from the west edge, and the register block
       stands at the west end of the south band.
     - ``signoff run --early`` on the placed floorplan, and the floorplan
       check: not run yet.
   * - R12
     - In the fallback floorplan the walk-cache macros at the south edge
       centre cover the intake logic of port groups 1 and 2.
     - minor
     - Port groups 1 and 2 move to 1/4 and 3/4 of the width, and the freeze
       check states which floorplan applies.
     - Floorplan check at RTL freeze: not run yet.
   * - R13
     - Drop measured with every M9 strap as a source reads under 1% and
       shows little, while bump points would exceed 3% at 3.3 W/mm2.
     - minor
     - No change. The M9 pins are the boundary of the block, where the die's
       grid lands, and the die's own drop above them is outside the block.
       The grid's pitches are set from an IR estimate at the floorplan at the
       full estimated power.
     - IR estimate at the floorplan, then the ir check of ``signoff run``:
       not run yet.
   * - R14
     - An AXI reset alone cleared MODE and the context base, which lived on
       axi_clk, while root ports kept sending requests. A core reset alone
       left the AXI readies high, so a CMD write was accepted and answered
       OKAY while the core dropped it.
     - serious
     - MODE and the context base are core_clk flops cleared only by
       ``core_rst_n``. AXI readies stay low while the core is in reset, a
       transfer caught by it completes with SLVERR, and root-port readies
       stay low after a core reset until software writes MODE.
     - ``+test=resets``, cases ``core_reset_mid_traffic``,
       ``axi_reset_mid_traffic`` and ``core_reset_in_transfer_A_O``.
   * - R15
     - Two walks of one page both probed the set before either wrote, so
       the page took two ways, which could differ. Two walk-cache fills of
       one requester's context could likewise take both ways.
     - serious
     - A bank starts a fill's probe only after the previous fill has written
       or been dropped. A walk-cache fill reuses a valid way whose tag
       already matches.
     - ``+test=review``, cases ``two_clean_walks_one_entry``,
       ``two_poisoned_walks_one_entry`` and ``r3_context_fills_one_set_N``.
       ``make model``, bank pipeline model.
   * - R16
     - A fill dropped as stale after its request was answered restarted the
       walk and answered again. A fill dropped before the answer freed its
       slot, and the request was never answered.
     - serious
     - Each slot has an answered bit. A stale fill dropped after the answer
       frees the slot, and one dropped before it restarts the walk.
     - ``make model``, invalidation model. ``+test=review``, cases
       ``fill_dropped_by_flush`` and ``ten_outstanding_after_flushes``.
   * - R17
     - Every command marks every walk stale, so a series of page
       invalidations issued back to back restarts the same walks forever and
       starves every miss in the block.
     - serious
     - The flush controller issues the next command's stall only after every
       walk restarted by the previous command has answered its request.
     - ``make model``, invalidation model. ``+test=review``, case
       ``page_commands_with_misses``. ``+test=registers``, case
       ``cmd_while_busy``.
   * - R18
     - Replacement could evict a quarantined entry, which lifted the
       quarantine without software. A fill into a set of four quarantined
       ways had no defined outcome, and its slot waited forever.
     - serious
     - Quarantined ways are excluded from replacement. With all four
       quarantined, the request is answered from the walk result, nothing is
       written and the slot is freed.
     - ``+test=review``, cases ``quarantine_never_replaced`` and
       ``four_quarantined_ways``. ``make model``, bank pipeline model.
   * - R19
     - The late change gives a 16-entry table of blocked requesters, and
       the seventeenth poisoned requester had no defined blocking.
     - serious
     - Rule in the specification, section 13.2: a sticky overflow bit is
       set when a new ID finds the table full, and while it is set every
       request is answered poisoned at intake. Built as the ECO
       (``eco/rtl.patch``) in the ECO database only.
     - ``+test=blocking`` of the ECO bench, cases ``sixteen_entries``,
       ``seventeenth_waits``, ``overflow_cleared_table_full`` and
       ``both_banks_one_free_entry`` (test plan, section 2.8), and
       ``+test=blocking_traffic`` beyond 16 requesters (section 2.10)
   * - R20
     - Fifteen entries are held and the error log is empty. In one cycle bank
       0 poisons a new ID A and bank 1 a new ID B, each by uncorrectable IOTLB
       data. A takes entry 15 and B sets OVERFLOW. The log holds A, and B is
       only counted, so no register shows B. Software frees entries and clears
       OVERFLOW as specification section 13.2 directs, and B's requests to its
       other pages are then answered OK, although B received a poisoned
       response and was never cleared. No register can enter B either.
     - serious
     - The first ID that finds the table full waits in BLOCK_WAITING and
       takes the next free entry by itself, a further one sets LOST, and a
       clear of OVERFLOW acts only when no ID waits and LOST is clear, so
       LOST holds OVERFLOW until a core reset (specification, section 13.2).
       No software enter is needed, and none could name the lost IDs.
     - ``+test=blocking``, cases ``seventeenth_waits``,
       ``overflow_clear_while_waiting``, ``waiting_takes_freed_entry``,
       ``walk_after_overflow_waits``, ``entries_and_overflow_in_one_write``,
       ``both_banks_one_free_entry`` and ``lost_id``
   * - R21
     - Bank 0 decides a POISONED response for ID X at B3 in cycle t. Port 0
       has eight earlier responses ahead of it in its output register and
       queue, so X's response is given in cycle r = t + 10. X enters the table
       at the end of t + 2. A BLOCK_CLEAR of X's entry takes effect at the end
       of t + 3, and its write response, one registered crossing later, is
       given before r. Requests of X accepted in r + 2 are then translated,
       against the first row of the timing table of specification section
       13.4, and a read after r shows no entry. X received a poisoned response
       after the clear and is not blocked. A clear of OVERFLOW meets a
       response that sets it in the same way.
     - serious
     - The BLOCK_CLEAR acknowledge is held for 8 core cycles, so the write
       response follows every poisoned response whose entry the clear
       removed. A poisoned response given after it always enters after the
       clear, and for one given before it the order is free (specification,
       sections 13.4 and 13.6).
     - ``+test=blocking``, cases ``clear_response_held`` and
       ``clear_meets_entry_N``, and the blocking rules of every ECO run (test
       plan, section 2.9). No case queues the poisoned response behind eight
       others.
   * - R22
     - MODE is BYPASS, OVERFLOW is set, and a request arrives whose ID no
       entry holds. Interface section 5.1 answers it OK with the bypass PPN,
       because it excepts only a blocked ID in BYPASS mode, and the MODE table
       of interface section 8.2 answers every BYPASS request OK. Interface
       section 8.7 and specification section 13.2 answer it POISONED, so a
       bench written from the interface document cannot judge the case.
     - minor
     - Interface section 5.1 names the overflow bit beside the blocked ID in
       the BYPASS rule, and the BYPASS row of section 8.2 refers to section
       8.7. The RTL already answered such requests POISONED.
     - ``+test=blocking``, case ``seventeenth_waits``
   * - R23
     - The ECO is made on the routed frozen database, whose chains were
       stitched after global placement. Specification section 13 gives the
       1,503 new flops and 80 clock gates no chain and no stitch step, and
       section 13.7 counts them as plain flops. As scan flops (SDFHx1 at
       0.3645 um2 against DFFHQNx1 at 0.2916 um2 in the kit's slow-corner RVT
       Liberty) each intake adds 210 um2 to its 259.2 um2 of free rows, 81%
       rather than 73%, and the register block 352 um2 to its 453.6 um2, 78%
       rather than 72%. A new flop left off every chain misses full scan.
     - minor
     - Each unit's new flops are spliced into the frozen chains as runs, one
       clock gate's flops together, with the intakes on chains 0 to 3 and
       the register block and bank events on chains 4 to 6, so the longest
       chain grows from 2,497 to 2,772 flops (specification, section 13.8).
       Section 13.7 counts them as SDFHx1 scan flops in the area and the
       free-row fill.
     - the target check's ``scan_chains`` and ``scan_flops`` and the scan
       shift simulation on the ECO database, not run until the physical ECO
       is made
