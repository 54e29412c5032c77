.. ============================================================================
.. specification.rst : design specification of oeiras_iommu
.. ============================================================================

==============================
oeiras_iommu specification
==============================

1. Design
=========

oeiras_iommu is the checked I/O translation unit of the server I/O die. It
translates 48-bit I/O virtual addresses (IOVA) from four PCIe Gen5 x16 root
ports into 40-bit physical page numbers (PPN) of 4 KB pages. Hits are served
by a two-bank IOTLB at up to two translations per cycle, one per bank. Misses
are served by a walker that reads four-level page tables over the coherent
fabric. Every stored word carries SEC-DED, the walk address adders are
checked by residue, and every uncorrectable fault is contained by a poisoned
response.

The block is one flat level, ``oeiras_iommu``, built in ASAP7 at 1.0 GHz
with OpenROAD-flow-scripts. It was planned at about 50,000 standard cells and
holds 19 SRAM macros. The ports, registers and every outcome
visible at them are given in the oeiras_iommu interface document, which this
specification does not repeat.

The size parameter is ``WALKERS``, the number of concurrent walks, within
the accepted range of 6 to 12. It was planned at 8. The first synthesis at 8
gave 84,066 cells against the planned 50,000 (section 11.1), so it is set to
6, the accepted value nearest the plan. The other sizes are fixed in the
package (``oeiras_pkg``) and derived in sections 3 and 8.

2. Units
========

The block contains the units in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Unit
     - Count
     - Function
   * - Port intake (``port_intake``)
     - 4
     - 2-entry request queue, bank select by IOVA[12], a credit counter for
       its arrival queue at each bank, the count of outstanding requests, and
       the local answer path that serves bypass. The ECO database adds a copy
       of the blocked-requester table (section 13).
   * - Port response (``port_response``)
     - 4
     - output register loaded directly when free, and a queue, which together
       hold ``RSP_DEPTH`` responses
   * - IOTLB bank (``iotlb_bank``)
     - 2
     - four 3-entry arrival queues, a round-robin arbiter over them and over
       fill and invalidate operations, 1,024 valid flops, replacement state and
       the lookup pipeline
   * - IOTLB way slice (``iotlb_way_slice``)
     - 8
     - tag and data macro wrappers, (64,56) SEC-DED encode and decode, tag
       compare
   * - Walker (``walker``)
     - 1
     - miss queue of 40 entries, ``WALKERS`` walk slots with stale and
       answered bits, fabric read port, residue-checked address adders
   * - Walk caches (``walk_cache``)
     - 3
     - context cache, level-1 and level-2 walk caches, each one 64x256 macro
       holding two (128,120) SEC-DED ways, with one fill path
   * - Invalidation and flush controller (``flush_controller``)
     - 1
     - runs register-issued commands, stalls and drains both banks, clears
       valid bits, marks walk slots stale
   * - Register block (``reg_block``)
     - 1
     - AXI4-Lite slave on axi_clk over core_clk registers for control,
       commands, injection, the error log and counters, and ``err_irq``. The
       ECO database adds the blocked-requester table (``block_table``).

3. Hit pipeline
===============

3.1 Stages
----------

A hit passes the stages in the following table. Cycle 0 is the cycle of the
request handshake. Each stage ends in a register, and R0 loads the port's
output register directly when it is free, so the response is valid in cycle 7.

===== ===== ====================== ==============================================
Stage Cycle Placed at              Work
===== ===== ====================== ==============================================
I0    0     port, south band       request captured in the intake queue
I1    1     port to bank           bank select, credit check, dispatch across
                                   the block into the arrival queue
B0    2     bank, south band       arbitration, valid bits of the set, SRAM
                                   address and enable to the bank's 8 macros
B1    3     way slice              SRAM read, syndrome, way register
B2    4     way slice              correction, tag compare, hit and
                                   uncorrectable flags
B3    5     bank                   way select, permission and quarantine check,
                                   status, miss hand-off
R0    6     bank to port           transport into the port's output register,
                                   or into its queue when the register is taken
===== ===== ====================== ==============================================

The hit latency is 7 cycles against the specification's limit of 8. The spare
cycle is held in reserve for transport if placement needs it. The longest hit
wire, from port 0 to bank 1, is about 350 um, and I1 and R0 are given to it.
Each bank starts one operation per cycle at B0, so two hits per cycle are
sustained when each bank receives one request per cycle.

3.2 Arrival queues and the credit loop
--------------------------------------

A grant made at B0 never crosses the block in the cycle it is made. Instead
each intake keeps a credit counter for each bank, and the bank returns a
credit through a register when it takes an entry from its arrival queue. The
credit loop is traced in the following table for a request dispatched in
cycle t.

====== ===================================================================
Cycle  Event
====== ===================================================================
t      I1 dispatches and takes one credit, and the entry is written into
       the arrival queue at the end of the cycle
t+1    B0 takes the entry, and the credit return register is loaded
t+2    the credit crosses to the intake, whose counter takes it at the end
       of the cycle
t+3    the credit can be used again
====== ===================================================================

A credit is away from the intake for 3 cycles, so 3 entries
(``ARRIVAL_DEPTH`` = 3) let each port dispatch one request per cycle to one
bank. With one entry, each port and bank pair would carry one request every
three cycles, or need a grant and a request to cross 350 um in one cycle.

3.3 Response slots
------------------

