r23: the top's ECO stage on r22's routed database, with steps for its port registers and partition paths
========================================================================================================

r22's top failed sign-off on one port register's clock (``gc_head_lba[20]``, port skew 72.7 ps at SS against
55.6 ps) and left setup open on one scan input in the functional mode (-9.856 ps); flat timing read 47
endpoints into ``u_bank3`` 7.0 ps short at SS and one path out of ``u_bank0`` 1.5 ps short of hold at FF. r23
runs the top's ECO stage again on r22's detailed route (the same ``5_2_route.odb``), with four additions.

Changes to the ECO stage
------------------------

All four are set in the top's setup only, so the partitions' ECO stages take none of them.

* Buffer pairs (flow/eco_ports.tcl, ``eco_buffer_pair_*``): on paths within 5 ps of failing after the Vt
  swaps, the second of two buffers at most 5 um apart, the first driving only the second, is removed, and the
  first drives its load. In r22, ``place24664`` and ``place24663`` (two SLVT BUFx12f, 1.5 um apart) stood on
  the failing ``scan_in[16]`` path.
* Port register clocks (flow/eco_ports.tcl, ``eco_port_clock_*``): each register that a data port reaches,
  or that reaches a data output, whose clock at SS arrives more than 45 ps before the clock's mean over all
  its registers, gets a BUFx2 on its clock pin, up to three, placed at the register; a register late by more
  than 45 ps is listed. The arrivals and the mean are those that the SDC's port budgets use.
* Partition setup margin (flow/eco.tcl, ``eco_partition_setup_margin``): paths into a partition's data
  inputs take 40 ps of margin in the Vt swaps, where other paths take 15. In r22 the top's run read
  ``bank_md_tag[6]`` into ``u_bank3/md_tag[6]`` at +22.9 ps, and flat timing the same path into
  ``held_fences[149]`` at -7.0 ps, since the bank's view carries none of the bank's on-chip derates.
* Partition hold margin (flow/eco.tcl, ``eco_partition_hold_margin``): paths from a partition get delay
  buffers up to 15 ps of hold at FF, where other paths get them up to 10. r22's top read
  ``u_bank0/md_rsp_fences[33]`` into ``u_md_router.upd_md_rsp_fences[33]`` at +10.1 ps, flat timing at
  -1.5 ps.

A first run stopped on signal 11 in the Vt swaps: a second ``find_timing_paths`` frees the path ends of the
one before, so the stage now takes each search's cells, or pins, before it starts the next.

ECO stage and finish
--------------------

In the worktree of d6169aa, with r22's ``5_2_route.odb`` and the r20 bank's and r21 update partition's views
and GDS, eight threads, 10:56 to 12:16, beside r22's sign-off run (its drc):

==========  ==================================================================================================
step        result
==========  ==================================================================================================
Vt swaps    1,617 swaps in six rounds (r22: 953), 584 clock cells kept, none undone for hold; setup -40.7 ps
            (TNS -3.05 ns) on the extracted routes, -8.9 ps after the swaps (``scan_in[16]``, as in r22)
pairs       1 buffer removed: ``place24663`` after ``place24664``, 1.5 um apart
clocks      1,452 port registers of ``clk``; one more than 45 ps early at SS, ``gc_head_lba[20]`` at 686.2 ps
            against a mean of 758.8 ps, which took one BUFx2 on its clock pin; none late
buffers     26 for slew on 24 nets, 30 for hold on 25 endpoints, 5 delay buffers ahead of setup-critical
            endpoints and partition paths under 15 ps of hold; 61 cells added, 120 nets routed again
route       four passes (917, 267, 263, 0 markers), 64 minutes beside the sign-off run's drc, peak 20.0 GB;
            0 antenna violations
final       flow report setup +2.2 ps at SS (``scan_in[16]`` into ``u_update/scan_in[0]``, with
            ``place24664`` driving the 9.9 fF to ``partition_input_1305``), hold +9.2 ps at FF (+13.5 ps at SS);
            33,928 cells (4,955 hold buffers, 446 clock cells, 2,100 taps), utilization 71.6%, core
            538.650 x 266.490 um
==========  ==================================================================================================

doc/images/l2p_top_route.png is this run's routed top.

