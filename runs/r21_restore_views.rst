r21: the ECO stage's hold restore mended, the update partition signed off, views at 100 ps
========================================================================================

The update partition's one setup miss of r17 and r20 was traced to the ECO stage's hold restore, which was
mended (b375779, 68775b8); the update partition's ECO stage was run again and its full sign-off passes. The
partitions' views were written anew for the top, whose build on them is described below.

The hold restore
----------------

A probe ran the ECO stage's swap and restore steps of flow/eco.tcl on r20's routed update database (its
``5_2_route.odb`` and ``eco.spef``) with each step back printed. The old loop walked every pin of each hold
path within ``eco_hold_margin`` (5 ps) and stepped back one Vt for each pin of a swapped cell, so a cell with
two pins on the path went back two Vts at once. ``stage_data_q[92]``, swapped RVT to LVT to SLVT for setup,
launches a shift path into ``eng_wdata[140]``'s scan input with 4.6 ps of hold at SLVT; its clock pin and its
output pin each stepped it back, to RVT, where the read bus's load enable from ``rd_valid`` misses setup by
2.8 ps in the stage (-1.8 ps in sign-off).

The restore now takes, for each hold path within the margin, the one swapped cell with the most setup slack at
its pins, steps it back one Vt, and repeats until no such path holds a swapped cell. On the same database it
stepped back 10 cells in two rounds (old loop: 14), the last of them ``stage_data_q[92]`` to LVT: setup +6.7 ps,
hold +11.4 ps on its shift path.

A first version read each cell's setup slack from its pins' ``slack_max`` properties; after those queries the
timer's worst slack read -790.6 ps (TNS -143 ns) where ``report_checks`` found the worst path at +6.7 ps, so an
ECO stage started on it was stopped before its detailed route, and the slack is now read from the worst path
through each pin (``find_timing_paths -through``, or ``-to`` on a register input). The stage's report then
reads +6.7 ps after the restore.

On r20's routed bank database the same probe found no swapped cell on any hold path within the margin (831
swaps, 0 undone, as in r20), so the new rule does nothing there and the bank's ECO stage writes the same
database; the bank was not restaged in this build (``make -o``). The bank's ECO stage was then run on 68775b8's
flow in a separate build that holds r20's bank (00:05 to 01:04): it wrote a ``5_3_eco.odb`` identical byte for
byte to r20's (md5 88b81de5...), so the bank's r20 database, GDS, views and sign-off stand on the new flow.

Update partition
----------------

``make -o build/l2p_update/5_2_route.odb build/l2p_update/6_final.odb`` on 68775b8 (23:00 to 23:55): the ECO
stage on r20's routed database, 2,777 Vt swaps, 10 stepped back, 78 buffers, 156 nets routed again after one
retry on a pin without access point, 0 markers; the flow's final report reads setup +7.6 ps at SS and hold
+10.2 ps at FF; 31,915 cells, 50.7%. The stage's own log was overwritten by a second start of the stage that
a later ``make`` began on its stale stamp and that was stopped before it saved anything; the routing reports
of the first run (``eco_route_drc.rpt``, last iteration empty) and its database stand.

``signoff run signoff/l2p_update.toml --record`` on that database, after the pending row for its setup miss
was removed (a first run had failed slack on that row alone: "nothing fails under the pending row"):
**SIGNOFF PASS**, 26 checks passed.

=====================  ====================================================
setup, SS              +7.8 ps (func; shift +4,656.8 ps)
hold, FF               +9.8 ps (SS +15.8 ps)
clock skew, port skew  45.1 ps, 21.9 ps; clock-pin slew 43.0 ps at TT
DRC, router            0 violations, 0 markers (deck on 36 of 112 windows)
IR drop                0.19% (1.32 mV)
power (workload, TT)   4.32 mW
cells                  30,704 placed, 50.7% utilization, core 139.968 x 72.630 um
coverage, mutants      100% lines and branches; 96.7% (control 95%)
=====================  ====================================================

The record is in runs/signoff.csv.

Views at 100 ps
---------------

