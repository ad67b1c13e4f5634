r29: the top on the current RTL, and ECO 1 with proved matches
===============================================================

The machine of r28 was kept, with its builds. The top was laid out on f991035, the last RTL change, on r28's
partitions, and the ECO script learned to prove what it takes from the A0 netlist before it changes a database.
Four threads a run, as flow.mk sets them.

The partitions' ECO stamps had changed with ac526f8, which edits ``eco_remove_buffer_pairs`` in
``flow/eco_ports.tcl``. The partitions' setups never call that procedure (only the top sets
``eco_buffer_pair_distance``), so their ECO stage would give the same databases. Their stamps were brought up to
date and the ECO databases' dates moved, and make then took their finish, views and sign-off as they were.

The top on f991035
------------------

=====================  =========================================================================================
stage                  result
=====================  =========================================================================================
global route           -47.3 ps at SS (TNS -0.583 ns), hold -0.8 ps, 0 overflow
detailed route         0 violations, 45 min, 19.2 GB at most
ECO stage              -74.6 ps on extracted wires, then 1,596 Vt swaps, 2 buffers of pairs removed, 4 delay
                       buffers on port registers' clock pins, 47 cells for slew and hold
finish                 -25.2 ps setup at SS (TNS -27.3 ps), +0.2 ps hold at FF, 33,587 cells, 71.6%
=====================  =========================================================================================

Two endpoints fail at the finish::

   u_bank2/rd_grant                          -25.2   from u_bank2/rd_valid
   u_update_port.lock_match[0]$_DFF_P_/D      -2.1   from upd_req_data[14]

``u_bank2/rd_grant`` is the loop that leaves bank 2 at ``rd_valid`` 655 ps after its clock and comes back
through three gates of the read arbiter and six buffers. It read -46.2 ps at global route in r28 and -47.3 ps
now, and the ECO stage takes it to about -25 ps both times. f991035 took the request valid out of the match
flops' select: ``lock_match[0]`` went from -29.0 ps in r28 to -2.1 ps, now from the request data.

B0: ECO 1 with proved matches
-----------------------------

r28's ECO 1 layout failed sign-off equiv at 54 registers, and the cause had been reasoned, not shown. The ECO
script now writes every claim that it makes as an output of a miter of both netlists' logic (A0 against B0,
leaves shared by name) and has ABC's SAT sweep prove it before the database changes. Run on r28's netlists with
r28's matching, the proof refused 33 of the 105 matches at once (``u_back.keep_left`` is not A0's ``_09054_``,
the B0 drivers of ``new_base_q`` are not A0's, and so on) and found 17 register inputs that the simulation had
taken for unchanged (``new_finish_q[13:0]``, ``removed_q[6:5]``, ``first_group[4]``), the same cones that
sign-off named. That is the cause, now on nets.

Copying B0's cones for every changed register then took 268 gates, since synthesis of the B0 sources builds the
shift and count logic anew. The script now looks first for cut points: A0 nets that take a B0 net as their new
driver, so that every register behind them agrees with B0. A cut is proposed by simulation (the candidate net
forced to 0 and to 1 gives the value that each changed input needs) and taken only when a proof shows the
registers behind it. Each run also proves one false claim and stops if it passes.

=================================  ====================  =====================
ECO 1 patch                        r28 (simulation)      r29 (proved)
=================================  ====================  =====================
cut points                         none                  6
gates copied from B0               78                    135
A0 nets taken for B0 nets          105, none proved      111, all proved
register inputs proved unchanged   none                  6,639
matches refused by the proof       --                    2
patch stage: added, moved          142, 0                247, 7
=================================  ====================  =====================

The patch stage read -310.7 ps before its repair and +1.0 ps after it on estimated wires, and every net was
routed again to 0 markers. The level's ECO stage then made 556 Vt swaps and added 4 cells, and routed every net
again to 0 markers: +10.6 ps setup at SS and +8.7 ps hold at FF at the finish. Its first start was ended by the
kernel's out-of-memory killer while the top's sign-off ran its routing tiles beside it; the second ran with its
OOM score raised, so that the sign-off would be kept in its place.

