# Map engine

The map engine is the logical-to-physical extent map of an enterprise SSD
controller. It translates a 34-bit LBA into a 34-bit PPA from a cache of
run-length extents (64 per 16 Ki-LBA segment), answers two lookups per cycle,
and applies WRITE, TRIM and GC_MOVE updates with split, coalesce and repack.
It is built in ASAP7 for 900 MHz at SS as four bank partitions (`l2p_bank`,
four 64 x 256 SRAM macros each), one update partition (`l2p_update`) and the
top (`l2p_top`) with the crossbars, the fill and flush engines and the register
ring. `EXTENTS_PER_GROUP` is 4 (runs/r01_epg_choice.rst).

![routed bank](doc/images/l2p_bank_route.png)

A routed bank: four SRAM macros in the west half (mirrored pairs facing a
compare column), slot, lookup and engine logic east of them, ports on the east
edge (run r13). The routed update partition and top are in
doc/images/l2p_update_route.png and doc/images/l2p_top_route.png (r13); the
placed levels in doc/images/*_place.png.

## Status

Not signed off. No level has given SIGNOFF PASS. The RTL was frozen at commit
15c00b4; three changes followed, each for a reason from a report, all in the
top: the update partition's engine access through a register of the top's
(a82b388, r13), the response queues' entry clock gates (5bdcfd5, r17) and the
read bus owner register with a skid entry for the update access (d58601e,
r17's read grant and engine ready paths). `make signoff` was run end to end
from a clean checkout of commit 1b4348a (r13). Both partitions were rebuilt
in r17 (b1dc684) and give SIGNOFF OPEN: the bank's clock-pin slew (62.8 ps on
3 pins, limit 60) and the update partition's setup (-1.8 ps, one endpoint).
The top was rebuilt on them in r18 (d58601e, runs/r18_top_read_owner.rst),
routed with no marker, and its full `signoff run` gives SIGNOFF FAIL: setup
+13.8 ps at SS and hold +9.3 ps at FF pass, DRC and LVS pass, but the netlist
has a cell and a net of one name (the bank clock drivers), which stops seven
checks that read it with Yosys and leaves four nets without parasitics; the
flow is fixed (a3f06fe) and the top is not yet built on it. Figures below
come from the runs named (r13 at 1b4348a, r17 at b1dc684, r18 at d58601e,
recorded in a8a783c); the run table is runs/README.rst.

| target | limit | measured | run, commit |
|---|---|---|---|
| lookups per cycle (workload) | >= 2.0 | 2.0 (4,800 in 2,400 cycles) | sign-off bench, r14, 5093960 |
| lookup latency, no conflict | <= 9 cycles | 8 | sign-off bench, r14 |
| update interval per group | <= 3.0 cycles | 2.0 (32 over 16 groups) | sign-off bench, r18, d58601e |
| update rate ratio (workload) | >= 1.0 | 1.02 (50 updates) | sign-off goals, r13, 1b4348a |
| lookups per cycle, random banks (R12) | reported | 1.76 | sign-off bench, r14 |
| coverage, lines and branches | >= 90% | 100/100% at every level, with reasoned exclusions | signoff coverage, r13 |
| mutants | 26 of 30, 14 of 20 | 29 of 30 at bank and update, 30 of 30 at the top; control mutants 18, 19 and 20 of 20 | signoff mutants, r13 |
| bank setup, SS / hold | >= 0 | +14.9 ps / +10.9 ps at FF | sign-off, r17, b1dc684 |
| bank DRC, LVS, routing, clocks | clean | DRC 0, LVS and routing clean; clock-pin slew 62.8 ps on 3 of 6,038 pins (limit 60), port skew 37.6 ps | sign-off, r17 |
| bank slew | <= 320 ps | passes | sign-off, r17 |
| update setup, SS / hold | >= 0 | -1.8 ps (1 of 13,380 endpoints) / +9.8 ps at FF | sign-off, r17, b1dc684 |
| update DRC, LVS, routing, grid | clean | clean | sign-off, r17 |
| update slew, clock slew | <= 320 ps, <= 60 ps at TT | passes; clock pins 43.0 ps | sign-off, r17 |
| top setup, SS / hold | >= 0 | +13.8 ps / +9.3 ps at FF, both modes | sign-off, r18, d58601e |
| top supply, routing, DRC, LVS | clean | routing, LVS and DRC pass (deck on 292 of 1,458 windows, as the command samples); power and IR not run on r18 (netlist name clash) | sign-off, r18 |
| top slew, clock slew | <= 320 ps, <= 60 ps at TT | 10 pins over at SS (worst 328.8 ps), 31 at FF (331.6 ps); clocks pass, port skew included | sign-off, r18 |
| top power (workload) | reported | 109.0 mW with the partitions' own runs | sign-off, r13 |
| top detailed route | no marker | 0 after 4 iterations (60 min) | r18 |
| top global route overflow (R9) | none | 0 on M2 to M7 (M3 31.7% at most) | r18 |
| flat timing across the levels | >= 0 | func setup -120.5 ps at SS; hold -48.7 ps at SS, -22.5 ps at FF in both modes; four nets unannotated | make flat-timing, r18 |
| bank utilization | 46% | 46.6% (core 179.334 x 123.120 um) | sign-off, r17 |
| update utilization | 50% | 50.7% (core 139.968 x 72.630 um) | sign-off, r17 |
| SRAM branch lead (R10) | about 60 ps at FF | 66.9 ps at FF, 148.5 ps at SS | r06 |
| hold buffers per bank (R10) | reported | 969 (544 at the tree, 407 at global route, 18 in the ECO stage) | r17 |
| SLVT share | <= 28% | bank 13.2%, update 7.2%, top 9.5% of placed cells, routed | check-outline, r13 |
| partition channels | <= 12 um | 11.83 to 12.00 um | check-outline, r13 |
| die | near 2:1 | 538.65 x 266.49 um (2.02) | r13 |
| static IR drop | 2% partitions, 1% top | bank 0.88%, update 0.19% (r17); top 0.46% (3.22 mV, VDD, at `u_bank3`), each partition loaded with its own run's power, fed at the top's M7 pins as ideal supplies (r13) | sign-off |
| bank power (workload) | reported | 24.6 mW, 22.4 mW of it the four macros | sign-off, r17 |

The SRAM has only a typical timing view (10% derate), so every figure on a
macro path is an estimate.

Closed:
- specification, plan, review table, Murphi models, RTL at full size, the
  top-level bench with its reference model, coverage and mutants in CI
- constraints by level and mode; the flow from synthesis through clock tree,
  routing, an ECO stage, fill, GDS, views and hand-off targets
- scan chains stitched at every level by the project's script, within one
  clock each, and a shift simulation through every chain (`make
  scan-shift-LEVEL`, with its deliberate failure `scan-shift-bad-LEVEL`)
- the own checks: four-state simulation (`make four-state`), flat timing
  (`make flat-timing`), outline and floorplan targets (`make
  check-outline-LEVEL`), each seen to fail on a bad input
- `make signoff` end to end from a clean checkout (r13): every level routed to
  GDS, a full `signoff run` at each, the own checks run
- the top's supply joined to every partition, its pins clear of the supply,
  its crossings listed (r13)
- both partitions rebuilt from synthesis with the ECO stage's buffer step
  (r17): the bank passes setup, hold, slew, DRC, LVS and IR; the update
  partition passes hold, slew, clock-pin slew (leaves of 12 sinks within
  30 um), DRC, LVS and IR; both give SIGNOFF OPEN, and the stage's retry
  after DRT-1231 routed the update partition clean
- the top's write-bus select: the update partition's engine access passes a
  register of the top's own (a82b388), and the engine handshake left the
  failing paths (r15)
- directed tests for the second review's cases (`test=ordering`), each seen
  to fail on a mutant (r12)

Open:
- top (r18): the netlist's name clash of cell and net `u_bankN_clk_driver`
  stops rtl, structure, crossings, equiv, power, ir and gatesim, and leaves
  those nets without parasitics; `make scan-shift-l2p_top` fails on it too.
  Fixed in flow/cts.tcl (a3f06fe); the top must be built again from its tree
  stage, which also restages the partitions' tree stages (their content
  changed, not their logic)
- top: 41 slew pins (10 at SS, 31 at FF, up to 331.6 ps); levels, since the
  partitions' records predate the top's RTL changes
- flat timing (r18): setup -120.5 ps, hold -48.7 ps; not analysed yet
- the trial bank with clock leaves of 12 sinks within 30 um passed clock-pin
  slew but missed port skew by 2.8 ps on one register (r18); not adopted
- bank: clock-pin slew 62.8 ps at TT on 3 pins, leaves of 20 sinks within
  60 um (r17)
- update partition: setup -1.8 ps at SS on the read bus's load enable, whose
  256 registers the tree clocks 63 ps ahead of the port budget's reference
  (r17)
- flat timing: not run since r13, which read setup -164.1 ps at SS and hold
  -6.0 ps at FF inside two banks
- the top's IR figure has ideal supplies at every M7 pin; the package's bumps
  are not modelled
- the raw `rst_n`'s path through the ports' ready outputs is listed as a
  crossing of scheme other, which the sign-off command does not verify, and
  the cycle-based bench never moves `rst_n` off a clock edge
- five surviving mutants that no port shows (r05); the update partition's
  cells (24,000 against 21,000); the locked limits' planned cell counts, twice
  the statement of work's; CE-1's offer cycle printed, not checked
- 17 flops of the top with an asynchronous reset are outside the scan chains,
  since no ASAP7 scan flop has one
- the top's pictures in doc/images are r13's, the partitions' r13's

## Use

Tools: the `signoff` command (the project's sign-off), Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, ImageMagick's `convert` for the pictures,
and rumur for the models. The ASAP7 platform is read where it lies
(`$FLOW_HOME/platforms/asap7`).

| command | what it does |
|---|---|
| `make test` | the CI checks: `signoff run --only lock,design,bench,mutants,coverage` at every level, the bank through global placement with its constraint, macro and supply checks, the floorplan check and its deliberate failure, and `signoff run --early` at every level |
| `make bench`, `make bench-epg4` | the bench outside signoff at EPG 8 and at EPG 4, built without optimization (about 3 minutes) |
| `make model` | the two Murphi models (outside CI, about a minute) |
| `make place-LEVEL`, `cts-LEVEL`, `groute-LEVEL`, `route-LEVEL`, `final-LEVEL` | one level's flow into build/LEVEL, up to the GDS |
| `make views-LEVEL`, `make handoff-LEVEL` | a partition's abstract and timing views (one session a corner); GDS, LEF, Liberty, netlist, SPEF and SDC in build/LEVEL/handoff |
| `make signoff` | every level to GDS, `signoff run` at each (partitions first), then the own checks |
| `make scan-shift-LEVEL`, `four-state`, `flat-timing`, `check-outline-LEVEL` | the project's own sign-off scripts |
| `make doc-pictures` | the layout pictures in doc/images |

`build` may be a link to a scratch folder. Stages are stamped with the md5 of
their inputs, so a fresh checkout rebuilds only what changed in content.

## Layout

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `l2p_pkg` holds every size |
| tb/ | the top-level bench, the reference model, the SRAM model |
| model/ | Murphi models |
| constraints/ | SDC by level and mode, partition budgets |
| flow/ | the Tcl flow library and each level's setup and floorplan |
| scripts/ | the project's own checks (placement, floorplan, outline, SLVT share, scan shift, four-state, flat timing) |
| designs/, signoff/ | sign-off configurations; `*.limits.toml` are locked |
| doc/ | specification, plan, review, pictures |
| runs/ | the run table and a record of each run that decided something |
