=====================================
m01: first mutant draw on the bench
=====================================

1. Run
======

The mutant check ran once on commit 03fde78, after every bench run had
passed, with the command::

   signoff run signoff/oeiras_iommu.toml --only lock,design,bench,mutants -j 6 \
      --out build/lead/signoff-mutants

It took 526 s. The bench passed 13 of 13 items and gave
``bench_hits_per_kcycle=2000`` and ``bench_hit_latency_cycles=7``.

2. Result
=========

The check's own lines were::

   FAIL  mutants      1 of 2 items passed, 526 s
           fail all: 63.333 % (at least 85), 19 of 30 caught (1 others proved equivalent, 1 set aside)

The control draw passed its bar. The draw over all modules missed it. The
survivors are listed in the following table, as ``mutants.csv`` gives them.

======  =======  ===========================================================================
Number  Draw     Change
======  =======  ===========================================================================
7       all      secded_64_56_decode: column compare inverted in bank 0, way 1, data decoder
8       all      iotlb_way_slice: tag syndrome bit 1 stuck at 1 in bank 0, way 2
9       all      walk_slot: attribute bit 3 stuck at 1 on the poisoned-fetch restart, slot 3
11      all      residue_adder: operand bit 34 stuck at 1 in the residue of the first operand
15      all      iotlb_error_queue: record 2 kind bit 0 stuck at 1 in bank 1
17      all      secded_128_120_decode: data bit 46 stuck at 0 in the context cache, way 1
19      all      secded_64_56_encode: check bit 7 stuck at 0 in bank 1, way 3, tag
26      all      iotlb_valid_array: clear of bank 0, set group 14, set 2 inverted
27      all      secded_64_56_decode: heavy-syndrome select bit 2 stuck at 0, bank 1, way 2, tag
28      all      iotlb_valid_array: tree-LRU reset constant of bank 1, group 2, set 6 inverted
29      all      port_response: queue tail bit 6 stuck at 0 in port 1's slot select
90      control  reg_axi_front: AXI reset inverted in the read-data clock-gate enable
92      control  iotlb_valid_array: group match of the LRU touch in bank 0 stuck at 0
102     control  iotlb_valid_array: tree update condition inverted in bank 1, group 1, set 4
107     control  iotlb_bank: bank 1, way 3 data-macro enable stuck at 1
======  =======  ===========================================================================

3. Diagnosis
============

Most survivors lie in one copy of replicated logic: one way's codec, one set
of the valid and LRU arrays, one walk slot. The bench injects errors into a
few ways and sets and drives a working set that leaves most sets cold, so a
fault in the other copies changes no checked output in these runs. Mutant 11
needs a residue check whose operand has bit 34 set while the residue stays
equal, mutant 29 needs port 1 to take two responses in one cycle into a
particular queue slot, and mutant 107 changes only the power of an idle macro
read unless a later read is unknown.

4. Follow-up
============

No better test has been written yet, so the check stands in signoff/pending.
The tests that the table calls for are: injection of single and double
errors into every way of both banks and every walk-cache way, tag and data;
a sweep of all 256 sets of each bank with fills, hits, replacement and each
invalidation kind; residue checks with operands over all bit positions; and
the LRU order checked through replacement in every set.
