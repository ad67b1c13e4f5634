Map engine integration
======================

Design
------

The map engine translates a 34-bit LBA into a 34-bit PPA from a cache of
run-length extents, and applies host and garbage-collection updates to that
cache. It is closed in ASAP7 for 900 MHz at SS as one hard block, ``l2p_top``,
which contains four copies of the hardened bank partition ``l2p_bank``
(``u_bank0`` to ``u_bank3``) and one hardened update partition ``l2p_update``
(``u_update``). The chip places and connects ``l2p_top`` alone. The ports'
protocols and ordering rules are given in the interface specification,
sections Top ports and Register ring.

Hand-off views
--------------

``make handoff`` writes each level's views from its routed database, for A0
into build/LEVEL/handoff and for B0 into build/l2p_update_b0/handoff and
build/l2p_top_b0/handoff. The banks are the same in both steppings and keep
their A0 set. The views are build products and are not committed.

===========  ======================  ==========================================================
view         file                    note
===========  ======================  ==========================================================
layout       ``LEVEL.gds``           the top's includes both partitions
abstract     ``LEVEL.lef``           obstructions clipped to the outline
timing       ``LEVEL_CORNER.lib``    ``slow``, ``typical`` and ``fast`` (SS, TT, FF)
netlist      ``LEVEL.v``             final, scan stitched
parasitics   ``LEVEL.spef``          extracted from the routed database
constraints  ``LEVEL_MODE.sdc``      ``func`` and ``shift``, port budgets' reference registers
                                     resolved
===========  ======================  ==========================================================

The chip takes the sets of all three levels, because the top's netlist and
SPEF stop at the partitions' boundaries. The 16 SRAM instances
(``fakeram7_64x256``) are empty cells in the GDS, since the kit's SRAM model has
no layout.

Ports and budgets
-----------------

Except for the ring, the ports are synchronous to ``clk``. The external delays
below are the specification's limits for the top, in ps. They count from the
mean clock arrival at the top's port registers (759.2 ps at SS in r23), and
sign-off holds each port register within 55.6 ps of that mean at each corner.
The hand-off SDC names the register whose clock each delay refers to.

=======================  ==============================  ============  ======  ======  ============
interface                ports                           clock         input   output  left
=======================  ==============================  ============  ======  ======  ============
host and GC lookup       ``host_*``, ``gc_*``            ``clk``       550     500     526, 576
update                   ``upd_*``                       ``clk``       550     500     526, 576
fill and flush streams   ``fill_*``, ``flush_*``         ``clk``       450     450     626, 626
register ring            ``ring_in_*``, ``ring_out_*``   ``ring_clk``  4,000   4,000   5,965, 5,965
scan, functional mode    chains 0 to 22                  ``clk``       450     500
scan, functional mode    chain 23                        ``ring_clk``  4,000   4,000
scan, shift mode         all 24 chains                   both          5,000   5,000
=======================  ==============================  ============  ======  ======  ============

"Left" is the period less the external delay and the 35 ps setup uncertainty,
for an input and an output. The shift mode keeps the functional budgets of the
other ports, and the scan ports take half of the 10 ns period on each side.

The constraints assume a ``BUFx4_ASAP7_75t_R`` driving each input, the clock
inputs included, and a load of 4 fF on each output. ``scan_en`` is held
constant by case analysis in each mode and carries no delay. ``fill_tlast`` is
not read, because the fill engine counts the eight data beats itself.

Minimum delays and hold
~~~~~~~~~~~~~~~~~~~~~~~

All inputs and outputs have a minimum delay of 0 ps, so the top accepts an
input that changes as early as the mean clock arrival at its port registers.
This is paid for in hold buffers. The top's registers are clocked about 710 ps
down the tree at SS (387 ps at FF, r25), behind the delay buffers that level
them with the partitions' flops, and the 5% derate opens about 96 ps at SS
(53 ps at FF) between the early and the late arrival of that depth. A port path
has no common clock path to credit, so none of this is given back.

