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

Each figure names the run that made it (runs/README.rst has one row a run and
a record of each). The last finished layout of each level, and what of it is
signed off:

| level | last finished layout | signed off |
|---|---|---|
| `l2p_update` (A0) | r34, layout inputs of 3facf5a | SIGNOFF PASS with `--record` (r34, a6d979f); own spacing checks pass |
| `l2p_bank` (A0) | r34, layout inputs of 3facf5a | SIGNOFF PASS with `--record` (r34, a4d8215); own spacing checks pass |
| `l2p_top` (A0) | r33, layout inputs of 7566876 (its build is gone) | not signed off: one V6 pair 40 nm apart (own check and sign-off's drc) |
| `l2p_update_b0` (ECO 1) | r34, on r34's update partition (final report +10.6 ps / +8.7 ps; 247 cells added, 7 moved) | sign-off started in r34, not read |
| `l2p_top_b0` (ECO 2) | r31, on r30's top (its build is gone) | not signed off: setup -17.1 ps at SS |

r34 lays the A0 top out again on 9059d9e with V6's 45 nm rule in the
router's technology (3facf5a): its detailed route has 0 markers, and its
close and finish stages are not read (runs/r34_v6_table_rule.rst). A figure of a gone layout below
is that layout's, not a result of a current one.

| target | limit | A0 | run | B0 |
|---|---|---|---|---|
| lookups per cycle, spread over the banks, updates at one per 3 cycles per group, no lock waits | >= 2.0 | 2.0 (4,800 in 2,400 cycles) | r14 | 2.0, r26 |
| lookup latency, no conflict | <= 9 cycles | 8 | r14 | 8, r26 |
| lookup behind updates to its segment, offered back to back | commits of at most two updates | 88 cycles (200 updates, EPG 4) | r30 | 110 cycles (EPG 4), r30 |
| update behind lookups to its segment on both ports in every cycle | 12-cycle hold beyond its locks | 58 cycles (EPG 4), 66 (EPG 8) | r30 | 55 cycles (EPG 4), r30 |
| update interval per group | <= 3.0 cycles | 2.6 (41 over 16 groups, the worst case of the plan's update cycle table; the bench reaches 36 to 38 at the ports) | unit runs, r28 | 2.6 |
| coverage, lines and branches | >= 90% | 100/100% at every level | r13 | passes, r26 |
| mutants | 26 of 30, 14 of 20 | 29 of 30 (bank, update), 30 of 30 (top) | r13 | passes, r26 |
| bank setup at SS / hold at FF | >= 0 | +4.1 ps / +9.2 ps | r34 | A0's bank |
| update setup at SS / hold at FF | >= 0 | +12.4 ps / +9.2 ps | r34 | ECO 1: +11.0 ps / +10.4 ps (r30, layout gone) |
| top setup at SS / hold at FF | >= 0 | +10.5 ps / +10.1 ps (r30, layout gone, broke V6); r33's final report +12.0 / +10.2 ps, not signed off | r30, r33 | ECO 2: -17.1 ps / +7.3 ps, not signed off (r31, on r30's top) |
| top port skew at SS | <= 55.6 ps | 40.6 ps, 0 of 1,471 port registers over (layout gone) | r30 | ECO 2: 41.3 ps (r31) |
| flat timing across the levels | >= 0 | func +10.5 ps setup at SS, +3.7 ps hold at FF; shift +74.8 / +3.7 ps (layout gone) | r30 | not run |
| DRC, LVS, routing, antennas | clean | partitions: sign-off clean and own spacing checks pass (r34); top: one V6 pair 40 nm apart (V6.S.1-2-3 asks 45), a miss of r33's layout | r33, r34 | ECO 1 clean (r30); ECO 2: routing and LVS pass, DRC not run (r31) |
| SLVT share | <= 28% | bank 13.2%, update 7.2% (r23), top 8.3% (r30) | r23, r30 | not counted |
| utilization | 46% bank, 50% update | 46.8%, 50.9% (top 71.6%) | r30 | ECO 1: 51.1% (r30); ECO 2: 71.6% (r31) |
| partition channels | <= 12 um | 11.83 to 12.00 um | r13 | frozen |
| die | near 2:1, <= 143,600 um2 | 538.65 x 266.49 um (2.02) | r23 | frozen |
| static IR drop | 2% partitions, 1% top | bank 0.61%, update 0.16% (r34), top 0.50% (r30, layout gone) | r30, r34 | ECO 1: 0.16% (r30); ECO 2 not run |
| ECO cells added or moved | <= 300 each | | | ECO 1: 251 added, 7 moved (r30); ECO 2: 282 added, 7 moved (r31) |

The SRAM has only a typical timing view (10% derate), so every figure on a
macro path is an estimate.

## Status

Closed:
- specification, plan, review table, Murphi models, RTL, the top-level bench
  with its reference model, coverage and mutants in CI
- the ECO script proves every A0 net that it takes for a B0 net, every cut
  point and every register input that it leaves alone, before it changes the
  database (r29), and refines its patterns by SAT counterexamples where a
  proof opens inputs whose patterns agreed (r31)
- A0 partitions: SIGNOFF PASS with `--record` on r34's layouts (update at
  a6d979f, bank at a4d8215), and both own spacing checks pass on their GDS
