.. ============================================================================
.. model_checking.rst : Murphi models of the flush protocol and bank
.. ============================================================================

==================================
oeiras_iommu model checking
==================================

1. Models
=========

The invalidation protocol, the IOTLB bank pipeline and the walk-cache fill
path are checked with three Murphi models, compiled by Rumur. Each model
holds the rules that the specification adopts. Constants at the top of each
file select, in place of a rule, the plan as it stood before that rule, or a
design review fault put back, so that every rule can be seen to matter. The
models are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 18 27 14 41

   * - Model
     - File
     - Level
     - Size
   * - invalidation
     - ``model/murphi/invalidation.m``
     - messages
     - 2 requests of one requester for one page, 2 walk slots, 3 commands,
       1 core reset, one table entry changed by software
   * - bank pipeline
     - ``model/murphi/bank_pipeline.m``
     - cycles
     - one set of 4 ways, 2 walk slots, walks of pages X and Y, lookups of
       X, other pages in the start contents, 1 upset, 1 invalidate all
   * - walk-cache fill path
     - ``model/murphi/walk_cache_fill.m``
     - cycles
     - one set of 2 ways, keys A and B, 2 walk slots, lookups of A and B,
       1 upset, 1 invalidate all

Two requests and two walk slots are the smallest size at which two walks of
one page meet in a bank and a command meets a walk. Two commands already
restart one walk twice under the plan, and three are checked. The bank and
walk-cache models
share no state, so they are checked as two state spaces.

2. Running
==========

``make model`` installs the Debian package rumur when it is missing,
translates each model with ``rumur --threads 4``, compiles the C with
``-O2 -mcx16`` and runs the checker under a 300 s time-out. A model passes
when its checker exits 0 and prints ``No error found``. A time-out, a crash
or a missing count of states is a failure. ``make model-counterexamples``
builds each variant of section 7 from a copy of its model with the constants
replaced, runs its checker on one thread, and passes only when that checker
fails with the expected message. Neither target runs in CI. Logs and traces
are written to ``build/model/``.

The invalidation model reports a state with no successor as a deadlock
(``--deadlock-detection stuck``), and its only allowed end state is the one
in which every request is answered and every command is complete. The two
cycle models always have a next clock, so they state their progress as a
Rumur liveness property instead: from every reachable state, a state in
which the bank has drained and every walk slot is free must be reachable.

The constants that select a variant are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Model
     - Constant
     - Plan or fault
     - Adopted
   * - invalidation
     - ``FILL_RULE``
     - ``FILL_PLAN_WRITE_ONLY``, ``FILL_DROP_FREES``, ``FILL_DROP_RESTARTS``
     - ``FILL_ANSWERED_BIT``
   * - invalidation
     - ``CMD_PACING``
     - ``PACING_PLAN``
     - ``PACING_WAIT_RESTARTS``
   * - invalidation
     - ``FAULT``
     - ``FAULT_NO_STALE_WRITE``, ``FAULT_MARK_AFTER_CLEAR``,
       ``FAULT_WALKER_NOT_HELD``, ``FAULT_NO_FAB_DRAIN``
     - ``FAULT_NONE``
   * - bank pipeline
     - ``FILL_PROBES``
     - ``PROBE_BACK_TO_BACK``
     - ``PROBE_AFTER_WRITE``
   * - bank pipeline
     - ``REPLACEMENT``
     - ``REPLACE_ANY``
     - ``REPLACE_SKIP_QUARANTINE``
   * - bank pipeline
     - ``WRITEBACK``
     - ``WRITEBACK_ALWAYS``
     - ``WRITEBACK_UNLESS_WRITTEN``
   * - bank pipeline
     - ``BAD_DATA``
     - ``BAD_DATA_IGNORED``
     - ``BAD_DATA_AS_QUARANTINE``
   * - bank pipeline
     - ``FAULT``
     - ``FAULT_FILL_OVER_QUARANTINE``
     - ``FAULT_NONE``
   * - walk-cache fill path
     - ``WAY_CHOICE``
     - ``WAY_INVALID_FIRST``
     - ``WAY_MATCH_FIRST``
   * - walk-cache fill path
     - ``BAD_WORD``
     - ``BAD_WORD_SKIPPED``
     - ``BAD_WORD_TAKEN``
   * - walk-cache fill path
     - ``FAULT``
     - ``FAULT_SPLIT_READ_WRITE``, ``FAULT_REENCODE_OTHER``
     - ``FAULT_NONE``