Each request holds a response slot from its acceptance in cycle 0 to the end
of cycle 7, when its response leaves the port. A port accepting one request
per cycle therefore holds 8 slots in steady state. ``rpN_req_ready`` is
registered and is computed as if the current cycle accepts, so 8 slots are the
least that sustain one request per cycle. ``RSP_DEPTH`` = 10 leaves 2 slots of
margin, which covers the reserve transport cycle and one cycle of contention.
The output register counts as one slot, so the response queue has 9 entries.

Up to three sources (bank 0, bank 1 and the local answer path) can deliver a
response to one port in one cycle. One goes to the output register and the
others to the queue, which cannot overflow because every response has a slot
reserved at acceptance.

3.4 Miss queue
--------------

A miss at B3 enters the walker's miss queue. Each port has at most
``RSP_DEPTH`` requests outstanding, so no more than 4 x 10 = 40 misses can
wait at once, and the 40-entry queue never refuses a miss. B3 never stalls on
the walker for that reason.

4. Miss, fill and invalidation
==============================

4.1 Walks
---------

A free walk slot takes the oldest queued miss. The walk looks up the context
cache by requester ID, then probes the level-1 and level-2 walk caches, and
reads the remaining levels from the fabric with one read outstanding per
slot. The read's ``fab_req_id`` is the slot number, and responses may return
in any order. Levels 3 and 4 are always read from the fabric. Each entry
address is a 52-bit adder, {table PPN, 12'b0} + index * 8 or CTX_BASE +
rid * 8, whose result is checked by residue mod 3 against the residues of its
operands. Permissions accumulate as the AND of the read and write bits of
levels 1 to 4.

Every present entry read from the fabric at the context, level-1 or level-2
step fills its cache. A not-present or poisoned entry fills nothing, and ends
the walk. The walk result then enters the owning bank as a fill operation.

4.2 IOTLB fills
---------------

A fill takes priority over lookups at B0. It first probes the set, so that a
tag filled by an earlier walk is overwritten rather than duplicated, and then
writes the tag and data macros of the chosen way in one cycle. A bank starts
a fill's probe only after the previous fill has written or been dropped.
Without that rule, two fills of one page could both probe before either
wrote, and place the page in two ways.

The way is chosen in the order below.

1. The way whose tag matches the fill's page, when it is not quarantined.
2. The lowest-numbered invalid way.
3. The way that the set's 3-bit tree pseudo-LRU names among the ways that are
   neither quarantined nor holding uncorrectable data.

Quarantined ways, and ways whose data is uncorrectable (which are about to be
quarantined), are never replaced. When no way can be replaced, the fill
writes nothing and its request is answered from the walk result. A fill whose
probe finds the page's entry quarantined or with uncorrectable data, or finds
an uncorrectable tag anywhere in the set, does not write,
and its request is answered poisoned. The probe's errors are handled as a
lookup's (section 5). Otherwise the waiting request is answered from the walk
result through B3.

Each walk slot has an answered bit, set when the slot's request is answered.
The slot stays allocated until its fill has written or been dropped, with the
outcomes in the following table.

==================================== =======================================
Fill outcome                         Slot
==================================== =======================================
written                              freed
dropped, request already answered    freed
dropped, request not yet answered    walk restarts from the context lookup
==================================== =======================================

4.3 Walk-cache fills
--------------------

The 64x256 macros have no write mask, so each walk-cache macro has exactly
one fill path, whose read and write are back to back with no other access
between them. The way is chosen at that read, in the order below.

1. A valid way whose tag matches the fill's key.
2. A valid way whose word is uncorrectable, because its unreadable tag may
   hold the same key.
3. The lowest-numbered invalid way, from the valid flops.
4. Either way.

The other way's 128 bits are written back exactly as read, never re-encoded,
so an uncorrectable word stays detectable and an invalidated word stays
invalid. The walk-cache words hold the fields in the following table, with
the full key stored as the tag.

================ ================================ ============ ==============
Cache            Key and tag                      Set          Content
================ ================================ ============ ==============
context          rid (16 bits)                    rid[5:0]     root table PPN
level 1          rid, IOVA[47:39] (25 bits)       rid[5:0] XOR level-2 table
                                                  IOVA[44:39]  PPN, read,
                                                               write
level 2          rid, IOVA[47:30] (34 bits)       rid[5:0] XOR level-3 table
                                                  IOVA[35:30]  PPN, read,
                                                               write
================ ================================ ============ ==============

The set index mixes in the requester ID so that requesters whose tables start
at the same IOVA do not all meet in one set. The largest word (level 2) holds
76 of the 120 data bits.

4.4 Invalidation
----------------

The flush controller runs the three commands of the interface document
(section 8.3) in the steps below.

1. The command is accepted, and CMD_BUSY is set.
2. The controller waits until every walk restarted by the previous command
   has answered its request. Without this wait, a stream of commands could
   restart the same walks forever and starve every miss. A walk counts as
   restarted from the first time it starts again from the context lookup. A
   stale walk that has not started again, such as one still waiting for its
   outstanding read, is not waited for.
3. The stall is issued. In that cycle the stale bit of every busy walk slot
   is set, and from then on the walker starts no walk and no walk-cache
   access. The stall and the clear are registered once near each bank before
   they fan out, and the controller counts that cycle.
4. The controller waits until the lookups and fill probes in B1 to B3, and
   their responses, have left the block. It does not wait for fills at B0,
   which are dropped, or for stale fill writes.
5. The valid bits in scope are cleared in the IOTLB, the context cache and the
   walk caches, including every way in scope whose tag is uncorrectable.
   Invalidate all clears the valid flops at once, and the other commands
   sweep the sets that they cover.
6. The stall is released and the command completes.

Every IOTLB and walk-cache write checks its slot's stale bit in its own write
cycle and is dropped if the bit is set. A fill whose slot is stale never
starts its probe, because a probe after the clear would answer from the old
walk result. It leaves the B0 queue and its walk restarts. A fill that has
passed B0 when the stall is issued is answered through B3 within the drain,
and its write is then dropped. A stale walk waits for its outstanding fabric
read, discards the data and restarts from the context lookup after the clear,
and so does a walk whose walk-cache write was dropped. No translation read
before a command can therefore be returned or filled after it completes.

4.5 Model-checked rules
-----------------------

The rules of sections 4.2 to 4.4 and 5 were checked with the three Murphi
models described in the oeiras_iommu model checking report, section 1, which
also gives what each model leaves out. Each model passes with the adopted
rules and fails, with a counterexample, when one of them is replaced by the
plan as first written (report, sections 6 and 7). The rules that the models
added to the plan are listed below.

* A stale fill never starts its probe (report, section 8, rule 4).
* The drain covers B1 to B3 only, and a fill past B0 at the stall is
  answered within the drain (rules 6 and 7).
* A fill's way is chosen from its own probe, and its write takes the B0 slot
  in the cycle after its B3 (rule 14).
* A fill blocked by an uncorrectable tag anywhere in the set, by
  uncorrectable data on its page, and replacement that skips ways with
  uncorrectable data (rules 15 and 16).
* A lookup's quarantine write or tag clear is dropped when its way was
  written since the lookup read it (rule 17).
* A walk-cache fill takes an uncorrectable valid way before an invalid one
  (rule 20).

Clearing the valid bit of an uncorrectable tag also drops any quarantine that
the way held, because its owner is unknown (rule 18). The error log keeps the
event, and the next request of that page walks again.

5. Containment
==============

An uncorrectable ECC error in any macro, a residue mismatch in a walk address
adder, or poisoned fabric data gives the requester a poisoned response. The
action on the stored entry is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Fault
     - Entry
   * - uncorrectable IOTLB data on a tag hit
     - data word rewritten as a clean word with the quarantine bit set and the
       PPN and permissions zero
   * - uncorrectable IOTLB tag
     - valid bit cleared, because the owner is unknown. The request is
       poisoned only if no other way hits.
   * - hit on a quarantined entry
     - kept until software invalidates it
   * - uncorrectable context or walk-cache word
     - cache way invalidated, and no IOTLB entry is filled
   * - residue mismatch, or poisoned fabric data
     - IOTLB entry filled with the quarantine bit set

The quarantine rewrite and the clear of an uncorrectable tag are decided at
B3 and land at B0 of a later cycle. Each is dropped when a fill has written
that way since the lookup read it at B0, a write in the same cycle included,
because the way then holds a new, clean entry. Corrected errors are repaired in the read path and counted, and the
stored word is not rewritten.

The first error is logged with its kind, source, requester ID, IOVA page,
set and way, and later ones are counted. The log and all counters are
core_clk flops cleared only by ``core_rst_n``, so an AXI reset loses no error,
and a core_clk counter sees every event of a cycle. ``err_irq`` is an axi_clk
register that follows the log's valid bit. The injection register inverts
chosen check bits on the next write of a chosen macro, and forces the next
residue comparison to mismatch, so that each containment path can be
exercised at the ports.

6. Memories
===========

6.1 Macros
----------

The block holds 19 macros of two kinds, listed in the following table. The
sizes are those of the kit's LEF views. Both macros have typical-corner
Liberty only, so their timing carries a 10% derate and every figure that
rests on it is an estimate.

=================================== ================= ===== ============= =========================
Use                                 Macro             Count Size (um)     Word
=================================== ================= ===== ============= =========================
IOTLB tag, one per way and bank     fakeram_256x64    8     16.72 x 42.0  (64,56) SEC-DED
IOTLB data, one per way and bank    fakeram_256x64    8     16.72 x 42.0  (64,56) SEC-DED
context cache, level-1, level-2     fakeram7_64x256   3     33.25 x 46.8  two (128,120) SEC-DED
=================================== ================= ===== ============= =========================

Every macro is instantiated through a wrapper (``sram_256x64``,
``sram_64x256``). The kit ships no behavioural model of fakeram7_64x256, so
the project keeps its own. Valid bits of every cache are flops, so that
invalidate all clears them in one cycle.

The IOTLB words are laid out as in the following table.

====== ===================================================================
Word   56 data bits, MSB first
====== ===================================================================
tag    13 zero bits, requester ID [15:0], IOVA[47:21]
data   9 zero bits, quarantine, attributes [3:0], write, read, PPN[39:0]
====== ===================================================================

6.2 SRAM read budget at B1
--------------------------

B1 holds the macro read, the syndrome and the way register. Its budget at the
slow corner is set out in the following table. The clock-to-output is the
0.218 ns of the kit's fakeram_256x64 Liberty (typical only, the same at every
slew and load), and the XOR2 delay is read from the kit's slow-corner RVT
Liberty at 20 to 40 ps input slew and about 3 fF of load.

