===========================================
m02: bench cases for the mutant survivors
===========================================

1. Runs
=======

The bench was measured before any change, on commit 8ff3889, and after the
new cases, with the commands below. Each run had its own output folder under
the verification build area (``/var/cache/oeiras/build/tb``).

.. code-block:: sh

   signoff run signoff/oeiras_iommu.toml --only lock,design,bench,coverage -j 4 --out .../cov0
   signoff run signoff/oeiras_iommu.toml --only lock,design,bench,mutants -j 4 --out .../mut0
   signoff run signoff/oeiras_iommu.toml --only lock,design,bench,mutants -j 4 --out .../mut1
   signoff run signoff/oeiras_iommu.toml --only lock,design,bench,mutants -j 4 --seed 2 --out .../mut_seed2
   signoff run signoff/oeiras_iommu.toml --only lock,design,bench,coverage,mutants -j 4 --out .../final

Runs cov0 and mut0 give the state before. Runs mut1 and mut_seed2 were made
on commit 759ed10, and run final on commit e0d369e with the mutant row
removed from signoff/pending.

2. Results
==========

The figures before and after are compared in the following table. The
after column is run final.

=================================  ==================  ==================
Figure                             before (cov0, mut0) after (final)
=================================  ==================  ==================
lines covered                      1408 of 1412        1412 of 1412
branches covered                   576 of 582          579 of 582
mutants caught, all modules        19 of 30 (63%)      27 of 30 (90%)
mutants caught, control logic      16 of 20 (80%)      19 of 20 (95%)
RTL simulation of the nine runs    4.9 s               13.9 s
bench_hits_per_kcycle              2000                2000
bench_hit_latency_cycles           7                   7
=================================  ==================  ==================

The mutant check's own lines in run final were::

   PASS  mutants      2 of 2 items passed, 500 s
   all pass 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
   control pass 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

The draw is the one of m01, because neither the RTL nor the seed changed.

3. Cause and fix
================

Every survivor of m01 sat in a single copy of replicated logic that the
bench's traffic or injections did not reach. The fixes are bench cases
only, and each is listed in the test plan.

The valid and tree pseudo-LRU survivors (26, 92, 102) and the two codec
survivors that need no injection (8, a tag syndrome bit stuck in bank 0,
way 2, and 19, a check bit stuck in the read-side encoder of bank 1, way 3)
are met by a sweep of all 512 IOTLB sets in the invalidate run. The bench
keeps a replacement model of every set and predicts each access as a hit
or a miss, which the fabric's leaf reads must confirm, and CE_COUNT must
read zero after each phase. Mutants 8 and 19 make clean words count as
corrected, and 26, 92 and 102 turn predicted hits into misses::

   invalidate/sweep_lru_0: bank 0 set 226 page 2:  hit expected, leaf read 1 times
   invalidate/sweep_lru_5: bank 1 set 20 page 3:  hit expected, leaf read 1 times

The injection survivors (7 and 15) are met by injecting one and two check
bits into every way of both banks, tag and data, after clean pages have
filled the ways below. The log's WAY field is now checked, which catches the
stuck record bit of mutant 15 in bank 1::

   containment/inject_bank1_way0_data_2_bits: uncorrectable data: ERR_STATUS WAY 1, expected 0

Mutants 11 and 17 needed operand and cached bits that the reference model
never produced, because it placed every page table in order from PPN
0x0200_0000, so bits 35:34 of a table address and bit 12 of a table PPN were
always zero. The model can now place tables at random over the whole PPN
range, and the containment run does so from its injection cases on, with
CTX_BASE moved to a random address. A walk-cache sweep then fills both ways
of every set of the three caches and walks through each cached word.

Mutant 29 needs two responses queued in one cycle while port 1's tail
points at slot 6. Every port now sends hits to both banks at full rate while
MODE is switched to BYPASS and back 20 times, so bank responses and local
answers meet in every queue. Seed 1 of the mixed run catches it and seed 2
does not. Mutant 90 lets the AXI read data follow the core's acknowledge
word in every cycle. A read now waits with axi_rready low while a write
completes beside it, and the monitor fails any response that changes before
its handshake::

   registers/read_data_held_running_0: AXI read data withdrawn or changed from 0e1a0100 to 00000000 before its handshake

4. Second draw
==============

Run mut_seed2 drew other mutants to probe the new cases. It passed both bars
and left six survivors. Four had a reachable effect and got better cases in
commit e0d369e, which were checked against that draw's mutated design
before the commit. The results are given in the following table.

======  =======  ==============================================  =============================
Number  Draw     Change                                          Case that now fails
======  =======  ==============================================  =============================
15      all      tag decoder column compare stuck, bank 1 way 2  none, see section 5
25      all      bank 1 requester sweep set bit 7 inverted       none, the sweep order alone
                                                                 changes
90      control  tree node select stuck, bank 0 set 229          sweep_tree_2_second
96      control  level-2 cache lookup flag true for every op     inject_level2_way0_1_bits
98      control  tree node select inverted, bank 1 set 84        sweep_tree_1_miss
110     control  error record 0 clocked in every cycle, bank 0   two_errors_one_lookup_bank0_3
======  =======  ==============================================  =============================

The draw was not run again through sign-off after these cases.

5. Survivors and what went unchecked
====================================

The four survivors of run final are listed in the following table with the
reason that no bench case reaches them.

======  =======  ==============================================================
Number  Draw     Reason
======  =======  ==============================================================
9       all      attribute bit 3 of walk slot 3 after a poisoned fetch. The
                 attributes are stored with the IOTLB entry and never reach a
                 port
27      all      heavy-syndrome select bit 2 in bank 1, way 2, tag decoder.
                 It changes the result only for a syndrome of weight four or
                 more with a parity error, which needs five inverted bits.
                 INJECT defines outcomes for one and two bits only
28      all      tree reset bit 0 of bank 1, set 38. Every way of a set is
                 filled, and so touched, before its tree names a victim, so
                 the reset value is overwritten first
107     control  data macro enable of bank 1, way 3 stuck high. The extra
                 reads are idle and no output uses them
======  =======  ==============================================================

Mutant 15 of the second draw is of the same kind as 27. INJECT inverts check
bits only, so a data bit in error, which a stuck column compare leaves
uncorrected, cannot be made.

Branch coverage still misses the saturation of ERR_COUNT and CE_COUNT at
0xFFFF, which needs 65,535 events, and the test_mode bypass of the reset
synchronizers, which only scan uses. No INJECT mask of more than two bits is
run, because the interface document defines no outcome for one. Gate-level
runs were not made. Under Verilator's random initial state
(``+verilator+rand+reset+1``) the RTL build stops in its first cycle on the
registered-select assertion of iotlb_bank, before reset has reached the
bank. This was seen on the unchanged bench as well, and sign-off's RTL runs
do not use that option.
