r19: the top on the fixed clock driver names, flat timing on stitched parasitics
===============================================================================

The top was built again from its tree stage on flow/cts.tcl of a3f06fe, which names each partition clock
driver's output net apart from its cell, and the sign-off command was run on it in full with ``--record``.
The partitions are r17's (b1dc684), unchanged. The flat timing script was reworked on what r18's flat run
showed, and the partitions' timing views were changed for the next top build (8959c47).

Build
-----

``make -o build/l2p_bank/views/abstract.done -o build/l2p_update/views/abstract.done build/l2p_top/6_final.gds``
on a3f06fe's flow files, 15:10 to 17:40, four threads; the ``-o`` holds the partitions at r17, since a3f06fe
changed flow/cts.tcl, an input of every level's tree stage, but only in the step that gives partition copies
their clock drivers, which the partitions do not run. The update partition's tree stage was run again on the
later flow/cts.tcl (c628b08, in the r20 build) and wrote a database identical byte for byte to r17's, so its
global route and detailed route were not restaged. The ECO stage ran on c628b08's flow/eco.tcl (a swap
undone for hold steps back one Vt at a time; none was undone here). The top's GDS was streamed with the
partitions' r17 GDS (``make -o`` on the partitions' final databases), after a make that had also begun to
restage the bank in this build, from c628b08's flow/l2p_bank/setup.tcl, was stopped at its placement (the
bank's final database, GDS and views here are r17's).

==========  ==================================================================================================
stage       result
==========  ==================================================================================================
tree        bank clock pins 391.2, 391.2, 378.1 and 377.7 ps at SS, a driver each (``u_bankN_clk_driver``
            on ``u_bankN_clk_driver_net``); after repair setup +13.5 ps, hold +7.4 ps, as in r18
groute      no overflow (M2 20.7%, M3 31.7%, M4 27.9%, M5 17.2%, M6 16.1%, M7 3.4%); setup -82.4 ps before
            repair, -33.0 ps (TNS -0.352 ns) on the routes laid again, hold +7.7 ps
droute      61 minutes, 0 markers after the same iterations as r18 (13,104, 1,205, 661, 29, 5, 5, 0)
ECO stage   routed setup -70.1 ps (TNS -2.22 ns), hold +2.8 ps; 682 Vt swaps (528 clock cells kept), none
            undone, to +8.0 ps; 2 buffers for slew and 10 for hold, 44 nets routed again (54 minutes), 0
            markers
final       flow report setup +12.5 ps at SS, hold +9.9 ps at FF; 28,918 cells (4,231 hold buffers, 437
            clock cells, 2,100 taps), utilization 71.2%, core 538.650 x 266.490 um
==========  ==================================================================================================

The routed top is doc/images/l2p_top_route.png (from this run's final database, ``make
doc/images/l2p_top_route.png``).

Sign-off
--------

``signoff run signoff/l2p_top.toml --record`` on the final database (17:54 to 19:58, drc alone 124 minutes):
SIGNOFF FAIL. Every check that Yosys reads the netlist for now runs: rtl, structure, crossings, equiv, power,
ir and gatesim pass all their items, and parasitics annotates every loaded net; each of these eight fails only
on its r18 pending row (``nothing fails under the pending row ...: remove the row``), and the rows are removed
from signoff/pending with this record. Passed besides: lock, size, design, placement, bench, coverage, slack,
corners, grid, clocks, exceptions, constrained, sdc, mutants, macros, routing, lvs, drc (3 of 3; the deck on
292 of 1,458 windows), goals.

* slack: setup +14.5 ps at SS, hold +9.3 ps at FF (hold +22.6 ps at SS), both modes; 25,490 endpoints;
* power 108.4 mW on the workload at TT (102.8 mW of it the partitions by their own runs); IR drop 0.46% on VDD
  (3.21 mV at ``u_bank3``) and 0.56% on VSS (3.91 mV at ``u_bank0_clk_driver``), limit 1%, ideal supplies on
  the M7 pins;
* clocks: clock skew 109.4 ps, port skew 40.7 ps, clock-pin slew 53.2 ps at TT;
* electrical (open): 10 pins over the 320 ps slew limit at SS (worst 328.8 ps, ``place15735/Y``) and 31 at FF
  (331.6 ps), as in r18. ``place15735`` is a BUFx4 that drives ``meta_fences[104]`` of all four banks, west
  and east of the spine, over one net; the ECO stage's ``repair_design`` left these nets whole;