========================================================== =========
Item                                                       ps
========================================================== =========
clock period                                               1000
setup uncertainty                                          -30
macro clock-to-output, 218 ps with the 10% derate          -240
syndrome, five XOR2 levels at about 50 ps with 5% derate   -262
left for wire, clock skew and the way register's setup     about 470
========================================================== =========

About 450 ps remain for wire once skew and setup are taken, an estimate
because the macro timing is typical only. The way slice therefore stands
directly under its own two macros.

7. Clocks
=========

The block has the clocks in the following table. There are no asynchronous
clocks.

=========== ===================== ======== =====================================
Clock       Pin                   Period   Use
=========== ===================== ======== =====================================
core_clk    south edge, centre    1.0 ns   all translation logic and macros
axi_clk     west edge             2.0 ns   AXI4-Lite port and ``err_irq``
=========== ===================== ======== =====================================

axi_clk is divided from core_clk outside the block, with rising edges aligned
at the pins, and the two are timed as one synchronous pair. The register
crossing is therefore a plain registered path in each direction, without a
synchronizer. axi_clk's tree is delayed to meet core_clk's mean insertion
within 30 ps at the registers that cross between them. Both clocks run at
10 ns in scan shift. Uncertainty is 30 ps for setup and 8 ps for hold.

8. Resets
=========

