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

The routed top (r23): banks 0 and 1 west of the spine, 2 and 3 east of it, the
update partition at the spine's south end, wide interfaces on the north edge.

## Targets

The partitions' figures come from r27's clean `make signoff` (1a4710b), each
SIGNOFF PASS with `--record` (runs/signoff.csv). The top's come from r23
(e177610), its last full sign-off, on r20's and r21's partitions; r27's top
is being built again after two fixes found at global route
(runs/r27_clean_signoff.rst). B0 has passed its function checks
(r26); its layouts are not signed off yet.

| target | limit | A0 | run | B0 |
|---|---|---|---|---|
| lookups per cycle, spread over the banks, updates at one per 3 cycles per group, no lock waits | >= 2.0 | 2.0 (4,800 in 2,400 cycles) | r14 | 2.0, r26 |
| lookup latency, no conflict | <= 9 cycles | 8 | r14 | 8, r26 |
| update interval per group | <= 3.0 cycles | 2.6 (41 over 16 groups, the worst case of the plan's update cycle table; the bench reaches 36 at the ports) | unit runs, r28 | 2.6 |
| coverage, lines and branches | >= 90% | 100/100% at every level | r13 | passes, r26 |
| mutants | 26 of 30, 14 of 20 | 29 of 30 (bank, update), 30 of 30 (top) | r13 | passes, r26 |
| bank setup at SS / hold at FF | >= 0 | +4.1 ps / +9.2 ps | r27 | A0's bank |
| update setup at SS / hold at FF | >= 0 | +12.4 ps / +9.2 ps | r27 | not built |
| top setup at SS / hold at FF | >= 0 | +2.2 ps / +9.2 ps | r23 | not built |
| flat timing across the levels | >= 0 | func +11.0 ps setup at SS, +3.3 ps hold at FF; shift +154.4 / +3.3 ps | r23 | not built |
| DRC, LVS, routing, antennas | clean | clean at every level | r27 (partitions), r23 | not built |
| SLVT share | <= 28% | bank 13.2%, update 7.2%, top 7.4% | r23 | not built |
| utilization | 46% bank, 50% update | 46.8%, 50.9% | r27 | not built |
| partition channels | <= 12 um | 11.83 to 12.00 um | r13 | frozen |
| die | near 2:1, <= 143,600 um2 | 538.65 x 266.49 um (2.02) | r23 | frozen |
| static IR drop | 2% partitions, 1% top | bank 0.68%, update 0.19%, top 0.51% | r20, r21, r23 | not built |
| ECO cells added or moved | <= 300 each | | | ECO 1: 80 added, 0 moved, 130 removed, routed to 0 markers (r27; its timing is being redone) |

The SRAM has only a typical timing view (10% derate), so every figure on a
macro path is an estimate.

## Status

Closed:
- specification, plan, review table, Murphi models, RTL, the top-level bench
  with its reference model, coverage and mutants in CI
- SIGNOFF PASS at every level in full runs with `--record` (r20, r21, r23), and
  the own checks (scan shift through every chain, four-state simulation, flat
  timing in both modes at SS and FF, outline targets); both partitions again
  from a clean checkout of the fixed flow (r27), whose tree stage wrote the
  same databases in four runs
- a repeatable top (r25): the tree stage no longer mirrors cells
  (`optimize_mirroring`, whose order came from a hash table of net addresses),
  and two runs of the tree and global-route stages gave the same databases
- the ECO stage routes every net again after its edits, which gave 0 markers
  on r24's layout where the in-place route stopped at 260 (r25), and it fails
  when markers remain; its repairs see the extracted wires
- the partitions' views carry their on-chip derates at the inputs (r25)
- the B0 patches, bench runs and broken copies, and the B0 function sign-off
  at both levels (r26)

Open:
- the top at the fixed flow (r27): its tree stage now levels each partition's
  flops with the top's registers and keeps the clock cells from the repairs,
  and the views carry only the data path's derate at each input (the clock
  tree's share, which flat timing credits on loops through one copy, is left
  to flat timing and the ECO's margins); its third build reached global route
  at -31.9 ps (r24's came to its ECO stage at -27 ps and left it at +9.8), and
  its detailed route, ECO stage and sign-off are next; until then the top is
  signed off only on r22's layout (r23)
- the ECO stage has ended with 0 markers on r24's layout (r25); its run on
  r22's was lost with the machine
- the top ECO's partition margins (40 ps setup, 15 ps hold) stay as set from
  r22's underated views
- B0: ECO 1 changes 62 register inputs (80 cells added, none moved, 130
  removed) and routes every net again to 0 markers, but its repair read A0's
  wires over the shared drivers' new loads and the finish stage read -230.6 ps
  (r27); the script now leaves those nets to the estimate and has to run
  again, then ECO 1's sign-off; ECO 2 waits for the top's A0 database;
  hand-off of both steppings and the release
- the top's 4,953 hold buffers stay, most on input ports at 0 ps minimum delay
  (r25); the top's IR figure has ideal supplies at its M7 pins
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
| `make test` | the CI checks: function sign-off at every level, the bank through global placement with its floorplan check and its deliberate failure, and `signoff run --early` at every level |
| `make signoff` | every level to GDS, A0 and then B0, `signoff run` at each, then the own checks; `SIGNOFF_FLAGS=--record` writes runs/signoff.csv |
| `make place-LEVEL` ... `final-LEVEL` | one level's flow into build/LEVEL |
| `make eco-l2p_update`, `eco-l2p_top` | a B0 ECO on the level's routed A0 database, into build/LEVEL_b0 |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of every level, A0 and B0 |
| `make bench`, `bench-b0`, `bench-b0-bad` | the bench on A0 and B0, and B0's broken copies |
| `make scan-shift-LEVEL`, `four-state`, `flat-timing`, `check-outline-LEVEL`, `hold-buffers-LEVEL` | the project's own checks and reports |
| `make model`, `doc-pictures` | the Murphi models, the layout pictures |

`build` may be a link to a scratch folder. Stages are stamped with the md5 of
their inputs, so a fresh checkout rebuilds only what changed in content. A
full `make signoff` takes about six hours on 15 cores (r24). In r27 the bank
took 2 h 15 min to GDS and 45 min of sign-off (peaks 16.4 GB and 10.8 GB), the
update partition 1 h 55 min and 39 min (16.4 GB and 9.1 GB), side by side; the
top's detailed route took up to 20 GB in r24.

Folders: rtl/, tb/ (bench and reference model), eco/ (B0 patches and ECO
script), model/, constraints/, flow/, scripts/ (own checks), designs/ and
signoff/ (sign-off configurations; `*.limits.toml` are locked), doc/, runs/
(the run table and a record of each run that decided something).
