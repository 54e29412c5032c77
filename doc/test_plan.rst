.. ============================================================================
.. test_plan.rst : bench runs and cases of oeiras_iommu
.. ============================================================================

=========================
oeiras_iommu test plan
=========================

1. Bench
========

The top-level testbench (``oeiras_iommu_tb``) is self-checking and is
written from the oeiras_iommu interface document. It drives the four root
ports, the AXI4-Lite port and a fabric model that answers reads from page
tables held by a reference model, in any order and at a random latency. Each
run is selected by ``+test=NAME`` and ends with BENCH PASS or BENCH FAIL, and
a watchdog ends a run that hangs. A run is made up of named cases, and a
failure message names its case.

The checks in the following table are made in every cycle of every run,
whatever the case.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Check
     - Fails when
   * - responses
     - a response differs from the reference model, has status 3, carries a
       nonzero PPN with a status other than OK, or has a tag with no request
       outstanding
   * - exactly once
     - a request is answered twice, or not within the run's limit
   * - response slots
     - a port accepts a request while ``RSP_DEPTH`` are outstanding
   * - core reset
     - a root-port ready or response valid, ``fab_rsp_ready``, or an AXI
       ready is high during a core reset, or a fabric read is accepted
   * - fabric drain
     - a read is issued within ``FAB_DRAIN`` cycles after a core reset, or
       ``fab_rsp_ready`` is low in that time
   * - fabric protocol
     - a read is unaligned, reuses an id with a read outstanding, or is
       withdrawn or changed before it is accepted, or a response waits more
       than 2,000 cycles
   * - AXI reset
     - an AXI ready, ``axi_bvalid``, ``axi_rvalid`` or ``err_irq`` is high
       during an AXI reset
   * - AXI protocol
     - a response comes without a transfer, a response is withdrawn or
       changes before its handshake, SLVERR read data is nonzero, or a
       transfer is not accepted or answered in time

2. Runs and cases
=================

The bench has nine runs: ``+test=workload``, ``+test=mixed`` with seeds 1
and 2, ``+test=invalidate +seed=1``, ``+test=containment``,
``+test=registers``, ``+test=resets +seed=3``, ``+test=review +seed=4`` and
``+test=counterexamples +seed=5``. The bench of the ECO database
(``eco/tb.patch``, runs listed in ``eco/design.json``) repeats the nine runs
with the changes of section 2.9 and adds ``+test=blocking +seed=6``
(section 2.8) and ``+test=blocking_traffic +seed=7`` (section 2.10).
Together the runs must stay under the 40 seconds that sign-off allows the
bench.

2.1 workload
------------

This run measures throughput and hit latency, and its activity gives power.
It prints ``FIGURE hits_per_kcycle`` and ``FIGURE hit_latency_cycles``,
which the goals bench_hits_per_kcycle (at least 2000) and
bench_hit_latency_cycles (at most 8) judge. Its cases are listed in the
following table.

============= ================================================================
Case          Checks
============= ================================================================
warm          64 pages a port are walked and filled, four requesters
two_ports     ports 0 and 1 at full rate on banks 0 and 1, all hits, 30%
              writes, over a 1,000-cycle window. HIT_COUNT rises by the
              accepted count and MISS_COUNT not at all
four_ports    all four ports, two a bank, give at least 90% of the two-port
              rate
============= ================================================================

2.2 mixed
---------

This run sends random traffic over shared tables with holes, missing
permissions and poisoned entries at every level, with the cases in the
following table. An even seed also changes tables without invalidation, and
either translation is then accepted.

============= ================================================================
Case          Checks
============= ================================================================
tables        six requesters, including 0x0000 and 0xFFFF, one with no
              context entry, and pages with no tables
traffic       500 or 900 requests a port, 60% to a hot set, 40% writes
counters      HIT_COUNT + MISS_COUNT equals the translated requests, and
              WALK_COUNT equals MISS_COUNT with no command. Only fabric
              poison may be logged
