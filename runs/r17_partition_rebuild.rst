r17: both partitions rebuilt from synthesis with the buffer ECO, and the top started on them
============================================================================================

The machine's build folder was empty at the start of this pass, so every level was built again from its
committed files, in a new build folder, on eight threads a level (two partitions side by side, so 16
threads on 15 cores while both routed). Three changes went in ahead of the build, each from an earlier
report:

* the top's per-bank clock drivers (2201a77, back in daba8b7): flow/cts.tcl is an input of every level's
  tree stage, which was running again anyway; at the partitions the step finds no partition copies and adds
  nothing;
* the update partition's clock leaves take 12 sinks within 30 um (64416b0), since 16 within 40 um left 7
  clock pins at 67.3 ps against the 60 ps limit at TT (r16);
* the bank's ``rd_valid`` and ``rd_id`` keep 376 ps, like ``rd_data`` from the same return register
  (b1dc684): the read grant runs from one bank's ``rd_valid`` and ``rd_id`` through the top into another
  bank's ``rd_grant``, and with 576 ps out of one bank and 626 ps into the other the budgets alone came
  to 1202 of the 1076 ps (r15's top missed the path by 85.6 ps).

Flow
----

Commit b1dc684's flow, ``make final-LEVEL views-LEVEL`` for each partition (2 h 37 min each, both
started together; peak 17.8 GB).

==========  ======  ======  ======  =====================  ============  ===============================
level       place   tree    groute  detailed route         ECO stage     final (flow report)
==========  ======  ======  ======  =====================  ============  ===============================
l2p_bank    +1.0    +17.0   -36.7   65 min, 0 markers      +15.6 ps      +14.8 ps, hold +9.9 ps
l2p_update  +0.8    +4.7    -13.0   80 min, 0 markers      -2.8 ps       -1.9 ps, hold +10.2 ps
==========  ======  ======  ======  =====================  ============  ===============================

Setup in ps at SS after each stage's repair (global route: after its repair, on the global routes).
The ECO stage:

* bank: 819 Vt swaps (488 cells that drive clock nets kept their Vt, 4 swaps undone for hold), then 10
  slew buffers and 18 hold buffers, 53 nets routed again (38 min with its router passes);
* update: 2,777 Vt swaps (12 undone for hold) from -31.3 ps routed to -2.8 ps, then 10 slew buffers and
  67 hold buffers, 154 nets routed again; the router stopped once on DRT-1231
  (``u_buffer.g_group[10].group_q[42]/D``), and the stage's retry took the wires off that pin's net and
  routed clean (34 min).

Hold buffers in the bank (R10): 544 at the tree, 407 at global route and 18 in the ECO stage, 969 in
all (951 in r14). The SRAM branch leads the registers' mean arrival by 148.5 ps at SS and 66.9 ps at FF.

Sign-off
--------

``signoff run signoff/LEVEL.toml --record`` on each partition, after the pending rows were brought to
this run (the bank's slew row and the update partition's clock row removed, since nothing failed under
them). A first full run of each, before that, had failed only on those two rows and on the record.

================  ===================  ===================
figure            l2p_bank             l2p_update
================  ===================  ===================
setup WNS, SS     +14.9 ps             -1.8 ps (1 of 13,380 endpoints)
hold WNS, FF      +10.9 ps             +9.8 ps
slew, cap.        pass                 pass
clock-pin slew    62.8 ps on 3 pins    43.0 ps
port skew         37.6 ps              21.8 ps
DRC, LVS          0, pass              0, pass
router markers    0                    0
antenna           N/A (no rules)       N/A (no rules)
utilization       46.6%                50.7%
core              179.334 x 123.120    139.968 x 72.630
IR drop, VDD      0.88%                0.19%
power             24.6 mW              4.38 mW
placed cells      21,904               30,703
SLVT share        13.6%                6.0%
verdict           SIGNOFF OPEN         SIGNOFF OPEN
================  ===================  ===================

Both verdicts are OPEN: every check passed but one, which stands in signoff/pending. The bank's one
open item is the clock-pin slew at TT: 62.8 ps against 60 ps on 3 of 6,038 register
clock pins (``slot_fences[1899]``), leaves of up to 20 sinks within 60 um; r14 read 56.5 ps on the same
settings, with another placement. The update partition's open item is setup -1.8 ps at SS on
``rd_valid`` into ``stage_data_q[92]``: the 256 data registers load by enable on the free-running branch
of the tree and are clocked 63 ps ahead of the reference register that the port budget counts from
(308 ps against 371 ps at SS).

