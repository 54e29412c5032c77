# oeiras-iommu

oeiras_iommu is the checked I/O translation unit of a server I/O die. It
translates 48-bit I/O virtual addresses from four PCIe Gen5 root ports into
40-bit physical page numbers through a two-bank IOTLB of 16 SRAM macros, walks
four-level page tables over the coherent fabric with three walk-cache macros,
contains every uncorrectable fault with a poisoned response, and runs
invalidation commands from an AXI4-Lite register port. It is built flat in
ASAP7 at 1.0 GHz with OpenROAD-flow-scripts.

![Routed layout of run e07, the design that sign-off judges](runs/e07_routed_repair_port_registers.png)

The design was signed off on run e07: the whole sign-off run (`signoff run
signoff/oeiras_iommu.toml`) of its routed database and GDS ends in SIGNOFF
PASS, 29 checks passed and none pending (flow of commit 8b1a742). That
result came from a base flow of 5 h and a routed repair that routes every
net again, about 8 h 50 min in all, so it has not been rebuilt in one run.
The flow has since been changed to close before detailed routing and route
once (section "Closure in one route" below). The latest build, runs s03
and s03f (runs/s03_one_command_signoff.rst, commit 6e5ea52 for the
repairs), passes 26 checks with setup +3.4 ps and hold +0.7 ps, port skew
27.0 ps and clock pin slew 55.4 ps, and fails routing and DRC on five
corner spacings that the routed repair's windowed route left at the clock
leaves it routed again (signoff/pending). The windowed route holds every
other wire as a special shape, and the router keeps no corner spacing to
those, so releasing the named neighbours did not converge (trial er03).
Run s05 (runs/s05_one_command_signoff.rst) is the first `make signoff` of
one commit in one start, 5 h 24 min with trials beside it; it rebuilt
s03's routed base exactly, passed 26 checks with setup +4.5 ps and hold
+0.7 ps, and failed routing and DRC on 30 corner spacings after its
repair's release rounds, which are now off. The table below gives each target of the specification with the
best measured figure, the run that produced it and the commit it was
measured on.

## Targets and results

Each target of the specification is given in the following table with its
measured figure and where that figure comes from. Placement figures are
estimates with ideal clocks and typical-only SRAM views derated by 10%.

