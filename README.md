# Map engine

The map engine is the logical-to-physical extent map of an enterprise SSD
controller. It translates a 34-bit LBA into a 34-bit PPA from a cache of
run-length extents (64 per 16 Ki-LBA segment), answers two lookups per cycle,
and applies WRITE, TRIM and GC_MOVE updates with split, coalesce and repack.
It is built in ASAP7 for 900 MHz at SS as four bank partitions (`l2p_bank`,
four 64 x 256 SRAM macros each), one update partition (`l2p_update`) and the
top (`l2p_top`) with the crossbars, the fill and flush engines and the register
ring. `EXTENTS_PER_GROUP` is 4 (runs/r01_epg_choice.rst).

![placed top level](doc/images/l2p_top_place.png)

The top after placement: banks 0 and 1 west of the spine, 2 and 3 east, the
update partition at the spine's south end (commit f4e3d5a).

## Status

The design is at the trial-netlist stage: every level is synthesized at full
size and placed at 1.111 ns with scan flops swapped in. Nothing is routed, so
nothing is signed off; no run of `signoff` has given SIGNOFF PASS at any level.

| target | limit | measured | run, commit |
|---|---|---|---|
| lookups per cycle (workload) | >= 2.0 | 2.0 (4,800 in 2,400 cycles) | bench `test=workload`, ea52703 |
| lookup latency, no conflict | <= 9 cycles | 8 | bench `test=workload`, ea52703 |
| update interval per group | <= 3.0 cycles | 1.88 (30 over 16 groups) | bench `test=update_interval`, ea52703 |
| update rate ratio (workload) | >= 1.0 | 1.02 (50 updates) | bench `test=workload`, ea52703 |
| lookups per cycle, random banks (R12) | reported | 1.76 | bench `test=conflicts`, ea52703 |
| bank cells at synthesis | about 19,000 | 16,266 | r01, 5a1a5eb (EPG 4) |
| update cells at synthesis | about 21,000 | 24,037 | r03, ea52703 |
| top cells at synthesis | about 12,000 | 14,058 (partitions as black boxes) | r01, 5a1a5eb |
| all cells, placed | about 109,000 | 20,310 + 4 x 19,897 + 28,453 = 128,351 | r02, r03, r04 |
| bank placed WNS / TNS (SS, ideal clock) | >= -56 ps | +0.1 ps / 0 | r02, ababe0e |
| update placed WNS / TNS | >= -56 ps | +1.2 ps / 0 | r03, ababe0e |
| top placed WNS / TNS | >= -56 ps | +0.7 ps / 0 | r04, f4e3d5a |
| bank utilization | 46% | 45.6% | r02, ababe0e |
| update utilization | 50% | 55% | r03, ababe0e |
| SLVT share | <= 28% | bank 5.9%, update 2.1%, top 1.7% | r02 to r04 |
| partition channels | <= 12 um | 11.8 to 12.0 um | r04, f4e3d5a |
| die | near 2:1 | 538.7 x 266.5 um | r04, f4e3d5a |

Placed cells include scan flops, taps and repair buffers. Timing at placement
uses ideal clocks and estimated wires; the SRAM has only a typical timing view
(10% derate), so every figure on a macro path is an estimate.

Closed:
- specification (doc/interface.rst), plan with the derived sizes and cycle
  tables (doc/plan.rst), review table (doc/design_review.rst)
- Murphi models of the slot protocol and the bank pipeline (`make model`)
- RTL of every unit at full size, the top-level bench against a reference
  model (nine runs), mutants at every level in CI (bank 29 of 30 and 18 of
  20, update 29 and 19, top 30 and 20; r05, 1be7efd)
- constraints by level and mode, the flow through placement of every level,
  the floorplan check and early sign-off in CI

Open:
- clock trees, hold, routing, GDS, hand-off views and a full `signoff run`
  at any level; scan chains are swapped in but not stitched
- five surviving mutants (bank 3, update 2) that no port shows; the reason
  for each is in runs/r05_mutants.rst, and the update chain case rests on
  reasoning for chains longer than three
- the update partition is 55% utilized against 50%, and 24,037 cells against
  21,000; its outline is re-sized at RTL freeze
- the mirrored banks' M6 pins sit 8 nm off the top's M6 tracks (r04)
- at EPG 8 the same RTL would miss the update interval by one cycle
  (25 of 24); only EPG 4 is built
- the locked limits give planned cell counts twice the statement of work's
  (38,000, 42,000 and 24,000 against 19,000, 21,000 and 12,000); the project
  holds itself to the statement's figures
- coverage is not yet collected
- the bench replays every Murphi counterexample (CE-1 to CE-5) in
  `test=fill_edges`, but that CE-1's update is offered in the cycle after
  the refill's last beat is printed, not checked

## Use

Tools: the `signoff` command (the project's sign-off), Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, ImageMagick's `convert` for the pictures,
and rumur for the models. The ASAP7 platform is read where it lies
(`$FLOW_HOME/platforms/asap7`).

| command | what it does |
|---|---|
| `make test` | the CI checks: `signoff run --only lock,design,bench,mutants` at every level, the bank through global placement with its constraint, macro and supply checks, the floorplan check and its deliberate failure, and `signoff run --early` at every level |
| `make bench`, `make bench-epg4` | the bench outside signoff at EPG 8 and at EPG 4 |
| `make model` | the two Murphi models (outside CI, about a minute) |
| `make place-LEVEL` | synthesis, floorplan and placement of one level into build/LEVEL |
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
| scripts/ | the flow's own checks (placement, floorplan, SLVT share) |
| designs/, signoff/ | sign-off configurations; `*.limits.toml` are locked |
| doc/ | specification, plan, review, pictures |
| runs/ | the run table and a record of each run that decided something |
