# oeiras-iommu

oeiras_iommu is the checked I/O translation unit of a server I/O die. It
translates 48-bit I/O virtual addresses from four PCIe Gen5 root ports into
40-bit physical page numbers through a two-bank IOTLB of 16 SRAM macros, walks
four-level page tables over the coherent fabric with three walk-cache macros,
contains every uncorrectable fault with a poisoned response, and runs
invalidation commands from an AXI4-Lite register port. It is built flat in
ASAP7 at 1.0 GHz with OpenROAD-flow-scripts.

![Routed layout of run s07](runs/s07_routed.png)

The frozen configuration is signed off: run s07 ends in SIGNOFF PASS,
with 28 checks passed and lock, antenna, rebuilt, levels, faults and
record not applicable, and the own checks pass. It is `make signoff` from
a clean clone, started at commit e95dbb4 and started again between stages
at c23e583, after its detailed route, so that the repair of that commit
ran; sign-off read the pending rows of 3698854. The two starts took 5 h
35 min in all, beside trials that slowed the detailed route, so the
one-command target (one start within 5 h) is not yet met. The
requester-blocking ECO has no database, and each of its physical checks
stands in signoff/pending.

## Targets and results

Each target of the specification is given in the following table with the
figure of the latest run that measured it. Run s07 is `make signoff` from
a clean clone in two starts (runs/s07_signoff.rst). Its figures are
sign-off's on the final database, or the own checks' where noted. Timing and power that involve the SRAMs
are estimates, since their views are typical only.

| Target                              | Limit                 | Measured (run s07 unless noted)   |
|-------------------------------------|-----------------------|-----------------------------------|
| Clock                               | 1.0 GHz (core_clk), 500 MHz (axi_clk) | met at both           |
| Setup, sign-off, every mode and corner | >= 0               | +6.5 ps at func/SS; +204.9 ps at TT, +271.7 ps at FF; shift +5.28 ns and more |
| Hold, sign-off, every mode and corner | >= 0                | +3.4 ps at FF; +9.5 ps at SS, +7.4 ps at TT |
| Port registers against the mean clock arrival | 50 ps core_clk, 100 ps axi_clk | 29.1 ps and 43.8 ps at SS |
| Clock pin slew                      | <= 60 ps at TT        | 53.6 ps                           |
| Signal slew, capacitance            | Liberty's and the SDC's limits | pass (electrical)        |
| Static IR drop per rail             | <= 3%                 | 0.77% (5.38 mV) at 150.4 mW       |
| Routing, DRC                        | clean                 | clean (routing; DRC deck 0 judged markers) |
| LVS, equivalence, rtl, gate-level bench | pass              | pass                              |
| Die area                            | <= 53,680 um2         | 53,643.6 um2 (509.436 x 105.30 um) |
| Utilization, routed                 | 53 to 70%             | 59.9% (own check)                 |
| SLVT share of cells                 | <= 32%                | 4.0% (own check)                  |
| axi_clk against core_clk at the crossing registers | within 30 ps | -5 ps at SS, -12 ps at FF (own check) |
| Cells at synthesis                  | about 50,000 (limit 100,000) | 82,648; 93,789 placed with buffers and the tree |
| Signal layers                       | M1 to M7              | no wire above M7                  |
| Hit throughput                      | >= 2000 hits per 1,000 cycles | 2000                      |
| Hit latency                         | <= 8 cycles           | 7                                 |
| Line and branch coverage            | >= 90%                | 100% lines, 99.5% branches        |
| Mutants caught                      | 85% of 30, 70% of 20 control | 27 of 30 and 19 of 20; the ECO's draw 27 of 30 and 19 of 20 with the bench of 999ef0c |
| Scan chains, four-state reset       | every chain shifts, no unknown control output | pass (own checks) |
| Whole run                           | SIGNOFF PASS within 5 h | SIGNOFF PASS after two starts, 5 h 35 min |

## Open items

The items below are open.

* One-command sign-off. Run s07 passed in two starts (3 h 35 min to the
  routed base, then 2 h 0 min from its final report to sign-off), and its
  detailed route took 2 h 38 min beside trials where run s06's took
  1 h 48 min alone. A single start of the current flow with the machine
  to itself has not been run.