8.1 Structure
-------------

``core_rst_n`` and ``axi_rst_n`` are asynchronous at the pins, active low,
and each passes a two-stage synchronizer in its own domain
(``reset_sync``). The synchronizer has no asynchronous path, because ASAP7
scan flops have no reset pin, so assertion needs two running clock edges.
Every other flop has a synchronous reset. The clock-gate wrapper ORs the
synchronized reset into its enable, so a gated register still takes its
reset. ``test_mode`` bypasses the synchronizers.

Translation control (MODE and the context base), the error log and every
counter are core_clk flops cleared only by ``core_rst_n``. The axi_clk domain
holds only the AXI4-Lite handshake state and ``err_irq``. What each reset
alone does at the ports is given in the interface document (section 10).

8.2 Core reset length
---------------------

A core reset must clear every core flop, and the AXI side must see it and
end any transfer that crosses into the core before the core leaves reset.
Otherwise a crossing request launched before the reset could be taken by the
core after it. The count, in core_clk cycles from the pin falling, is given
in the following table.

================================================================= ============
Step                                                              core cycles
================================================================= ============
synchronizer, two stages                                          2
first edge with reset asserted, which clears every flop           1
AXI side samples the core reset at its next axi_clk edge          up to 2
AXI side answers SLVERR and drops its crossing request            2
core samples the dropped request while still in reset             1
total                                                             8
================================================================= ============

Gated registers take the reset on the same edge, through the reset term of
the clock-gate enable.

The minimum of 16 core_clk cycles is twice that count, so it still holds if
a register stage is added on either crossing path. Pipelines and queues need
no extra cycles, because every flop takes the synchronous reset on one edge.

8.3 AXI reset length
--------------------

An AXI reset must clear every axi_clk flop, and the core side must drop any
crossing acknowledge before the AXI side leaves reset. The count, in axi_clk
cycles, is given in the following table.

============================================================ ============
Step                                                         axi cycles
============================================================ ============
synchronizer, two stages                                     2
first edge with reset asserted clears every axi_clk flop     1
core side sees the AXI reset and drops its acknowledge       1
AXI side samples the dropped acknowledge while in reset      1
total                                                        5
============================================================ ============

The minimum of 8 axi_clk cycles leaves 3 cycles of margin for a register
stage on either crossing path.

8.4 Core reset against fabric reads
-----------------------------------

Walk reads may be outstanding when a core reset starts. During the reset
``fab_rsp_ready`` is low, so the fabric keeps those responses. Without
further care, slot 0 would issue a context read with id 0 after the reset and
take the old id 0 response as its answer. After a core reset the walker
therefore holds ``fab_req_valid`` low for ``FAB_DRAIN`` = 256 cycles, keeps
``fab_rsp_ready`` high, and drops every response in that time.

``FAB_DRAIN`` must be at least the mesh stop's longest read latency, an
integration limit. A read accepted before the reset is answered at most that
latency after its acceptance, and the reset lasts at least 16 cycles, so every
such response is offered by ``FAB_DRAIN`` - 16 cycles after the reset ends.
At most ``WALKERS`` reads (12 at the top of the range) are outstanding, and
they are accepted at one per cycle, so the last is dropped within
``FAB_DRAIN`` - 4 cycles.

9. Modes
========

The block has the test modes in the following table.

======== ============ ============== ==========================================
Mode     ``scan_en``  ``test_mode``  Operation
======== ============ ============== ==========================================
func     0            0              normal operation at 1.0 GHz and 500 MHz
shift    1            1              scan shift at 10 ns on both clocks
======== ============ ============== ==========================================

Clock gates are ASAP7 ICG cells behind the ``clock_gate`` wrapper, whose test
enable is ``scan_en``. Scan has 8 chains, chains 0 to 6 on core_clk and
chain 7 on axi_clk. They are stitched by location after global placement
and, once the clock tree is built, each chain is reordered to take the
flops of one clock leaf in turn, so that most shift paths stay within one
leaf. Each chain keeps its flops and its scan_in and scan_out ports.

Within the functional mode, CTRL.MODE selects OFF, TRANSLATE or BYPASS. OFF
is the value after a core reset, so the root ports stay closed until software
has set up the context base and selected a mode.

