r30: updates behind lookups, and the top's read grant loop and port clocks
=========================================================================

The machine of r29 was kept, with its builds. This run takes one RTL fault of the top (an update held behind
lookups without bound) and r29's two timing misses of the top into one new layout of the top, on the partitions'
layouts of r28. Four threads a run, as flow.mk sets them.

Updates behind lookups
----------------------

ded0028 held an update in the top's port register for every lookup to its segment that waited at the head of
its port, so that updates chained in the update partition could not keep a lookup out. A head that had only lost
its bank to the other port counted too. With both lookup ports on one segment in every cycle, one head always
waits, and the update stayed in the port register until the lookups stopped.

The new case ``test=update_hold`` (also in ``test=ordering``) caches a segment of bank 2, offers lookups to it on
both ports in every cycle (2,000 each), and from cycle 200 offers six updates to it one at a time, each after the
previous answer. A second phase moves the GC lookups to another segment of the same bank. Its bound is 172
cycles at EPG 8 and 332 at EPG 4: the 12-cycle hold, two update intervals of the update's own work, and
7 cycles behind lookups for each of its group reads and writes. At 7785d53, before the mend::

   A0 EPG 8   FAIL  update_hold_wait_max 1,823 to 1,842 (seeds 1 to 10)
   A0 EPG 4   FAIL  update_hold_wait_max 1,831 to 1,855 (seeds 1 to 10)
   B0         FAIL  update_hold_wait_max 2,080 to 2,104 (seeds 1 to 20)

In each failing run the first update of the first phase waited until the GC stream ended.

The mend (3b91a10) gives each lookup head a hold count of ``UPDATE_HOLD_CYCLES`` (12). It is loaded while the
head waits for a lock and, for every waiting head, in the cycle of an update's transfer. It counts down while the
head waits for the bank alone and is cleared by the head's grant. An update to the head's segment waits while
the count is not zero. A head that only loses the bank never starts a count, so lookups offered after an update
delay it by at most 12 cycles beyond the locks on its segment. The request crossbar gives out which head waits
for a lock (``host_locked``, ``gc_locked``), and ECO 2's patch was regenerated for the moved lines.

=====================  ================  ================  ================  ================
figure                 A0 EPG 8          A0 EPG 4          B0 EPG 4          B0 EPG 8
=====================  ================  ================  ================  ================
update_hold_wait_max   66 (at most 74    58 (at most 74    55 (at most 71    54
                       over 20 seeds)    over 20 seeds)    over 20 seeds)
lock_chain_wait_max    83                88                110               80
=====================  ================  ================  ================  ================

Every bench run passes at EPG 8 and 4 and on B0 (``make bench``, ``bench-epg4``, ``bench-b0`` at 3b91a10). B0's
bench runs at the package's EPG of 4; its runs ``test=ordering``, ``superblock`` and ``host_wait`` also pass on a
copy of the patched sources at EPG 8, built by hand with the bench's Verilator command.

Weaknesses that stay:

- The bound of 172 (332) cycles separates the fault from the mend by ten times, but a hold that is bounded and
  longer than 12 cycles would pass it. A bound of 12 + 2 x (3 x GROUPS + 7) was tried and is too tight: the mend
  reached exactly 74 at EPG 8 with seed 2, 13 cycles of it in the port register.
- With a bank conflict that lasts more than 12 cycles (A0 gives the bank to GC), an update offered after a host
  lookup started to wait can lock its segment again, and the lookup then waits for that commit too. The
  interface specification says so.
- The bench's ``stall_age_limit`` of 3,000 cycles and the 400-cycle limit of ``test_conflicts`` are bare numbers,
  not derived from the specification.

The top's timing
----------------

r29's top failed sign-off at one endpoint, ``u_bank2/rd_grant`` (-25.2 ps), and on port skew (66.7 ps against
55.6 ps).

The read grant loop leaves a bank at ``rd_valid`` about 655 ps after the top's clock edge and comes back into the
same bank's ``rd_grant``, whose view asks for 131 ps of setup. In r29 the grant also drove the 512-bit read bus
select, through three levels of buffers. The bus now selects by the owner register, which only the granted bank
can hold while the bus register loads. The first layout of this run (synthesis to global route on 3b91a10's RTL
without the placement step) still read -27.3 ps at its tree stage on the same loop, now of bank 0::

   u_bank0/rd_valid (l2p_bank)           674.1  1112.4   19.2 fF of wire at the pin
   _15399_/Y (NAND2x2_ASAP7_75t_SL)       87.6  1200.0
   ...
   place20137/Y (BUFx12f_ASAP7_75t_SL)    27.5  1365.2   31.8 fF of wire to the pin
   u_bank0/rd_grant (l2p_bank)            44.9  1410.1   slack -27.3

The placer had put the three grant gates with the read bus logic that they also drive, about 100 um from the
bank. The flow's placement stage now places the gates between a partition's listed output and input pins
beside those pins, just outside the partition, before the legaliser (``partition_loops``, set at the top for
``rd_valid`` and ``rd_grant``). That run was stopped at global route, and the second one started from its
floorplan.

The late port registers of r29 were the update port's 120 request registers behind ``u_data_gate`` and the host
response head behind its queue's head gate. The tree builder balances gated branches with delay buffers ahead
of the gate from its own estimate, and left these up to 66.7 ps after the port registers' mean at sign-off. The
tree stage now takes the clock of a gate whose port registers lag the mean by more than 40 ps at SS from one
level further up, for up to three levels (``port_gate_window``).