In r25 (on r24's rebuild) the top held 4,953 hold buffers. Of these, 3,503 sat
on paths from input ports to 580 endpoints, 3,380 on ``fill_tdata`` into the
fill engine's beat register alone, and without their buffers the median of
those endpoints would miss hold by 47.5 ps. No path to an output port had a
hold buffer. A minimum input delay agreed with chip integration would remove
most of the port buffers once it is written into the top's port constraints.

Clocks and test modes
---------------------

============  =========  ==========  ========  =========================================
clock         pin edge   functional  shift     note
============  =========  ==========  ========  =========================================
``clk``       south      1.111 ns    10 ns     core clock of all levels
``ring_clk``  west       10 ns       10 ns     ring side of the ring node
============  =========  ==========  ========  =========================================

The clock uncertainty is 35 ps for setup and 8 ps for hold on both clocks.
Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF. The clocks are
asynchronous, and the ring node crosses between them by toggles through
two-flop synchronizers with the data held. The constraints bound each crossing
to one core period (1,111 ps, clock latency ignored) with no hold check.

The top builds its clock tree from the ``clk`` pin, with a driver for each
partition copy, and each partition has a tree behind its clock pin. The
chip's registers that talk to the engine are to be balanced against the mean
arrival at the port registers, not against the pin.

Two modes are constrained, functional and scan shift, with ``scan_en`` held at
0 in the first and at 1 in the second. There is no separate test-mode pin.
``scan_en`` selects the scan input of the scan flops and drives the test enable
of the clock gates (``ICGx2_ASAP7_75t_R``), which opens the gates in shift.

Chains 0 to 15 run through the banks (``u_bankN`` holds 4N to 4N + 3) and 16 to
19 through the update partition, and the top passes their ports straight to the
partitions. Chains 20 to 22 are the top's core flops, and chain 23 holds the
ring node's ``ring_clk`` flops. A chain inverts at each flop (SDFH has only an
inverted output), so it returns its input inverted when its length is odd. The
17 flops of the top with an asynchronous reset are outside the chains.

Resets
------

==============  ============  ========  ============  =========================  =============
reset           clock         active    assertion     release                    minimum low
==============  ============  ========  ============  =========================  =============
``rst_n``       ``clk``       low       asynchronous  two-flop synchronizer      40 ns
``ring_rst_n``  ``ring_clk``  low       asynchronous  two-flop synchronizer      40 ns
==============  ============  ========  ============  =========================  =============

Both resets may be asserted together, in any order. The crossing flops of the
ring node are cleared by either, and the partitions take the top's
synchronized core reset. The constraints bound the assertion from each pin to
1,111 ps and check no hold on it.

While ``rst_n`` is low, ``host_req_ready``, ``gc_req_ready``, ``upd_req_ready``
and ``fill_tready`` are forced low combinationally, so these four outputs also
have a path from the reset pin. What each reset does to work in flight is given
in the interface specification, section Resets.

Supplies and IR drop
--------------------

The engine has one supply pair, ``VDD`` and ``VSS``. Its supply pins are the
top's M7 straps, which run north to south across the whole die and drop vias
onto the M6 supply pins of each partition, whose rails and M5 and M6 straps are
its own. The top uses no layer above M7 (signals on M2 to M7, clocks on M4 to
M7), and the chip's grid connects to the M7 straps from above.

=======  ============  ============  ==========  ====================================
layer    width (um)    space (um)    pitch (um)  extent
=======  ============  ============  ==========  ====================================
M7       0.544         0.256         10.8        whole die, supply pins, offset 1.0 um
M6       0.288         0.096         5.4         spine
M5       0.12          0.072         5.4         spine
M1, M2   0.018                                   spine, rails along the rows
=======  ============  ============  ==========  ====================================

The static IR drop limit of 3% per rail is split into 1.0% for the top and 2.0%
for each partition, because the drops of the levels add (the plan, Power and IR
drop). The top's drop is measured with ideal supplies at its M7 pins and each
partition loaded with the power of its sign-off run. The drop in the chip's
grid down to the M7 pins is not part of this split and is to be agreed with
chip integration.

Outline and pins
----------------

The die is a rectangle of 538.65 x 266.49 um (143,545 um2, aspect 2.02, r23),
with core and die the same. The specification's limits are 143,600 um2 and an
aspect of 1.9 to 2.1. Banks 0 and 1 sit west of a spine of top logic and banks
2 and 3 east of it, with the update partition at the spine's south end.