``make model`` runs the adopted value of every constant. The committed files
hold those values.

3. Invalidation protocol model
==============================

3.1 Agents and steps
--------------------

Each rule of the model is one message or one step of an agent, and any
interleaving is allowed. The agents and their steps are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Agent
     - Steps
   * - software
     - changes the chosen table entry once; writes a command (invalidate
       all, by requester, or one page) when the controller is idle
   * - flush controller
     - issues the stall and sets the stale bit of every busy walk slot;
       waits for the drain; clears the IOTLB entry and the walk caches in
       the command's scope; completes
   * - port and bank
     - accepts a request; B0 grants a lookup when not stalled; B3 answers
       a hit or hands the miss to the walker; the port delivers the response
   * - walker
     - takes a miss into a free slot; looks up the context cache, the
       level-1 and the level-2 walk cache in turn; issues one fabric read;
       writes the walk cache; stops a stale walk and restarts it after the
       clear
   * - fill path
     - a fill waits at B0; a stale fill is dropped there; B0 grants its
       probe; B3 answers from the walk result; the fill writes or is
       dropped in its write cycle
   * - fabric
     - returns each slot's one read in any order; keeps reads across a core
       reset
   * - core reset
     - empties requests, walks, caches and controller, and starts the
       fabric drain; the drain ends only after every read from before the
       reset has returned, which ``FAB_DRAIN`` guarantees

The data check follows one table entry, chosen by the start state: the
context entry, the level-1 entry, the level-2 entry or the leaf. A read
issued before software changes it returns the old value, and every value
derived from an old one (a walk-cache entry, the walk result, the IOTLB
entry, a response) is old too. A walk-cache hit stands for every level above
it. Once a command issued after the change completes, and its scope holds the
changed entry, no old value may remain. Invalidate one page keeps the context
entry, so a changed context entry is covered only by invalidate all or by
requester.

3.2 Checks
----------

The checks are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Check
     - Kind
   * - no old value in the IOTLB, context cache or walk caches after a
       covering command completes
     - invariant
   * - no response delivered after that completion carries an old value
     - assertion at delivery
   * - a request is answered at most once, and only by the slot that
       serves it
     - assertion at each answer
   * - a waiting request owns exactly one busy slot, and a busy slot serves
       its own request until it answers
     - invariants
   * - a slot is never freed twice, and holds at most one fabric read
     - assertions
   * - a fabric response reaches only a slot that waits for it
     - assertion (the unexpected-message check)
   * - no walk is restarted twice for one request
     - assertion, the bound on progress
   * - every request is answered and every command completes
     - deadlock detection

3.3 Left out
------------

The model has one bank, the one that holds the page, because the other bank
holds no entry of it and its stall and drain only delay. Commands for other
requesters or pages are covered by the stale marks, which every command sets
on every busy slot. The walker may take any queued miss, which covers the
oldest-first order. The clear of the selective commands is one step. A sweep
over several cycles is equivalent, because the stall and the walker hold
cover it. Poisoned data, quarantine and error logging are left to the bank model.
The port response queue, the register interface and the AXI clock are not
modelled.

4. Bank pipeline model
======================

4.1 Cycle
---------

The clock rule takes the inputs of one cycle (a lookup of X or none, a walk
result for X, poisoned X or Y, and the choice of the waiting fill) and steps
B0 to B3 once. Every read in a cycle sees the state at its start, and every
update lands at its end. B0 serves, in this order, the write decided at B3 in
the previous cycle, a fill probe and a lookup. A read at B0 of the valid
flops and the eight macros takes the decision that B3 carries out: the hit
way, a quarantine write or a valid clear for a lookup, and the chosen way for
a fill. A fill's write takes the B0 slot in the cycle after its B3. The model
holds the valid flops, tag, quarantine bit and check-bit state of each way,
and the 3-bit tree pseudo-LRU. No stall or bypass other than the plan's is
modelled.

Upsets and the start of invalidate all happen between clock edges. The start
contents hold empty low ways and other pages, each of them quarantined or
not, with the pseudo-LRU at zero.

4.2 Checks
----------

The checks are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Check
     - Kind
   * - no two valid ways hold one page
     - invariant
   * - a page that was quarantined keeps a quarantined valid entry until
       it is invalidated
     - invariant
   * - a fill never overwrites a valid quarantined entry
     - assertion at the write
   * - a quarantine write lands only on the entry whose data was found
       uncorrectable
     - assertion at the write
   * - a lookup or a fill is answered clean only for a page that is not
       quarantined
     - assertion at B0
   * - the bank can drain and free every walk slot
     - liveness