The top was started on the 60 ps views of 8959c47 (22:34). At placement its repair buffered 1,195 nets for the
views' 60 ps max_transition, and the tree stage closed at setup +3.0 ps and hold -5.9 ps. On the global routes,
150 bank inputs read over 60 ps (worst ``u_bank1/meta_tag[14]``, 97.6 ps; a probe on the tree stage's database)
where placement's estimate had seen 8, and the repair on global routes took about 3.5 minutes for each net that
it buffered, legalising the whole top each time; it was stopped after 50 minutes. The views are now written at
a 100 ps input transition with a max_transition of 100 ps (d061b75), for both partitions, from the bank's r20
and the update partition's r21 databases.

Partition input buffers
-----------------------

On the 100 ps views, a probe on the tree stage's database (no input buffers) read 76 pins over their limit on
the global routes, 69 of them bank inputs (up to 139.1 ps at ``u_bank0/meta_fences[198]``), where placement's
estimate had seen 8. The placement stage now gives each partition data input whose driver lies more than
25 um away a BUFx4 of its own just outside the partition's edge (flow/place.tcl, ``partition_input_buffer``
in the top's setup; a no-op at the partitions). Two starts stopped on the step itself: global connection skips
a dont_touch cell, and repair_design stops (RSZ-3006) when it buffers a net that drives a dont_touch cell, so
the buffers are plain cells. The partitions' placement stages, run again in the separate build on b114f0a's
flow/place.tcl (the step's code, which partitions do not run, changed after it), wrote databases identical byte
for byte to their r17 ones (update 6984e2e5..., bank 6127d8cc...); so did both again on 97b05ec's, in the
separate build and in this one.

The top from floorplan on fd7a779's flow (01:56 onward, four threads):

==========  ==================================================================================================
stage       result
==========  ==================================================================================================
place       1,308 partition input buffers, all kept after timing repair; setup +2.1 ps; 71% utilization
tree        bank clock pins 412.2, 424.7, 411.6 and 412.3 ps at SS, a driver each and no delay buffer;
            4,609 hold buffers; after repair setup -6.6 ps, hold +8.1 ps
groute      no overflow (M3 at most, 21.6% in all); setup -44.7 ps (TNS -1.72 ns) and hold -10.6 ps before
            repair
==========  ==================================================================================================

On the global routes 22 pins were over their limit (probe on the tree stage's database), 15 of them bank
inputs at 100.1 to 108.1 ps; each is driven by a buffer 0.9 to 6.1 um away with the bank pin as its only load
(a partition input buffer or a repair buffer), so the slew comes from the buffer's own input, at the end of the
long nets from the spine, and from the pin's load. The repair on global routes again legalised the whole top for
every one to four cells that it added, about two minutes each: 16 cells in 35 minutes, and it was stopped.
A second start (b2f64b1) had placement's repair aim 30% below each slew limit at the top
(``place_slew_margin``), so that the long nets into the partition input buffers would arrive with less slew:
placement's repair buffered 438 more nets (637 cells), the tree stage closed at setup -98.7 ps (TNS -7.1 ns,
against -6.6 ps without the margin; hold +2.4 ps), the global routes read -115.5 ps before repair, and the
repair on them legalised the whole top five times in ten minutes as before. It was stopped and the margin
taken out again (97b05ec).

The top has therefore no routed database on the r21 partitions in this run, and no sign-off. What it showed:

* the views' max_transition at the partitions' inputs is a constraint that the top's repair on global routes
  can meet only net by net, each net costing a legalisation of the whole top and an incremental global route
  (about two minutes at 30,000 cells); r18's repair of 188 slew misses, with no such limit at a partition's
  pins, took one legalisation in all;
* with a buffer at each far-driven partition input, 15 bank inputs remain over 100 ps on the global routes,
  set by the slew at the buffers' inputs and the pins' load, not by the wire from buffer to pin.

The next build of the top needs either a repair at the global-route stage that buffers the long nets into the
partition input buffers in one pass (a script, as the partition input buffers are) or views whose setup
constraints stand for the slews that the top's routes give; the routed top of r19 (r17 partitions) stays the
last one signed off.

Pictures
--------

doc/images/l2p_update_route.png is now r21's routed update partition and doc/images/l2p_bank_route.png r20's
routed bank (scripts/route_image.tcl on each final database).