bypass        BYPASS answers OK with {4'b0, IOVA[47:12]} within 8 cycles and
              changes no counter
mode_off      MODE 3 and MODE 0 accept nothing, and MODE 1 opens the ports
============= ================================================================

The run ends with the response queue cases in the following table.

============================== ===============================================
Case                           Checks
============================== ===============================================
response_queue_setup           24 pages of one requester, spread over both
                               banks, are walked and filled
response_queue_mode_switches   every port sends hits to both banks at full
                               rate while MODE is written to BYPASS and back
                               20 times. A request accepted before a MODE
                               write's response may take either answer, and
                               a later one takes the new mode's. Bank
                               responses and local answers meet, so each
                               port's queue takes up to three responses in a
                               cycle
============================== ===============================================

2.3 invalidate
--------------

This run issues 24 commands in mid-traffic, all three kinds in turn, each
after changing the tables in its scope. Requests sent right after each
command completes must see the new tables. The cases are listed in the
following table.

=================== ==========================================================
Case                Checks
=================== ==========================================================
tables              four requesters over shared level-1 to level-3 tables
page_N              a leaf remapped, made read-only or not present, then
                    invalidate page
rid_N               a requester's context or level-2 table replaced, then
                    invalidate by requester
all_N               pages remapped and a level-1 table replaced, then
                    invalidate all
last_command        CMD reads back the last command
=================== ==========================================================

The run then sweeps every set of both banks. Each set is given six pages,
three of each of two requesters, and every phase makes one access to each
of the 512 sets. The bench keeps a replacement model of every set, in which
a miss takes the lowest invalid way, else the victim of a tree pseudo-LRU,
and every hit or fill points each tree node on its way's path away from
that way. The root chooses between ways 0 and 1 and ways 2 and 3. The
specification names the tree but not its layout, so this layout is the
bench's reading of it, and the injection cases of section 2.4 confirm the
way order through ERR_STATUS.WAY. A hit must read nothing from the fabric
and a miss must read its leaf exactly once, and after every phase HIT_COUNT
and MISS_COUNT must have risen by the predicted counts, CE_COUNT must read
zero and no error may be logged. The cases are listed in the following
table.

=========================== ===================================================
Case                        Checks
=========================== ===================================================
sweep_fill_N                pages 0 to 3 filled into every empty set in turn
sweep_lru_N                 eight phases of random pages, hits and
                            replacement against the model
sweep_tree_N_S              both ways of one pair touched, then a page not
                            held, twice for each pair, so that the victims
                            depend on every tree bit and on the node that
                            each touch updates
sweep_requester_command     invalidate by requester clears the ways of one
                            requester in every set, and three phases follow
sweep_page_commands         invalidate page in one set of every group of 16
                            sets in both banks, and three phases follow
sweep_all_command           invalidate all clears every way and keeps the
                            trees, and four phases follow
=========================== ===================================================

2.4 containment
---------------

This run drives every fault of the interface document, section 9, with the
cases in the following table.

============================== ==============================================
Case                           Checks
============================== ==============================================
clean_start                    no error logged after reset
fabric_poison                  poisoned leaf answered POISONED, logged (KIND
                               5, walker), then a quarantined hit
second_error_counted           a second error leaves the log and counts
clear_ignored                  ERR_CLEAR without bit 0, or without strobe 0,
                               keeps the log
quarantine_lifted              invalidate page and invalidate by requester
                               lift the quarantine
tlb_data_corrected             one-bit data injection, corrected, CE_COUNT
                               + 1, arm bit clears when taken
tlb_tag_corrected              one-bit tag injection, likewise
tlb_data_uncorrectable         two-bit data error: POISONED, logged with
                               set, entry quarantined until invalidated
tlb_tag_other_way_hits         two-bit tag error beside a hitting way: the
                               hit stays OK, the bad way walks again
tlb_tag_cleared_by_command     invalidate all clears an uncorrectable tag
CACHE_cache_B_bits             for the context, level-1 and level-2 caches,
                               one bit corrected, two bits POISONED and
                               logged with the cache's set, then walked
                               again
residue                        forced residue mismatch: POISONED, logged
                               (KIND 4), quarantined until invalidated
============================== ==============================================

The run then injects errors into every way, with the cases in the
following table. From these cases on, page tables are placed at random over
the whole 40-bit PPN range and CTX_BASE is moved to a random address, so that
walk addresses, and the table PPNs held in the walk caches, take both values
in every bit. The residue check therefore sees operands over all bit
positions, which INJECT alone cannot give. Single-bit masks take bits 0 to 7
in turn, and two-bit masks take bits i and i + 3 (mod 8).

============================== ==============================================
Case                           Checks
============================== ==============================================
inject_bankB_wayW_KIND_1_bits  for each bank, way, tag and data word: clean
                               pages fill the ways below W, the page under
                               test is filled into W with one check bit
                               inverted, and a read and a write hit answer as
                               the model says, with CE_COUNT + 2 and no error
inject_bankB_wayW_KIND_2_bits  the same with two bits. A data word answers
                               POISONED and stays quarantined until
                               invalidate page, and a tag answers POISONED
                               and walks again. The log gives KIND, SOURCE,
                               SET, WAY and the page, ERR_COUNT stays zero,
                               and the pages below W still hit
two_errors_one_lookup_bankB_N  four times in each bank: a lookup hits a way
                               with uncorrectable data beside a way with an
                               uncorrectable tag, with lookups of other sets
                               right behind it. It answers POISONED, one
                               error is logged with its set and way and the
                               other counted (ERR_COUNT 1)
inject_CACHE_wayW_N_bits       for the context, level-1 and level-2 caches
                               and both ways: a partner key of the same set
                               fills way 0 first when W is 1. A walk through
                               the word answers OK with CE_COUNT + 1 for one
                               bit, and an invalidate-by-requester sweep of
                               another requester adds nothing, because it is
                               no lookup. Two bits answer POISONED with the
                               log's SET and WAY, and the page walks again.
                               The partner's entry is not read again from
                               the fabric
walk_cache_sweep_fill          two requesters in each of the 64 context sets,
                               each with its level-1 and level-2 keys in the
                               set of the same number, fill both ways of
                               every set of the three caches. A quarter have
                               a read-only level-1 entry and a quarter a
                               write-only level-2 entry
walk_cache_sweep_CACHE_hits    walks that need only the level-2, the level-1
                               or the context word answer as the model says
                               and read none of the cached entries again.
                               CE_COUNT stays unchanged and nothing is logged
============================== ==============================================

2.5 registers
-------------

This run covers the register map and the AXI4-Lite port, with the cases in
the following table.

===================== ========================================================
Case                  Checks
===================== ========================================================
reset_values          every register at its reset value
read_write            read-write fields read back, unnamed bits read zero
strobes               each byte lane alone, no lane, and lanes 0 and 2
read_only             writes ignored with OKAY, ERR_CLEAR reads zero
unmapped              SLVERR on 16 unmapped addresses, nothing changed
reserved              0x300 to 0x3FF read zero and ignore writes
address_low_bits      address bits [1:0] ignored
orders                address first, data first and together, with slow
                      readies
back_to_back          writes and reads back to back, a read beside a write
counters              one miss, one walk, one hit, a not-present page never
                      cached, bypass counts nothing
cmd_without_command   CMD without strobe 0 or with KIND 0 issues nothing
cmd_while_busy        a command waits for walks restarted by the previous
                      one, with CMD_BUSY set, and a third CMD gets SLVERR
mode_off_in_flight    MODE 0 written in traffic: nothing accepted after the
                      write response, every accepted request answered
read_data_held_S_N    a read of ID or CTRL waits 24 axi_clk cycles
                      with axi_rready low while a write completes beside
                      it, in normal operation and in the first cycles after
                      an AXI reset: the read returns its own register
===================== ========================================================

2.6 resets
----------

This run applies each reset alone, both together, at the minimum lengths
(16 core_clk and 8 axi_clk cycles) and in each cycle of a transfer, with the
cases in the following table.

=================================== =========================================
Case                                Checks
=================================== =========================================
core_reset_mid_traffic              core reset in traffic: ports stay closed
                                    until MODE, every register at reset value
axi_reset_mid_traffic               AXI reset with every port busy: responses
                                    continue, a residue error in the reset is
                                    logged and counted, registers kept
first_access_after_core_reset_D     an AXI write offered at the release, or
                                    2 core cycles after it, completes
first_access_after_axi_reset_D      an AXI read offered at the release, or
                                    one axi_clk cycle after it, completes
minimum_length_KIND_N               core, AXI or both at minimum length from
                                    a random state, with an AXI read caught
core_reset_in_transfer_A_O          a core reset at each of 14 core cycles
                                    of a CTRL write, ID read or CMD write:
                                    SLVERR once caught, no surviving effect
translation_after_transfer_resets   translation runs after those resets
axi_reset_in_write_O                an AXI reset at each of 6 cycles of a
                                    write: all or nothing, never SLVERR
r6_fab_drain                        8 misses sent with the fabric held,
                                    every slot's read outstanding at a core
                                    reset, answered after it at the longest
                                    latency, none reaching a new walk. The
                                    case expects 8 reads, so it misses at
                                    ``WALKERS`` = 6
=================================== =========================================

2.7 review
----------

This run holds the cases of the design review findings in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Finding and check
   * - ``r1_fill_against_page_command``
     - R1: the old leaf is taken at 16 offsets into the CMD write and never
       seen after completion
   * - ``r2_walk_cache_fill_against_requester_command``
     - R2: a level-2 walk-cache fill against invalidate by requester
   * - ``r3_level2_fills_one_set_N``
     - R3: two level-2 fills of one set a cycle or two apart, and the
       invalidated entry never returns
   * - ``r3_context_fills_one_set_N``
     - R3 and R15: the same for the context cache
   * - ``r7_uncorrectable_tag_other_requesters``
     - R7: only the lookup that meets the bad tag is poisoned
   * - ``r8_poisoned_and_clean_walk_N``
     - R8: two walks of one page, one poisoned, and the quarantine stays
   * - ``two_clean_walks_one_entry``
     - R15: two walks of one page leave one entry
   * - ``two_poisoned_walks_one_entry``
     - R15: two poisoned walks leave one quarantined way
   * - ``fill_dropped_by_flush``
     - R16: fills dropped by invalidate all answer once
   * - ``ten_outstanding_after_flushes``
     - R16: every port still holds 10 requests, so no slot leaked
   * - ``page_commands_with_misses``
     - R17: misses finish within 4,000 cycles under a stream of page
       commands
   * - ``quarantine_never_replaced``
     - R18: six fills into the set leave the quarantined way
   * - ``four_quarantined_ways``
     - R18: a set of four quarantined ways answers from the walk and caches
       nothing

2.8 blocking (ECO database)
---------------------------

This run covers requester blocking as the specification gives it in
section 13 and the interface document in section 8.7. Every response is
judged by the blocking rules of section 2.9. Where a case knows the order of
its poisoned responses, it also places the entries in the reference model's
copy of the table and compares BLOCK_STATUS, BLOCK_WAITING and the
BLOCK_ENTRY registers with that copy. The cases are listed in the following
table. Figures in brackets are those of seed 6 (``make eco-bench``).

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Checks
   * - ``empty_after_reset``
     - BLOCK_STATUS, BLOCK_WAITING and every BLOCK_ENTRY read zero after
       reset, BLOCK_CLEAR reads zero, and writes to them and to 0x30C, 0x33C,
       0x380 and 0x3FC change nothing, those addresses reading zero
   * - ``clear_response_held``
     - R21: a BLOCK_CLEAR write is answered 8 core cycles later than a write
       to CMD_IOVA_LO, three times (20 and 12 cycles from the write's start)
   * - ``fault_enters_nothing``
     - a not-present leaf answered FAULT enters no ID
   * - ``entry_timing_r_plus_2``
     - one port sends hits of an ID in every cycle while a walk of the ID
       returns poisoned on another port in cycle r. The hit accepted in cycle
       r + 2 and every later one are POISONED, and at least one accepted
       before is OK (last OK hit accepted in cycle r + 1)
   * - ``portP_bankB_CAUSE``
     - eight cases, each port with each bank and each with its own cause:
       leaf and level-3 poison, residue, uncorrectable IOTLB data,
       uncorrectable IOTLB tag, hit on a quarantined entry, and uncorrectable
       level-1 and level-2 walk-cache words. The ID takes the lowest free
       entry and the error log holds the cause (a quarantined hit logs
       nothing). Hits and unwalked pages of the ID from every port to both
       banks are then POISONED within 8 cycles, with HIT_COUNT, MISS_COUNT,
       WALK_COUNT, CE_COUNT, ERR_STATUS and the fabric unchanged, and hits of
       an unblocked ID take 7 cycles
   * - ``sixteen_entries``
     - R19: 16 IDs hold entries 0 to 15 and only they are blocked
   * - ``seventeenth_waits``
     - R19, R20 and R22: a 17th ID becomes the waiting ID and sets OVERFLOW.
       Requests of every ID, held, waiting, never seen and unblocked, are
       then POISONED at intake in TRANSLATE and in BYPASS, count nothing and
       enter nothing
   * - ``overflow_clear_while_waiting``
     - a clear of OVERFLOW alone has no effect while an ID waits
   * - ``waiting_takes_freed_entry``
     - clearing entry 5 puts the waiting ID there, OVERFLOW stays set, and
       every request stays POISONED
   * - ``walk_after_overflow_waits``
     - a walk of another new ID, dispatched before the overflow and held at
       its leaf, ends POISONED with the table full, so its ID waits. One
       write then frees entry 6 for it and clears OVERFLOW
   * - ``overflow_strobes``
     - with an ID waiting, entry 7 and OVERFLOW written without strobe 2
       free the entry for it and leave OVERFLOW set, which strobe 2 then
       clears
   * - ``overflow_cleared_table_full``
     - the 16 held IDs stay blocked, and the IDs cleared from entries 5 and 6
       and unblocked IDs translate, hits in 7 cycles
   * - ``unblocked_full_rate``
     - with 16 IDs held, ports 0 and 1 hit on an unblocked ID at full rate on
       banks 0 and 1 while ports 2 and 3 send the blocked IDs at full rate.
       At least 2000 hits in 1,000 cycles at a largest latency of 7 (2000
       hits, 2000 blocked answers, latency 7)
   * - ``blocked_and_translated_on_one_port``
     - every port sends hits to both banks and requests of blocked IDs at
       full rate for 600 cycles, so bank responses and intake answers meet
       in each port's queue, and each is answered once as section 2.9 says
   * - ``clear_strobes``
     - BLOCK_CLEAR bits 15:8 act only with strobe 1 and bits 7:0 only with
       strobe 0, a clear of an entry that is not valid does nothing, cleared
       IDs translate and the others stay blocked, and two new IDs take
       entries 0 and 15
   * - ``entries_and_overflow_in_one_write``
     - a new ID waits, and one write clears entries 4 to 7 and OVERFLOW. The
       waiting ID takes entry 4 and OVERFLOW clears
   * - ``both_banks_*``
     - two IDs with quarantined pages in both banks are sent on two ports in
       one cycle and answered POISONED in one cycle. Bank 0's ID takes the
       lower entry from ports 0 and 1 and from ports 3 and 2, and one ID
       poisoned by both banks takes one entry. With one entry free, bank 0's
       ID takes it and bank 1's waits, and one write then frees entry 0 for
       it and clears OVERFLOW
   * - ``lost_id``
     - R20: a walk dispatched before a new ID starts to wait ends POISONED,
       so its ID is lost and LOST is set. Freeing an entry and clearing
       OVERFLOW in one write places the waiting ID but leaves OVERFLOW set,
       and every request stays POISONED
   * - ``core_reset_clears_table``
     - a core reset in traffic with the table full and OVERFLOW and LOST set:
       every register and the table read their reset values, and the IDs
       blocked before the reset translate after it
   * - ``held_id_poisoned_again_N``
     - rule 2 at every entry and both banks: 16 new IDs fill the table in
       turn, and two walks of each, dispatched before it entered and held at
       their leaves, then return poisoned from bank 0 and bank 1 and enter
       nothing. Round 1 takes the complement of each ID of round 0
   * - ``block_with_hits_and_misses_in_flight``
     - ports 1 to 3 send hits and misses of an ID at full rate while two of
       its walks return poisoned on port 0 from both banks. Requests
       dispatched before the entry are translated, every one accepted from
       r + 2 on is POISONED, the second poisoned walk enters nothing, and
       HIT_COUNT + MISS_COUNT rises by the requests that were not blocked
       (28 misses in flight answered OK, 239 blocked)
   * - ``clear_with_requests_in_flight``
     - the entry is cleared in traffic of the ID in which port 0 still hits
       a quarantined page now and then. Some requests accepted after the
       write began are translated, and a quarantined hit enters the ID again
   * - ``invalidate_then_clear``
     - once the quarantined pages are invalidated and CMD_BUSY has fallen, a
       clear keeps the ID out under the same traffic
   * - ``clear_meets_entry_N``
     - R21, N from 4 to 29: a walk dispatched before its ID entered returns
       POISONED at N - 3 cycles from the start of a clear of that entry. A
       walk answered after the clear's write response must leave the ID
       held, one answered before the clear began must not, and the outcome
       changes once over N, from out to held (held from the walk answered 8
       cycles after the clear began, the clear answered after 20)
   * - ``blocked_in_bypass``
     - in BYPASS a blocked ID is POISONED within 8 cycles, another ID gets
       the bypass answer, and nothing enters
   * - ``mode_off_keeps_table``
     - MODE 0 accepts nothing and keeps the table
   * - ``mode_switches_with_blocked_traffic``
     - MODE is switched between BYPASS and TRANSLATE 8 times under traffic
       of a blocked and an unblocked ID, and every request of the blocked ID
       is POISONED in either mode
   * - ``axi_reset_keeps_blocking``
     - an AXI reset alone in traffic: blocking goes on, and a new ID
       poisoned during the reset enters and is logged
   * - ``clear_caught_by_axi_reset_N``
     - N from 0 to 5: an AXI reset starts N axi_clk cycles after a
       BLOCK_CLEAR of one entry is queued. The write is never answered
       SLVERR, the entry is cleared wholly or not at all (always when OKAY),
       nothing else changes, and the ID then answers as the table says
   * - ``command_under_blocked_stream``
     - port 0 offers a request of a blocked ID in every cycle, each answered
       POISONED at intake, while invalidate all runs and port 1 sends 7 hits
       of an unblocked ID into its stall. CMD_BUSY falls within 100 cycles,
       and the hits are answered within 500

No case holds a poisoned response behind eight others in its port's queue,
the case that R21 was found with. ``clear_meets_entry_N`` meets the clear
with unqueued responses, and the queue waits of the random runs are judged by
the rules of section 2.9.

2.9 Blocking rules and the frozen runs on the ECO database
----------------------------------------------------------

The ECO database blocks the requesters that the frozen runs poison, so
``eco/tb.patch`` judges every response of every run by the rules of the
specification, sections 13.2 and 13.4, and changes the frozen runs as listed
further below.

A bank's POISONED response in cycle r enters its ID, or makes it the waiting
ID with the table full, or sets LOST with an ID waiting. Requests of the ID
accepted from r + 2 on must be POISONED, and those accepted from
r - ``RSP_DEPTH`` on may be. The specification bounds the second window on
one side only, and the bench takes ``RSP_DEPTH`` cycles because a response
waits at most 8 cycles in its port's queue. A waiting ID is taken as held,
since it takes the next freed entry before OVERFLOW can clear. A
BLOCK_CLEAR write offered in cycle s and answered in cycle w leaves requests
accepted from s to w undecided, and those accepted after w must see the
clear. A clear of OVERFLOW counts only when no ID waits after the write's
entries and LOST is clear. An entry whose response is given in cycle w or
earlier stays undecided, since its order against the clear is free, and so
does a new ID's entry within ``RSP_DEPTH`` cycles of another that took the
last free entry.

Each response is judged ``RSP_DEPTH`` + 1 cycles after its acceptance, once
every entry that its acceptance could meet is known. A request that must be
blocked must be POISONED. An undecided one may be POISONED, and otherwise it
is judged as before. An undecided request settles its ID for later
requests: an answer other than POISONED shows that it was not blocked, and
a POISONED answer that no translation allows shows that it was.

The changes to the frozen runs are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason
   * - the table is cleared after a poisoned answer
     - Once a wait for a request or for quiet ports has seen a bank's
       POISONED response, the bench writes BLOCK_CLEAR with every entry and
       OVERFLOW, as software does after handling it. The directed cases
       then see the containment outcomes that they were written for.
   * - ``mixed``, case ``traffic``
     - The table is cleared at random, every 100 to 400 cycles, wholly or a
       random part of it after reading the entries, so that the poisoned
       requesters keep being translated.
   * - ``mixed``, case ``counters``
     - HIT_COUNT + MISS_COUNT lies between the requests known to be
       translated and that count plus the undecided requests answered
       POISONED, because a blocked request counts nothing.
   * - ``registers``, case ``reserved``
     - 0x300, 0x304 and 0x308 are registers now, so the case uses 0x30C,
       0x380, 0x3A8 and 0x3FC.
   * - ``resets``, case ``axi_reset_mid_traffic``
     - The poisoned page belongs to a second requester (0x0E21), so the
       traffic requester is not blocked before the residue error that the
       case takes during the AXI reset.
   * - AXI4-Lite master
     - Callers wait for their transfer on one event for all, instead of a
       condition of their own, which the simulator evaluated at every step.
       In ``make eco-bench`` the eleven runs took 7.8 s together with this
       change and 48.8 s without it.
   * - run summary
     - The last lines count the requests of blocked requesters answered at
       intake.

2.10 blocking_traffic (ECO database)
------------------------------------

This run sends random traffic on the four ports over 32 requesters with six
pages each, judged by the rules of section 2.9. The first page of each
requester has a poisoned leaf, and of the others 8% have a poisoned leaf, 4%
a poisoned level-3 entry and 6% a not-present leaf. Its cases are listed in
the following table.

=========================== ===================================================
Case                        Checks
=========================== ===================================================
traffic_within_sixteen      12 requesters, 600 requests a port, the table
                            cleared at random every 80 to 300 cycles.
                            OVERFLOW is never set, and the table read at the
                            end holds every ID that must be held and none
                            that must not
traffic_beyond_sixteen      32 requesters, the table cleared every 300 to
                            1,000 cycles, so that OVERFLOW is set in
                            traffic, and the same check of the table
counters                    HIT_COUNT + MISS_COUNT as in ``mixed``, WALK_COUNT
                            equal to MISS_COUNT, some requests blocked, and
                            only fabric poison logged
=========================== ===================================================

3. Cases from the model counterexamples
=======================================

Each counterexample of the oeiras_iommu model checking report (section 9)
names a bench case. The following table gives the bench case that comes
nearest to each one.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Counterexample case
     - Bench case
   * - ``inval_page_fill_waiting_b0``
     - ``r1_fill_against_page_command``, which sweeps 16 offsets of the
       CMD write around the leaf response
   * - ``inval_fill_dropped_answered_once``
     - ``fill_dropped_by_flush`` and ``ten_outstanding_after_flushes``
   * - ``inval_fill_probed_before_stall``
     - not in the bench as a timed case
   * - ``inval_page_command_stream``
     - ``page_commands_with_misses``, which bounds the miss latency but
       does not count walks per request
   * - ``inval_context_fill_held_by_stall``
     - not in the bench
   * - ``inval_context_read_across_clear``
     - not in the bench
   * - ``inval_walk_start_during_stall``
     - not in the bench
   * - ``reset_response_after_core_reset``
     - ``r6_fab_drain``
   * - ``bank_poisoned_then_clean_walk_back_to_back``
     - ``r8_poisoned_and_clean_walk_N``
   * - ``bank_clean_walks_back_to_back_full_set``
     - partly ``two_clean_walks_one_entry``, without the full set and the
       replacement change between the probes
   * - ``bank_quarantined_way_not_replaced``
     - ``quarantine_never_replaced``
   * - ``bank_quarantine_write_after_refill``
     - not in the bench, and INJECT cannot time the upset
   * - ``bank_fill_meets_uncorrectable_data``
     - not in the bench
   * - ``bank_clean_fill_over_quarantine``
     - ``r8_poisoned_and_clean_walk_N``
   * - ``walk_cache_fills_one_set_after_invalidate``
     - ``r3_level2_fills_one_set_N``
   * - ``walk_cache_uncorrectable_other_way``
     - not in the bench, ``CACHE_cache_2_bits`` has no fill of the other
       way
   * - ``walk_cache_context_filled_twice``
     - not in the bench
   * - ``walk_cache_fill_over_uncorrectable_way``
     - not in the bench

The run ends with four cases that hold the design to rules of the
interface document at the ports, listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Checks
   * - ``command_under_bypass_stream``
     - In BYPASS, port 0 offers a request in every cycle, so a bypass answer
       leaves in every cycle, while invalidate all is written twice. Each CMD
       write is answered OKAY, CMD_BUSY falls within 100 cycles of its write
       response, and every answer is the bypass answer (sections 8.2 and 8.3)
   * - ``inject_meets_take_ARM``
     - For each of the eight arm bits, INJECT is written again with the value
       that armed it while the walk of a new requester takes the bit. The
       request moves by one cycle over nine leads against a write issued at
       a fixed axi_clk edge, so that the write lands before the take at the
       first leads and at or after it at the last. After that walk the bit
       must read zero, or the next walk must take it (POISONED for the
       residue arm) and it must then read zero. Both outcomes must occur,
       and the case prints the leads of each (section 8.4)
   * - ``fill_read_not_counted_CACHE``
     - For the context, level-1 and level-2 caches, a one-bit injection
       leaves a corrected word in one way, and a walk of another key of that
       set looks the set up and fills it. CE_COUNT rises by 1, since the
       fill's own read of the set is not a lookup (sections 8.6 and 9)
   * - ``three_responses_rounds``
     - Three pages in each bank are filled first. Invalidate by requester
       then holds both banks while every port queues three hits for each
       bank, MODE is written to BYPASS, and every port offers a bypass
       request in every cycle. When the command ends, each port takes a hit
       from each bank and a bypass answer in one cycle, once with its
       response queue empty and twice with answers waiting in it. The round
       is repeated 16 times, with the stream running 0 to 7 cycles past the
       hits, so that the queue writes two and three answers in one cycle at
       each of its positions. Every request must be answered exactly once,
       the hits as the model translates them and the others with the bypass
       answer (sections 4 and 8.2)

4. Other cases not in the bench
===============================

The cases in the following table follow from the interface document or the
design review and are not yet written in the bench.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Check
   * - CTX_BASE changed with walks in flight
     - after invalidate all completes, every walk uses the new base
   * - ERR_CLEAR meeting a new error
     - the new error is the first of the new log
   * - errors of several sources in one cycle
     - the lowest SOURCE is logged, the others counted
   * - ERR_COUNT and CE_COUNT saturation
     - both hold at 0xFFFF

5. Other runs
=============

The checks in the following table run outside the bench.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Run
     - Checks
   * - ``make model``
     - Murphi models of the invalidation protocol (R1, R2, R6, R16, R17),
       the IOTLB bank pipeline (R8, R15, R18) and the walk-cache fill path
       (R3, R15), with results in the model checking report
   * - four-state reset simulation (Icarus, ``make check-reset-x``)
     - no control output is unknown after reset (R10)
   * - scan shift simulation (``make check-scan``)
     - every chain shifts a pattern from its input to its output

6. Known weaknesses
===================

The following weaknesses were found by probes and are not yet answered by a
test or a change.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Weakness
     - Detail
   * - registered-select assertions before reset
     - With Verilator's random initial state (``+verilator+rand+reset+1``),
       the bank's registered-select assertions fire in the first cycle,
       before the reset synchronizer output has fallen. Sign-off's bench
       runs do not use that option, so no run fails on it.