10. Ports
=========

Ports are grouped by interface and edge in the following table. Every port
is registered at the block edge. The port budgets are given in the
oeiras_iommu integration notes, section 4.

=============================== ============= =============
Interface                       Edge          Clock
=============================== ============= =============
root-port request and response  south         core_clk
fabric walk reads               north         core_clk
AXI4-Lite and ``err_irq``       west          axi_clk
scan and test                   west          shift clocks
core clock and reset            south centre  core_clk
=============================== ============= =============

11. Floorplan and clocking
==========================

11.1 Outline
------------

The outline is 5:1, long from east to west, between the root-port
controllers to the south and the fabric mesh stop to the north. Its area
follows from the macros and the cell area at 54% starting utilization, as in
the following table. The cell area is the 7,000 um2 estimated before
synthesis, so the outline below is an estimate. The outline is fixed from the
cell area that synthesis measures at RTL freeze.

The first synthesis, at ``WALKERS`` = 8, ran the ORFS Makefile's targets
``do-yosys do-1_synth`` with the flow's configuration and
``FLOW_VARIANT=early``, on the RTL with a flush controller that was not yet
committed. Its ``synth_stat.txt`` reports
84,066 cells and a chip area of 27,425.8 um2, which is 11,522 um2 of cells
besides the macros, 65% above the estimate. That area at 54% gives a core of
50,789 um2, about 504 x 101 um at 5:1, still wide enough for the macro row of
section 11.2. ``WALKERS`` = 6 removes part of that area, and no synthesis at
6 is recorded here.

================================================== ===============
Item                                               Value
================================================== ===============
16 x fakeram_256x64 at 16.72 x 42.0 um             11,236 um2
3 x fakeram7_64x256 at 33.25 x 46.8 um             4,668 um2
standard cells (estimate)                          7,000 um2
total                                              22,904 um2
core at 54% utilization                            42,415 um2
core at 5:1                                        460.5 x 92.1 um
================================================== ===============

11.2 Macro row
--------------

All 19 macros stand in one row along the north edge, unrotated (R0 or MY).
From west to east the row holds bank 0, the three walk-cache macros and
bank 1. Each way's tag and data macros face each other across a 4 um routing
channel, and neighbouring ways stand back to back. The walk-cache macros
stand around a 15 um channel that holds their decoders. The row's length is
set out in the following table.

================================================== ===============
Item                                               Length (um)
================================================== ===============
bank 0, 8 x 16.72 plus 4 channels of 4             149.8
walk caches, 3 x 33.25 plus one channel of 15      114.8
bank 1                                             149.8
joints between the three groups                    about 10
row                                                424
================================================== ===============

The row starts 20 um from the west edge, so that the rows beside it are long
enough to get a tap. The row therefore needs a core at least 444 um wide, and
450 um is kept as the limit. Channels and end gaps narrower than 14 um are
blocked for cells, because their rows would get no tap.

11.3 South band
---------------

Below the row, a band 45 to 50 um high holds the logic (92.1 um less the
macro heights of 42.0 and 46.8 um). Each port's intake and response stand
over its own pin group, with the groups centred at 1/8, 3/8, 5/8 and 7/8 of
the width. Each bank's arbiter, arrival queues, valid bits and merge stand
under its macros, and each way slice under its own two macros. The register
block stands at the west end of the band, and the walker and flush controller
in the centre under the walk caches. Fabric pins sit on the north edge over
the walker, and their wires pass over the macros on M5 to M7.

If the measured core is narrower than 450 um, the walk-cache macros move to
the south edge centre, and port groups 1 and 2 move to 1/4 and 3/4 of the
width to clear them. The freeze check states which of the two floorplans
applies.

11.4 Clock entry and high-fanout nets
-------------------------------------

core_clk enters at the south edge centre, under the walker, and axi_clk at
the west edge beside the register block. The flush controller's stall and the
valid-bit clear run the full length of the block. Each is registered once
near each bank before it fans out, and the controller counts that cycle.

12. Power
=========

Signals route on M1 to M7, and M8 and M9 carry power only. The grid uses M1
and M2 rails and straps on M5 to M9, with M5 straps over each macro joining
its M4 supply pins. The block's supply pins are its M9 straps, where the
die's grid lands, and static IR drop is measured from them. The limit is 3%
of the supply on each rail, which is 21 mV at the nominal 0.7 V.

The grid's pitches are set from an IR estimate at the floorplan, before
placement, with the inputs in the following table. The SRAM figures are the
specification's assumed full-activity power, and the logic figure is an
estimate before synthesis.

================================================== ===============
Input                                              Value
================================================== ===============
16 x fakeram_256x64 at 4 mW                        64 mW
3 x fakeram7_64x256 at 5 mW                        15 mW
logic at 1 GHz (estimate)                          60 mW
total                                              139 mW
current at 0.7 V                                   about 200 mA
density over the core (42,415 um2)                 3.3 W/mm2
density over the macros (15,904 um2)               5.0 W/mm2
================================================== ===============

13. Late change
===============

13.1 Requester blocking
-----------------------

Requester blocking is added by ECO after freeze and closure. A requester ID
that receives a poisoned response from the containment rules of section 5
enters a 16-entry table of blocked requesters, and from then on every
request of that ID is answered POISONED at the port intake until software
clears the entry. The outline, the pins and the hit latency of 7 cycles are
unchanged, and the change adds no port.

