.. ============================================================================
.. interface.rst : ports and registers of oeiras_iommu
.. ============================================================================

=========================
oeiras_iommu interface
=========================

1. Design
=========

oeiras_iommu translates 48-bit I/O virtual addresses (IOVA) of four PCIe
root ports into 40-bit physical page numbers (PPN) of 4 KB pages. Each root
port has a request port and a response port. Misses read four-level page
tables over one fabric port, and software controls the block through an
AXI4-Lite register port. Every signal is sampled and driven on the rising
edge of its clock.

The block has one size parameter, listed in the following table with the
fixed sizes that can be seen at the ports.

=============== ======= ====================================================
Name            Value   Meaning
=============== ======= ====================================================
``WALKERS``     6       concurrent walks, range 6 to 12, one fabric id each
``RSP_DEPTH``   10      requests a root port can have outstanding
``FAB_DRAIN``   256     core cycles without fabric reads after a core reset
=============== ======= ====================================================

2. Clocks, resets and test pins
===============================

The following table lists the clock, reset and scan pins.

=============== === ========================================================
Signal          Dir Function
=============== === ========================================================
``core_clk``    in  1.0 GHz, clocks the translation logic and every register
``core_rst_n``  in  asynchronous, active low, core_clk domain
``axi_clk``     in  500 MHz, core_clk divided by two, rising edges aligned
``axi_rst_n``   in  asynchronous, active low, AXI4-Lite port and ``err_irq``
``scan_en``     in  scan shift enable, 0 in functional mode
``test_mode``   in  1 in scan, bypasses the reset synchronizers
``scan_in``     in  8 chain inputs (chains 0 to 6 on core_clk, 7 on axi_clk)
``scan_out``    out 8 chain outputs
=============== === ========================================================

Both reset pins pass a two-stage synchronizer with no asynchronous path, so
each clock must run while its reset is low. Section 10 gives the reset
behaviour and the minimum lengths.

3. Root-port request
====================

Each root port N (0 to 3) has the request signals in the following table.

=================== === =================================================
Signal              Dir Function
=================== === =================================================
``rpN_req_valid``   in  a request is offered
``rpN_req_ready``   out the block accepts a request in this cycle
``rpN_req_iova``    in  IOVA[47:0], bits [11:0] are ignored
``rpN_req_rid``     in  requester ID
``rpN_req_tag``     in  returned with the response
``rpN_req_write``   in  1 for a write access, 0 for a read access
=================== === =================================================

A request is accepted in a cycle in which ``rpN_req_valid`` and
``rpN_req_ready`` are both high, and its fields are sampled only in that cycle.
The requester may raise or drop ``rpN_req_valid`` in any cycle.
``rpN_req_ready`` comes from a register and never depends on
``rpN_req_valid`` in the same cycle.

``rpN_req_ready`` is low in the cases listed below, and high otherwise.

* The core is in reset.
* CTRL.MODE is 0 or 3, which includes every cycle after a core reset until
  software writes MODE to 1 or 2.
* The port has ``RSP_DEPTH`` requests accepted and not yet answered, counting
  a request accepted in the current cycle.
* The port's 2-entry intake queue is full, which happens only while its bank
  is busy with other ports, fills or an invalidation command.

With every request hitting and each bank receiving at most one request per
cycle, ``rpN_req_ready`` stays high and the port accepts one request every
cycle.

The block does not check tags. Two outstanding requests with one tag receive
two responses with that tag, so a requester that needs to tell them apart
must keep its outstanding tags distinct.

4. Root-port response
=====================

Each root port N has the response signals in the following table. There is no
ready, because every response has a slot reserved when its request is
accepted.

=================== === =================================================
Signal              Dir Function
=================== === =================================================
``rpN_rsp_valid``   out a response is given in this cycle
``rpN_rsp_ppn``     out PPN[39:0], zero unless the status is OK
``rpN_rsp_tag``     out tag of the request
``rpN_rsp_status``  out 0 OK, 1 FAULT, 2 POISONED, 3 never driven
=================== === =================================================

Every accepted request receives exactly one response on its own port, and no
response is given without a request. The other fields carry meaning only in
cycles with ``rpN_rsp_valid`` high. Responses of one port may return in any
order, and the tag identifies them.

