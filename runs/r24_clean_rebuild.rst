r24: make signoff from a clean checkout
=======================================

``make -j3 signoff`` in a fresh clone of commit 5190062 (the flow of r20, r21 and r23; 5190062 only gives each
level's sign-off run its cores), with ``build`` a link to an empty folder, from 15:31. Every stage ran from
the committed files: synthesis, floorplan, placement, tree, global and detailed route, the ECO and finish
stages, GDS, the partitions' views one corner a session, then ``signoff run`` at each level (partitions
first, four cores each, beside the top's flow) and the own checks.

Each stage's output was compared with the build of r20 (bank), r21 (update partition) and r22/r23 (top): by
md5, and where the database bytes differ, by the DEF that ``write_def`` gives of each (placement and wiring);
SPEF files by their lines but the ``*DATE`` line; GDS files record by record but the time stamps of their
library and structure headers.

Partitions
----------

Synthesis to GDS took 15:31 to 18:07 (bank) and to 18:02 (update partition), eight threads each, side by side.

==========  ==========================================================================================
level       against the signed-off build
==========  ==========================================================================================
l2p_bank    every stage's database identical byte for byte to r20's, from synthesis to ``6_final.odb``
            (``5_3_eco.odb`` 88b81de5...); netlist identical; SPEF identical but its date; GDS identical
            but its time stamps
l2p_update  synthesis, floorplan, placement and the tree's first step identical byte for byte; from the
            tree stage on the database bytes differ, but the DEF of the tree, global-route, detailed-route
            and final databases is identical to r21's; netlist identical; SPEF identical but its date; GDS
            identical but its time stamps
views       the LEF and the slow, typical and fast Liberty views of both partitions identical to those that
            r22 and r23 read
==========  ==========================================================================================

``signoff run`` (``-j 4``, no ``--record``; the run's record check compares its figures with
runs/signoff.csv):

==========  ============================  ============================================================
level       time                          verdict
==========  ============================  ============================================================
l2p_bank    18:07 to 19:07 (drc 3,198 s)  SIGNOFF PASS, 27 passed; record 21 of 21 items passed (setup
                                          +6.851 ps at SS, hold +7.584 ps at FF, power 24.63 mW, as r20)
l2p_update  18:02 to 19:00 (drc 2,947 s)  SIGNOFF PASS, 26 passed; record 21 of 21 items passed (setup
                                          +7.804 ps, hold +9.759 ps, power 4.32 mW, as r21)
==========  ============================  ============================================================

The lock check was not applicable in the clone ("there is no ../shared/lock, so nothing was compared"); it
passes in the project's own checkout. The antenna check is not applicable on this kit ("the kit has no
antenna rules"); the flow's check_antennas found 0 net and 0 pin violations at both levels.

Top
---

Synthesis, floorplan, placement and the tree's first step (``4_1_tree.odb``) were identical byte for byte to
the databases under r22. The tree stage's database was not: two clock delay buffers, ``delaybuf_85_clk`` and
``delaybuf_86_clk``, stand mirrored (FN and FS where r22 has N and S), at the same places, and the
global-route stage's repair then took other steps (33,858 components against 33,872). r22's tree-stage
database came from a probe on r21's flow (runs/r22_partition_input_drivers.rst) whose tree stage had the same
inputs but for setup lines that the tree does not read. The stage was then run once more (20:03 to 20:10) in a
second clone of 5190062 on the clean run's ``3_place.odb`` and views: it wrote r22's database byte for byte
(bb2cc5a3...), and its log is identical line for line to the clean run's, which wrote the mirrored buffers. So
the tree stage is not repeatable on this top: on the same inputs, at the same thread count, it gives one of two
databases, and nothing in the log tells which. The stage ends with ``detailed_placement`` and
``optimize_mirroring``, which choose a cell's orientation; which of them flips the two buffers was not found.
The global-route stage, run in that clone on r22's tree database (20:10 to 20:24), wrote r22's global-route
database byte for byte (f836819e...). From global route on the clean run's top is therefore a new layout, not
r22's.

Global route (18:23 to 18:35): no overflow on any layer (M2 21.9%, M3 32.2%, M4 27.5%, M5 16.4%, M6 15.3%,
M7 3.2%); the partition-input step resized 136 drivers and left one input over its 80 ps aim
(``u_bank0/wbus_data[84]``, 81.3 ps, under the views' 100 ps limit); the setup repair took 89 failing endpoints
(WNS -44.7 ps) to one (``u_bank1/wbus_data[194]``, -0.19 ps; r22: 91 endpoints, -44.2 ps, to none, +0.17 ps), and
308 hold buffers (r22: 316). Detailed routing started at 18:45 with 12,894 markers after its first pass, then
1,367 and 785 (r22: 13,518, 1,436, 833).

Detailed routing ended at 19:50 (65 minutes, peak 19.1 GB) with 0 markers after 48 passes (12,894, 1,367, 785,
19, 4 and 4, then 2 from the 7th pass to the 47th, as in r22). The ECO stage then made 1,723 Vt swaps
(r23: 1,617), none undone for hold, removed no buffer pair (r23: one), gave the same port register
(``gc_head_lba[20]``, clock at 682.4 ps against a mean of 756.8 ps at SS) one delay buffer, added 62 cells and
routed 121 nets again. Its detailed route stopped in the first pass on DRT-1231 (``u_gc_port.u_queue.g_entry[9].entry_data[20]``'s D
pin has no access point); the stage's retry took the wires off that pin's net and routed again: 871, 267, 1,136,
527, 517, 262 markers, then 260 in each pass to the 64th and last (20:02 to 21:03, beside the second clone's
detailed route). The stage does not check the router's count, so the finish stage went on: flow report setup
+9.8 ps at SS, hold +9.9 ps at FF (r23: +2.2 and +9.2), 33,915 cells (4,950 hold buffers), utilization 71.6%.

The 260 markers (reports/eco_route_drc.rpt) are metal spacing on M1 to M3 (245), shorts (10), eolKeepOut (3) and cut
spacing on V3 (2). 215 of them pair a clock net with VDD or VSS, most on the root nets of gated clocks
(``clknet_0_*`` of the host and GC port queues' entry clocks, ``u_fill.beat_clk``, ``ring_clk``), 124 nets besides the supplies
in all, in the spine between x 180 and 320 um and y 60 and 180 um; r23's ECO route on r22's layout ended
with 0 markers. So ``make signoff`` from a clean checkout of 5190062 does not rebuild a clean top:
the top's sign-off run on this database started at 21:06 and was killed by the kernel's out-of-memory killer
at 21:21, once it had passed size, structure, design, crossings, equivalence, placement, parasitics,
electrical, corners, slack (its timing reports: setup +9.8 ps at SS in the functional mode, +143.0 ps in
shift, hold +10.1 ps at FF), bench and rtl: a local CI run compiled its mutant benches beside it (that CI run
passed). ``make signoff`` took the last line of the broken log as the top's verdict and went on to the own
checks. The run was started again alone at 21:36 (``--out build/signoff/l2p_top_rerun``, ``-j 12``) and ended at
22:55 with SIGNOFF PASS, 29 passed: setup +9.8 ps at SS, hold +10.1 ps at FF, power 109.4 mW, drc 3 of 3 items
(4,406 s, the deck on 292 of the die's 1,458 windows), routing 6 of 6 (its tiles 17 and 21 redone, 0
violations; "nets with a non-default rule were held to the LEF's spacing, not to that rule's"), LVS 7 of 7,
record 25 of 25 against r23's figures.

This verdict does not make the layout clean. The router's own report still lists 260 markers, among them 10
shorts between signal nets (for example ``net22259`` against ``net24548`` on M4 at 258.2, 100.3 um) and 245
spacing markers, most of them clock nets under their double-spacing rule against the rails, which the command
holds only to the LEF's spacing. Its routing check redid two tiles and its drc deck 292 windows, and neither
reached these places; its LVS passed. Whether the 10 shorts are real in the GDS was not checked. The top of
r24 is therefore not taken as signed off, and the ECO stage now fails on such a route (f0dfd25).

Own checks and the end of the run
---------------------------------

``make signoff`` ended at 21:37 (``real 366m22s``) with its recipe's Error 1, from the top's broken verdict; every own
check passed on the clean build:

* scan shift at every level: SCAN SHIFT PASS (3 of 3);
* four-state simulation of the top: FOUR-STATE PASS, no control output unknown after reset;
* outline at every level: PASS (SLVT 6.0% at the update partition, 7.6% at the top, 2,317 of 30,425 cells);
* flat timing across the levels (this build's top with the partitions' final netlists and parasitics): func
  setup +9.5 ps at SS, hold +13.7 ps at SS and +4.7 ps at FF; shift setup +143.0 ps at SS, hold +4.7 ps at
  FF; all pass.

Two weaknesses of the flow follow, both open:

* the tree stage is not repeatable on the top (above), so a clean build lands on one of two layouts;
* the ECO stage saved its database whatever the router left. It now fails when markers remain and keeps that
  database as ``5_3_eco_markers.odb`` (flow/route_markers.tcl counts the markers in the router's report: 260 in
  this run's, 0 in r20's and r23's, and a missing report is an error; the stage's failure itself has not been
  run). Routing the marked nets again before failing is not built.