The frozen database does not contain requester blocking. It is built from
the RTL as frozen (``make final``) and judged by ``signoff/oeiras_iommu.toml``,
and in it 0x300 to 0x3FF read zero. The ECO database contains it. Its RTL,
testbench and reference model are the frozen files with the patches in
``eco/`` applied to a copy (``make eco-source``), described by
``eco/design.json`` and judged by ``signoff/oeiras_iommu_eco.toml`` against
the same limits. The registers are given in the interface document,
section 8.7. This section gives the rules and the design.

13.2 Table
----------

The table holds 16 entries, each a 16-bit requester ID and a valid bit. Beside
them it holds one waiting ID with its own valid bit, a sticky overflow bit and
a lost bit. The table is changed by the rules below.

1. A POISONED response given by a bank enters its request's requester ID.
   That covers every POISONED outcome of the interface document, sections 5.1
   and 9, including a hit on a quarantined entry and a fill that does not
   write. A POISONED response given at intake, by blocking or by the overflow
   bit, never enters an ID.
2. An ID that is already held in a valid entry is not entered again, so the
   table never holds one ID twice.
3. A new ID takes the lowest-numbered free entry.
4. A new ID that finds no free entry becomes the waiting ID if none is
   waiting, and sets the overflow bit. A new ID that finds no free entry
   while another ID waits is not stored, and it sets the lost bit.
5. The waiting ID takes the lowest free entry in the first cycle in which an
   entry is free and bank 0 gives no poisoned response. A poisoned response
   of the waiting ID itself is entered as that of a new ID, and the ID stops
   waiting when it takes an entry. It never sets the lost bit.
6. The overflow bit is set while an ID waits or the lost bit is set, and it
   then stays set until software clears it. A software clear of the overflow
   bit takes effect only if, after the entries of its cycle, no ID waits and
   the lost bit is clear. Otherwise it has no effect. Only a core reset clears
   the lost bit.
7. A software clear of an entry or of the overflow bit acts before the
   entries of the same cycle. An ID whose poisoned response meets the clear of
   its own entry therefore enters again, and a waiting ID can take an entry
   freed by the write that also clears the overflow bit.
8. A core reset empties the table and clears the waiting ID, the overflow
   bit and the lost bit. An AXI reset alone changes nothing in the table.

Each bank gives at most one response per cycle, so at most two IDs can enter
in one cycle, whatever the ports of their requests. Bank 0's ID is taken
first, so it gets the lower entry, and an ID that both banks poison in one
cycle takes one entry. With one entry free, bank 0's ID takes it and bank 1's
becomes the waiting ID. In a cycle without a poisoned response from bank 0,
the waiting ID takes bank 0's place in that order.

The outcomes at 16 and more blocked requesters follow from these rules and
are given in the following table.

================================== ==========================================
Table                              Outcome
================================== ==========================================
15 entries held, a new ID          it takes entry 15, and only the 16 held
                                   IDs are blocked
16 entries held, an ID held        no change
16 entries held, a new ID          it becomes the waiting ID, the overflow
                                   bit is set, and every request of every ID
                                   is answered POISONED at intake
an ID waiting, another new ID      it is not stored, and the lost bit is set
and no free entry
an ID waiting, an entry cleared    the waiting ID takes the freed entry, and
                                   every request is still answered POISONED
                                   at intake
overflow bit cleared, no ID        the held IDs are blocked, and every other
waiting, lost bit clear            ID is translated
overflow bit cleared while an ID   no effect
waits or with the lost bit set
================================== ==========================================

Software that finds the overflow bit set reads the waiting ID, clears the
entries that it no longer needs, which lets the waiting ID enter, and then
clears the overflow bit. One BLOCK_CLEAR write can do both. Every requester
that has received a poisoned response from a bank is then held in an entry
until software clears it, so clearing the overflow bit never unblocks one.

The waiting ID enters by itself, so no software write has to race a new ID
for the freed entry. A second ID that finds the table full while the first
waits can come only from a request that was past intake before the overflow
bit reached the intakes. No register can show such an ID, so the lost bit
keeps every request POISONED at intake until a core reset, rather than let a
clear of the overflow bit unblock a requester that software does not know.

13.3 Check at the intake
------------------------

Each intake holds a copy of the entries and of the overflow bit, and a
request of a blocked ID, or any request while the overflow bit is set, is
answered at I1 by the intake's local answer path, the one that serves bypass,
with status POISONED and a PPN of zero. It is not dispatched to a bank, so it
counts in no counter, is not logged and reads nothing. Such a request is
answered within 8 cycles without contention, as a bypass request is, and
responses of blocked and translated requests of one port may leave in any
order.

The ID is compared with the intake's copy in the cycle in which the request
is accepted (I0), and the result is stored with the request in the intake
queue. The request then leaves the queue at I1 by the local path. A request
that waits in the queue keeps the result of its acceptance cycle.

Blocking applies in TRANSLATE and in BYPASS mode. In BYPASS mode a request of
a blocked ID, and every request while the overflow bit is set, is answered
POISONED, not with the bypass address, because the table records a fault of
the requester and not of one translation. MODE does not change the table, and
no bypass answer ever enters an ID.

13.4 Timing at the ports
------------------------

Changes reach the intakes after the fixed delays in the following table,
where cycle r is the cycle in which a poisoned response is given on its port
and cycle w is the cycle of a BLOCK_CLEAR write's response handshake on the
AXI4-Lite port. A request is judged by its acceptance cycle.

