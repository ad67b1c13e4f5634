r18: the top on the r17 partitions, with the read bus owner and the access skid entry
=====================================================================================

The top was built from synthesis to GDS on the r17 partitions' views (commit b1dc684's partitions, unchanged
since) with the RTL of d58601e, and the sign-off command was run on it in full with ``--record``.

Why the RTL changed
-------------------

r17's top on the RTL of 5bdcfd5 read at its tree stage (after repair, SS):

* -83.4 ps, ``u_bank2/rd_valid`` into ``u_bank0/rd_grant`` (and -82.7, -79.8 and -64.8 ps into banks 3, 1
  and 2): the grant was computed over all four banks' candidates, so it ran from one bank's return register
  through the top's rotating priority into another bank, with 648 ps out of the launching bank, 403 ps across
  the top (about 200 ps of it wire) and a 75.6 ps setup arc into the capturing bank. The build before it
  read -117.9 ps there after global route's repair;
* -69.3 ps, ``u_bank2/eng_ready`` into ``u_update/eng_ready``: the top's ``upd_eng_ready`` followed the held
  access's bank, and the update partition's setup arc for it is 244.9 ps.

d58601e gives the read bus an owner register (only the owning bank is granted; ownership passes by rotating
priority at the end of each cycle) and the update access register a skid entry (``upd_eng_ready`` is that
entry's being empty). The top's ``signoff run --only design,bench,mutants,coverage`` passed on it
(update_interval_max 32 cycles, limit 48), and each of the four new assertions was seen to fail on a bad
input (doc/plan.rst, Changes after freeze).

Flow
----

``make final-l2p_top`` on four threads, 06:59 to 09:15 (2 h 16 min); the partitions were not rebuilt.

==========  ==================================================================================================
stage       result
==========  ==================================================================================================
synthesis   14,985 cells, 4,549 flops
placement   setup +1.5 ps
tree        bank clock pins 391.2, 391.2, 378.1 and 377.7 ps at SS with a driver each and no delay buffer;
            after repair setup +13.5 ps, hold +7.4 ps (r17 on 5bdcfd5: -83.4 ps)
groute      no overflow (usage M2 20.7%, M3 31.7%, M4 27.9%, M5 17.2%, M6 16.1%, M7 3.4%); setup -57.7 ps
            before repair, +0.2 ps after it on the repair's estimate, -33.0 ps (TNS -0.352 ns) on the routes
            laid again, hold +7.7 ps; the stage took 4.5 minutes (73 in r17)
droute      60 minutes, 0 markers after 4 iterations
ECO stage   routed setup -72.2 ps (TNS -2.41 ns) and hold +2.8 ps; 725 Vt swaps (528 cells that drive clock
            nets kept their Vt, none undone for hold) to +6.3 ps; then 12 buffers for slew and 10 for hold,
            44 nets routed again (the router's passes took 48 minutes), 0 markers
final       flow report setup +12.5 ps at SS, hold +9.9 ps at FF; 28,918 cells (4,231 hold buffers, 437
            clock cells, 2,100 taps), utilization 71.2%, core 538.650 x 266.490 um
==========  ==================================================================================================

The worst paths at global route were the fill engine's write data into the banks' ``wbus_data``
(``u_fill.position`` through the write bus select, a last net of 44 fF with 404 ps of slew at the bank pin);
after the ECO stage the worst in the flow's report is ``fill_tvalid`` into the fill beat clock gate (+12.5 ps).

Sign-off
--------

``signoff run signoff/l2p_top.toml --record`` on the final database (09:41 to 14:15, drc alone 94 min):
SIGNOFF FAIL. Passed: lock, size, design, bench, coverage, mutants, placement, corners, routing, lvs, drc
(3 of 3; the deck on 292 of 1,458 windows), constrained, goals and the rest not named below.

* slack and clocks: every item passes (setup_slack_ns 0.0138 at SS, hold_slack_ns 0.0093 at FF, both modes);
  they failed only on their pending rows (the r15 read grant and port skew), which are now removed;
* electrical: 10 pins over 320 ps at SS (worst 328.8 ps) and 31 at FF (worst 331.6 ps);
* rtl, structure, crossings, equiv, power, ir, gatesim: error, Yosys refuses the netlist, which has a cell and
  a net of one name, ``u_bank0_clk_driver`` and its three copies, from the tree stage's partition clock
  drivers (flow/cts.tcl named the driver and its output net alike); parasitics fails on the same four nets.
  a3f06fe names the net ``NAME_net``; a tree stage of the top run on it wrote a netlist that Yosys reads,
  where the r18 tree stage's netlist fails (``yosys -p 'read_verilog ...'``). It takes effect when the top
  is built again from its tree stage;
* levels: the partitions' records (r17) name top RTL files changed since (5bdcfd5, d58601e).

Own checks on r18: ``make check-outline-l2p_top`` passed (SLVT 4.7%, pins, channels); ``make
scan-shift-l2p_top`` failed, Verilator refusing the same netlist; ``make flat-timing`` failed: func setup
-120.5 ps at SS (1,572 endpoints), hold -48.7 ps at SS and -22.5 ps at FF in both modes, with the four
driver nets unannotated. ``make four-state`` was started but its result was not read in this pass.

Bank trial with smaller clock leaves
------------------------------------

In a separate build from d58601e's files with one change, ``set clock_cluster_size 12`` and ``set
clock_cluster_diameter 30`` in flow/l2p_bank/setup.tcl, the bank was built again from its floorplan (flow
report setup +12.6 ps, hold +9.8 ps, 24,492 cells, 46.7%). ``signoff run --only clocks,slack,electrical``:
slack and electrical pass, clock-pin slew passes, and port skew is 58.4 ps against 55.6 ps on one of 5,434
port registers (``md_rsp_fences[50]``). The change is not in the committed flow.