The sign-off of ``l2p_update_b0`` passes::

   PASS  equiv    5 of 5 items passed
   PASS  rtl      6 of 6 items passed
   PASS  gatesim  24 of 24 items passed
   PASS  goals    3 of 3 items passed        (251 cells added, 7 moved)
   SIGNOFF PASS l2p_update_b0: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

Setup +11.0 ps at SS, hold +10.4 ps at FF, 4.34 mW, 51.1%, IR 0.16%, with ``--record``. Both ECO 1 figures of
r28 that the layout could not carry (equiv, rtl, gatesim) now pass.

The top's sign-off
------------------

``make build/signoff/l2p_top.verdict SIGNOFF_FLAGS=--record`` ran from 03:58 to 05:09 (drc 3,953 s of it)::

   FAIL  slack   fail setup/func/SS: -0.02518 ns (at least 0), u_bank2/rd_valid to u_bank2/rd_grant;
                 1 of 12115 endpoints miss
   FAIL  clocks  fail port_skew/func/SS/clk: 0.06667 ns (at most 0.05555), host_rsp_ppa[1]$_DFF_P_/CLK at
                 0.8204, mean 0.7537; 155 of 1463 port registers over
   FAIL  levels  l2p_bank, l2p_update: report.json says PASS, but changed since: rtl/l2p_top_fill.sv, ...
   SIGNOFF FAIL l2p_top (not signed off): 26 passed; failed: slack, clocks, levels

Every other check passes: crossings with the ``ring_rst_n`` waiver's new targets, equiv, rtl, gatesim, bench,
coverage, mutants, drc and lvs. Hold is +0.8 ps at FF, power 109.1 mW, IR 0.53%, 4,494 hold buffers. The
levels check compares the partitions' runs with the RTL that they read, and their r28 runs predate 6a3bb14;
both were run again with ``--record`` at 773e823 and pass, with r28's figures. The top was not run again after
them.

The own checks ran on the top afterwards (``make -k scan-shift-l2p_top four-state check-outline-l2p_top
flat-timing``). Scan shift, four-state and the outline check pass (SLVT share 6.8%). Flat timing fails at the
same loop, where it reads less than the views do::

   FAIL func/slow setup WNS -10.6 ps, TNS -10.6 ps, 1 violating endpoints   (u_bank2/rd_valid to the bank's gate)
   PASS func/fast hold WNS 0.8 ps
   PASS shift/slow setup WNS 133.5 ps, hold 14.0 ps; shift/fast setup 312.2 ps, hold 0.8 ps

The port registers' clock arrivals spread 155 registers more than 45 ps late of the mean at SS, which the ECO
stage's port clock step logs and leaves, since it can only delay early registers. r23's top passed the same
check. The late registers and the rd_grant loop are the top's open items; neither has been worked on in r29.

ECO 2, planned
--------------

The ECO script was run on r29's top with ``ECO_PROOF_ONLY=1``, which stops before the database changes. ECO 2
takes 73 cut points and 174 copied gates, with 4 new flops, and every claim was proved (4,426 register inputs
unchanged, 4 matches refused). The search for cuts took 1 h 45 min on one core, most of it in proofs of
candidates that fail: on the top, a candidate net can meet the simulated need with dozens of B0 nets, and each
is proved in turn. Its repair and routing were not run, so whether it stays below 300 cells is not known.

What went wrong on the way
--------------------------

- ``make hold-buffers-l2p_update`` in the B0 tree, with ``-o`` on the ECO stage's database, removed
  ``build/l2p_update_b0/5_3_eco.odb`` as an intermediate file. The finish, GDS and sign-off had already been
  made from it, but make will run ECO 1's ECO stage again before its views.
- The first version of the proof took the netlists' internal nets for leaves (a Tcl glob with a backslash) and
  refused nearly every claim, which showed in its count of unproved claims. Yosys's ``equiv_simple`` then took
  about 3 s a claim; ABC's SAT sweep proves ECO 1's 5,900 claims in 35 s. The false claim guards the other
  way, a proof that would pass everything.