=================================== ============================================
Event                               Requests of the ID accepted
=================================== ============================================
poisoned response given in cycle r  in cycle r + 2 or later are answered
                                    POISONED at intake. Those accepted earlier
                                    may be answered either way.
overflow bit set by a response      in cycle r + 2 or later are answered
given in cycle r                    POISONED at intake, for every ID
BLOCK_CLEAR write, response in      after cycle w see the clear, unless a
cycle w                             poisoned response enters the ID again.
                                    Those accepted in cycle w or earlier may be
                                    answered either way.
=================================== ============================================

The write response of a BLOCK_CLEAR write is held until every poisoned
response that the clear can have removed has been given on its port. A
poisoned response given after cycle w has therefore entered its ID, or made
it the waiting ID, after the clear, and the first two rows apply to it in
full. For a poisoned response given in cycle w or earlier, the order of its
entry and the clear is free, so its ID may or may not be held after the
write.

A read of BLOCK_STATUS, BLOCK_WAITING or BLOCK_ENTRY whose address handshake
follows cycle r shows the entry or the waiting ID, and one whose address
handshake follows cycle w shows the clear, within the order rule above. With
no poisoned response given between the write's data handshake and cycle w,
such a read shows a waiting ID in the lowest entry that the write freed.

The table is changed in the order in which the banks decide their poisoned
responses, which the ports can show out of order, because a response can wait
in its port's response queue for up to 8 cycles. Two new IDs whose poisoned
responses are given ``RSP_DEPTH`` (10) or more cycles apart take their
entries, or become the waiting ID, in the order of their responses. For
responses given closer together, the order is free.

13.5 Requests in flight and resets
----------------------------------

The cases in the following table arise while requests of a changing ID are
in the block.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - requests of an ID that were dispatched to a bank before the ID entered
     - translated as usual. A second poisoned response among them enters
       nothing, since the ID is held.
   * - a clear while requests of that ID are in flight
     - requests already judged at intake keep their answer. A request already
       in a bank may still be answered POISONED by containment, also one
       accepted before the clear, and that response enters the ID again.
       Software should therefore invalidate the quarantined pages of the ID
       and wait for CMD_BUSY to fall before it clears the entry.
   * - poisoned responses of several ports in one cycle
     - at most one a bank, entered in bank order (section 13.2)
   * - one ID poisoned by both banks in one cycle, or again while held or
       waiting
     - one entry, or the waiting ID alone
   * - MODE written while IDs are blocked
     - the table is kept, and blocking applies in both TRANSLATE and BYPASS
   * - core reset
     - the table, the waiting ID, the overflow and lost bits and every intake
       copy are cleared, and requests accepted after the reset are not
       blocked until a new poisoned response
   * - AXI reset alone
     - the table is a set of core_clk flops, so blocking goes on and new IDs
       still enter. A BLOCK_CLEAR write caught by the reset, also while its
       response is held, takes full effect or none.

13.6 Design and placement
-------------------------

The table stands in the register block at the west end of the south band,
and the four intakes stand along the south edge at 1/8 to 7/8 of the 505 um
width. A table of 16 x 17 flops compared from all four intakes would put
about 500 um of wire between the flops and the compare, so each intake keeps
its own registered copy and compares locally. The paths that the change adds
are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Path
     - Length
     - Logic
   * - bank response register (B3) to the table's event register
     - up to 450 um
     - none. ``poison_valid`` and ``poison_rid`` are loaded with the
       response at the end of B3.
   * - event register and waiting ID to table entries, waiting ID, overflow
       and lost bits
     - local
     - a 2:1 select of bank 0's or the waiting ID, ID compare against 16
       entries, lowest free entry, entry clock-gate enable
   * - table's update register to each intake copy
     - up to 450 um
     - a 4-bit entry decode into the entry's clock-gate enable, and a 2:1
       ID select
   * - request pins to the intake queue entry (I0)
     - local
     - ID compare against the copy's 16 entries, an OR, and the entry
       multiplexer
   * - intake queue head to the bank arrival queue (I1)
     - up to 350 um
     - unchanged but for one more input of the dispatch AND

Only the changes are sent to the copies, not the table. The update register
holds the clears of the cycle (16 bits), up to two new entries (a place bit,
a 4-bit entry number and a 16-bit ID each) and is loaded at the edge at which
the table changes, so each copy applies the same update one cycle after the
table. A waiting ID that takes an entry uses bank 0's place in the update, so
the bus needs no third place. The waiting ID and the lost bit stay in the
register block, because while either is set the overflow bit already blocks
every request. The overflow bit reaches each intake through one register. The
bus is 58 bits wide instead of the 273 bits of the table, which keeps the
ECO's new wire along the south band to about 26 mm instead of about 120 mm.

The compare is made at I0 rather than from the queue head at I1, because the
I1 path already carries the dispatch across up to 350 um of the block, while
the request pins have 600 ps left after the 400 ps input delay and the
copy stands next to them. In the trial synthesis of section 13.7 the path
from ``rpN_req_rid`` to the queue entry has 392 ps of logic and a slack of
+147 ps at the slow corner, an estimate with an ideal clock and no wire
(``make eco-trial-synth``, ``eco_port_intake.sta.txt``). The same compare at
I1 would add that logic to the dispatch. Each entry has its own clock gate,
so the 16 x 17 flops of the table and of each copy are clocked only in the
cycles that change them.

