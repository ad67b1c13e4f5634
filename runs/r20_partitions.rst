r20: the partitions on the port register clock window and the stepwise Vt restore
==================================================================================

Both partitions were built again in a build of their own (a worktree of c628b08, later 8959c47, seeded with
r17's build folders, so that the content stamps decided what restaged), beside r19's top, which keeps the r17
partitions.

What changed
------------

* flow/l2p_bank/setup.tcl: clock leaves of 12 sinks within 30 um (r17: 20 within 60 um, 3 clock pins at
  62.8 ps of slew at TT against 60). A bank trial built that way in r18 passed the slew (34.3 ps) but left one
  port register, ``md_rsp_fences[50]``, 58.4 ps ahead of the port registers' mean at SS, against 55.6 ps;
* flow/cts.tcl: where a level sets ``port_clock_window``, port registers that lead the port registers' mean
  clock arrival by more than the window at any corner get a delay buffer of their own on their leaf net. The
  first version counted the clock gates as port registers (their enables are timing endpoints) and delayed
  whole gated branches: the mean moved by 94 ps in three rounds. With the gates left out, as the sign-off
  leaves them out, it counts 5,434 port registers, as the sign-off's clocks check does; the bank's window is
  35 ps;
* flow/eco.tcl: a Vt swap undone for hold steps back one Vt at a time.

Bank
----

Built from its floorplan (flow/l2p_bank/setup.tcl is an input of every stage), 15:37 to 20:37 on four threads;
the first ECO stage was stopped by the kernel for memory at 18:45, with r19's sign-off and the update
partition's ECO stage running beside it, and was run again alone.

==========  ==================================================================================================
stage       result
==========  ==================================================================================================
tree        1 of 5,434 port registers led the mean by over 35 ps (409.1 ps at SS by placement estimates) and
            took a delay buffer, after which none did; after repair setup +11.9 ps, hold +8.4 ps (r17: +17.0,
            +8.2), 533 hold buffers
groute      setup -37.8 ps and hold -28.4 ps before repair, -12.2 and -10.1 ps after it (r17: -36.7, -4.6)
droute      79 minutes, 0 markers
ECO stage   routed setup -43.8 ps (TNS -0.64 ns), hold -9.8 ps; 831 Vt swaps (695 clock cells kept), none undone,
            to +12.0 ps; 112 buffers for slew and hold, 211 nets routed again, 0 markers
final       flow report setup +6.7 ps at SS, hold +7.0 ps at FF; 24,617 cells (929 hold buffers), utilization
            46.8%, core 179.334 x 123.120 um
==========  ==================================================================================================

``signoff run signoff/l2p_bank.toml --record`` (20:43 to 21:09): every check passes its items, clocks included
(clock-pin slew 34.2 ps at TT against 60, port skew 40.1 ps at SS against 55.6, ``lk_rsp_ppa[4]``), and the
verdict was SIGNOFF FAIL only on the r17 pending row for the bank's clocks, which the run had read at its start
(``nothing fails under the pending row l2p_bank:clocks: remove the row``). Setup +6.9 ps at SS, hold +7.6 ps at
FF, DRC 0, LVS and IR pass (0.68%), power 24.6 mW, utilization 46.8%, 22,104 placed cells. The row is removed
and the run repeated (21:11 to 21:39) on the same database: SIGNOFF PASS, 27 checks passed (frozen, antenna,
rebuilt, levels, goals and faults not applicable), the first level signed off. The record is in
runs/signoff.csv.

Update partition
----------------

Its tree stage on c628b08's flow/cts.tcl (which the update partition does not configure for the window) wrote a
database identical byte for byte to r17's, so global and detailed route were not restaged; the ECO stage ran
again on the stepwise restore (15:55 to 19:28): 2,777 Vt swaps, 14 undone for hold (r17: each straight back to
its own Vt), 77 buffers, 154 nets routed again after the stage's retry on a pin without access point, 0
markers. The endpoint that r17 missed, ``stage_data_q[92]``, again ended at RVT, and the flow reads setup
-1.9 ps and hold +10.2 ps, as in r17: on r17's routed database that register reads +7.6 ps of setup and
11.4 ps of hold at LVT, so the restore still steps it back, through another swapped cell on a hold path that
runs through it. Not resolved.

``signoff run signoff/l2p_update.toml --record`` (19:36 to 20:13): SIGNOFF OPEN on slack alone, setup -1.8 ps
at SS on ``rd_valid`` into ``stage_data_q[92]`` (1 of 13,380 endpoints), hold +9.8 ps at FF; power 4.32 mW;
25 checks pass. The record is in runs/signoff.csv.