* The routed repair still adds a cell where swaps do not reach a slew
  limit: long nets from placement buffers read up to 3.8 times their
  global-route estimate once extracted (run t08). Its wires are routed in
  windows and mended by line-end patches, which cleared every corner
  spacing in runs t08b and s07.
* Requester-blocking ECO: no database (section below).

## How the flow closes

The flow closes timing before detailed routing, on estimates whose loss
to sign-off's extraction was measured on earlier runs, so that the
routed database needs only threshold-voltage swaps:

* Synthesis keeps every register (`-nofsm -nordff`), so that the rtl
  check proves each one. Scan flops are swapped in after the floorplan and
  stitched by location into 8 chains, then reordered by clock leaf after
  the tree (`flow/scan_swap.tcl`, `flow/scan_stitch.tcl`,
  `flow/scan_reorder.tcl`).
* The outline is fixed to the plan's core, 505.116 x 100.98 um, by
  DIE_AREA and CORE_AREA (`flow/config.mk`), and the floorplan target
  check requires it.
* The 19 SRAMs stand in the north row (`flow/macros.tcl`). Free rows and
  240 spare cells stand beside each port intake and the register block
  for a late change (`flow/spares.tcl`, integration notes, section 8).
* Clock tree (`flow/cts_post.tcl`, `flow/clock_leaves.tcl`). The SRAM
  clock pins hang on the register tree's nearest leaf. Register sinks over
  50 ps at SS, or over 40 um from their leaf driver, get a leaf buffer of
  their own, in groups no wider than 25 um, and far sinks are buffered
  again after the moves below and at global route. Clock gates more than
  20 ps off the clock's mean are moved once, at most four onto one tree
  net, and each port register is then held within 30 ps of the mean. A buffer chain brings axi_clk's mean
  insertion to within 30 ps of core_clk's. The core reset synchronizer's
  second stage takes its clock about 100 ps early, for its long reset
  tree.
* Repair after the tree and after global route aims 30 ps above zero setup
  slack, 16 ps above zero hold slack and 30% inside the slew limit; hold
  uses the platform's delay cells. The reset bypass of shift mode, which
  the flow constraints do not time, is repaired with test_mode at 1.
* Global route (`flow/grt_post.tcl`) measures the port registers again,
  moves those beyond 32 ps of the mean, and routes them again. Its layer
  adjustments are 0.40 on M2 and 0.35 on M3.
* The detailed router runs at fourteen threads under jemalloc, which
  halves its time; every step that times paths stays under glibc.
* The routed repair (`flow/eco.tcl`) reads sign-off's extraction and
  acts on sign-off's own misses only: clock leaf sinks over 62 ps at SS,
  clock gates beyond 45 ps and port registers beyond 48 ps of the mean,
  the axi_clk balance, slew, and hold below -5 ps. Each is first met by a
  swap between threshold-voltage flavours, which keeps the layout, and
  only then by a new or resized cell. Nets that it changes are routed in
  windows of 10 um around them, one scratch session a window, with every
  other wire held (`flow/eco_route.tcl`). The scratch router keeps no
  corner spacing to held wires, so each corner spacing that the router's
  check then finds at a routed net gets a line-end patch on the routed
  (or else the kept) net, judged by the check before it is kept
  (`flow/eco_route_patch.tcl`). The threshold-voltage repair
  (`flow/eco_vt.tcl`) then swaps cells between flavours of one layout for
  setup and hold, the launching register of a last hold miss included, so
  no cell moves and no wire changes.

## RTL freeze

The RTL was frozen at commit 03fde78. Commit 54f435a mends three faults
seen at the ports: a command that never completed while an intake
answered locally in every cycle, an INJECT write that left its arm bit
set for good, and a walk-cache fill read counted in CE_COUNT. Each has a
bench case that fails without the mend (test plan, section 3).

## Requester-blocking ECO