The register block holds the acknowledge of a BLOCK_CLEAR write for
``RSP_DEPTH`` - 2 = 8 core cycles after the clear takes effect in cycle c.
An entry is made two cycles after its bank decides the response at B3, so an
entry that the clear removes belongs to a response decided in cycle c - 3 or
earlier. That response enters its port's output register or queue at the end
of cycle c - 2 at the latest and waits there at most 8 cycles, so it is given
by cycle c + 7. Without the hold
the write response could be given in cycle c + 2, and with it the earliest is
c + 10. A poisoned response given after the write response was therefore
decided in cycle c + 1 or later, and its entry follows the clear. The hold
adds 8 core cycles to a write that software makes rarely, and it leaves the
path from the banks to the table unchanged.

13.7 Size
---------

The change adds the flops and clock gates in the following table, counted
from the RTL.

============================================ ======= ===========
Part                                         Flops   Clock gates
============================================ ======= ===========
table entries and overflow bit               273     16
waiting ID, its valid bit and the lost bit   18      0
update register to the intakes               58      0
event registers in the register block        34      0
register read index and four selects         8       0
BLOCK_CLEAR acknowledge hold                 4       0
event registers at the two banks             34      0
each intake copy, its overflow bit and the   275     16
blocked bits of the two queue entries
total, with four intakes                     1,529   80
============================================ ======= ===========

Every new flop becomes a scan flop in the physical ECO (section 13.8). The
kit's slow-corner RVT Liberty gives SDFHx1 0.3645 um2 against 0.2916 um2 for
DFFHQNx1, so each new flop takes 0.0729 um2 more than a trial synthesis
counts.

A trial synthesis of the frozen and the ECO RTL (``make eco-trial-synth`` at
commit 141a41f) gives the cells in the following table. It maps to the
slow-corner RVT Liberty with the flow's dont-use list, without buffering or
scan flops, so the counts are estimates. The last column adds the scan flops.
The whole block differs from the sum of its units by the mapper's own
variation.

================= ============= ========== ======= ========== ========== ==========
Unit              Cells frozen  Cells ECO  Added   Of which   Area added Area added
                                                   flops      (um2)      with scan
                                                                         flops (um2)
================= ============= ========== ======= ========== ========== ==========
each port intake  402           1,745      1,343   275        190        210
register block    2,508         5,258      2,750   395        356        384
each IOTLB bank   16,190        16,260     70      17         6          7
whole block       68,368        74,426     6,058   1,526      952        1,063
================= ============= ========== ======= ========== ========== ==========

The whole block keeps 3 flops fewer than the RTL count, as the frozen trial
did. Most of the added gates in an intake are AO21, AND3 and XNOR2 cells, for
the copy's ID select and the compare, and in the register block AO21, NOR2,
XOR2 and inverters, for the compares of the new IDs and the waiting ID and
for the read-out.

The frozen layout keeps free rows beside each intake, 80 um by 12 rows
(259.2 um2), and beside the register block, 120 um by 14 rows (453.6 um2),
as the oeiras_iommu integration notes give them (section 8). The new cells
with scan flops fill them as given in the following table.

================= ============ ============== =========
Unit              Free rows    Area added     Fill
                  (um2)        with scan
                               flops (um2)
================= ============ ============== =========
each port intake  259.2        210            81%
register block    453.6        384            85%
================= ============ ============== =========

13.8 Scan chains
----------------

The frozen database has 8 chains, stitched by location after global
placement and reordered by clock leaf after the tree, with 2,496 or 2,497
flops on each of chains 0 to 6 (core_clk) and 104 on chain 7 (axi_clk), as
run s01 records. The ECO keeps every frozen
chain connection but one for each run of new flops. Every new flop is on
core_clk, and the flow's scan swap makes it a scan flop (SDFHx1) as it does
every other flop. The tied spare flops of the frozen layout are plain flops
without a scan input, so the ECO does not use them for these registers.

The new flops of each unit are spliced into a chain as runs, between two
consecutive flops of that chain at the point where the chain passes nearest
to the unit. Within a run the flops of one clock gate (one entry of the table
or of a copy, 17 flops) follow each other, and the unit's other new flops come
last, so that a run changes clock gate only between entries. The free rows
of the four intakes all lie between y = 3.2 and 8.6 um, so splicing by
location alone would put the four intake runs, about 1,100 flops, on one or
two chains. The runs are therefore dealt to the chains as listed in the
following table. The longest chain, which sets the shift cycles of a
pattern, then grows from 2,497 to 2,772 flops (11%).

====================================== ========= ======= ================
Run                                    New flops Chain   Length after ECO
====================================== ========= ======= ================
intake 0                               275       0       2,771
intake 1                               275       1       2,771
intake 2                               275       2       2,771
intake 3                               275       3       2,772
table entries 0 to 7, bank 0 events    153       4       2,649
table entries 8 to 15, bank 1 events   153       5       2,649
other register block flops             123       6       2,620
none                                   0         7       104
====================================== ========= ======= ================

The lengths hold for the flop counts of section 13.7. A run adds two shift
paths between clock gates, whose hold is mended by the ECO's routed repair
as on any other changed net. The project's target check
(``scripts/check_targets.tcl``, checks ``scan_chains`` and ``scan_flops``)
and the scan shift simulation are to judge the ECO database as they judge
the frozen one. Neither has run on it, because the physical ECO is not made
yet.
