=====================================================
r01: synthesis that keeps every RTL register
=====================================================

1. Cause
========

The whole sign-off run on p07's routed database failed its ``rtl`` check:
4,003 of 17,620 register next states were not matched, 208 RTL registers
and 114 netlist registers had no partner, and 128 macro inputs were not
matched, while ``equiv`` and ``gatesim`` passed. The same check on the
synthesized netlist alone (trial t0, byte for byte p07's ``1_2_yosys.v``)
fails the same way, so synthesis is the cause. Two Yosys steps make
registers without an RTL partner:

* The ``fsm`` pass recodes ``g_bank[0].u_bank.priority_ports``,
  ``g_bank[1].u_bank.priority_ports`` and ``u_flush.state`` to one-hot. The
  six unnamed flops ``_142733_`` to ``_142738_`` come from the process that
  holds ``priority_ports``.
* ``memory_dff`` folds the registered syndrome of each
  ``secded_64_56_decode`` into a read port of the ROM made from its
  heavy-syndrome table, which builds 16 new ``*_decode.heavy`` flops.

The fix is ``SYNTH_ARGS = -noabc -nofsm -nordff`` in ``flow/config.mk``.
Merged registers (``clear_scope_q`` and ``inject_mask_q`` across the banks,
``accept_bypass`` across the ports) and the per-bit synchronous resets that
``opt_dff`` forms stay in and do not disturb the check.

2. Trials
=========

Each trial ran ``signoff run --only rtl`` on a copy of the sign-off
configuration whose files name the trial's synthesized netlist and
database, with the limits file unchanged. The following table gives the
results. Cells and area are from ``synth_stat.txt``, times are the check's
own.

=====  ========================  ======  ===========  =======  ===============  ======  =========  =====
Trial  SYNTH_ARGS                Result  Not matched  Differs  No partner       Cells   Area um2   Check
=====  ========================  ======  ===========  =======  ===============  ======  =========  =====
t0     -noabc (p07)              FAIL    3,435        541      208 RTL, 114 net 81,939  27,195.6   510 s
t1     -noabc -nofsm -nordff     PASS    0            0        0                82,370  27,218.1   572 s
t2     -noabc -nofsm             FAIL    35           0        16 net           82,029  27,199.2   330 s
t3     -noabc -nordff            FAIL    3,458        481      214 RTL, 104 net 81,854  27,185.9   363 s
t1p    t1, placed and stitched   PASS    0            0        0                82,370  27,218.1   580 s
=====  ========================  ======  ===========  =======  ===============  ======  =========  =====

The check's own lines for t1::

   PASS  rtl  7 of 7 items passed, 572 s
   note: not a full proof: 116 of 55367 compare points rest on 20000 random cycles

In t1, 17,730 of 17,838 register next states and 1,987 of 1,995 macro
inputs are proved. The other points, mostly bits of the SEC-DED syndrome
and check-bit trees and three bits each of the walker's table-entry
addresses, rest on 64 random runs of 20,000 cycles, which found no
difference. The change costs 431 cells (0.5%) and 22.5 um2 (0.08%).

3. Placed database
==================

Trial t1p ran the flow with the t1 setting through placement on four
threads. The check cannot read ``3_place.odb`` as written, since the
scan-enable buffers and their nets share names until the final stage
renames them (Yosys stops with ``Cannot add cell '\scan_enable_0_0'``). The
same rename was applied to a copy of the placed database, and ``rtl``,
``size``, ``equiv`` and ``gatesim`` pass on it (7 min 48 s at ``-j 4``).

4. Not run
==========

The clock tree, routing and final stages have not been run with this
setting, so ``rtl`` has not been run on a routed database made with it, and
``structure``, ``crossings`` and timing have not been run on the new
netlist. The routed results in the README (p07 and the routed repair e01)
come from the earlier synthesis.