=====================  ====================  ====================  ====================
stage                  r29 (f991035)         r30, first            r30 (3b91a10)
=====================  ====================  ====================  ====================
tree stage             -42.5 ps (rd_grant)   -27.3 ps (rd_grant)   +4.0 ps
global route           -47.3 ps (rd_grant)   stopped               -38.4 ps (wbus_data)
=====================  ====================  ====================  ====================

At the tree stage the gate step moved the flush part gate, the host response head gate and the metadata
answer gate one level each, and left the port registers between 759.7 ps and 828.7 ps at SS, mean 789.4 ps
(-29.7 to +39.3 ps).

The worst path at global route is now the write bus: from ``u_engine_arbiter.access_valid`` through the
update-or-fill select, whose buffer tree drives the 512-bit bus, into ``u_bank1/wbus_data[180]``, -38.4 ps at SS
after repair (TNS -0.482 ns). r29 had the same paths below its rd_grant loop, and its ECO stage took them to
passing with Vt swaps.

The ECO stage read -65.4 ps on extracted wires, made 1,647 Vt swaps, no buffer pair or port clock change (0
port registers more than 45 ps early or late at SS after the route) and 90 cells for slew and hold, and routed
every net again to 0 markers. The finish reads +12.0 ps setup at SS and +10.2 ps hold at FF, 32,779 cells,
71.6%, 3,611 hold buffers.

The top's sign-off
------------------

``make build/signoff/l2p_top.verdict SIGNOFF_FLAGS=--record`` ran from 11:05 to about 12:07 at twelve jobs::

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed, 3202 s
   PASS  levels       2 of 2 items passed
   SIGNOFF PASS l2p_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=====================  ==========================  ==========================
figure                 r29 (f991035)               r30 (3b91a10)
=====================  ==========================  ==========================
setup at SS            -25.2 ps (u_bank2/rd_grant)  +10.5 ps
hold at FF             +0.8 ps                     +10.1 ps
port skew at SS        66.7 ps, 155 over           40.6 ps, 0 of 1,471 over
power                  109.1 mW                    109.3 mW
IR drop                0.53%                       0.50%
DRC                    0                           0
verdict                FAIL (slack, clocks,        PASS
                       levels)
=====================  ==========================  ==========================

The own checks pass on r30's top: scan shift, four-state, the outline check (SLVT share 8.3%, 2,431 of 29,289
cells), and flat timing over the signed-off netlists and parasitics of all levels::

   PASS func/slow setup WNS 10.5 ps     PASS func/fast hold WNS 3.7 ps
   PASS shift/slow setup WNS 74.8 ps    PASS shift/fast hold WNS 3.7 ps

Both partitions were signed off again with ``--record`` on 3b91a10, since their runs test them through the
top's bench: SIGNOFF PASS, bank +4.1 ps / +9.2 ps, 24.62 mW, update +12.4 ps / +9.2 ps, 4.32 mW, the figures
of r29. runs/signoff.csv gains ``bench_update_hold_wait_max``.

What went wrong on the way
--------------------------

- The checkout was laid anew, so the rules that depend on file dates rather than stamps (the partitions' views,
  their GDS) ran again. Their outputs read the same.
- The tree stage's new step and the placement stage's new step are in scripts that the partitions' stamps
  include, though neither partition sets them. The bank's and the update partition's placement, tree and ECO
  stamps were brought up to date and their databases kept; the update partition's and later the bank's tree
  stage also ran once more, after an edit of a comment, and wrote the same databases (their global route
  stamps did not change).
- The top's first ECO stage stopped on ODB-0370: the hold round's delay buffers took the input of
  ``u_update_clk_driver``, a kept clock cell that the pins of a hold path from the update partition include.
  bafce85 skips pins on clock nets and of kept cells. The partitions' and ECO 1's ECO stages had placed no such
  buffer, so their databases stand. The ECO stage ran again from the routed database.
- ECO 1's ECO stage database, which r29 lost to make's intermediate file handling, was made again from its
  patch stage's database: the same figures as r29.

ECO 1 on the current RTL
------------------------

ECO 1's ECO stage was made again from its patch stage's database (r29's), with the same result: 247 cells added
(135 copied gates), 7 moved, every net routed again to 0 markers, +10.6 ps setup at SS and +8.7 ps hold at FF at
the finish. ``l2p_update_b0`` is SIGNOFF PASS with ``--record`` on bafce85: equiv, rtl and gatesim pass, +11.0 ps
setup at SS, +10.4 ps hold at FF, 4.34 mW, 51.1%, IR 0.16%, 251 cells added and 7 moved by the command's count.

ECO 2's cut search
------------------

The search for a cut's driver proved up to 20 candidates in turn and kept the best. It now stops at the first
candidate that proves every open input that the cut claims and breaks none, since a later one can at most tie
and a tie keeps the first. Run with ``ECO_PROOF_ONLY=1`` on r29's update partition and ECO 1's B0 netlist, the
search took the same six cut points and the same 135 gates as r29's plan. On r30's top and the B0 top's netlist
of 3b91a10, it reached 65 cut points (82 changed inputs proved behind them, 4 left to copy, 155 gates) after 478
candidate proofs in about 20 minutes, where r29's search took 1 h 45 min for its 73 cut points on r29's top. Its
first proof round left 160 claims unproved, and the search that follows for them was still proving candidates
that fail when this record was written, so ECO 2's patch on r30's top is not known yet. ECO 1's patch stamp was brought
up to date for the new script, since its plan is the same.

Not run in r30: ECO 2 on r30's top, the B0 top's sign-off, the own checks on the B0 levels, the hand-off and the
release.