- the flow's router reads V6 at 45 nm in every class pair of the spacing
  table (`make check-cut-rules`, and `make check-cut-rules-bad` refuses the
  kit's LEF)

Open:
- four faults at the ports, two serious, are mended in the RTL, and each
  mend's test passes on A0 and B0 at EPG 4 and EPG 8, but no B0 top with the
  mends is signed off, so none is closed: a lookup behind back-to-back
  updates to its segment (lock chain case of `test=ordering`), a reset of one
  side of the ring crossing that repeats the last ring command (`make
  cdc-reset`, event-driven with skewed clears), register 0x28 reading idle
  before the command is counted (command poll case of `test=ring`), and an
  update held by lookups that wait for the bank (update hold case of
  `test=ordering`)
- A0 top: no current layout is signed off. r33's GDS (layout inputs of
  7566876) failed V6.S.1-2-3 on two cuts 40.0 nm apart, (187.456,
  142.072)-(187.488, 142.104) and (187.456, 142.144)-(187.488, 142.176) um, by `make check-cuts-l2p_top` and by
  sign-off's drc with `--seed 1`; r34 lays it out again with the mended rule
  and is not read yet
- ECO 1: laid out on r34's update partition (r34); its sign-off is not read
- ECO 2 on a current A0 top, its Vt stage (`eco/eco_vt.tcl`, run only on a
  trial database in r32) and its setup at SS (-17.1 ps on r30's top in r31:
  five paths from `command_lock_segment[9]` through copied gates of B0's
  lock compare tree to `u_gc_port.second_lba`, three of them RVT)
- B0's sign-off with `--record`, own checks, hand-off and release; the A0
  hand-off and release of the current layouts
- own spacing checks over the whole GDS stand in where sign-off's drc reads
  windows: `check-cuts-LEVEL` (V4 to V7 cuts in any direction) and
  `check-edges-LEVEL` (M1 to M3 by edge length, S.1 to S.6); classes that the
  stock gcd example breaks (M1.S.2, M1.S.4, M1.S.5, M1.S.6, M3.S.2) are counted
  and not judged. Not measured by any own check: V1 to V3 corner spacing (a
  probe found V2 pairs 25.5 nm corner to corner in the stock gcd, where the
  manual asks 23 to 30 nm by end-cap), M4 to M7 tip-to-tip spacing, and every
  other rule outside sign-off's windows
- the update hold case's bound (172 cycles at EPG 8, 332 at EPG 4) would pass
  a hold that is bounded but longer than 12 cycles; with a bank conflict of
  more than 12 cycles (A0 gives the bank to GC), a later update can lock a
  waiting host lookup's segment again; the bench's stall_age_limit (3000) and
  test_conflicts (400) are bare numbers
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