4.3 Left out
------------

The model holds one set. Other pages stand for any number of distinct pages
that no walk fills and no lookup asks for. Lookups of Y and of other pages
are not modelled, so the pseudo-LRU changes only through lookups of X and
through fills. PPN values are not modelled, so
a wrong translation shows only as a wrong owner of a way or a lost
quarantine. The arrival queues, the miss hand-off and the ports are not
modelled. Only invalidate all is modelled, and stale fills leave the bank as
the invalidation model states.

5. Walk-cache fill path model
=============================

5.1 Cycle
---------

The macro has one port. In each cycle it serves the write half of a fill,
then the read half of the next fill, then a lookup. A fill reads both ways,
chooses its way from the valid flops and the word as read, and writes both
ways in the next cycle, its own way with the new word and the other way as
read. A lookup that meets an uncorrectable word clears that way's valid flop
one cycle later. Each word carries ghost fields for the checks: a serial
number of the way's writes and invalidations, an invalidated mark and a
corruption mark. The logic sees only the verdict of the check bits.

5.2 Checks
----------

The checks are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Check
     - Kind
   * - no invalidated word is valid again
     - invariant
   * - a fill never writes an older word over a valid way
     - assertion at the write
   * - no two valid ways hold one key
     - invariant
   * - a lookup hit never returns a wrong word with clean check bits
     - assertion at the lookup
   * - every fill writes or is dropped
     - liveness

5.3 Left out
------------

One set of one macro is modelled, and the three macros differ only in their
keys. The victim among two valid ways is a free choice, which covers any
replacement order. Only invalidate all is modelled.

6. Results
==========

The following table gives the result of ``make model`` on the 15-core
development machine, with the checker pinned to 4 threads.

================ ========= ============ ======== ===========================
Model            States    Rules fired  Time     Result
================ ========= ============ ======== ===========================
invalidation     1,802,184 5,982,034    7 s      no error, no deadlock
bank pipeline    2,513,584 23,640,422   140 s    no error, liveness proved
walk-cache fill  17,562    1,949,433    7 s      no error, liveness proved
================ ========= ============ ======== ===========================

The bank model's time is about one third exploration and two thirds the
liveness proof. A copy that starts from every content of the set (each way
empty, another page or a quarantined other page) reached 5,079,776 states in
265 s, too
close to the 300 s limit, so ``make model`` starts with the empty ways at the
low end. Both runs passed.

The invalidation model was also run once outside ``make model`` with 3
requests, 3 walk slots and 3 commands, by replacing ``REQUESTS``, ``WALKERS``
and ``COMMANDS`` in a copy and building it as ``make model`` does. It passed
with 70,296,830 states in 472 s and is not part of the target, because it
exceeds the time limit.

``make model-counterexamples`` gives the 18 failures of section 7, each with
its expected message, in 249 s.

7. Counterexamples
==================

Each variant in the following table is a ``make model-counterexamples``
target that must fail with its message. These checkers run on one thread, so
each trace below is the shortest and the same on every run. The traces are
cut to the steps that matter, and slot and request numbers are Rumur's names
after symmetry reduction.

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - Variant
     - Rule replaced
     - Message
   * - ``inval_fill_write_only``
     - stale fill dropped at B0
     - a translation read before the command was returned after it completed
   * - ``inval_fill_drop_frees``
     - answered bit
     - invariant: a waiting request owns exactly one busy slot
   * - ``inval_fill_drop_restarts``
     - answered bit (one command)
     - request answered twice
   * - ``inval_pacing_plan``
     - wait for restarted walks
     - a walk restarted twice
   * - ``inval_no_stale_write``
     - stale check at every write (R1)
     - invariant: no old translation is held after the command completes
   * - ``inval_mark_after_clear``
     - stale marks at the stall (R2)
     - as above
   * - ``inval_walker_not_held``
     - walker held to the end of the clear (R2)
     - as above
   * - ``inval_no_fab_drain``
     - ``FAB_DRAIN`` (R6)
     - fabric response for a slot with no read outstanding
   * - ``bank_probe_back_to_back``
     - probe after the previous fill's write (R15)
     - a fill overwrote a quarantined entry
   * - ``bank_probe_back_to_back_clean``
     - the same, walks never poisoned
     - invariant: no two valid ways hold one page
   * - ``bank_replace_any``
     - quarantined ways not replaced (R18)
     - a fill overwrote a quarantined entry
   * - ``bank_writeback_always``
     - lookup write-back dropped after a write
     - a quarantine write landed on an entry without an error
   * - ``bank_bad_data_ignored``
     - uncorrectable data treated as quarantined
     - a fill overwrote a quarantined entry
   * - ``bank_fill_over_quarantine``
     - no write over a quarantined entry (R8)
     - a fill answered a quarantined page clean
   * - ``walk_cache_split``
     - read and write back to back (R3)
     - a fill wrote an older word over a valid way
   * - ``walk_cache_reencode``
     - other way written as read (R3)
     - a walk-cache hit returned a wrong word with clean check bits
   * - ``walk_cache_invalid_first``
     - matching way reused (R15)
     - invariant: no two valid ways hold one tag
   * - ``walk_cache_bad_word_skipped``
     - uncorrectable way taken first
     - invariant: no two valid ways hold one tag

