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

The routed top (r29): banks 0 and 1 west of the spine, 2 and 3 east of it, the
update partition at the spine's south end, wide interfaces on the north edge.

## Targets

Figures come from r29 (runs/r29_top_and_eco1.rst) unless the run column says
otherwise: the top's from 9b3eb14, ECO 1's and the partitions' sign-offs from
773e823. The partitions are r28's layouts, SIGNOFF PASS again with `--record`
on the current RTL (runs/signoff.csv). The top was laid out on f991035, the
last RTL change, and its sign-off fails: setup by 25.2 ps at one endpoint, port
skew, and the check of levels, which read the partitions' r28 runs and
predates their r29 runs. ECO 1's layout, built by the proved ECO script of
773e823, is SIGNOFF PASS. ECO 2 has not been laid out.

| target | limit | A0 | run | B0 |
|---|---|---|---|---|
| lookups per cycle, spread over the banks, updates at one per 3 cycles per group, no lock waits | >= 2.0 | 2.0 (4,800 in 2,400 cycles) | r14 | 2.0, r26 |
| lookup latency, no conflict | <= 9 cycles | 8 | r14 | 8, r26 |
| lookup behind updates to its segment, offered back to back | commits of at most two updates | 88 cycles (200 updates) | r28, r29 | 98 cycles, r29 |
| update interval per group | <= 3.0 cycles | 2.6 (41 over 16 groups, the worst case of the plan's update cycle table; the bench reaches 36 to 38 at the ports) | unit runs, r28 | 2.6 |
| coverage, lines and branches | >= 90% | 100/100% at every level | r13 | passes, r26 |
| mutants | 26 of 30, 14 of 20 | 29 of 30 (bank, update), 30 of 30 (top) | r13 | passes, r26 |
| bank setup at SS / hold at FF | >= 0 | +4.1 ps / +9.2 ps | r29 | A0's bank |
| update setup at SS / hold at FF | >= 0 | +12.4 ps / +9.2 ps | r29 | ECO 1: +11.0 ps / +10.4 ps (r29) |
| top setup at SS / hold at FF | >= 0 | -25.2 ps (`u_bank2/rd_grant`) / +0.8 ps | r29 | not built |
| top port skew at SS | <= 55.6 ps | 66.7 ps, 155 of 1,463 port registers over | r29 | not built |
| flat timing across the levels | >= 0 | func -10.6 ps setup at SS (`u_bank2` rd_valid loop, one endpoint), +0.8 ps hold at FF; shift +133.5 / +0.8 ps | r29 | not built |
| DRC, LVS, routing, antennas | clean | clean at every level | r28 (partitions), r29 | ECO 1 clean (r29) |
| SLVT share | <= 28% | bank 13.2%, update 7.2% (r23), top 6.8% (r29) | r23, r29 | not built |
| utilization | 46% bank, 50% update | 46.8%, 50.9% (top 71.6%) | r29 | ECO 1: 51.1% (r29) |
| partition channels | <= 12 um | 11.83 to 12.00 um | r13 | frozen |
| die | near 2:1, <= 143,600 um2 | 538.65 x 266.49 um (2.02) | r23 | frozen |
| static IR drop | 2% partitions, 1% top | bank 0.61%, update 0.16%, top 0.53% | r29 | ECO 1: 0.16% (r29) |
| ECO cells added or moved | <= 300 each | | | ECO 1: 251 added, 7 moved (r29) |

The SRAM has only a typical timing view (10% derate), so every figure on a
macro path is an estimate.

## Status

Closed:
- specification, plan, review table, Murphi models, RTL, the top-level bench
  with its reference model, coverage and mutants in CI
- the four port and register faults of r28, each with a test that fails on the
  RTL before its mend: the 0x28 done count (command poll case of
  `test=ring`), lookups behind chained updates (lock chain case of
  `test=ordering`), the ring crossing under reset clears at skewed times
  (`make cdc-reset`, event-driven), and the hand-off SDC's case analysis
  (checked in the hand-off rules); the top's sign-off on r29 passes its
  crossings check with the `ring_rst_n` waiver's targets
- SIGNOFF PASS of both partitions with `--record` on the current RTL (r29,
  r28's layouts, the same figures as r27 and r28)
- the top's function sign-off (bench, coverage, all 30 mutants caught), A0
  and B0, on f991035 (r28), and again in the top's r29 sign-off, which passes
  every check but slack, clocks and levels
- the ECO script proves every A0 net that it takes for a B0 net, every cut
  point and every register input that it leaves alone, before it changes the
  database (r29)
- ECO 1: SIGNOFF PASS of `l2p_update_b0` with `--record` (r29), equivalence
  and the RTL check included, from A0's routed update partition

Open:
- the top (r29, on f991035) misses setup at SS by 25.2 ps at one endpoint,
  `u_bank2/rd_grant`, the loop from the bank's `rd_valid` (655 ps after its
  clock) through the read arbiter and back; it read -46 to -47 ps at global
  route in r28 and r29 and about -25 ps after the ECO stage both times. Its
  port skew at SS is 66.7 ps against 55.6 ps: 155 of 1,463 port registers are
  clocked late, which the ECO stage's port clock step (delay on early
  registers) does not reach. Its levels check read the partitions' r28 runs;
  their r29 runs pass, and the top has not been signed off since. Of the own
  checks on r29's top, flat timing fails at the same loop (-10.6 ps at SS),
  while scan shift, four-state and the outline check pass; the own checks were
  not run on ECO 1's layout
- ECO 2 has not been laid out. Its patch was planned and proved on r29's top
  (73 cut points, 174 gates to copy, 4 flops), and the search for its cuts
  took 1 h 45 min, most of it proving candidates that fail
- the B0 top, the hand-off of both steppings and the release
- the top ECO's partition margins (40 ps setup, 15 ps hold) stay as set from
  r22's underated views
- the top's hold buffers (4,494 on r29), most on input ports at 0 ps minimum
  delay (r25); the top's IR figure has ideal supplies at its M7 pins
- five surviving mutants that no port shows (r05), the update partition's
  cell count (24,000 against 21,000), and 17 flops with an asynchronous reset
  outside the scan chains, since no ASAP7 scan flop has one

## Use

Tools: the `signoff` command (the project's sign-off), Yosys with read_slang,
OpenROAD, KLayout, Verilator, Icarus Verilog, ImageMagick's `convert` for the
pictures, and rumur for the models. The ASAP7 platform is read where it lies
(`$FLOW_HOME/platforms/asap7`).

| command | what it does |
|---|---|
| `make test` | the CI checks: function sign-off at every level, the ring crossing's event-driven reset bench (`make cdc-reset`), the bank through global placement with its floorplan check and its deliberate failure, and `signoff run --early` at every level |
| `make signoff` | every level to GDS, A0 and then B0, `signoff run` at each, then the own checks; `SIGNOFF_FLAGS=--record` writes runs/signoff.csv |
| `make place-LEVEL` ... `final-LEVEL` | one level's flow into build/LEVEL |
| `make eco-l2p_update`, `eco-l2p_top` | a B0 ECO on the level's routed A0 database, into build/LEVEL_b0 |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of every level, A0 and B0 |
| `make bench`, `bench-b0`, `bench-b0-bad` | the bench on A0 and B0, and B0's broken copies |
| `make scan-shift-LEVEL`, `four-state`, `flat-timing`, `check-outline-LEVEL`, `hold-buffers-LEVEL` | the project's own checks and reports |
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