Latency is counted from the cycle of acceptance (cycle 0). Response timing is
given in the following table.

============================================= ===============================
Case                                          Response valid in cycle
============================================= ===============================
hit in TRANSLATE mode, no contention          7 (limit 8)
any request in BYPASS mode, no contention     at most 8
a blocked request, no contention              at most 8
miss                                          after its walk, no fixed bound
============================================= ===============================

Contention (another port on the same bank, a fill, an invalidation command or
a full response register) can delay any response, but never loses one.

5. Translation
==============

5.1 Results
-----------

In BYPASS mode (CTRL.MODE = 2) every request is answered OK with
PPN = {4'b0, IOVA[47:12]}, without lookup, walk or permission check, unless
its requester ID is blocked or the overflow bit is set (section 8.7). Such a
request is answered POISONED with PPN 0. In TRANSLATE mode (CTRL.MODE = 1)
the response is set as in the following table, from the first row that
applies.

.. list-table::
   :header-rows: 1
   :widths: 60 15 15

   * - Condition
     - Status
     - PPN
   * - the requester ID is blocked, or the overflow bit is set (section 8.7)
     - POISONED
     - 0
   * - an uncorrectable error, a residue mismatch or poisoned fabric data met
       by this request (section 9)
     - POISONED
     - 0
   * - a hit on a quarantined IOTLB entry
     - POISONED
     - 0
   * - an entry not present at any level
     - FAULT
     - 0
   * - permission missing (a write without W, a read without R)
     - FAULT
     - 0
   * - otherwise
     - OK
     - leaf PPN

Read and write permission are each the AND of that bit over the four table
levels. The context entry needs only its present bit. A translation with a
not-present entry is never cached at any level, so a later request for it
walks again. A translation that is present but lacks permission is cached,
and later requests to it are answered from the IOTLB.

5.2 Table formats
-----------------

Context and page-table entries are 64 bits, with the fields in the following
table.

========= ============================================================
Bits      Field
========= ============================================================
0         present
1         read permitted (ignored in a context entry)
2         write permitted (ignored in a context entry)
6:3       attributes, leaf only, stored with the IOTLB entry
51:12     PPN of the next table, or of the page at the leaf
others    ignored
========= ============================================================

5.3 Walk reads
--------------

A walk reads the entries below in order, skipping those that the context
cache or a walk cache supplies. The context cache supplies the
root table, the level-1 walk cache supplies the level-2 table, and the
level-2 walk cache supplies the level-3 table. Levels 3 and 4 are always read
from the fabric. A walk stops at the first entry that is not present or is
poisoned.

The reads are listed in the following table, where a table PPN comes from
the read above it or from a cache. Every address is 52 bits wide and wraps.

=========== ========================================== ========================
Read        Address                                    Result
=========== ========================================== ========================
context     CTX_BASE + rid * 8                         root (level-1) table PPN
level 1     {table PPN, 12'b0} + IOVA[47:39] * 8       level-2 table PPN
level 2     {table PPN, 12'b0} + IOVA[38:30] * 8       level-3 table PPN
level 3     {table PPN, 12'b0} + IOVA[29:21] * 8       level-4 table PPN
level 4     {table PPN, 12'b0} + IOVA[20:12] * 8       page PPN and attributes
=========== ========================================== ========================

6. Fabric port
==============

The fabric port carries walk reads, with the signals in the following table.

=================== === ===================================================
Signal              Dir Function
=================== === ===================================================
``fab_req_valid``   out a read is offered
``fab_req_ready``   in  the fabric accepts the read in this cycle
``fab_req_addr``    out byte address [51:0], bits [2:0] are zero
``fab_req_id``      out walk slot, 0 to ``WALKERS`` - 1
``fab_rsp_valid``   in  a response is offered
``fab_rsp_ready``   out the block accepts the response in this cycle
``fab_rsp_data``    in  the 64-bit entry
``fab_rsp_poison``  in  the data is poisoned
``fab_rsp_id``      in  id of the read that this answers
=================== === ===================================================

A read is transferred when ``fab_req_valid`` and ``fab_req_ready`` are both
high. Once ``fab_req_valid`` is high, it stays high with ``fab_req_addr`` and
``fab_req_id`` unchanged until the read is accepted, unless a core reset
starts. Each id has at most one read outstanding, so the fabric may answer
reads in any order. A response is transferred when ``fab_rsp_valid`` and
``fab_rsp_ready`` are both high. The fabric must hold a response until it is
accepted. ``fab_rsp_ready`` is low during a core reset and may be low in
other cycles.

The fabric must return exactly one response for every accepted read, and none
for an id with no read outstanding. Section 10.1 gives the one exception,
responses to reads accepted before a core reset.

7. AXI4-Lite port
=================

The register port is an AXI4-Lite slave on ``axi_clk``, with a 12-bit byte
address and 32-bit data. Its signals are listed in the following table.

===================== === ===============================================
Signal                Dir Function
===================== === ===============================================
``axi_awvalid``       in  write address offered
``axi_awready``       out write address accepted
``axi_awaddr[11:0]``  in  write byte address
``axi_wvalid``        in  write data offered
``axi_wready``        out write data accepted
``axi_wdata[31:0]``   in  write data
``axi_wstrb[3:0]``    in  byte lane strobes
``axi_bvalid``        out write response offered
``axi_bready``        in  write response accepted
``axi_bresp[1:0]``    out 0 OKAY, 2 SLVERR
``axi_arvalid``       in  read address offered
``axi_arready``       out read address accepted
``axi_araddr[11:0]``  in  read byte address
``axi_rvalid``        out read data offered
``axi_rready``        in  read data accepted
``axi_rdata[31:0]``   out read data, zero with SLVERR
``axi_rresp[1:0]``    out 0 OKAY, 2 SLVERR
``err_irq``           out high while ERR_STATUS.VALID is set
===================== === ===============================================

The port follows the AXI4-Lite handshake rules. Write address and write data
may arrive in either order or together. The block has at most one write and
one read in progress and holds ``axi_bvalid`` or ``axi_rvalid`` until its
handshake. Address bits [1:0] are ignored.

A write takes effect in the core before its write response is given. A read
returns the value of a cycle between its address handshake and its data
handshake. Therefore a read whose address handshake follows a write's response
handshake returns the written value or a later one.

Access outcomes by address are given in the following table.

======================== ===================================================
Address                  Outcome
======================== ===================================================
a register of section 8  as the register's access type says
other 0x300 to 0x3FF     read zero with OKAY, writes ignored with OKAY
any other address        SLVERR, read data zero, writes ignored
======================== ===================================================

The registers of section 8.7 exist in the ECO database only. In the frozen
database every address from 0x300 to 0x3FF reads zero and ignores writes,
with OKAY.

A write to a read-only register is ignored and answered OKAY. A read of a
write-only register returns zero with OKAY, except CMD. Byte lanes whose
``axi_wstrb`` bit is low leave read-write fields unchanged.

8. Registers
============

8.1 Map
-------

The registers are listed in the following table. Bits not named read zero and
ignore writes. Every register is a core_clk flop, cleared only by a core
reset.

======= =============== ====== ============ ====================================
Address Name            Access Reset value  Fields
======= =============== ====== ============ ====================================
0x000   ID              RO     0x0E1A0100   identification
0x004   CTRL            RW     0            [1:0] MODE
0x008   STATUS          RO     0            [0] CMD_BUSY, [1] ERR_VALID
0x010   CTX_BASE_LO     RW     0            [31:3] context table base [31:3]
0x014   CTX_BASE_HI     RW     0            [19:0] context table base [51:32]
0x020   CMD             W      0            [1:0] KIND, [31:16] RID
0x024   CMD_IOVA_LO     RW     0            [31:12] IOVA[31:12]
0x028   CMD_IOVA_HI     RW     0            [15:0] IOVA[47:32]
0x030   INJECT          RW     0            [7:0] MASK, [15:8] ARM
0x040   ERR_STATUS      RO     0            [0] VALID, [3:1] KIND, [6:4] SOURCE,
                                            [9:8] WAY, [23:16] SET
0x044   ERR_IOVA_LO     RO     0            [31:12] IOVA[31:12]
0x048   ERR_IOVA_HI     RO     0            [15:0] IOVA[47:32], [31:16] RID
0x04C   ERR_COUNT       RO     0            [15:0] count, saturating
0x050   ERR_CLEAR       W      0            [0] CLEAR
0x054   CE_COUNT        RO     0            [15:0] count, saturating
0x060   HIT_COUNT       RO     0            [31:0] count, wrapping
0x064   MISS_COUNT      RO     0            [31:0] count, wrapping
0x068   WALK_COUNT      RO     0            [31:0] count, wrapping
0x300   BLOCK_STATUS    RO     0            [15:0] VALID, [16] OVERFLOW,
                                            [17] WAITING, [18] LOST
0x304   BLOCK_CLEAR     W      0            [15:0] ENTRY, [16] OVERFLOW
0x308   BLOCK_WAITING   RO     0            [15:0] RID, [31] VALID
0x340   BLOCK_ENTRY_n   RO     0            [15:0] RID, [31] VALID, entry n
                                            (0 to 15) at 0x340 + 4n
======= =============== ====== ============ ====================================

8.2 CTRL
--------

MODE selects the translation mode, as in the following table. MODE reads back
as written.

===== =========== =========================================================
MODE  Name        Behaviour
===== =========== =========================================================
0     OFF         every ``rpN_req_ready`` low
1     TRANSLATE   requests are translated (section 5.1)
2     BYPASS      requests are answered OK with PPN = {4'b0, IOVA[47:12]},
                  except those answered POISONED by section 8.7
3     (reserved)  treated as OFF
===== =========== =========================================================

Requests accepted before a MODE write's response may be answered under the old
or the new mode, and requests accepted after it use the new mode. Every
accepted request is answered, also when MODE is set to OFF while it is in
flight. Walks in flight complete in every mode, and invalidation commands run
in every mode.

8.3 Invalidation commands
-------------------------

A CMD write issues a command when ``axi_wstrb[0]`` is set and KIND
(``axi_wdata[1:0]``) is not zero. The command takes RID from
``axi_wdata[31:16]`` and the page from CMD_IOVA_HI and CMD_IOVA_LO as they
stand at that write. The commands are given in the following table.

===== ============================= ===========================================
KIND  Command                       Clears
===== ============================= ===========================================
1     invalidate all                every IOTLB, context and walk-cache entry
2     invalidate by requester       every IOTLB entry of RID in both banks,
                                    its context entry, and its level-1 and
                                    level-2 walk-cache entries
3     invalidate one page of RID    the IOTLB entry of (RID, page), and the
                                    level-1 and level-2 walk-cache entries of
                                    RID on that page's path
===== ============================= ===========================================

Every command also clears the IOTLB ways and walk-cache ways in its scope
whose tag is uncorrectable, and lifts the quarantine of the entries that it
clears. A by-requester or by-page command logs each uncorrectable IOTLB tag
that it clears as KIND 1 with the command's RID. The logged IOVA is the
command's page, or for a by-requester command the bank and set in IOVA[20:12]
with the other bits zero. Invalidate all, and the clear of an uncorrectable
walk-cache word, log nothing.

STATUS.CMD_BUSY is set from the write's response until the command completes.
After completion, no response is given and no entry is held that was derived
from a fabric response returned before the CMD write's response. A command
restarts every walk in flight, whatever its scope. Only timing shows the
restart, as extra fabric reads and WALK_COUNT.

A CMD write while CMD_BUSY is set, also one that issues no command, is
answered SLVERR and has no effect. Any other CMD write that issues no command
is answered OKAY and has no effect. A read of CMD returns {RID, 14'b0, KIND}
of the last command issued.

8.4 Error injection
-------------------

INJECT arms faults on the next write of chosen memories. The arm bits are
given in the following table.

===== ========================= ================================================
Bit   Target                    Fault
===== ========================= ================================================
8     bank 0 IOTLB tag          next tag macro write has MASK XORed into its
                                check bits
9     bank 0 IOTLB data         next data macro write, likewise
10    bank 1 IOTLB tag          as bit 8, bank 1
11    bank 1 IOTLB data         as bit 9, bank 1
12    context cache             next fill's way has MASK XORed into its check
                                bits
13    level-1 walk cache        as bit 12
14    level-2 walk cache        as bit 12
15    walk address residue      next residue comparison mismatches
===== ========================= ================================================

An arm bit clears itself in the cycle its fault is taken, and reads back zero
from then on. A MASK with one bit set gives a corrected error on every later
read of the word, and a MASK with two bits set gives an uncorrectable one.
Other masks give no defined outcome. In a walk-cache fill only the filled way
is changed, and the other way is written back as read. Software should write
INJECT only while the arm bits that it changes read zero. An INJECT write
that meets the take of an arm bit in the same cycle leaves the written value.

8.5 Error log
-------------

The first uncorrectable error, residue mismatch or poisoned fabric response
sets ERR_STATUS.VALID and records the fields in the following table. The log
then holds until ERR_CLEAR, and each later error increments ERR_COUNT. A
poisoned response that a stale walk discards, or that the drain after a core
reset drops, is neither logged nor counted.

========== ================================================================
Field      Value
========== ================================================================
KIND       1 IOTLB tag, 2 IOTLB data, 3 walk cache, 4 residue, 5 fabric
           poison
SOURCE     0 bank 0, 1 bank 1, 2 context cache, 3 level-1 cache, 4 level-2
           cache, 5 walker
WAY        IOTLB way 0 to 3, walk-cache way 0 or 1, zero for SOURCE 5
SET        IOTLB set 0 to 255, walk-cache set 0 to 63, zero for SOURCE 5
IOVA, RID  the page and requester of the request or walk that met the error,
           or those of the command that cleared it (section 8.3)
========== ================================================================

The sets that SET reports are chosen as in the following table, where the
IOVA and RID are those of the request.

================= =================================
Memory            Set
================= =================================
IOTLB             IOVA[20:13], in bank IOVA[12]
context cache     RID[5:0]
level-1 cache     RID[5:0] XOR IOVA[44:39]
level-2 cache     RID[5:0] XOR IOVA[35:30]
================= =================================

Each of the three sources (bank 0, bank 1, walker) reports at most one error
per cycle. When several errors arrive in one cycle with the log empty, the
lowest SOURCE is logged and the others are counted. A write of ERR_CLEAR with
``axi_wstrb[0]`` and bit 0 set clears VALID, every log field, ERR_COUNT and
``err_irq``. An error that arrives in the cycle the clear takes effect is
logged as the first error of the new log. ``err_irq`` follows
ERR_STATUS.VALID through one axi_clk register.

8.6 Counters
------------

The event counters are given in the following table. They are cleared only by
a core reset.

=========== ================================================================
Counter     Event
=========== ================================================================
CE_COUNT    a source corrects at least one word in a cycle (up to 3 a cycle)
HIT_COUNT   a lookup finds a valid matching IOTLB entry, whatever its status
            (up to 2 a cycle)
MISS_COUNT  a lookup is handed to the walker
WALK_COUNT  a walk slot starts a walk, restarts included
=========== ================================================================

A lookup that is poisoned by an uncorrectable tag with no other way hitting
counts as neither hit nor miss. Bypass requests count nothing. Errors are
checked in the tag words of valid IOTLB ways, the data word of the hitting
way, and the words of valid walk-cache ways read by a lookup.

8.7 Blocked requesters
----------------------

The ECO database holds a table of 16 blocked requester IDs. An ID enters it
when a bank answers one of its requests POISONED, and every request of a
blocked ID is then answered POISONED with PPN 0 at intake, in TRANSLATE and in
BYPASS mode. A sixteenth new ID fills the table. A seventeenth becomes the
waiting ID and sets OVERFLOW, after which every request of every ID is
answered POISONED at intake. The waiting ID takes the next entry that
software frees, and OVERFLOW can be cleared once no ID waits. A further new
ID that finds the table full while one waits is lost, and OVERFLOW then stays
set until a core reset. The rules, the entry order and the timing at the
ports are given in the oeiras_iommu specification, section 13. The registers
are given in the following table.

=============== ======== ====================================================
Register        Field    Meaning
=============== ======== ====================================================
BLOCK_STATUS    VALID    bit n is the valid bit of entry n
BLOCK_STATUS    OVERFLOW set when a new ID found every entry valid, held
                         until cleared, and set while WAITING or LOST is set
BLOCK_STATUS    WAITING  an ID that found every entry valid waits for one
BLOCK_STATUS    LOST     a new ID found every entry valid while another ID
                         waited and was not stored. Cleared only by a core
                         reset.
BLOCK_CLEAR     ENTRY    a 1 in bit n clears entry n, and a 0 leaves it
BLOCK_CLEAR     OVERFLOW a 1 clears OVERFLOW if no ID waits and LOST is
                         clear after the write's entries, and a 0 leaves it
BLOCK_WAITING   RID      the waiting requester ID
BLOCK_WAITING   VALID    an ID waits (as BLOCK_STATUS.WAITING). With no ID
                         waiting the register reads zero as a whole.
BLOCK_ENTRY_n   RID      requester ID held by entry n
BLOCK_ENTRY_n   VALID    entry n is valid. An entry that is not valid reads
                         zero as a whole.
=============== ======== ====================================================

A BLOCK_CLEAR write clears ENTRY bits 7:0 only with ``axi_wstrb[0]`` set,
bits 15:8 only with ``axi_wstrb[1]`` set, and OVERFLOW only with
``axi_wstrb[2]`` set. One write can clear several entries and OVERFLOW
together, and a waiting ID takes an entry that the same write frees before
OVERFLOW is judged. A clear of an entry that is not valid has no effect.
BLOCK_CLEAR reads zero. Its write response comes 8 core cycles later than
that of a write to another register, so that it follows every poisoned
response whose entry the clear removed (specification, section 13.4).
Blocked requests count in no counter and are not logged.

9. Containment
==============

Faults are answered and logged as in the following table. Only the words
that section 8.6 names are checked.

.. list-table::
   :header-rows: 1
   :widths: 30 22 16 32

   * - Fault
     - Response of this request
     - Log KIND, SOURCE
     - Later requests to the same page
   * - corrected error
     - as without the error
     - CE_COUNT only
     - as without the error
   * - uncorrectable IOTLB data on a tag hit
     - POISONED
     - 2, bank
     - POISONED (entry quarantined)
   * - uncorrectable IOTLB tag
     - POISONED only if no other way hits
     - 1, bank
     - miss and walk (way invalidated)
   * - hit on a quarantined entry
     - POISONED
     - not logged
     - POISONED until invalidated
   * - uncorrectable context or walk-cache word, in either way of the set,
       whichever key it holds
     - POISONED
     - 3, cache
     - walk again (way invalidated)
   * - residue mismatch
     - POISONED
     - 4, walker
     - POISONED until invalidated
   * - poisoned fabric data
     - POISONED
     - 5, walker
     - POISONED until invalidated

A fill probe checks the set as a lookup does, and errors that it meets are
handled and logged as above. A fill does not write, and its request is
answered POISONED, when its probe finds the entry for its page quarantined or
with uncorrectable data, or finds an uncorrectable tag anywhere in the set.
Quarantined entries and entries with uncorrectable data are never replaced.
When no way of the set can be replaced, the request is answered from its walk
result and no entry is written.

An uncorrectable tag is cleared with its way, so a quarantine that the way
held is lost with it. The error log keeps the event, and the next request of
that page walks again.

10. Resets
==========

10.1 Core reset
---------------

``core_rst_n`` must be held low for at least 16 core_clk cycles. A core reset
alone does what is listed below.

* It clears every translation state: IOTLB and walk-cache valid bits, walks
  and queues. Every register of section 8 returns to its reset value (MODE to
  OFF), including the error log, the counters and the blocked-requester
  table.
* While the core is in reset, ``rpN_req_ready``, ``rpN_rsp_valid``,
  ``fab_req_valid`` and ``fab_rsp_ready`` are low.
* ``axi_awready``, ``axi_wready`` and ``axi_arready`` are low from at most two
  core_clk cycles after the core enters reset until it leaves reset.
* An AXI transfer in progress when the core reset starts, or accepted before
  those readies fall, is completed with SLVERR (a read returns zero), and a
  write has no effect that survives the reset.
* For ``FAB_DRAIN`` cycles after the core reset ends, ``fab_req_valid`` stays
  low and ``fab_rsp_ready`` is high, and every fabric response is accepted and
  dropped. The fabric must return every response to a read accepted before the
  reset within that time.
* Root-port readies stay low until software writes MODE to 1 or 2.

10.2 AXI reset
--------------

``axi_rst_n`` must be held low for at least 8 axi_clk cycles. An AXI reset
alone changes no translation state, register, log, counter or blocked
requester. Root ports and
walks keep running, and errors are logged and counted. While it lasts,
``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid``,
``axi_rvalid`` and ``err_irq`` are low. A transfer that it catches is given no
response, and its write either takes full effect or none. ``err_irq`` returns
after the reset if ERR_STATUS.VALID is still set.

10.3 Both resets and the first access
-------------------------------------

The two resets may overlap in any way. The logic of a domain leaves reset two
cycles of its clock after the pin rises. An access offered in the first cycle after a
reset ends waits for the ready of its port and then completes normally. In
scan mode (``test_mode`` = 1) the pins act without the synchronizers.

11. Requests that meet
======================

The outcome wherever two requests meet on one address or resource is given in
the following table. "Order free" means that either order can occur and both
are correct.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - two ports on one bank in one cycle
     - served one after the other, round-robin among ports, order free, both
       answered
   * - two requests of one port to one bank
     - looked up in acceptance order. Responses may still return out of order
       if one misses.
   * - two requests for one page, from one port or two
     - each is looked up alone. If both miss, both walk, and each is answered
       from its own walk.
   * - a lookup against a fill of the same set
     - the lookup sees the set wholly before or wholly after the fill's write,
       order free
   * - two walks of one page
     - each is answered from its own walk. The second fill overwrites the
       first one's way, so the set never holds the page twice. If the first
       entry is quarantined, the second fill does not write and its request
       is answered POISONED.
   * - two walk-cache fills of one set
     - written one after the other. A fill reuses a valid way whose tag
       already matches, so one key never holds both ways, and an invalidated
       way never returns.
   * - a fill against an invalidation
     - if the command's stall comes first, the fill is dropped. Its request,
       if not yet answered, is answered once from the restarted walk, and if
       already answered is not answered again. Otherwise the fill writes, and
       the command clears the entry when it is in scope.
   * - commands in series against walks
     - a command's stall waits until every walk restarted by the previous
       command has answered its request, so misses always progress. A walk
       counts as restarted from the first time it starts again from the
       context lookup. A stale walk that has not started again, such as one
       still waiting for its outstanding read, is not waited for.
   * - CTX_BASE written with walks in flight
     - walks in flight may use the old, the new or a mixed base. Software must
       issue invalidate all after changing CTX_BASE, and once that completes
       every walk uses the new base.
   * - MODE written with requests in flight
     - section 8.2
   * - CMD written during a command
     - SLVERR, with no effect on either command
   * - CMD_IOVA written during a command
     - the running command is not affected
   * - INJECT written as an arm bit is taken
     - section 8.4
   * - ERR_CLEAR against a new error
     - section 8.5
   * - errors of several sources in one cycle
     - the lowest SOURCE is logged, the others are counted
   * - counter read against events
     - the value of one cycle in the read's window (section 7)
   * - read and write of one register
     - order free, unless the read's address handshake follows the write's
       response
   * - core reset against fabric reads
     - section 10.1
   * - AXI reset during a transfer
     - section 10.2
   * - poisoned response against later requests of its requester ID
     - specification, section 13.4
   * - poisoned responses from both banks in one cycle
     - bank 0's ID takes the lower entry (specification, section 13.2)
   * - BLOCK_CLEAR against a poisoned response of the same ID
     - the clear acts first, so the ID enters again. A poisoned response
       given after the write response always enters after the clear, and
       for one given before it the order is free (specification, section
       13.4).
   * - BLOCK_CLEAR of OVERFLOW against a waiting ID
     - the waiting ID takes an entry freed by the same write first, and
       OVERFLOW is cleared only if no ID waits after that (section 8.7)
   * - BLOCK_CLEAR with requests of the ID in flight
     - specification, section 13.5