7.1 Stale fill probes after the clear
-------------------------------------

The plan checks the stale bit only in the write cycle. The fill that waited
at B0 through the command still probes and answers from its old walk result
once the stall is released. Changed entry: context, so every later level of
the walk derives from the old value.

::

  1  request 1 misses, slot 0 issues its context read (old value)
  2  software changes the context entry, then writes invalidate all
  3  slot 0 fills the context cache, reads and fills level 1 and level 2,
     reads the leaf; the fill waits at B0
  4  stall, slot 0 marked stale, drain, clear, command completes
  5  B0 grants the fill's probe, B3 answers from the walk result
  6  the port delivers the old translation after completion  <- assertion

7.2 Dropped fill frees its slot
-------------------------------

The stale fill is dropped at B0 and the slot is freed, as "a slot stays
allocated until its fill has written or been dropped" reads.

::

  1  invalidate all written; request 0 misses, slot 1 walks to its leaf
  2  the leaf response returns, the fill waits at B0
  3  stall, slot 1 marked stale
  4  the fill is dropped at B0 and slot 1 is freed   <- request 0 has no slot

7.3 Dropped fill restarts after its answer
------------------------------------------

Every stale walk restarts, as "a stale walk restarts from the context lookup"
reads, including one whose request was answered. The variant runs with one
command.

::

  1  invalidate page written; request 0 misses, slot 1 walks to its leaf
  2  B0 grants the fill's probe, then the stall marks slot 1 stale
  3  B3 answers request 0 during the drain, and the port delivers it
  4  clear and completion; the fill's write is dropped
  5  slot 1 restarts, hits the context cache, walks again
  6  B3 answers request 0 a second time                     <- assertion

7.4 Stream of commands
----------------------

The plan issues each command's stall as soon as the previous command
completes, so one walk is stopped by every command.

::

  1  invalidate all written; request 0 misses, slot 1 takes it
  2  stall, clear, completion; software writes the next invalidate all
  3  slot 1 stops and restarts after the clear
  4  stall at once, clear, completion
  5  slot 1 stops and restarts a second time                <- assertion

The states after steps 3 and 5 differ only in the restart count, so the loop
repeats for as long as software writes commands.

7.5 Walk-cache write without the stale check (R1)
-------------------------------------------------

Changed entry: context.

::

  1  request 1 misses, slot 0 issues its context read (old value)
  2  software changes the context entry, writes invalidate all
  3  the context response returns; the walk-cache write is still to come
  4  stall, drain, clear, completion
  5  the write lands with the old context                   <- invariant

7.6 Stale marks after the clear (R2)
------------------------------------

Changed entry: context.

::

  1  request 1 misses, slot 0 issues its context read (old value)
  2  software changes the context entry, writes invalidate all
  3  stall, drain, clear
  4  the context response returns and fills the context cache
  5  the walks are marked stale, the command completes      <- invariant

7.7 Walker not held during the stall (R2)
-----------------------------------------

The stale marks are set at the stall, but the walker still starts walks.
Changed entry: context.

::

  1  request 0 misses, slot 1 issues its context read (old value)
  2  software changes the context entry, writes invalidate all
  3  the response returns, slot 1 fills the context cache; stall
  4  request 1's miss starts slot 0, which is not stale, and hits the old
     context in the cache
  5  clear, completion
  6  slot 0 reads level 1 under the old root and fills it   <- invariant