Requester blocking (specification, section 13) is added after freeze as
patches in `eco/` that `make eco-source` applies to a copy of the frozen
files, so `rtl/`, `tb/` and `model/` stay as frozen and `make final` still
builds the frozen database. `eco/design.json` describes the patched copy,
and `signoff/oeiras_iommu_eco.toml` judges it against the same limits. Its
sources pass lock, design, bench, coverage and mutants (`make ci-function`
on 1bdedea), which CI runs. The bench of
the ECO sources repeats the nine frozen runs with the blocking rules of the
test plan, section 2.9, and adds `+test=blocking` and
`+test=blocking_traffic`.

The physical ECO is not done, so that configuration has no `[files]` and
no `[frozen]` table, and each of its physical checks stands in
signoff/pending. The netlist patch (`make late-change-place`) rewrites the
routed start database at the nets that `eco/late_points.txt` names and
copies only the cone ends left unproven. Run l02 placed it on run s03f's
routed base (commit 1baedb2): 6,680 cells added and 99 removed, every
patched cone end proven equal to the changed netlist, setup -1,084 ps at
the placement estimate, neither repaired nor routed
(runs/l02_late_change_patch_rectified.rst). It has not been run on the
signed-off base of run s07.

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on the
frozen configuration and then on the ECO's patched sources, beside the flow
through global placement, then `signoff run --early` on the placed database
and the floorplan and scan target check with its bad-input test. On a
clean clone of commit fc1d292 with an empty HOME, `.ci/run` passed in
1,266 s.

| Command          | What it does                                                        |
|------------------|---------------------------------------------------------------------|
| `make bench`     | every testbench run on the RTL with Verilator                       |
| `make model`     | the Murphi models of the invalidation protocol and bank pipeline    |
| `make place`     | synthesis, floorplan and global placement                           |
| `make final`     | the flow on to the routed database and GDS                          |
| `make eco`       | the routed repair, written as flow variant `eco`                    |
| `make eco-placed` | the routed repair up to detailed routing only                      |
| `make eco-vt`    | the threshold-voltage repair of `eco`, written as flow variant `eco_vt`, which sign-off judges |
| `make signoff`   | everything from a clean checkout to GDS, the own checks, and sign-off (14 flow threads, 12 for sign-off) |
| `make eco-source` | the requester-blocking ECO's sources, patched into `build/eco/source` |
| `make eco-bench` | every testbench run of `eco/design.json` on those sources           |
| `make eco-trial-synth` | Yosys trial synthesis of the frozen and the ECO RTL at the slow corner |
| `make late-change-faults` | the late-change netlist patch placed into `ECO_START` (the routed database), its proof against the late netlist and the check's planted faults |
| `make late-change-counts` | that patch counted by unit                                  |
| `make handoff`   | the hand-off views (GDS, DEF, netlists, LEF, Liberty, SPEF, SDC, pin list, scan chains) of the variant that sign-off judges, in `build/handoff` (integration notes, section 7) |

Required tools, as installed on the build machine: `signoff` (the project's
sign-off command; only its SIGNOFF PASS counts as signed off),
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD,
Yosys with read_slang, Verilator, Icarus Verilog and KLayout, and Debian's
libjemalloc2, under which the flow runs the detailed router. `make model`
installs rumur from Debian's packages.

The own checks (`make signoff-own`) cover what sign-off does not measure:
scan shift through every chain, the four-state reset simulation,
utilization, SLVT share, clock skew and insertion, and the floorplan and
scan targets.

## Layout of the repository

| Folder         | Contents                                                              |
|----------------|-----------------------------------------------------------------------|
| `rtl/`         | SystemVerilog of the block, one module per file                       |
| `tb/`          | self-checking testbench, macro and clock-gate models                  |
| `model/`       | reference model used by the bench, Murphi models                      |
| `constraints/` | SDC by mode (`func`, `shift`), in ps and fF                           |
| `flow/`        | ORFS settings and the project's Tcl hooks, stage by stage             |
| `signoff/`     | sign-off configurations, locked limits and the pending list           |
| `eco/`         | the requester-blocking ECO: RTL, model and bench patches, design description, netlist patch scripts |
| `scripts/`     | the project's own checks (floorplan targets, scan, reset, physical)   |
| `doc/`         | specification, interface, integration notes, design review, test plan, model checking |
| `runs/`        | table of runs and a record of each run that decided something         |