======================  =====  ========  ===========================================================
edge                    pins   layers    ports, in order
======================  =====  ========  ===========================================================
north, over the spine   1,303  M5, M7    host lookup (73), fill (515), update (127), flush (515),
                                         GC lookup (73), west to east
west, at mid-height     20     M4, M6    ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``
south, west channel     35     M5        ``clk``, ``rst_n``, ``scan_en``, then ``scan_in`` and
                                         ``scan_out`` of chains 0 to 7 and 16 to 23
south, east channel     16     M5        ``scan_in`` and ``scan_out`` of chains 8 to 15
======================  =====  ========  ===========================================================

The north groups follow the map cache manager's order, and the bits of each
group are in dictionary order of their names. North pins take every other
track of M5 and M7 and are spread evenly over the spine. The ring pins face the
channel between banks 0 and 1. The south pins lie in the channels on either
side of the update partition, each chain's pins in the one nearer its
partition. Each pin is 0.3 um deep and keeps 0.15 um from the supply shapes of
its layer. The pins' edges and order are frozen for both steppings.

Timing views
------------

Each corner's Liberty view is merged from two sessions on the routed
database. The setup constraints are taken at an input transition of 100 ps,
and the hold constraints, arcs and clock tree paths at an ideal one. Each data
input carries a ``max_transition`` of 100 ps, so the setup constraints hold
for any slew within it. Port drivers are left out, because the user adds its
drivers. The views leave out the following:

* The SDC's on-chip derates, in part. The user derates a view's arcs as it
  derates its cells (5%), which covers the outputs. For the inputs, each view
  session measures the change that the data path derates make to each input's
  worst slack and adds it to that input's setup and hold constraint. At SS
  this adds up to 28.4 ps of setup at a bank input and 26.4 ps at an input of
  the update partition (r27). The early derate of the partition's own clock
  tree on a path into it, about 19 ps in the bank and 17 ps in the update
  partition at SS, is left out, because on a path out of a copy and back into
  it flat timing credits that tree as common path. The session stops when an
  output's derated arc goes beyond the user's factor.
* The SRAM's corners. The macro has only a typical model, which is read at
  all corners with a 10% derate, twice the cells'. Figures on a macro path
  rest on it and are estimates.
* The gap that remains between view-based and flat timing. It has not been
  measured on the current views.

Flat timing across the three levels' netlists and parasitics (``make
flat-timing``) remains the check of record.

B0
--

B0 adds two changes to the frozen RTL, as ECOs on the A0 layouts (the plan,
B0 changes). Both keep the ports, the pins and their order, the outline and the
clock tree, and the banks are not changed. The constraints and port budgets of
the top are the same in both steppings.

======  ==================  ===========================================  ============================
change  level               behaviour                                    logic
======  ==================  ===========================================  ============================
ECO 1   ``l2p_update``      two extents are coalesced only within one    gates in the merge decision,
                            flash superblock (PPA[33:20] equal)          no flop
ECO 2   ``l2p_top``         a host lookup that has waited 8 cycles       4-bit wait count, 4 flops on
                            wins its bank over a GC lookup               an existing clock leaf
======  ==================  ===========================================  ============================

For integration, the following changes from A0:

* The host wait count is 0 in the cycle in which a host lookup first heads its
  port and bids, and the lookup is granted in the cycle in which the count has
  reached 8, ahead of a GC lookup to the same bank (the interface
  specification, section Lookups). Lookups to other banks are granted as in
  A0. In the directed run of r26 a host lookup behind GC lookups to its bank
  waited 28 cycles on A0 and 8 on B0.
* Extents with PPAs in different superblocks no longer merge, so a segment can
  hold more extents and an update can be answered FULL where A0 answered OK.
  In the directed run of r26, every case at 64 extents that A0 merged (9 in
  all) was answered FULL on B0.
* The top's four new flops join its existing core chains, so the chain order
  for B0 patterns comes from the B0 netlist.

On the B0 sources the bench gives A0's figures in r26 (4,800 lookups in 2,400
cycles and ``lookup_latency_max`` 8). The update interval's worst case is 41
cycles at both steppings, an edit in group 0 of a 64-extent segment (the
plan's update cycle table). Measured slack,
power, IR drop and cell counts of each stepping are given in the run records
in runs/.