7.8 No fabric drain after a core reset (R6)
-------------------------------------------

::

  1  request 1 misses, slot 0 issues its context read
  2  core reset, the read stays in the fabric
  3  the response returns for slot 0, which waits for nothing  <- error

The checker stops at the first error, so the longer path of the review, in
which slot 0 has issued a new read with the same id and takes the old data,
is not printed. The drain covers both.

7.9 Back-to-back probes of one page (R15)
-----------------------------------------

In this and the following bank traces, the set starts with four other pages
and the pseudo-LRU naming way 0. A walk result arriving in cycle N probes in
cycle N+1, reaches B3 in cycle N+4 and writes in cycle N+5.

::

  cycle 1  walk result X, poisoned
  cycle 2  its probe takes way 0; a clean walk result X arrives
  cycle 3  the second probe also takes way 0
  cycle 6  the first fill writes way 0, quarantined
  cycle 7  the second fill writes way 0 clean               <- assertion

7.10 Back-to-back probes of one page, clean walks (R15)
-------------------------------------------------------

::

  cycle 1  walk result X
  cycle 2  its probe takes way 0; a second walk result X arrives; then
           way 0's data becomes uncorrectable
  cycle 3  the second probe excludes way 0 and takes way 1
  cycle 6  the first fill writes X into way 0
  cycle 7  the second fill writes X into way 1              <- invariant

7.11 Replacement of a quarantined way (R18)
-------------------------------------------

::

  start    way 0 holds a quarantined other page
  cycle 1  walk result X
  cycle 2  its probe finds no free way, the pseudo-LRU names way 0
  cycle 6  the fill writes way 0                            <- assertion

7.12 Quarantine write after a refill
------------------------------------

The quarantine write from a lookup lands one cycle after a fill has
rewritten the same way with a clean entry.

::

  cycle 6   a first walk of X writes way 0; a second walk result X arrives
  cycle 7   its probe finds X clean in way 0; then way 0's data becomes
            uncorrectable
  cycle 8   a lookup of X reads the uncorrectable data
  cycle 11  the second fill rewrites way 0 clean; the lookup's B3 asks for
            a quarantine write
  cycle 12  the quarantine write lands on the clean entry   <- assertion

7.13 Probe that ignores uncorrectable data
------------------------------------------

::

  cycle 6   a first walk of X writes way 0; then way 0's data becomes
            uncorrectable
  cycle 7   a lookup of X reads the uncorrectable data; a second walk
            result X arrives
  cycle 8   its probe finds X, not yet quarantined, and keeps way 0
  cycle 11  the lookup's quarantine write lands
  cycle 12  the fill overwrites the quarantined entry       <- assertion

7.14 Clean fill over a quarantined entry (R8)
---------------------------------------------

::

  cycle 1  walk result X, poisoned
  cycle 6  it writes X into way 0, quarantined; a clean walk result X arrives
  cycle 7  its probe finds X quarantined and would answer clean  <- assertion

7.15 Split read and write of the walk-cache macro (R3)
------------------------------------------------------

::

  cycle 2  fill A reads the set, both ways invalid
  cycle 3  fill B reads the set
  cycle 4  fill A writes way 0 and sets its valid flop
  cycle 5  fill B takes way 1 from the valid flops and writes back the word
           it read for way 0, older than A's                <- assertion

7.16 Re-encoded other way (R3)
------------------------------

::

  cycle 3  A is written into way 0
  cycle 5  B is written into way 1; then way 1's word becomes uncorrectable
  cycle 6  a second fill of A reads the set and reuses way 0
  cycle 7  it writes way 1 back re-encoded, with clean check bits
  cycle 8  a lookup of B hits way 1                         <- assertion

7.17 Context of one requester in both ways (R15)
------------------------------------------------

::

  cycle 2  fill A reads the set and takes invalid way 0
  cycle 3  fill A writes way 0
  cycle 4  a second fill A reads the set and takes invalid way 1
  cycle 5  it writes way 1                                   <- invariant

7.18 Fill that skips an uncorrectable way
-----------------------------------------

::

  cycle 3  fill A writes way 0; then way 0's word becomes uncorrectable
  cycle 4  a second fill A cannot read way 0's tag and takes invalid way 1
  cycle 5  it writes way 1, and A is valid in both ways      <- invariant

8. Rules for the specification
==============================

