==================================================
e01: routed repair of p07, stopped by DRT-1231
==================================================

1. Run
======

``flow/eco.tcl`` repairs the routed, filled database of p07 (flow of
f757598) in place and writes the ECO variant (``make eco``). It reads the
sign-off extraction of the routed database (``signoff run --only
parasitics``, 602 s, both corner files alike) so that its view of timing
matches sign-off's, then:

* buffers the sinks of every clock leaf net whose slew is over 55 ps at the
  slow corner, with one BUFx12 at their centre (the specification's 60 ps
  holds at the typical corner, which the flow does not load),
* runs ``repair_design`` with 10% slew and capacitance margins,
* puts a BUFx2 at the load pin of every input-to-register path within
  10 ps of a hold miss, since sign-off takes an input's hold budget from
  another register than the flow does (231.0 ps against 236.3 ps for
  fab_rsp_data[15] at the fast corner),
* repairs setup with a 5 ps margin and hold with a 4 ps margin,
* legalizes only new and resized cells around the locked rest, and routes
  again only the nets whose pins or cells changed.

The repair itself converged on the first try. The following table gives the
figures of the last attempt, from the script's own lines (sign-off
parasitics, new nets estimated).

===================================  ==================  ==================
Item                                 Before              After repair
===================================  ==================  ==================
Setup, slow corner                   -40.2 ps, 21 ends   +5.2 ps
Hold, fast corner                    -2.0 ps             +4.1 ps
Clock pins over 55 ps (slow)         232 in 37 nets      37 leaf buffers
Slew violations (repair_design)      23 nets             33 buffers, 2 sized
Input hold buffers                   n/a                 36
Setup repair                         56 endpoints        80 cells sized (70 by Vt)
Hold repair                          154 endpoints       61 buffers
Nets routed again                    n/a                 273
===================================  ==================  ==================

2. Routing the repair
=====================

The detailed router takes every net with a guide as its own. In a first
trial, with the guides of the stored global route left on every net, track
assignment took 474,429 vertical wires, which is a full route again (about
2 h 30 min here). The script therefore clears the guides of the 104,624
nets that keep their wires, and the router then assigned 5,456 vertical
wires and reported no violation over the first 20% of the die. Its first
iteration still visits the whole die, at 37 to 39 GB on 8 threads.

Every attempt stopped at about half of that iteration::

   [ERROR DRT-1231] Pin g_bank\[0\].u_bank.way1.tag_word_b2\[49\]$_DFF_P_/SE does not have access point
   Error: eco.tcl, 218 DRT-1231

The following table lists the attempts.

=======  =========================================  =============  ==============
Attempt  Change                                     Nets rerouted  Result
=======  =========================================  =============  ==============
2        first complete script                      448            DRT-1231, 70%
3        nets of 4,302 cells beside touched ones    8,452          DRT-1231, 50%
4        Vt swaps keep their place and wires        273            DRT-1231, 70%
5        two free sites beside each new cell        273            stopped by hand
6        scan_enable_0_111_net's wire removed too   274            DRT-1231, 90%
=======  =========================================  =============  ==============

Attempt 6 removed the wire of the first pin's net and kept its guide. It
passed that pin and stopped at 90% of the first iteration, on another
scan-enable pin of an untouched net, with 4,286 violations::

   [ERROR DRT-1231] Pin u_walker.g_slot\[4\].u_slot.request\[29\]$_DFF_P_/SE does not have access point

``pin_access`` run alone (6 threads, 477 s) on the placed database that
attempt 6 wrote before routing gave every signal pin of every standard
cell a preferred access point (0 pins without one). The router's pin
access is therefore not the missing piece by itself; the miss arises
only in the detailed route that keeps the other nets' wires. Finding the
pins one 35 min pass at a time does not converge in a session, so the
forced net stays in the script (``::eco_rerouted_nets``) and the next
attempt is the other remedy that ``signoff help closing`` names: remove
every wire, keep the guides, and route the whole block again (about
2 h 30 min at 8 threads, as in run p07).

The pin's net (scan_enable_0_111_net, 19 scan-enable pins) was not touched
in attempts 4 and 5: it kept its wire, and no new or resized cell stands
within 3 um of the flop (read from the placed database that attempt 5
wrote before routing). The padding of attempt 5 was therefore taken out
of the script again. ``pin_access`` run alone on p07's database gives the
pin one access point. The miss therefore comes from the router's own pin
access in a session that keeps existing wires, as ``signoff help closing``
describes for untouched nets. Its advice is to
remove the wires of such a net as well and route again, which costs one
more 40 min pass for each pin found. No attempt has completed, so no ECO
database, GDS or sign-off run exists.

3. Port skew found on the way
=============================

A walk of p07's netlist from the ports (test, scan, reset and clock ports
left out) found 831 core_clk port registers (sign-off counts 843). Their
arrivals in the sign-off timing table at SS give four clock gates off the
mean of 0.4268 ns:

=================================================  ========  =============
Clock gate                                         Sinks     Offset
=================================================  ========  =============
g_port[1].u_response.u_output_gate                 50        +79 to +85 ps
g_port[1].u_intake.u_tail_gate                     61        +80 to +83 ps
g_port[1].u_intake.u_head_gate                     61        +80 to +82 ps
g_port[3].u_response.u_output_gate                 50        -56 to -58 ps
=================================================  ========  =============

No other port register is more than 50 ps off. The clock path of
g_port[1].u_response.rsp_ppn[23] runs through five latency buffers ahead
of its gate (delaybuf_49 to delaybuf_46 and delaybuf_36), which the tree
builder put in to balance the gate's input, and the gated subtree then
adds two more levels. Feeding those three gates two stages earlier, and
the port 3 output gate through one more buffer, would bring all four
within 50 ps.

The script now does so (``flow/port_skew.tcl``, then
``flow/port_skew_registers.tcl`` for ungated port registers). An OpenROAD
session that loaded p07's routed database and sign-off's SS and FF
extraction and ran the step gave::

   [INFO FLW-0975] g_port\[1\].u_intake.u_head_gate.u_cell: 62 port registers +87.1 ps off the mean, clock taken from delaynet_46_core_clk.
   [INFO FLW-0976] g_port\[3\].u_response.u_output_gate.u_cell: 50 port registers -50.8 ps off the mean, 3 buffers added ahead.
   [INFO FLW-0977] core_clk: worst port register +91.3 ps off the mean at the slow corner; 8 clock gates moved.
   [INFO FLW-0983] core_clk: worst port register +21.6 ps off the mean at the slow corner; 0 ungated registers moved.

The offsets here count from the mean of all core_clk registers, as
sign-off's does (+91.3 ps against its 91 ps); the table above counts
from the mean of the port registers. The +21.6 ps after the moves is the
timer's figure with the moved nets' old extraction, not a routed one. A
trial with a 12 ps limit moved 7 ungated registers onto register-tree
leaves; its first version also took gated leaves, which would have gated
the registers, and the step now takes ungated leaves only.

4. Not run
==========

No sign-off check other than ``parasitics`` ran on any attempt. The timing
figures above are the repair's own estimates before routing.