| Target                              | Limit                 | Measured                          | Run, commit |
|-------------------------------------|-----------------------|-----------------------------------|-------------|
| Clock                               | 1.0 GHz (core_clk)    | synthesized and placed at 1.0 ns  | p02, f7eab69 |
| Setup at SS, placed, 5% OCV, 30 ps  | WNS >= -50 ps at placement, 0 at sign-off | +18.9 ps, TNS 0 (flow of f8ab4d8); -4.6 ps, TNS -15.5 ps with the current flow | p02, f7eab69; p06, bc171ce |
| Hold at FF, placed                  | >= 0                  | +0.9 ps                           | p02, f7eab69 |
| Cells at synthesis                  | about 50,000 (limit 100,000) | 79,870 placed at WALKERS = 6 (84,066 at synthesis with 8) | p02; first synthesis, 3e52e13 |
| Hit throughput                      | >= 2000 hits per 1,000 cycles | 2000                      | bench workload, `signoff --only bench`, 03fde78 |
| Hit latency                         | <= 8 cycles           | 7                                 | bench workload, 03fde78 |
| Utilization at start                | 54%                   | 56.4% placed (cells and macros)   | p02 |
| Outline                             | 5:1                   | core 505.12 x 100.98 um (5.002:1) | p02 |
| SLVT share of cells                 | <= 32%                | 2.9% placed                       | p02 |
| Signal layers                       | M1 to M7              | MAX_ROUTING_LAYER M7, no port above M7 | p01, `scripts/check_targets.tcl` |
| axi_clk against core_clk mean insertion | within 30 ps     | 11.2 ps slow, 10.8 ps fast after 8 delay buffers (tree estimate) | p07, 8abd786 |
| Setup and hold after global route   | >= 0                  | setup +0.6 ps, hold +10.0 ps with the 10 ps margin (route estimate) | p07, a867f31 |
| Global route overflow               | 0                     | 0 on every layer, 1.08 m of wire  | p07 |
| Line and branch coverage            | >= 90% each           | 100% lines, 99.5% branches        | m02, e0d369e |
| Mutants caught                      | 26 of 30 all, 14 of 20 control | 27 of 30, 19 of 20       | m02, e0d369e |
| Detailed route markers              | 0                     | 0 after 2 h 34 min on 8 threads   | p07 |
| Setup at SS, routed, sign-off      | >= 0                  | +3.4 ps at func/SS, passing in every mode and corner (func TT +176 ps, FF +252 ps; shift +6.0 ns and more); e06 had +3.5 ps, p09 -23.7 ps | e07, 8b1a742 |
| Hold at FF, routed, sign-off       | >= 0                  | +1.6 ps in func and in shift; +9.4 ps at TT and +9.8 ps at SS in both modes; passing in every mode and corner; e04 had -23.8 ps in shift and -12.1 ps in func at FF | e07, 8b1a742 |
| Static IR drop per rail             | <= 3%                 | 0.77% VDD (5.38 mV), 0.71% VSS (4.96 mV) at 149.8 mW | e07, 8b1a742 |
| DRC, LVS, routing                   | clean                 | pass, pass, pass; detailed route of the repair (every net) 0 violations after 2 h 39 min | e07, 8b1a742 |
| Whole sign-off run                  | SIGNOFF PASS          | SIGNOFF PASS: 29 checks pass, signoff/pending empty (runs/e07_routed_repair_port_registers.rst); e06 had SIGNOFF FAIL with port skew open | e07, 8b1a742 |
| RTL comparison (`rtl` check)        | pass                  | every item passes on the routed netlist | e07, 8b1a742 |
| Routed repair (`make eco`)          | setup and hold >= 0, no DRC | +5.2 ps setup and +4.1 ps hold at its estimate; detailed route stops with DRT-1231, no database | e01 |
| Routed repair of p09, every net routed again | setup and hold >= 0, no DRC | routed, 0 violations; signed off worse than p09: setup -97.6 ps, hold -30.5 ps at FF (368 endpoints), electrical fails (6 slew, 2 capacitance pins), port skew 62.9 ps, clock slew 78.9 ps; DRC, LVS, rtl, frozen pass | e02, 167b3ae |
| axi_clk against core_clk at the crossing registers, repaired | within 30 ps | +12 ps at SS, 0 ps at FF (`make signoff-own` on e02's database) | e02, 167b3ae |
| Cells at synthesis, `-nofsm -nordff` | about 50,000 (limit 100,000) | 82,370, 27,218.1 um2 with the macros | r01; p09, bd6a4bf |
| Setup and hold after global route, second pass | >= 0 | setup +16.8 ps, TNS 0, hold +7.4 ps with the flow's inputs 10 ps earlier (route estimate) | p09, dc4bcd0 |
| Global route overflow, second pass  | 0                     | 0 on every layer, 1.084 m of wire | p09, dc4bcd0 |
| axi_clk against core_clk mean insertion, second pass | within 30 ps | axi_clk 10.9 ps later at slow and 2.7 ps later at fast after 9 delay buffers (tree estimate); 11.5 ps later at slow (route estimate) | p09, dc4bcd0 |
| Port registers against the mean clock arrival, routed | within 50 ps | 41.0 ps at SS, 37.8 ps at TT, 35.9 ps at FF (core_clk, u_walker.fab_req_addr[21]); axi_clk 75.1 ps at SS against its 100 ps; e06 had 62.0 ps at SS at u_walker.fab_req_addr[22] | e07, 8b1a742 |
| Clock pin slew at TT                | <= 60 ps              | 58.2 ps at u_walker.fab_req_addr[22], moved by the repair onto a tree net 62 um away; e06 had 48.5 ps, p09 69.8 ps at 19 pins | e07, 8b1a742 |
| Signal slew and capacitance         | <= 320 ps             | worst 296 ps at SS, 14.8 fF; p09 had 2 pins over, worst 334 ps | e07, 8b1a742 |
| Utilization and SLVT, routed        | 53 to 70%; <= 32%     | 61.3%; 3.2%, 3,383 of 107,172 cells (`make signoff-own`) | e07, 8b1a742 |
| axi_clk against core_clk at the crossing registers, routed | within 30 ps | +9 ps at SS, -1 ps at FF (`make signoff-own`); p09 had -36 and -28 ps | e07, 8b1a742 |
| Routed repair of p09 with the dont-use cells | setup and hold >= 0, no DRC | routed, 0 violations; setup -29.6 ps, hold -18.0 ps at FF (7 endpoints); clock slew and electrical pass | e03, 263251a |
| Threshold-voltage repair (`make eco-vt`) | no cell moved, no wire changed | 3 cells swapped on e07's repair, setup -22.2 to +3.4 ps, hold +1.6 ps at its three-corner view; e06, 5 cells, -11.3 to +3.5 ps; on e03, 13 cells, setup -29.6 to +6.5 ps, hold -18.0 to -12.1 ps (e04) | e07, 8b1a742 |


## Closure in one route

The work that the routed repair did after routing now happens before it,
on estimates checked against sign-off's extraction:

* Hold buffers. In run r02, 17,902 of its 21,479 hold buffers sat behind
  flop outputs, most of them on shift paths between flops of two clock
  leaves (median hold slack 4.0 ps at the fast corner, against 18.3 ps
  within one leaf). The chains are now reordered by clock leaf after the
  tree (`flow/scan_reorder.tcl`), and hold after the tree is repaired with
  the platform's delay cells. The hold margin is 12 ps, from the loss
  between the global-route estimate and sign-off (runs h01 and s01).
* Clock tree. Every clock gate whose registers lie more than 20 ps off the
  clock's mean is moved once after the tree, each port register is then
  held within 30 ps of the mean on its own, and the reset bypass's hold in
  shift mode is repaired there too (`flow/cts_post.tcl`). Clock leaf sinks
  over 50 ps at SS are split into groups no wider than 25 um, each with its
  own buffer.
* Slew. The margin is 30%, and test_mode's net, a case constant in the
  flow's constraints, is repaired with test_mode free.
* Routing. The global-route adjustments are 0.40 on M2 and 0.35 on M3
  (run rt01). The detailed router runs at fourteen threads under jemalloc,
  which halved its time at 36.5 GB (runs d01 and s02). Every step that
  times paths stays under glibc's allocator: under jemalloc the tree stage
  stopped with signal 11 three times at different points (run d01).
* The routed repair acts on sign-off's own misses only, leaves setup and
  hold to threshold-voltage swaps, and starts no router when no wire
  changed. When nets change, only those are routed, in a scratch session
  that holds every other wire (run er01). That session holds only windows
  10 um around the changed nets, one session a window, and routed run
  s02's 16 changed nets on the whole die in 19 min at 3.3 GB (run er02).
  A kept net that the router's check of the merged wires names beside a
  routed net is routed again alone (commit 5a07d5e). This does not close:
  the router keeps no corner spacing to the held special wires, and in
  trial er03 the check's count at routed nets went from 5 to 9 to 11.
* The late change. Free rows and 240 spare cells stand beside each port
  intake and the register block (`flow/spares.tcl`, integration notes,
  section 8).
* scan_en is timed in shift mode against the shift clock and its port
  budget; it had been held by case analysis in both modes.
* Reset tree. The core reset synchronizer's second stage takes its clock
  about 100 ps earlier after the tree (`OEIRAS_RESET_EARLY`), since s02's
  reset paths lost 60 ps of data path and 24 ps of capture clock from the
  global-route estimate to sign-off's extraction (run c02).
* Clock gates. A tree net takes at most four moved clock gates a pass; run
  s03's first start had hung 18 on one delay net, and its 119 ps of slew
  left u_walker's response registers 120 ps late.
* Port registers are measured again after global route's repair
  (`flow/grt_post.tcl`): gates beyond 25 ps and registers beyond 32 ps of
  the mean are moved and routed again globally before the detailed route.
* The final report step fills the free rows and connects every standard
  cell's supply pins, spares included (sign-off's grid and LVS checks
  failed on s02's base without it).

Run s01 is `make signoff` of commit 3dc7160 from a clean clone at eight
threads. Its detailed route took 3 h 33 min 45 s (45,469 violations after
the first iteration, peak 39.8 GB), and its routed repair added 599 cells
whose route passed over the whole die again (39 min 47 s for the first
iteration), so the session's end stopped it. Sign-off's reading of its
routed database (runs/s01_one_command_signoff.rst, section 6) found setup
-29.1 ps on 21 endpoints, hold -6.3 ps on 18 at FF, 10 clock pins up to
72.3 ps at TT behind one leaf buffer for sinks 100 um apart, and 5 slew
pins, two on test_mode's net. Port skew passed. The threshold-voltage
repair alone, tried on that database, brought setup to +3.1 ps with 30
swaps but left hold at -5.5 ps, since the paths that missed had no cell
left to slow.

Run s02 is `make signoff` of commit 78e672e at fourteen threads
(runs/s02_one_command_signoff.rst). Its stages to detailed routing took
43 min, with 6,322 hold cells against s01's 7,515 (counted in its
global-routed database; the repair's own summary lines gave 337). Its detailed route ended
clean after 2 h 30 min (s01: 3 h 34 min), peak 37.4 GB, of which one M3
spacing miss above intake 2's free rows, where s01's last misses lay too,
took the last 20 min. The final database stood 3 h 23 min after the start.
The routed repair then found no flop clock pin to buffer, but 18 port
registers beyond 45 ps of core_clk's mean at SS (worst +53.0 ps at
intake 2), moved 8 of them and buffered 6 inputs, and its route of those
10 nets would have passed over the whole die again, so the run was
stopped at 3 h 47 min. Sign-off's reading of s02's routed database passed
clock pin slew and the electrical limits and missed hold by 1.1 ps on one
endpoint, but missed setup by 39.0 ps on 87 endpoints of the synchronous
reset tree and port skew by 3 ps on 7 registers of intake 2 (record,
section 7). The intakes' free rows are now blocked before
global placement, which thinned the band above intake 2 from 71% to 58%
of cell area in a placement trial (run fr01).