The models pass with the rules below, and each rule marked with a variant
fails without it.

1. Every command sets the stale bit of every busy walk slot in the cycle in
   which it issues its stall (``inval_mark_after_clear``).
2. From the stall until the clear has ended, the walker starts no walk and
   makes no walk-cache lookup or write (``inval_walker_not_held``).
3. Every IOTLB and walk-cache write checks its slot's stale bit in its own
   write cycle, and is dropped if the bit is set (``inval_no_stale_write``).
4. A fill whose slot is stale never starts its probe. It leaves the B0 queue,
   and its walk restarts from the context lookup after the clear
   (``inval_fill_write_only``). The write-cycle check of rule 3 alone lets
   such a fill answer from its old walk result after the command completes.
5. Each walk slot has an answered bit, set when B3 answers its request. A
   dropped fill frees its slot when the bit is set, and restarts the walk
   when it is clear (``inval_fill_drop_frees``, ``inval_fill_drop_restarts``).
6. A fill that has passed B0 when the stall is issued is answered through B3
   within the drain, before the command completes. Its write is then
   dropped.
7. The drain waits for lookups and fill probes in B1 to B3 and for their
   responses to leave the block. It does not wait for fills at B0 or for
   stale fill writes, which are dropped.
8. A stale walk waits for its outstanding fabric read, discards the data and
   restarts from the context lookup after the clear. A stale walk-cache
   write is dropped and restarts its walk in the same way.
9. The controller issues a command's stall only after every walk restarted by
   the previous command has answered its request (``inval_pacing_plan``).
   A request is then restarted at most once however many commands follow.
10. Invalidate one page clears the IOTLB entry and the level-1 and level-2
    walk-cache entries on the page's path, and keeps the context entry. A
    changed context entry needs invalidate by requester or invalidate all.
11. The clear of a selective command may take several cycles, because the
    stall and the walker hold cover it.
12. After a core reset the walker issues no fabric read and drops every
    response for ``FAB_DRAIN`` cycles, which must be at least the fabric's
    longest read latency. Outside the drain, a response for a slot that has
    no read outstanding is an error (``inval_no_fab_drain``).
13. A bank starts a fill's probe only after the previous fill has written or
    been dropped (``bank_probe_back_to_back``,
    ``bank_probe_back_to_back_clean``).
14. A fill's way is chosen from its own probe: the tag compare, the valid
    flops and the quarantine and check bits read at B0, and the pseudo-LRU
    bits in the cycle of that read. Its write takes the B0 slot in the cycle
    after its B3.
15. A fill whose probe finds its page's entry quarantined, or with
    uncorrectable data, or finds an uncorrectable tag anywhere in the set,
    writes nothing, and its request is answered poisoned
    (``bank_fill_over_quarantine``, ``bank_bad_data_ignored``).
16. Replacement skips quarantined ways and ways whose data is uncorrectable.
    When no way is left, nothing is written and the request is answered from
    the walk result (``bank_replace_any``, ``bank_bad_data_ignored``).
17. A lookup's write-back from B3, the quarantine write for uncorrectable
    data or the valid clear for an uncorrectable tag, is dropped when its way
    has been written since the lookup read it at B0, a write in the same
    cycle included. The entry that the lookup found is then gone
    (``bank_writeback_always``).
18. Clearing the valid bit of an uncorrectable tag also drops any quarantine
    that the way held, because its owner is unknown. The error log keeps the
    event. The model accepts this loss and checks nothing further on it.
19. Each walk-cache macro has one fill path, whose read and write are back to
    back. The other way is written back exactly as read
    (``walk_cache_split``, ``walk_cache_reencode``).
20. A walk-cache fill takes, in order: a valid way whose tag matches its key,
    a valid way whose word is uncorrectable, an invalid way, then either way
    (``walk_cache_invalid_first``, ``walk_cache_bad_word_skipped``).

9. Bench cases
==============

Each counterexample of section 7 gives one bench case, listed below by name.

``inval_page_fill_waiting_b0``
  A miss walks to its leaf. The fabric model returns the leaf response,
  read before software rewrites the leaf, just before software writes
  invalidate one page, so that the fill waits at B0 across the stall. The
  offset of the CMD write is swept over the cycles around the fill's
  arrival. After CMD_BUSY falls, no response carries the old PPN, and every
  request is answered exactly once. The model's trace changes the context
  entry under invalidate all, which meets the same rule at B0.

