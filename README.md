# Map engine

The map engine is the logical-to-physical extent map of an enterprise SSD
controller. It translates a 34-bit LBA into a 34-bit PPA from a cache of
run-length extents (64 per 16 Ki-LBA segment), answers two lookups per cycle,
and applies WRITE, TRIM and GC_MOVE updates with split, coalesce and repack.
It is built in ASAP7 for 900 MHz at SS as four bank partitions (`l2p_bank`,
four 64 x 256 SRAM macros each), one update partition (`l2p_update`) and the
top (`l2p_top`) with the crossbars, the fill and flush engines and the register
ring. A0 is the frozen design; B0 adds two ECOs on A0's routed databases
(doc/plan.rst, B0 changes). Integration notes are in doc/integration.rst.

![routed top](doc/images/l2p_top_route.png)

The routed top (r30): banks 0 and 1 west of the spine, 2 and 3 east of it, the
update partition at the spine's south end, wide interfaces on the north edge.

## Targets

Figures come from r30 (runs/r30_update_hold_and_top.rst) and r31
(runs/r31_eco2_top.rst) unless the run column says otherwise: the A0 top's
layout from 3b91a10 and bafce85, its sign-off and the partitions' sign-offs
from 3b91a10, ECO 1's from bafce85, ECO 2's layout from 79dd8e1. The
partitions are r28's layouts, SIGNOFF PASS again with `--record` on the
current RTL (runs/signoff.csv). The top was laid out again on 3b91a10, which
bounds how long an update waits behind lookups, selects the read bus by its
owner register, places each bank's read grant gates at its pins and clocks
late port registers' gates from higher up the tree. Every A0 level and ECO 1
are SIGNOFF PASS with `--release` (r31), but r30's top GDS breaks the design
rule manual's V6 cut spacing, which sign-off's windows did not cover, so the
levels were laid out again with the rule (r33, layout inputs of 7566876; the
partitions' sign-off figures of r33 on a3d9ccb equal r30's, and the top still
has one V6 pair 40 nm apart). ECO 2 is laid out
and routed on r30's top, but its setup misses by 17.1 ps at SS, so B0 is not
signed off.

