r22: the top on the r20 bank and r21 update partition, partition input drivers sized up
========================================================================================

The top was built again from placement on the partitions that pass sign-off (bank r20, update partition
r21) and their views at a 100 ps input transition, with the repair on global routes changed so that it no
longer buffers the partitions' inputs one net at a time.

Global route
------------

r21's repair on global routes had legalised the whole top for each partition input that it buffered, about
two minutes a net. A probe on r22's tree-stage database (placement and tree as r21's: setup +2.1 ps after
placement, -6.6 ps and hold +8.1 ps after the tree) listed every partition input over 80 ps on the global
routes with its driver:

==============================  ========  ===============================  =========  =======
pin                             slew ps   driver                           input ps   distance
==============================  ========  ===============================  =========  =======
``u_bank0/meta_fences[129]``    112.5     ``place21815`` BUFx2 (LVT)       25.0       24.4 um
``u_bank3/wbus_data[197]``      105.1     ``partition_input_1039`` BUFx4   48.4       10.7 um
``u_bank3/wbus_data[144]``      103.4     ``place19478`` BUFx10 (LVT)      215.4      23.1 um
``u_bank2/meta_fences[220]``    100.4     ``partition_input_756`` BUFx4    35.3       3.5 um
==============================  ========  ===============================  =========  =======

119 pins were over 80 ps and 19 over the views' 100 ps limit, each driven by a buffer or an inverter with the
pin as its only load. The bank's views give its inputs up to 38.4 fF (``wbus_data[48]``; 133 of its 595
inputs over 20 fF), since the bank's input nets fan out inside it, and a BUFx4 at that load is near the limit
by itself. So the drivers were too weak, not the wires too long.

The global-route stage now sizes these drivers up before its repair (flow/partition_inputs.tcl, 03d60ab and
16337a9): each driver of a partition input over 80 ps (the limit less ``slew_margin``) moves to the smallest
buffer or inverter that is stronger by the ratio of slew to target, in up to three rounds. Two traps came up
on the way: after ``replace_cell`` the repair stops with EST-0104 (inconsistent parasitics state) unless the
parasitics are estimated by placement and then by global route again; and the setup repair removed 14
buffers, among them partition input buffers, so that bank inputs read up to 152.7 ps behind a buffer 51 um
away (``u_bank1/wbus_data[179]``). The top's setup repair on global routes now keeps every buffer
(``groute_keep_buffers``), and the drivers are sized once more after the repair.

Probe run of the stage on the tree-stage database (eight threads, 05:23 to 05:38):

* sizing: 118, 131 and 135 drivers resized in three rounds; nine inputs left between 80.2 and 91.2 ps behind
  a BUFx16f or BUFx24 (none over 100 ps);
* repair: 86 slew misses (the ring inputs, whose ports lie 188 um west of the spine's first row, and repair
  buffers), 107 buffers; setup repair on 91 endpoints, 23 buffers, 40 cells resized; 316 hold buffers. The
  whole stage legalised three times in about 14 minutes;
* after the repair: 8 more drivers sized, 0 partition inputs over 80 ps;
* no overflow on any layer (M3 32.1% at most); setup -49.7 ps (TNS -1.49 ns) and hold -13.3 ps on the
  routes laid again.

The bank's and the update partition's global-route stages, run again on 16337a9's flow in a separate build,
wrote databases identical byte for byte to r20's and r21's (bank a4b0a53e..., update 3ab9b2d5...), and so did
their ECO stages on 16337a9's flow/eco.tcl (bank 88b81de5..., update f26073f3...): the new steps run only
where the top's setup defines ``partition_input_slew_limit``. The ECO stage's later step for nets with a
router marker (d986ece) was not run on the partitions; their router reports are empty, so it finds no net.

Build
-----