Run s03 (runs/s03_one_command_signoff.rst) is `make signoff` at fourteen
threads from a clean clone, started at commit f576d50 and brought forward
twice when a stage stopped: at the global route hook (EST-0104) and at the
final report step's fill (FILL_CELLS). Each time the stages before the
stop stood by their sums, and the detailed route, killed once by the
kernel while trials ran beside it, was started again from the same global
route. Its stages: synthesis to placement 16 min, the tree 9 min 23 s,
global route 15 min 59 s, the detailed route clean after 5 iterations in
1 h 31 min 48 s at 37.0 GB (41,165 violations after the first), the final
report 4 min 52 s, and the extraction, both repairs, sign-off and the own
checks 1 h 19 min 53 s. After the reset stage's early clock and the
tree's gate cap, the routed repair moved no port register (port skew
26.9 ps at SS, s02: 53.0 ps) and routed its two new nets in one window in
59 s. Sign-off passed 26 checks, DRC, LVS, rtl and gatesim among them, and
failed hold at FF by 0.9 ps on one endpoint and clock pin slew at TT on
two pins (71.5 ps) 58 um from their leaf buffer; setup passed at +3.3 ps.
The routed repair now buffers both kinds (run s03, section 9).

Run s05 (runs/s05_one_command_signoff.rst) is `make signoff` of commit
5a07d5e from a clean clone at fourteen threads, in one start that was not
touched. Its synthesized netlist, placed and tree databases are byte for
byte s03's, and its detailed route went through the same violation counts
(41,165 after the first iteration, clean after the fifth) to the same
974,316 um of wire and 1,149,923 vias, so the base flow rebuilds exactly
at a fixed thread count. Its stage times from the tree stage on (tree
13 min 5 s, global route 27 min 48 s, detailed route 2 h 8 min 19 s at
37.0 GB) are longer than s03's because trials and a CI run shared the
machine. Its routed repair's release rounds ended at 35 markers of the
router's check at routed nets, and sign-off failed routing and DRC on 30
corner spacings and 5 other markers there; every other check passed
(setup +4.5 ps at SS, hold +0.7 ps at FF, port skew 26.7 ps, clock pin
slew 55.4 ps). The whole run took 5 h 24 min 26 s.