* levels (open): the partitions' records (r17) say OPEN and predate the top's RTL changes 5bdcfd5 and
  d58601e.

With the rows removed, ``signoff run signoff/l2p_top.toml --only
rtl,structure,crossings,equiv,power,ir,gatesim,parasitics --out build/signoff_r19_rows`` on the same database
passed all eight (SIGNOFF PARTIAL, as ``--only`` gives).

Own checks on r19: ``make check-outline-l2p_top`` passed (SLVT 4.6%, pins, channels); ``make
scan-shift-l2p_top`` passed (24 chains, SCAN SHIFT PASS), which r18's netlist had stopped.

Flat timing
-----------

r18's flat run read func setup -120.5 ps at SS and hold -48.7 ps at SS and -22.5 ps at FF, where the top's
sign-off (the partitions by their views) read +13.8 ps and +9.3 ps. Three causes were found by reading the
paths in both analyses:

* the flat run read each level's SPEF on its own (``read_spef -path``), and the timer then keeps only the
  top's part of a net that crosses a partition's edge: the wire inside the partition from its pin to the first
  cell was lost. The bank's clock pin, 26.6 fF in the bank's view, loaded the top's driver with 3.1 fF, so the
  banks' registers were clocked about 30 ps early at FF, and ``u_bank1/wbus_data[167]`` lost the wire to its
  first buffer. scripts/stitch_spef.py now joins each partition net to the top net at its pin into one SPEF
  of the flat design (5,887 nets joined, 119,530 renamed under their instances, on r18's parasitics);
* the SDC's port budgets take a register at the mean clock arrival, which in the flat netlist was taken over
  the partitions' registers too: a bank register at 612 ps, against the top's own at about 775 ps, put 48.7 ps
  of hold misses on the top's input ports (``upd_req_data`` into ``part_req_data``) that the top's budget does
  not set. The flat run now takes the mean over the top's own registers, as the top's sign-off does, and
  prints the reference (r18: ``u_ring.u_regs.counters[3][24]``, 736 ps);
* a partition view's setup constraint is one number, written at an ideal input transition: r18's top gave
  ``u_bank1/wbus_data[167]`` 376 ps of slew, for which the view charged nothing and flat timing 131 ps. The
  views are now written with setup constraints at a 60 ps transition and ask for at most 60 ps at every
  data input (``max_transition``); the rest of the view is as before. This takes effect when the top is
  built again on new views. A view written without the SDC's on-chip derates had the same numbers as one
  with them: write_timing_model leaves the derates out, so the top derates the view's arcs as its own, and a
  partition's own derates on its input and output paths are seen only in flat timing.

On r18's data with the first two changes, flat func setup at SS read -21.7 ps (from -120.5) and hold at FF
-22.5 ps; the r18 name clash still left the four bank clock nets, and so the bank clock wire, unannotated.

``make flat-timing`` on r19 (the sign-off's netlists and parasitics of the r19 top and the r17 partitions,
stitched; 20:00 to 20:20): every parasitic annotated, and only func setup at SS fails.

=====  ======  =====================================  =========================
mode   corner  setup                                  hold
=====  ======  =====================================  =========================
func   slow    -65.9 ps, TNS -5.74 ns, 320 endpoints  +16.5 ps
func   fast    +197.9 ps                              +3.8 ps
shift  slow    +138.1 ps                              +16.5 ps
shift  fast    +331.6 ps                              +3.8 ps
=====  ======  =====================================  =========================

With the bank clock wire annotated, the banks' registers read a late mean of 716 to 729 ps at SS (r18's
unannotated run: 656 to 667 ps), against the top's 775 ps. The failing paths are the top's write data into the
banks' engine entries, ``u_engine_arbiter.access_valid`` and ``u_fill.position`` into
``u_bankN/u_engine.entry_data`` (-65.9 and -64.4 ps), through the write bus's long nets to all four banks: the
paths on which the views' setup constraints, written at an ideal transition, charge nothing for the slew at the
bank's pin. The views of 8959c47 are built for them; the top is not yet built on those views. The port budget
reference was the top's own register in every session (``u_ring.u_regs.stale_lba[8]`` at SS,
``rd_data[98]`` at FF).