``make -o`` on the partitions' views and GDS and on the top's stages up to global route (copied from the
probe, whose placement and tree stages ran on the committed flow; the global-route stage on 03d60ab's
flow/groute.tcl, the same steps as 16337a9's), 05:39 to 07:51, eight threads. The ECO stage ran on d986ece's
flow/eco.tcl, which differs from the committed one only in a comment.

==========  ==================================================================================================
stage       result
==========  ==================================================================================================
droute      48 passes, 76 minutes: 13,518, 1,436, 833, 28, 8 and 8 markers, then 2 from the 7th pass to the 47th
            (a signal wire on M6 against u_bank0's VSS beside its ``wbus_data[244]`` pin), 0 after the 48th
ECO stage   routed setup -40.7 ps (TNS -3.05 ns), hold -5.5 ps; 953 Vt swaps (584 clock cells kept), none undone,
            to -8.9 ps on one endpoint; 29 buffers for slew and 30 for hold; no partition input over 90 ps on
            the extracted wires; 113 nets routed again (44 minutes), 0 markers
final       flow report setup -9.9 ps at SS on one endpoint, hold +9.7 ps at FF (+14.4 ps at SS); 33,926 cells
            (4,955 hold buffers, 446 clock cells, 2,100 taps), utilization 71.6%, core 538.650 x 266.490 um;
            no slew, capacitance or fanout violation at either corner on the final parasitics (a probe)
==========  ==================================================================================================

The one failing path is a scan input in the functional mode::

    550.0 1357.3 v input external delay
     97.0 1454.3 v scan_in[16] (in)
     48.4 1502.7 v input606/Y (BUFx12f_ASAP7_75t_SL)
     21.5 1524.2 v place24664/Y (BUFx12f_ASAP7_75t_SL)
     17.4 1541.6 v place24663/Y (BUFx12f_ASAP7_75t_SL)
     27.2 1568.8 v partition_input_1305/Y (BUFx6f_ASAP7_75t_SL)
      0.1 1569.0 v u_update/scan_in[0] (l2p_update)
     82.4 1559.1   library setup time
     -9.9   slack (VIOLATED)

Every cell on it is already SLVT, so the ECO stage's swaps cannot mend it; the port's 27.4 fF of wire from
the south edge and the update partition's 82.4 ps setup constraint at its scan input leave 114.7 ps for
four buffers. It stands in signoff/pending as ``l2p_top:slack``.

The top's shift simulation (``make scan-shift-l2p_top``) passes through all 24 chains, and ``make
check-outline-l2p_top`` passes (channels 11.832 to 12.000 um, die 538.65 x 266.49 um at 2.021, pins on their
edges and in order, SLVT 6.0% of cells). doc/images/l2p_top_route.png is this run's routed top.

Sign-off
--------

``signoff run signoff/l2p_top.toml --record`` was started on the final database at 08:07 and was stopped by
the kernel's out-of-memory killer about 35 minutes in, while a local CI run compiled its mutant benches on
the same machine; it leaves no verdict and no record. Every check but drc was then run again
(``--only``, 08:46 to 09:22, without ``--record``):

* SIGNOFF FAIL: 26 checks pass, clocks fails, slack is open on its pending row; drc and record were not run;
* slack: setup -9.856 ps at SS in the functional mode on one of 12,101 endpoints (the scan input above;
  shift +153.2 ps), hold +7.6 ps at FF (+14.4 ps at SS); 25,490 endpoints timed;
* clocks: port skew 72.7 ps at SS and 57.1 ps at TT against 55.6 ps on one of 1,455 port registers,
  ``gc_head_lba[20]``, which hangs on the leaf ``clkbuf_3_7__f_clk_regs`` and sees the clock at 645.9 ps
  (SS, early) where ``gc_head_lba[19]`` and ``[21]`` see it at 703.3 and 712.5 ps (a probe on the final
  database); clock skew 106.3 ps, clock-pin slew 55.2 ps at TT;
* electrical passes: no pin over its slew limit, the partitions' 100 ps inputs included (r19: 41 pins);
* levels passes: both partitions' records say PASS (r19: OPEN);
* routing, LVS, equivalence, gate simulation, crossings, structure, grid, IR (0.51%, 3.59 mV) and power
  (109.3 mW on the workload, 102.8 mW of it the partitions by their own runs) pass.

The port skew and the setup miss stood in signoff/pending (``l2p_top:clocks``, ``l2p_top:slack``).

The full run, ``signoff run signoff/l2p_top.toml -j 8 --record`` on the same database and those pending rows,
was made in the next session (10:24 to 12:46, beside r23's ECO stage and part of its sign-off run), alone in
its folder:

* SIGNOFF OPEN: 27 checks pass; slack and clocks are open on their pending rows (the same figures as above);
* drc passes its 3 items in 8,504 s: the deck ran on 292 of the die's 1,458 windows, as the command samples
  them; 116,051 markers lie in the 17 rules that the command does not judge, since stock blocks break them too;
* levels and goals pass; the record's 23 figures are in runs/signoff.csv (setup -9.856 ps, hold +7.566 ps,
  109.3 mW).

Flat timing
-----------

``make flat-timing`` on this run's netlists and parasitics with the r20 bank's and r21 update partition's
(FLAT_OUT holding links to the three sign-off folders):

==========  ==================================  ==================================================
mode        SS                                  FF
==========  ==================================  ==================================================
func        setup -7.0 ps (47 endpoints, TNS    setup +189.0 ps; hold -1.5 ps on one endpoint
            -112.8 ps); hold +4.4 ps
shift       setup +153.2 ps; hold +4.4 ps       setup +345.0 ps; hold -1.5 ps (the same endpoint)
==========  ==================================  ==================================================

r19's 320 endpoints at -65.9 ps on the write bus are gone. The setup misses run from the top's
``bank_md_tag`` registers into ``u_bank3``'s ``held_fences`` and ``held_hit``, which the top's own run, on the
bank's view without its on-chip derates, passes; the hold miss is ``u_bank0/md_rsp_fences[33]`` into
``u_md_router.upd_md_rsp_fences[33]``, which the top's ECO stage buffered to +10.2 ps on the view. Both stand
under ``flat-timing`` in signoff/pending.

Also run: ``make four-state`` (FOUR-STATE PASS, 0 failures).