The first sign-off run on this database (12:16, stopped at 12:49 once its gate simulation had failed) passed
slack and clocks, failed them only on their pending rows (nothing failed under them any more), and stopped in
gate simulation: Yosys refused the netlist, since the ECO stage's hold delay buffers and their output nets
were both named ``eco_hold_delay_N`` (r18 met the same trap on clock driver nets). The finish stage now gives
a net that shares an instance's name a ``_net`` suffix (e177610); run again on the same ``5_3_eco.odb`` (12:49
to 12:53), it renamed 5 nets and wrote the same timing (setup +2.2 ps, hold +9.2 ps). The pending rows for the
top's slack and clocks were removed in the same commit.

Flat timing
-----------

``make flat-timing`` on the second sign-off run's netlist and parasitics of the top, with the r20 bank's
and r21 update partition's (build/flat_r23 holding links to the three sign-off folders), 13:00 to 13:13:

==========  ==================================  ==================================================
mode        SS                                  FF
==========  ==================================  ==================================================
func        setup +11.0 ps, hold +10.2 ps       setup +194.9 ps, hold +3.3 ps
shift       setup +154.4 ps, hold +10.2 ps      setup +345.6 ps, hold +3.3 ps
==========  ==================================  ==================================================

Every mode and corner passes (r22: func setup -7.0 ps at SS on 47 endpoints, hold -1.5 ps at FF). The worst
setup path is still the top's ``bank_md_tag[3]`` into ``u_bank3``'s ``held_fences[213]``, and the worst hold
path ``u_bank0/md_rsp_fences[27]`` into ``u_md_router.upd_md_rsp_fences[27]``. The pending row
``flat-timing`` was removed.

Sign-off
--------

``signoff run signoff/l2p_top.toml -j 12 --record`` on the database from e177610's finish stage, in the
worktree of e177610 with the r20 bank's and r21 update partition's views, GDS and sign-off folders, alone on
the machine (12:53 to 14:14)::

    PASS  slack        42 of 42 items passed, 454 s
    PASS  clocks       16 of 16 items passed, 1243 s
    PASS  gatesim      20 of 20 items passed, 1244 s
    PASS  drc          3 of 3 items passed, 4410 s
            note: the deck ran on 292 of the die's 1458 windows; --seed draws others
            note: 116045 markers lie in 17 rules that stock blocks break too, and are not judged
    SIGNOFF PASS l2p_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

* slack: setup +2.232 ps at SS in the functional mode (``scan_in[16]`` into ``u_update/scan_in[0]``; shift
  +154.4 ps), hold +9.2 ps at FF (``gc_req_lba[10]`` into ``u_gc_port.second_lba[10]``), +13.5 ps at SS;
  25,490 endpoints timed;
* clocks: port skew 39.4 ps at SS against 55.6 ps (``gc_head_lba[20]`` now at 719.8 ps against the mean of
  759.2 ps; r22: 686.5 ps), 35.6 ps at TT; clock skew 73.1 ps, clock-pin slew 55.2 ps at TT;
* electrical: the worst partition input 78.1 ps at TT against its 100 ps limit (``u_bank2/wbus_data[39]``);
* drc 0 markers in the judged rules; routing, LVS, equivalence, gate simulation, crossings, structure and grid
  pass; the router left 0 violations;
* IR 0.51% (3.60 mV on VSS at ``u_bank0_clk_driver``; VDD 0.46%), each partition loaded with its own run's
  power; power 109.4 mW on the workload at TT, 102.8 mW of it the partitions by their own runs;
* 30,438 placed cells and 71.6% utilization as the command counts them (fill and taps left out), core and
  die 538.65 x 266.49 um; 103,928 cells over all levels;
* levels and goals pass; the 23 recorded figures are in runs/signoff.csv.

With the r20 bank and the r21 update partition, every level now gives SIGNOFF PASS.

Also run on this database: ``make scan-shift-l2p_top`` (SCAN SHIFT PASS through all 24 chains) and ``make
check-outline-l2p_top`` (PASS; SLVT 7.4% of cells, 2,252 of 30,438, against 6.0% in r22).

Partitions on this flow
-----------------------

The bank's and the update partition's ECO stages were run again on c37a3d4's flow (flow/eco.tcl and
flow/eco_ports.tcl as in d6169aa), in a separate build, on r20's and r21's detailed routes (14:35 to
15:12, eight threads each, side by side). Both wrote databases identical byte for byte to r20's and r21's
(bank 88b81de5..., update f26073f3...): the new steps run only where the top's setup asks for them, and
taking each search's pins before the next search changed nothing there. The finish stage's renaming was
not run on the partitions; their netlists pass sign-off's gate simulation, so no net there shares an
instance's name.