Own checks: ``make four-state`` passed on the three levels' r17 netlists (0 unknown control outputs after
reset). On the partitions, ``make scan-shift-LEVEL`` passed (bank 4 chains of 1,509 flops, update 4
of 1,670) and ``make check-outline-LEVEL`` passed (utilization and SLVT share as above).

The top
-------

The top was started on these views (``make final-l2p_top``). Its tree stage gave the four banks' clock
pins 415.0, 414.2, 421.0 and 411.6 ps at SS after one delay buffer (before the drivers: 375 to 433 ps in
r15), and setup -106.9 ps after repair, on ``u_bank2/rd_valid`` to ``u_bank1/rd_grant``. That path, read
at the tree stage:

* the bank's clock-to-``rd_valid`` arc is 648.3 ps from its clock pin: inside the bank the return
  register is clocked at 403 ps, its scan flop (SDFHx1, QN into six loads) takes 130 ps, and a BUFx2 into
  80 um of wire and the output buffer take 151 ps more; the bank meets its new 376 ps budget with 70 ps
  to spare, and the flow does not speed up a path that meets its budget;
* the top's share from bank 2 in the north-east to bank 1 in the south-west is 430 ps: the rotating
  priority (about 100 ps of cells) and about 330 ps of buffered wire, the last 110 ps of it one net of
  45 fF with 334 ps of slew into ``u_bank1/rd_grant``;
* ``rd_grant``'s setup arc into the bank is 75.6 ps, the clock gate of the return register's back entry,
  which the bank clocks 190 ps ahead of its mean.

Global routing had no overflow (R9: usage M2 21.0%, M3 30.9%, M4 26.8%, M5 17.3%, M6 17.0%, M7 4.8%)
and read -97.8 ps (TNS -7.0 ns, 262 endpoints) before repair. The stage's setup repair re-routes each
changed net incrementally on the whole die's grid; the stage took 73 minutes, most of them in the
repair's 627 iterations (19 buffers removed, 161 cells resized, 32 buffers inserted). After it the stage read setup -83.7 ps (TNS
-0.863 ns, 16 endpoints) and hold +0.5 ps, with 4,307 hold buffers from the tree stage and 75 more. The
worst paths after repair:

* -83.7 ps, ``gc_rsp_ready`` into the clock gate of the GC port's queue entry 7 (and entries 6, 3, 4,
  0 and 8 up to -37.9 ps): the input budget of 550 ps counts from the registers' mean clock arrival
  (913.9 ps at SS), and the queue's clock gates are clocked at 642.3 ps, near the tree's root;
* -59.3 to -50.9 ps, ``u_bank2`` into ``u_bank0``, ``u_bank1``, ``u_bank3`` and itself: the read grant,
  as above.

The read grant's wire is long because both ends sit at the far ends of the banks' port edges: the
bank's port order runs from ``clk`` and the lookup ports, which the top's placement turns toward the
die's mid-height, to the read bus and ``rd_grant`` at the other end, so a north bank's ``rd_valid`` (y = 192.2 um)
and a south bank's ``rd_grant`` (y = 58.2 um) lie 134 um apart vertically and 164 um across the spine,
against 14 um between the clock pins (r17's tree stage database). Moving only the pins would move the wire into the banks, since the return register and its clock
gates follow the read bus; the candidates for the next pass are the read bus's place on the port edge
(against the lookup ports' 196 ps), a return register clocked early for ``rd_valid`` and ``rd_id``, and a
registered grant, whose cost in read cycles the bench would show.

r15 did not miss the port path at sign-off. Whether the bank clock drivers moved the top's registers
later than r15's was not measured: r15's build was lost with the machine.

The top's detailed route started at 05:14 from this database and was killed by the kernel's
out-of-memory handler 19 minutes in (16.6 GB resident, at 80% of its first pass with 9,132 violations),
while a CI run's Verilator compilations ran beside it. It was not started again: that build is of the
RTL before 5bdcfd5, which takes the ports' ready inputs out of the response queues' entry clock gates
for the first of these paths. The top was started again from synthesis on 5bdcfd5's RTL at 06:14. Its placement met (+1.7 ps) and
its tree stage read setup -83.4 ps (TNS -0.404 ns) and hold +8.9 ps after repair, with the four banks'
clock pins at 447.6 to 454.1 ps after seven delay buffers; no path from ``gc_rsp_ready`` is among the
failing ones there, which are the read grant from ``u_bank2`` into the other banks (-83.4 to -64.8 ps),
``u_bank2`` into ``u_update`` (-69.3 ps) and one engine lock register into ``u_update`` (-23.4 ps). Its
global route was running when this pass landed.