| target | limit | A0 | run | B0 |
|---|---|---|---|---|
| lookups per cycle, spread over the banks, updates at one per 3 cycles per group, no lock waits | >= 2.0 | 2.0 (4,800 in 2,400 cycles) | r14 | 2.0, r26 |
| lookup latency, no conflict | <= 9 cycles | 8 | r14 | 8, r26 |
| lookup behind updates to its segment, offered back to back | commits of at most two updates | 88 cycles (200 updates, EPG 4) | r30 | 110 cycles (EPG 4), r30 |
| update behind lookups to its segment on both ports in every cycle | 12-cycle hold beyond its locks | 58 cycles (EPG 4), 66 (EPG 8) | r30 | 55 cycles (EPG 4), r30 |
| update interval per group | <= 3.0 cycles | 2.6 (41 over 16 groups, the worst case of the plan's update cycle table; the bench reaches 36 to 38 at the ports) | unit runs, r28 | 2.6 |
| coverage, lines and branches | >= 90% | 100/100% at every level | r13 | passes, r26 |
| mutants | 26 of 30, 14 of 20 | 29 of 30 (bank, update), 30 of 30 (top) | r13 | passes, r26 |
| bank setup at SS / hold at FF | >= 0 | +4.1 ps / +9.2 ps | r30 | A0's bank |
| update setup at SS / hold at FF | >= 0 | +12.4 ps / +9.2 ps | r30 | ECO 1: +11.0 ps / +10.4 ps (r30) |
| top setup at SS / hold at FF | >= 0 | +10.5 ps / +10.1 ps | r30 | ECO 2: -17.1 ps / +7.3 ps, not signed off (r31) |
| top port skew at SS | <= 55.6 ps | 40.6 ps, 0 of 1,471 port registers over | r30 | ECO 2: 41.3 ps (r31) |
| flat timing across the levels | >= 0 | func +10.5 ps setup at SS, +3.7 ps hold at FF; shift +74.8 / +3.7 ps | r30 | not run |
| DRC, LVS, routing, antennas | clean | partitions: sign-off clean and own spacing checks pass; top: one V6 pair 40 nm apart (V6.S.1-2-3 asks 45), a miss | r33 | ECO 1 clean (r30); ECO 2: routing and LVS pass, DRC not run (r31) |
| SLVT share | <= 28% | bank 13.2%, update 7.2% (r23), top 8.3% (r30) | r23, r30 | not counted |
| utilization | 46% bank, 50% update | 46.8%, 50.9% (top 71.6%) | r30 | ECO 1: 51.1% (r30); ECO 2: 71.6% (r31) |
| partition channels | <= 12 um | 11.83 to 12.00 um | r13 | frozen |
| die | near 2:1, <= 143,600 um2 | 538.65 x 266.49 um (2.02) | r23 | frozen |
| static IR drop | 2% partitions, 1% top | bank 0.61%, update 0.16%, top 0.50% | r30 | ECO 1: 0.16% (r30); ECO 2 not run |
| ECO cells added or moved | <= 300 each | | | ECO 1: 251 added, 7 moved (r30); ECO 2: 282 added, 7 moved (r31) |

The SRAM has only a typical timing view (10% derate), so every figure on a
macro path is an estimate.

## Status

Closed:
- specification, plan, review table, Murphi models, RTL, the top-level bench
  with its reference model, coverage and mutants in CI
- the port and register faults of r28 and r30, each with a test that fails on
  the RTL before its mend: the 0x28 done count (command poll case of
  `test=ring`), lookups behind chained updates (lock chain case of
  `test=ordering`), updates behind lookups (update hold case of
  `test=ordering`, r30), the ring crossing under reset clears at skewed times
  (`make cdc-reset`, event-driven), and the hand-off SDC's case analysis
  (checked in the hand-off rules)
- A0 partitions: SIGNOFF PASS with `--record` on 3b91a10 (r30), and again
  on a3d9ccb with the V6 rule in the flow (r33, same figures), with both own
  spacing checks passing on their GDS
- A0 top of r30: SIGNOFF PASS with `--record` on 3b91a10, and its own checks
  (scan shift, four-state, flat timing in both modes at SS and FF, outline);
  its GDS broke V6.S.1-2-3 (see Open), so its DRC is not closed
- the ECO script proves every A0 net that it takes for a B0 net, every cut
  point and every register input that it leaves alone, before it changes the
  database (r29)
- ECO 1: SIGNOFF PASS of `l2p_update_b0` with `--record` on bafce85 (r30),
  equivalence and the RTL check included, from A0's routed update partition
- release: `signoff run --release` is SIGNOFF PASS for `l2p_bank`,
  `l2p_update`, `l2p_top` and `l2p_update_b0` (r31; the top's GDS with the V6
  fault above), and `make handoff` wrote
  the A0 views of all three levels with each mode's case analysis checked
- ECO 2's patch on r30's top: the ECO script now refines its random patterns
  by SAT counterexamples where a proof opens inputs whose patterns agreed, and
  proves one cut point, 217 copied gates and 4 new flops; it adds 282 cells
  and moves 7 (sign-off's counts), and routes with 0 markers (r31)

Open:
- V6 cut spacing (issue 39): the top's GDS of r30 to r32 had V6 cuts closer
  than the design rule manual's 45 nm (V6.S.1-2-3), at (187.472, 142.124) um
  among others, since the technology LEF gives the router 34 nm; sign-off's
  drc reads only some windows of the top's die and did not show it. 7566876
  raised the default of V6's spacing table to 45 nm in the database, and r33
  (runs/r33_cut_spacing.rst) laid every level out again with it: both partitions are SIGNOFF PASS with r30's
  figures and pass both own spacing checks. The A0 top (final report +12.0 ps
  setup, +10.2 ps hold) still fails `make check-cuts-l2p_top` on one pair at
  that place: two V6 cuts 40.0 nm apart on one net, under one M7 jog next to
  `u_bank0`'s M6 pin; its other 142,635 V6 cuts keep 45 nm. `check-edges-l2p_top`
  passes, and sign-off's drc with `--seed 1` fails on the same marker
  (V6.S.1-2-3 at (187.47, 142.12), 292 of 1,458 windows read). Cause: raising
  the spacing table's default in the database left every cut class pair of
  the table at 34 nm, since the LEF reader fills the pairs from the default, so
  the router of r33 still held V6 cuts to 34 nm. The flow now reads a run-time
  copy of the technology LEF with V6's default at 45 nm and stops unless every
  V6 rule in the database is at least 45 nm (`make check-cut-rules`, refused
  on the kit's LEF by `make check-cut-rules-bad`). Every level is being laid
  out again with it (r34); until that run is read, r33's figures stand and the
  top's DRC, its sign-off, ECO 2 and B0's top are open
- own spacing checks over the whole GDS stand in where sign-off's drc reads
  windows: `check-cuts-LEVEL` (V4 to V7 cuts in any direction) and
  `check-edges-LEVEL` (M1 to M3 by edge length, S.1 to S.6); classes that the
  stock gcd example breaks (M1.S.2, M1.S.4, M1.S.5, M1.S.6, M3.S.2) are counted
  and not judged. Not measured by any own check: V1 to V3 corner spacing (a
  probe found V2 pairs 25.5 nm corner to corner in the stock gcd, where the
  manual asks 23 to 30 nm by end-cap), M4 to M7 tip-to-tip spacing, and every
  other rule outside sign-off's windows
- ECO 2 has not run on a rebuilt top, and its Vt stage (`eco/eco_vt.tcl`) has
  run only on a trial database (r32)
- ECO 2's top misses setup by 17.1 ps at SS (r31, sign-off's slack check):
  five paths from `command_lock_segment[9]` through nine copied gates of B0's
  lock compare tree to `u_gc_port.second_lba`. The copy is 181 gates because
  B0's synthesis folds the grant mask into that tree, and three of its gates on
  the path are still RVT. Its partial sign-off passed equiv, frozen, clocks,
  LVS and routing; power, ir and levels stopped on `macro.report:
  build/signoff/l2p_update_b0 is empty or is not a file` in that `--only` run,
  and drc, the function checks and the own checks on the B0 top were not run
- B0's sign-off, B0's hand-off and B0's release, which wait for ECO 2's
  timing
- the update hold case's bound (172 cycles at EPG 8, 332 at EPG 4) would pass
  a hold that is bounded but longer than 12 cycles; with a bank conflict of
  more than 12 cycles (A0 gives the bank to GC), a later update can lock a
  waiting host lookup's segment again
- the top ECO's partition margins (40 ps setup, 15 ps hold) stay as set from
  r22's underated views
- the top's hold buffers (3,611 on r30), most on input ports at 0 ps minimum
  delay (r25); the top's IR figure has ideal supplies at its M7 pins
- five surviving mutants that no port shows (r05), the update partition's
  cell count (24,000 against 21,000), and 17 flops with an asynchronous reset
  outside the scan chains, since no ASAP7 scan flop has one

## Use

Tools: the `signoff` command (the project's sign-off), Yosys with read_slang,
OpenROAD, KLayout with its Python module (`klayout.db`), Verilator, Icarus Verilog, ImageMagick's `convert` for the
pictures, and rumur for the models. The ASAP7 platform is read where it lies
(`$FLOW_HOME/platforms/asap7`).

| command | what it does |
|---|---|
| `make test` | the CI checks: function sign-off at every level, the ring crossing's event-driven reset bench (`make cdc-reset`), the bank through global placement with its floorplan check and its deliberate failure, the deliberate failures of both spacing checks on their fixtures, the router's cut spacing rules (passing on the flow's LEF copy, failing on the kit's LEF), and `signoff run --early` at every level |
| `make signoff` | every level to GDS, A0 and then B0, `signoff run` at each, then the own checks; `SIGNOFF_FLAGS=--record` writes runs/signoff.csv |
| `make place-LEVEL` ... `final-LEVEL` | one level's flow into build/LEVEL |
| `make eco-l2p_update`, `eco-l2p_top` | a B0 ECO on the level's routed A0 database, into build/LEVEL_b0 |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of every level, A0 and B0 |
| `make bench`, `bench-b0`, `bench-b0-bad` | the bench on A0 and B0, and B0's broken copies |
| `make scan-shift-LEVEL`, `four-state`, `flat-timing`, `check-outline-LEVEL`, `hold-buffers-LEVEL` | the project's own checks and reports |
| `make check-cuts-LEVEL`, `check-edges-LEVEL` | cut spacing of V4 to V7 and edge spacing of M1 to M3 over a level's whole GDS (reports in build/own) |
| `make check-cut-rules`, `check-cut-rules-bad` | the V4 to V7 cut spacing rules that the router reads, from the flow's LEF copy (must pass) and from the kit's LEF (must fail) |
| `make stock-edges` | the flow's gcd example built by the stock flow and measured by the edge spacing check, which sets its stock classes |
| `make model`, `doc-pictures` | the Murphi models, the layout pictures |

`build` may be a link to a scratch folder. Stages are stamped with the md5 of
their inputs, so a fresh checkout rebuilds only what changed in content. A
full `make signoff` takes about six hours on 15 cores (r24). In r28 the bank
took 2 h 1 min to GDS and 31 min of sign-off (16.4 GB at most), the update
partition 1 h 44 min and 39 min (16.2 GB), side by side at four threads each;
the top's detailed route took 42 min and 19.7 GB.

Folders: rtl/, tb/ (bench and reference model), eco/ (B0 patches and ECO
script), model/, constraints/, flow/, scripts/ (own checks), designs/ and
signoff/ (sign-off configurations; `*.limits.toml` are locked), doc/, runs/
(the run table and a record of each run that decided something).