``inval_fill_dropped_answered_once``
  As above with invalidate all, with several misses of one port held at B0
  by the stall. Every request is answered exactly once, and after the
  command the port again holds 10 outstanding requests.

``inval_fill_probed_before_stall``
  The CMD write is timed so that the stall is issued just after a fill has
  passed B0. The request is answered once, during the drain, and never
  again after the command completes, and the fabric sees no second walk for
  it.

``inval_page_command_stream``
  Misses are kept outstanding while software writes invalidate one page
  commands back to back, each as soon as CMD_BUSY falls. Every miss is
  answered while the stream continues, and the fabric sees at most two
  walks for each request.

``inval_context_fill_held_by_stall``
  A walk's context read is outstanding when software rewrites the context
  entry and writes invalidate all. The response returns between the command
  write and the stall. The next request of that requester after completion
  reads the new context and is answered from the new tables.

``inval_context_read_across_clear``
  As above with invalidate by requester, with the context response held
  until after the command completes. The walk discards it and reads the
  context again, and the request is answered from the new tables.

``inval_walk_start_during_stall``
  A first request of one requester fills the context cache. Software
  rewrites the context entry and writes invalidate by requester, and a
  second request of the requester misses during the stall. No fabric read
  for it is issued before the command completes, and it is answered from
  the new tables.

``reset_response_after_core_reset``
  A core reset is applied while a context read is outstanding, and the
  fabric model returns that response after the reset at the longest latency
  that ``FAB_DRAIN`` allows. No fabric request is issued during the drain,
  the response is accepted and dropped, and the first request after the
  drain is answered from its own reads.

``bank_poisoned_then_clean_walk_back_to_back``
  Two walks of one absent page reach the bank on consecutive cycles, the
  first with poisoned fabric data and the second clean. Both requests are
  answered poisoned, and lookups of the page are answered poisoned until
  invalidate one page.

``bank_clean_walks_back_to_back_full_set``
  A set holds four other pages. Two clean walks of one absent page reach
  the bank on consecutive cycles while the replacement state changes
  between their probes. The model's trace changes it by an upset of the
  first victim's data. The bench can use a lookup hit on another page of the
  set that reaches B3 in the cycle of the first probe, which the model does
  not contain. The page is held once, so after invalidate one page a lookup
  of it misses.

``bank_quarantined_way_not_replaced``
  A set holds four other pages, the pseudo-LRU victim quarantined, and a
  clean walk of a new page fills the set. A non-quarantined way is replaced,
  and the quarantined page is still answered poisoned.

``bank_quarantine_write_after_refill``
  A lookup finds the data of page X uncorrectable while a second walk of X,
  which probed the clean entry, is about to rewrite it. The lookup is
  answered poisoned and the refilled entry stays clean. The upset must fall
  between the probe and the lookup, which the INJECT register, armed for the
  next write, cannot time, so the case needs a fault applied to the data
  macro between two reads.

``bank_fill_meets_uncorrectable_data``
  Page X is filled with its data word made uncorrectable by error
  injection. A lookup of X and a second walk of X follow, the fill probing
  one cycle after the lookup. Both requests are answered poisoned, and X
  stays quarantined until invalidate one page.

``bank_clean_fill_over_quarantine``
  A poisoned walk fills page X, and a later clean walk of X reaches the
  bank. Both requests are answered poisoned, and lookups of X stay poisoned
  until invalidate one page.

``walk_cache_fills_one_set_after_invalidate``
  A level-2 entry is cached and then invalidated. Two walks of other keys
  that map to the same walk-cache set fill it one cycle apart. A later walk
  under the invalidated entry reads it from the fabric, and a walk of each
  new key hits its cached entry.

``walk_cache_uncorrectable_other_way``
  The context of requester B is filled with an uncorrectable word by error
  injection, and a fill of requester A then writes the other way of the
  set. The next request of B is answered poisoned, the error is logged, and
  the request after it walks again.

``walk_cache_context_filled_twice``
  Two requests of one requester miss the context cache together. The
  context is filled once: a request of a second requester whose context
  maps to the same set then fills the free way, and both requesters hit
  their contexts afterwards without a fabric context read.

``walk_cache_fill_over_uncorrectable_way``
  Two requests of requester A miss the context cache together. The first
  fill is made uncorrectable by error injection. The second fill takes that
  way, so a later request of A hits without an error and no second context
  way of A is seen.