## Closed and open

Closed: the specification and interface documents (doc/), the design review
table, the reference model, the three Murphi models (`make model`: the
invalidation protocol with 1,802,184 states in 7 s, the bank pipeline with
2,513,584 states in 140 s, the walk-cache fill path with 17,562 states in
7 s, all with no error; 18 variants of the plan as written fail with their
counterexample), the full-size RTL, the self-checking testbench (9 runs,
all passing, 13.9 s of simulation), constraints for the `func` and `shift`
modes, and the flow through global route on the plan's floorplan with scan
swap, 8 location-ordered chains, the clock trees and the axi_clk delay chain.
The mutant and coverage checks pass (run m02). `signoff run --early` on the
placed database passes lock, placement, sdc, constrained and exceptions.
The routed repair of run e07 and its whole sign-off run (SIGNOFF PASS; run
e07's paragraph below) close the routed design.

Open: `make signoff` from a clean checkout as one command within 5 h and
ending in SIGNOFF PASS. Run s05 ran as one command and rebuilt s03's
routed base exactly, but the routed repair's windowed route (run er02)
leaves corner spacings at the nets it routes again, since the router keeps
no corner spacing to held special wires (signoff/pending, trial er03).
Neither releasing the named nets, a wider spacing rule for the routed nets
nor held regular wires cured it in trials er03 and er04. What remains is a
route of the whole database with every wire regular, or no new wire after
the detailed route (far clock sinks buffered at the tree stage, the last
hold misses mended by threshold-voltage swaps of the launching flop). Thin
margins that pass: the clock pin slew of u_walker.fab_req_addr[22], which
e07's repair moved onto a tree net about 62 um away, is 58.2 ps at TT
against 60 ps, and hold at FF is +1.6 ps (run e07).

The runs that led there, in order. The first whole sign-off run, on p07's
routed database and GDS, failed four checks, each listed in signoff/pending
then: routed setup (-40.2 ps at SS) and
hold (-4.1 ps at FF), clock port skew and clock slew, signal slew after
extraction, and the RTL comparison (all 308 outputs are proved equal). The
RTL comparison failed because Yosys recoded three state registers and
folded the SEC-DED syndrome registers into a ROM; `flow/config.mk` now
synthesizes with `-nofsm -nordff`, with which the check passes on the
synthesized and the placed netlist (run r01).

Run p09 takes that synthesis through the whole flow with the changes that
p07's losses between the flow's estimate and sign-off called for: 30 ps of
setup margin and 20% of slew and capacitance margin in every repair, data
inputs held 10 ps earlier for hold, a buffer of its own for clock leaf
sinks over 50 ps after the tree, the clock gates of port registers moved
toward the mean arrival (`flow/port_skew.tcl`), and the axi_clk chain aimed
10 ps below core_clk's mean. Its whole sign-off run passes 24 checks; the
rtl check now proves every register, and slack, clocks and electrical stay
open with smaller misses than p07's, each in signoff/pending: setup -23.7 ps
(10 endpoints), hold -14.1 ps at FF on scan-input paths, port skew 64.7 ps,
clock slew 69.8 ps at 19 pins, and 2 signal pins over 320 ps. The own
checks pass but for the axi_clk balance at SS (-36 ps at the crossing
registers), which the tree hook measured against the mean of all core_clk
registers instead of the crossing ones (run p09).

The routed repair (`flow/eco.tcl`, run e01) buffers the long clock leaves,
splits the slow signal nets and repairs setup and hold on sign-off's own
extraction. Six attempts that routed only the changed nets stopped with
DRT-1231 on scan-enable pins of untouched flops, while pin access alone
finds an access point for every pin. It now routes every net again from
its guide (`ECO_ROUTE = all`, about 2 h 30 min at 8 threads), and it moves
the clock gates and then the ungated port registers toward the mean on
sign-off's extraction (`flow/port_skew.tcl`, `flow/port_skew_registers.tcl`);
on p07's extraction that step found the three port 1 gates at +87 to +88 ps
and five gates of ports 2 and 3 at -33 to -51 ps, and left +21.6 ps at its
own estimate. Run e02 took it through on p09 (3 h 49 min, detailed route
clean): the axi_clk balance at the crossing registers then passes (+12 ps
at SS, 0 ps at FF), but sign-off of the repaired database came out worse
than p09 on setup (-97.6 ps), hold (-30.5 ps at FF), signal slew and
capacitance, port skew and clock slew. The causes, read from the reports,
were barred HB1xp67 wire buffers (ORFS sets its dont-use cells only in its
own stage scripts), a leaf buffer ahead of two walk-cache SRAMs, and 56
port registers moved onto two leaves whose new nets the timer saw without
parasitics (runs/e02_routed_repair_p09.rst). Commit 73c07f0 mends the first
two and drops the register moves.

Run e03 took that repair through on p09 (3 h 20 min, detailed route clean
after 3 h 3 min): clock slew (45.2 ps at TT) and the electrical limits pass,
but setup stood at -29.6 ps and hold at -18.0 ps at FF, all hold misses at
u_regs.u_axi_front.request, whose clock the repair had put behind a new
leaf buffer (runs/e03_routed_repair_dont_use.rst). The threshold-voltage
repair (`make eco-vt`, `flow/eco_vt.tcl`, run e04) then works on e03's
database with sign-off's extraction at all three corners and swaps only
between flavours of one layout, so no cell moves and no wire changes: 13
cells in 9 minutes. Sign-off now judges its database (variant eco_vt, with
a [frozen] section from p09's routed database). Setup passes in every mode
and corner; hold misses stay at u_regs.u_axi_front.request's data input and
four scan inputs, and port skew at the chain-2 head, each then listed in
signoff/pending (runs/e04_threshold_voltage_repair.rst).

`make signoff` has not run from a clean checkout as one command: its parts
add up to more than a session (about 9 h 40 min on run e04's figures, 8 h
50 min on run e07's). On a new machine whose
build folder was lost, `make final` from the empty folder took 4 h 59 min
53 s at eight threads, peak 40.8 GB, and reproduced every figure that p09
recorded, down to the detailed router's violation counts and 902,007 um of
wire (run r02, 01f9411). The other parts: the routed repair 3 h 20 min
plus 8 min of sign-off extraction (run e03; 472 s for the extraction in
run r02); the threshold-voltage repair 9 min plus 10 min of extraction
(run e04); the own checks 8 min 30 s and sign-off 25 min 58 s at `-j 8`
(run e04). On run e06 the parts took: the routed repair with every net
routed again 3 h 16 min, the threshold-voltage repair 15 min 34 s with its
extraction, sign-off 29 min 14 s and the own checks 13 min 32 s beside it.
On run e07: the routed repair 3 h 3 min, the threshold-voltage repair
15 min 31 s, sign-off 27 min 58 s and the own checks 7 min 54 s beside it;
with `make final`'s 5 h (r02), about 8 h 50 min in all.

The routed repair now times every net that it adds or reconnects with a
placement-estimated wire over sign-off's extraction (`flow/eco_estimate.tcl`,
`flow/spef_merge.py`), since e03's hold misses came from a leaf buffer that
it had timed with no wire, and brings the scan-port registers, the heads
and tails of the chains that sign-off counts as port registers, to the mean
clock arrival on their own clock pins (`flow/eco_scan_ports.tcl`). On the
tree database of run r02 at its placement estimate, with its limit lowered
from 30 to 15 ps for the trial, that step brought ten
early ones (-26 to -38 ps) to -10 to +3 ps with one buffer each and moved
one late one (+38.8 ps) to -8.3 ps. `ECO_ROUTE = changed` routes only the
changed nets and the scan-enable tree again. Run e05 (270d6a2) took that
repair onto r02's database: at its placed repair setup +11.1 ps and hold
+8.0 ps on the extraction and estimate, the ten early scan-port registers
(-52.9 to -64.8 ps) at -11.0 to +11.0 ps, 322 hold buffers, and 1,823 nets
to route again; the detailed route's first iteration passed the whole die
in 36 min 36 s with 13,792 violations and no DRT-1231, where every attempt
of run e01 had stopped, and the second left 2,600 after 37 min; the third
then stopped with DRT-1231 on two scan-input pins, so the repair has no
routed database yet (runs/e05_routed_repair_estimated.rst).

Run e06 (a3874ba) took the same repair through with every net routed
again, and with one step more: hold of the reset bypass in shift mode,
which the flow constraints (test_mode at 0) do not time, read with
test_mode at 1 and the reset pins 10 ps early. That step found
u_regs.u_axi_front.request at -21.2 ps and mended it with 3 hold buffers.
The detailed route ended with 0 violations after 2 h 51 min (`make eco`
3 h 16 min, peak 45.2 GB), and `make eco-vt` swapped 5 cells for setup
(-11.3 to +3.5 ps on sign-off's extraction). The whole sign-off run of
its database (29 min 14 s at `-j 8`) passes 27 checks, with setup
+3.5 ps and hold +1.8 ps as worst slacks, passing in both modes and all
three corners; it failed slack only on e04's three hold rows, under which
nothing failed any more (removed), and leaves clocks open on one port
register 62.0 ps late at SS, u_walker.fab_req_addr[22], which sits 64 um
from its leaf driver behind a leaf buffer of its own and which no step of
the repair moves (signoff/pending). The own checks pass
(runs/e06_routed_repair_full_route.rst).

Run e07 (8b1a742) measures every port register on its own after the gate
step, functional ones as well as the scan-port ones, and moves a late one
up its own branch of the tree; a clock buffer left without a load goes
with its net. Functional port registers are moved beyond 45 ps, scan-port
ones beyond 30 ps, and no tree net takes more than four: a trial at 30 ps
for all would have moved 56 registers that sign-off had passed, 45 onto
one tree net, as run e02 had done to its cost. On r02's database the
repair moved u_walker.fab_req_addr[22] from +61.6 to -13.2 ps at its
estimate and removed its leaf buffer; the detailed route of every net
ended with 0 violations after 2 h 39 min, and `make eco-vt` swapped 3
cells for setup. The whole sign-off run ends in SIGNOFF PASS (29 checks,
signoff/pending empty): setup +3.4 ps and hold +1.6 ps as worst slacks,
port skew 41.0 ps at SS, IR drop 0.77%; the moved register now has the
worst clock pin slew, 58.2 ps at TT against 60 ps. The own checks pass
(runs/e07_routed_repair_port_registers.rst).

Two bench weaknesses are listed in the test plan's notes: the bank's
registered-select assertions fire under Verilator's random initial state
before reset arrives, and a walk-cache fill's own read counts a corrected
word in CE_COUNT where the interface document counts only lookups.

## Requester-blocking ECO

Requester blocking (specification, section 13) is added after freeze as
patches in `eco/` that `make eco-source` applies to a copy of the frozen
files, so `rtl/`, `tb/` and `model/` stay as frozen and `make final` still
builds the frozen database. `eco/design.json` describes the patched copy
and `signoff/oeiras_iommu_eco.toml` judges it against the same limits; its
`[files]` and `[frozen]` tables wait for the physical ECO, which is not done.
The bench of the ECO sources repeats the nine frozen runs with the blocking
rules and changes of the test plan, section 2.9, and adds `+test=blocking`
(section 2.8) and `+test=blocking_traffic` (section 2.10). All eleven runs
pass in `make eco-bench`, with 2000 hits per 1,000 cycles at a hit latency of
7 cycles in the workload run, and the new runs fail on the frozen RTL.

The physical ECO is a prototype (`make late-change-place`). It synthesizes
the changed design and finds the 1,868 of 20,078 cone ends whose function
changed (structure, simulation, then an ABC proof). Run l01 copied those
cones whole into the start database, 12,672 cells added and 5,443 removed,
and half of the added logic rebuilt the response units' input multiplexers
(runs/l01_late_change_patch_prototype.rst). Run l02 rewrites the start at
the few nets that `eco/late_points.txt` names instead: the intake head's
bypass and page-number bits, each gated by the new blocked bit, and the
register read data, ORed with the new read-out. Only the 48 cone ends left
and the new ones are copied. On run s03f's routed base database it added
6,680 cells (5,006 of them logic, 62 a response unit) and removed 99,
moved no start cell, fits the length of every unit's free rows, and every
patched cone end is proven equal to the changed netlist. It is neither
repaired nor routed (setup -1,084 ps at the placement estimate), and the
start's filler cells were removed for it
(runs/l02_late_change_patch_rectified.rst).

## RTL freeze

The RTL is frozen at commit 03fde78. From there on an RTL change needs a
reason from a report, a review or a failing test. The figures that fix the
outline are given in the following table.

| Item                                   | Value                                  | Run |
|----------------------------------------|----------------------------------------|-----|
| Cells at synthesis                     | 81,939 (27,196 um2 with the macros)     | p07 synthesis, `synth_stat.txt` |
| Cells placed                           | 80,682, 12,974 um2                     | p07 placement |
| Macro area                             | 15,904 um2 (16 fakeram_256x64, 3 fakeram7_64x256) | p07 placement |
| Core at 54% starting utilization, 5:1  | 504.95 x 100.98 um (50,990 um2)        | p07 floorplan |
| Die (2.16 um margin)                   | 509.27 x 105.30 um                     | p07 floorplan |
| Utilization after placement            | 56.6% (cells and macros)               | p07 placement |
| Floorplan of the plan                  | main: all 19 macros in the north row, since the core is wider than 450 um | p07 |
| Same with the synthesis of run r01     | 82,370 cells at synthesis; core 505.17 x 100.98 um, die 509.495 x 105.355 um | p09 floorplan |

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` beside the
flow through global placement, then `signoff run --early` on the placed
database and the floorplan and scan target check with its bad-input test.
On a clean clone of 01f9411 with an empty HOME it passed in 885 s, while
`make final` ran beside it on a machine whose build folder had been lost
(run r02); on a clean clone of b41140e with an empty HOME, in 975 s
(after run e07); on a clean clone of 65b93f3 with an empty HOME, in
1,139 s, beside run s01; on a clean clone of e02279d with an empty HOME,
in 943 s, beside a sign-off reading of run s02 at twelve threads; on a
clean clone of f36039f with an empty HOME, in 1,074 s, after run s03f; on
a clean clone of 0a9c302 with an empty HOME, at the lowest priority beside
run s05's detailed route, in 1 h 8 min 34 s.

| Command          | What it does                                                        |
|------------------|---------------------------------------------------------------------|
| `make bench`     | every testbench run on the RTL with Verilator                       |
| `make model`     | the Murphi models of the invalidation protocol and bank pipeline    |
| `make place`     | synthesis, floorplan and global placement                           |
| `make final`     | the flow on to the routed database and GDS                          |
| `make eco`       | the routed repair, written as flow variant `eco` (sign-off reads it with `-D variant=eco`) |
| `make eco-placed` | the routed repair up to detailed routing only, for judging a change to it from its log |
| `make eco-vt`    | the threshold-voltage repair of `eco`, written as flow variant `eco_vt`, which sign-off judges |
| `make signoff`   | everything from a clean checkout to GDS, the own checks, and sign-off (14 flow threads, 12 for sign-off) |
| `make eco-source` | the requester-blocking ECO's sources: the frozen `rtl/`, `tb/` and `model/` copied to `build/eco/source` and patched from `eco/` |
| `make eco-bench` | every testbench run of `eco/design.json` on those sources              |
| `make eco-trial-synth` | Yosys trial synthesis of the frozen and the ECO RTL at the slow corner |
| `make late-change-faults` | the late-change netlist patch placed into `ECO_START` (the routed database), its proof against the late netlist and the check's planted faults |
| `make late-change-counts` | that patch counted by unit: logic cells, flops, clock gates, removed cells, changed nets |
| `make handoff`   | the hand-off views (GDS, DEF, netlists, LEF, Liberty, SPEF, SDC, pin list, scan chains) of the variant that sign-off judges, in `build/handoff`, with their checks (integration notes, section 7) |

Required tools, as installed on the build machine: `signoff` (the project's
sign-off command; only its SIGNOFF PASS counts as signed off),
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD, Yosys
with read_slang, Verilator, Icarus Verilog and KLayout, and Debian's
libjemalloc2, under which the flow runs the detailed router (run d01). `make model`
installs rumur from Debian's packages.

## Layout of the repository

| Folder         | Contents                                                              |
|----------------|-----------------------------------------------------------------------|
| `rtl/`         | SystemVerilog of the block, one module per file                       |
| `tb/`          | self-checking testbench, macro and clock-gate models, listed misses   |
| `model/`       | reference model used by the bench, Murphi models                      |
| `constraints/` | SDC by mode (`func`, `shift`), in ps and fF                           |
| `flow/`        | ORFS settings and the project's Tcl hooks, stage by stage             |
| `signoff/`     | sign-off configuration, locked limits and the pending list            |
| `eco/`         | the requester-blocking ECO: RTL, model and bench patches, design description, make targets |
| `scripts/`     | the project's own checks (floorplan targets, scan, reset, physical)   |
| `doc/`         | specification, interface, integration notes, design review, test plan |
| `runs/`        | table of runs and a record of each run that decided something         |
