Map engine plan
===============

Design
------

The map engine translates a 34-bit LBA into a 34-bit PPA from a cache of
run-length extents, and applies host and garbage-collection updates to that
cache. It is built in ASAP7 for 900 MHz at SS (``clk`` at 1.111 ns) as three
levels: four instances of the bank partition ``l2p_bank`` (``u_bank0`` to
``u_bank3``), one update partition ``l2p_update`` (``u_update``), and the top
``l2p_top``, which connects them to the map cache manager. The extent, segment,
update and stream formats are given in the interface specification, section
Formats, and the ports of each level in its sections Top ports and Partition
interfaces.

Banks are interleaved by segment, and each bank caches 16 segments in 16 fully
associative slots. The slot tags, the valid, dirty and pin bits, the extent
counts and the group fences are flops. The extents are held in four 64 x 256
SRAM macros (``fakeram7_64x256`` behind ``l2p_sram``). A lookup passes four
bank stages (B1 to B4): tag compare, fence compare and macro address, macro read
with the range compares and priority select, and the PPA add.

The update partition holds the segment under update in a 4096-bit segment
buffer. It searches the overlap of the update with the stored extents,
validates a GC_MOVE against its old PPA, splits and coalesces extents, and
repacks the segment group by group through a spill register. It then commits
the new count and fences to the bank. A segment that would exceed 64 extents is
rejected with FULL before anything is written.

The top contains the port registers, the request crossbar with the segment lock
table, the response crossbar and response queues, the fill and flush engines,
the group write bus (broadcast to all banks), the group read bus (granted to one
bank per cycle) and the register ring node. Lookups enter at the north edge,
cross the crossbar to the bank of their segment and return through the
response crossbar. Updates, fills and flushes reach the macros as engine
accesses over the two group buses. Lookups have priority at a macro pair, and an
engine access that has waited ``STARVE_CYCLES`` (4) cycles holds back further
lookup grants to its bank.

The top registers the metadata query and answer, the commit and the group read
bus on their way between partitions. The update partition's engine accesses
enter an access register in the top's engine arbiter, at the spine's
south end, whose outputs select the bank and the group write bus; it takes the
next access in the cycle that its bank accepts the one it holds, so accesses
still pass one a cycle, each a cycle later. Taken straight from the
partition's port, the access valid had to select the write bus of all four
banks within its cycle, and 505 bank inputs missed setup by up to 101.5 ps
(r13). A second entry behind it, the skid entry, takes the partition's next
access while the held one waits for its bank, so the partition's
``eng_ready`` is a register of the top's (the skid entry is empty) and no
bank's ready reaches the update partition in the same cycle (r17's top missed
that path by 69.3 ps at its tree stage). One bank at a time owns the group
read bus, and only the owner is granted, so each bank's ``rd_grant`` follows
its own ``rd_valid`` and ``rd_id`` and a register. The bus's select is the
owner register itself, so the grant drives only the bank pins, the bus
register's load enable and the owner's next value; ownership passes at the end
of each cycle by rotating priority over the banks whose reads can be taken,
and a read that finds another owner waits one cycle. The grant computed over
all four banks in the cycle missed setup by 85.6 ps (r15) to 117.9 ps (r17's
global route) from one bank into another. The fill and flush engines'
accesses, the banks' ready signals into the top's engines and the update
partition's segment locks still pass through top logic from one partition
into another in the same cycle, and their budgets are given with the partition
ports.

Sizing
------

``EXTENTS_PER_GROUP`` (EPG) in ``l2p_pkg`` is 4. EPG may be set from 4 to 8
after trial synthesis, and of those values only 8 and 4 divide the 64-extent
segment and the 4096-bit slot into whole groups. Only these two are built.
Because partitions are instantiated with no parameter override, EPG is set in
the package alone.

A slot holds 64 extents of 64 bits, which is 4096 bits at either EPG. A bank
holds 16 slots, or 65,536 bits, which is exactly four 64 x 256 macros of 16,384
bits. Each slot takes four words in each macro.

===============================  ===========================  ===========================
item                             EPG = 8                      EPG = 4
===============================  ===========================  ===========================
group width                      512 bits                     256 bits
groups per segment               8                            16
group index width                3                            4
fences per slot                  8 x 14 = 112 bits            16 x 14 = 224 bits
storage map (slot s, group g)    pair g[0], word {s, g[2:1]}  macro g[1:0], word {s, g[3:2]}
macros read per lookup           2 (one pair)                 1
range compares in B3             8                            4
groups per fill or flush beat    1                            2
update interval target           24 cycles                    48 cycles
===============================  ===========================  ===========================

At EPG = 8 the two macros of a pair are read together, the low 256 bits in the
pair's first macro. At EPG = 4 each macro is enabled alone. The word index at
EPG = 4 takes g[3:2] rather than g[2:1], because the latter puts group 8 on
group 0's word (design review, R5).

Cell and flop estimates
~~~~~~~~~~~~~~~~~~~~~~~

The cell counts are estimates until first synthesis. They exclude tap cells.
The flop counts are derived from the registers listed below, at EPG = 8.

==============  =========  ==========  ==========  ============  ============
level           instances  cells each  flops each  cells in all  flops in all
==============  =========  ==========  ==========  ============  ============
``l2p_bank``    4          19,000      4,160       76,000        16,640
``l2p_update``  1          21,000      6,700       21,000        6,700
``l2p_top``     1          12,000      3,700       12,000        3,700
total                                              109,000       27,000
==============  =========  ==========  ==========  ============  ============

Bank registers:

==============================================================  =====
register                                                        bits
==============================================================  =====
slot tags, 16 x 18                                              288
valid, dirty and pin, 16 x 3                                    48
extent counts, 16 x 7                                           112
group fences, 16 x 8 x 14                                       1,792
lookup stages B1 to B4 (request, hit slot, hit extent, result)  176
metadata query and answer (fences, count, tag, slot, flags)     170
engine access and write register (512 bits and address)         530
return register, 2 entries x (512 + engine + group + valid)     1,036
write acknowledge and starve count                              6
total                                                           4,158
==============================================================  =====

At EPG = 4 the fences double to 3,584 bits and the return and write registers
halve, which gives about 5,300 flops in a bank.

Update partition registers:

==============================================================  =====
register                                                        bits
==============================================================  =====
requests of two updates in flight, 2 x 120                      240
metadata of two updates (slot, count, fences, bank, hit)        252
segment locks, 2 x (20 + valid)                                 42
segment buffer and its tag                                      4,111
overlap search result and edit (splits, decisions, new extent)  150
read data register (512 bits and group)                         516
spill register, one group plus two extents                      640
write register (512 bits and address)                           524
read tags in flight                                             32
commit register                                                 127
response and ring event registers                               48
total                                                           6,682
==============================================================  =====

Top registers:

================================================================  =====
register                                                          bits
================================================================  =====
lookup port registers, 2 x 35                                     70
update port registers, request and response                       125
fill beat and flush beat registers, 2 x 514                       1,028
lock table entries (fill, victim, ring)                            63
response crossbar registers, 2 x 37                               74
response queues, 12 entries x 35 bits x 2 ports                   840
queue pointers and entry counts                                   28
group read bus register (512 bits and tag)                        518
fill and flush engine headers and states, crossbar state          110
registers between partitions (metadata query and answer, commit)  320
ring node (frame buffers, counters, slot command, crossing)       492
total                                                             3,668
================================================================  =====

The scan chains follow from these counts: about 1,040 flops in each of the four
bank chains, 1,670 in each of the four update chains, 1,170 in each of the three
top core chains, and about 150 ``ring_clk`` flops in the ring chain. The longest
chain shifts in about 17 us at 10 ns.

Measured at first synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each level was synthesized at both sizes with the project's Yosys script
(``flow/synth.tcl``, RVT at SS, partitions as black boxes at the top). The
counts are of mapped cells, macros and clock gates included, before scan and
placement repair. The run is recorded in ``runs/r01_epg_choice.rst``.

==============  =============  =============  =========  ===============
level           cells, EPG 8   cells, EPG 4   plan       flops, EPG 4
==============  =============  =============  =========  ===============
``l2p_bank``    14,857         16,266         19,000     6,038
``l2p_update``  32,468         24,647         21,000     6,103
``l2p_top``     14,087         14,058         12,000     4,011
all levels      105,983        103,769        109,000
==============  =============  =============  =========  ===============

We set ``EXTENTS_PER_GROUP`` to 4. Both sizes land within 5% of the planned
total, but at EPG 4 each partition comes nearer its own figure (the update
partition by 8,000 cells), the group buses that converge on the spine halve
to 256 bits, and the repack funnel shrinks. The cost is the update occupancy,
which doubles to 3 cycles per group over 16 groups (48 cycles).

Floorplan
---------

The die is about 520 x 260 um (2:1). A spine of top logic about 164 um wide runs
north to south through the middle. Banks 0 and 1 sit west of it, bank 0 to the
north, and banks 2 and 3 east of it, bank 2 to the north. The update partition
sits at the south end of the spine. Channels between facing partition edges are
12 um, which is the upper limit, and the spine is the top's own placement
region. The outlines below come from the utilization estimate further down, and
the outlines at RTL freeze come from the measured areas.

==============  ===========  =============  ===========  ===========
partition       size (um)    lower left     orientation  port edge
==============  ===========  =============  ===========  ===========
``u_bank0``     170 x 120    (8, 136)       MX           east
``u_bank1``     170 x 120    (8, 4)         R0           east
``u_bank2``     170 x 120    (342, 136)     R180         west
``u_bank3``     170 x 120    (342, 4)       MY           west
``u_update``    140 x 56     (190, 4)       R0           north
==============  ===========  =============  ===========  ===========

In its own view a bank has its port edge on the east and its ports toward the
north end. The orientations above turn each port edge toward the spine and group
the ports of all four banks toward the die's mid-height. Buses leave the spine
only horizontally into a bank's port edge, and no bus runs along a channel. The
update partition's ports are on its north edge, facing the crossbar, the lock
table, the fill and flush engines and the two group buses, which sit in the
spine between the north pins and the update partition.

Pins
~~~~

All wide interfaces sit on the spine's north edge, west to east in the map
cache manager's order. They are placed on M5 and M7.

==============  =====  ==============
interface       pins   edge length
==============  =====  ==============
host lookup     73     9 um
fill            515    65 um
update          127    16 um
flush           515    65 um
GC lookup       73     9 um
total           1,303  164 um
==============  =====  ==============

The 1,303 pins over 164 um are one pin per 0.126 um, or about one in three M5
tracks (0.048 um pitch) if all were on M5. The ring pins are on the west edge at
mid-height and reach the ring node through the channel between banks 0 and 1.
The scan pins are on the south edge.

A bank has 1,445 signal pins (736 in, 709 out). On M4 and M6 an 80 um stretch of
its port edge offers about 2,900 tracks, of which the pins take about half. The
update partition has 1,537 signal pins on its 140 um north edge, which offers
about 6,800 tracks on M3 and M5, of which the pins take about 23%.

Inside a bank
~~~~~~~~~~~~~

The macro's signal pins are all on its left edge in R0, on M4. The four macros
form two facing pairs, pair 0 at the south edge and pair 1 at the north edge
(bank's own view). In each pair the left macro is mirrored about y (MY) and
placed flush with the west edge, and the right macro stays in R0, so both pin
edges face a column of compare logic about 40 um wide between them (design
review, R8). The macros sit flush with the bank's outer edges, because rows
narrower than 14 um get no taps. The east region, about 64 um wide, holds the
tags, fences, counts and port logic next to the port edge. The buses between
the port edge and the compare column cross the right-hand macros on M5 and M6.

Routing layers
~~~~~~~~~~~~~~

The partitions route M1 to M6 with their supply pins on M6. The top routes M1 to
M7 and crosses a partition only on M7.

The kit's design rule manual asks 45 nm between V6 cuts in any direction
(V6.S.1-2-3), and its technology LEF gives the router only 34 nm, the default
of V6's spacing table. The LEF reader writes that default into every cut class
pair of the table as it reads it, so a change of the default in the database
leaves each pair at 34 nm. The flow therefore reads a copy of the technology
LEF written at run time, with the spacing table default of any cut layer from
V4 to V7 that lies below the manual's raised to the manual's before it is read
(``cut_spacing_lef`` in ``flow/lib/platform.tcl``; only V6 changes), and stops
if any cut spacing rule of those layers in the database, each table pair
included, is still below the manual's (``check_cut_spacing``; ``make
check-cut-rules-bad`` shows it refusing the kit's LEF). The top's supply vias between M6
and M7 keep a cut pitch of 78 nm (46 nm gaps). Since the sign-off command's drc
reads only some windows of the top's die, the project's own check
(``make check-cuts-LEVEL``) measures every cut of V4 to V7 in each level's GDS.

The manual sets the spacing of M1 to M3 by the lengths of the facing edges:
18 nm between long edges (over 36 nm), 25 nm from a tip (36 nm or less) to a
long edge, 27 nm between middle tips (24 to 36 nm), 31 nm between tips where
one is under 24 nm, and 20 nm corner to corner. The deck that sign-off's drc
runs misses some of these gaps at short edges, and reads only some windows of a
large die. ``make check-edges-LEVEL`` measures every
facing pair of edges of M1 to M3 in each level's GDS. The classes that the
flow's own gcd example for this kit breaks, laid out by the stock flow and
measured by the same script (``make stock-edges``), are counted and not judged:
M1.S.2, M1.S.4, M1.S.5 and M1.S.6, between the kit's cells and the vias onto
their pins, and M3.S.2, between the supply grid's via stacks from M2 and signal
wires.

Utilization
~~~~~~~~~~~

Utilization is the area of standard cells and macros over the core area. We take
each macro at 1,556 um2 (33.25 x 46.8 um from the LEF, rather than the 1,517 um2
in the Liberty file), a scan flop at 0.365 um2 (``SDFHx1_ASAP7_75t_R``), any
other cell at 0.10 um2 on average, and tap and end cells at 0.029 um2, about
nine per row in a bank and eight in the update partition. These averages are
estimates until first synthesis (design review, R11).

===================================  ==============  ==============
quantity                             bank            update
===================================  ==============  ==============
macros                               6,224 um2       0
flops                                1,516 um2       2,442 um2
other cells                          1,484 um2       1,430 um2
tap cells                            117 um2         48 um2
total                                9,341 um2       3,920 um2
target utilization                   46%             50%
core area needed                     20,307 um2      7,840 um2
outline                              170 x 120 um    140 x 56 um
utilization at that outline          45.8%           50.0%
===================================  ==============  ==============

At the earlier outlines of 170 x 117 um and 140 x 43 um the same estimate gives
47.0% and 65%. The top's 12,000 cells (about 2,200 um2) spread over about
30,000 um2 of spine, because the spine's width is set by its wires, not by its
cells. The whole die holds about 43,000 um2 of cells and macros, or 32%.

The project's outline check (``make check-outline-LEVEL``, on the routed
database) holds each partition to its target within 2 points, not as a ceiling:
an outline far above its target is too tight to route and one far below wastes
area. Taps count, fill and decap cells do not. The same check holds the die to
an aspect of 2.0 within 5%, each of the four channels (banks 0 and 1, banks 2
and 3, bank 1 and the update partition, the update partition and bank 3) to at
most 12 um between overlapping edges, the pins to their edges and order, and
every level to at most 28% SLVT cells. The space between the two north banks
is spine, not a channel.

The read grant of each bank is a loop through the top: the bank's
``rd_valid`` and ``rd_id`` pass three gates of the read arbiter and come back
as its ``rd_grant``, 16 um from ``rd_valid`` on the same edge. The placer
puts those gates with the read bus logic that they also drive, up to about
100 um away, so after global placement the flow places each bank's three
gates just outside the bank between the two pins, and the legaliser takes
them to rows. The grant's other loads end at the top's own registers (the
owner register, the read bus register's gate and valid flops), whose setup is
far shorter than the 131 ps that the bank's view gives ``rd_grant``, so they
can take the longer wires.

Whitespace is kept for the B0 changes beside the coalesce logic in the update
partition and beside the request crossbar in the top. An ECO adds at most 300
cells, which is at most 110 um2 even if all were flops. A partial
placement blockage of about 220 um2 at 50% density is placed in each spot, which
keeps that much room free.

Clocking and resets
-------------------

===============  ==========  ========  ===============================================
clock            func        shift     note
===============  ==========  ========  ===============================================
``clk``          1.111 ns    10 ns     core, all levels
``ring_clk``     10 ns       10 ns     ring side of the ring node, asynchronous to clk
===============  ==========  ========  ===============================================

The clock uncertainty is 35 ps for setup and 8 ps for hold. Setup is timed at
SS (0.63 V, 100 C), and hold at both SS and FF.

The SRAM clock pins get their own branch of the clock tree, built with a lower
insertion delay than the flops of the bank (design review, R10). The macro has a
50 ps hold on its inputs, and a flop's clock-to-output at FF is as low as 29 ps
with derate. With the branch early by about 60 ps at FF, the macro inputs keep
about 60 + 29 - 50 - 8 = 31 ps of hold margin (an estimate, because the
macro's hold rests on the typical-only SRAM model). The early branch gives its
lead at SS up on the address, enable and write data paths into the macros
(stage B2 and the engine writes), and the read path in B3 gains it.

The clock tree stage (``flow/cts.tcl``) takes the macros' clock pins off the
clock net before the tree is built, so the tree builder does not balance them
with the flops. After the tree, each macro gets a ``BUFx8`` beside its clock
pin, fed by one ``BUFx12`` trunk at their centre from the port's net, ahead of
the tree's root. The branch's delay is then in cells, which scale with the
corner as the tree's buffers do. Delay buffers go in ahead of the trunk while the
macros still lead the registers' mean clock arrival by 60 ps at FF. In the bank
the trunk and the four drivers alone lead by 148.5 ps at SS and 66.9 ps at FF,
and one more buffer would bring the FF lead to 49 ps, so no delay buffer is
used. The lead at SS is larger than the plan's 115 ps, because a buffer's delay
does not scale exactly with the tree's mean.

The tree builder balances the gated branches against the free ones with
delay buffers ahead of each gate, from its own estimate of the gate and the
branch below it. At the top that left the update port's request registers
and the host response head up to 66.7 ps after the port registers' mean at SS
(r29), against the 55.6 ps that sign-off allows. A gate whose port registers
lag that mean by more than 40 ps therefore takes its clock from the input of
the buffer that drives it, one level up the tree, for up to three levels. Flops
that share a leaf of the tree are stitched into the scan chains one after the
other, so a shift path crosses between leaves only once for each leaf.

The tree builder sees each partition's clock pin, not the tree inside it. After
the tree is built, each partition's flops are placed in time at the pin's
arrival plus the longest clock tree path of its view at SS, and delay buffers
go ahead of the pin until that comes within 30 ps of the top registers' mean.
The repairs leave the clock buffers and the buffers ahead of the partitions'
pins as built. In r27's first top the update partition's flops were clocked
160 ps ahead of the top's registers, because the setup repair had moved its
branch to SLVT to launch its outputs earlier, and every path into it read up
to 159 ps short.

The top's registers are clocked about 710 ps down the tree at SS (387 ps at
FF), behind the delay buffers that level them with the partitions' flops. The
5% derate opens about 96 ps at SS and 53 ps at FF between the early and the
late arrival of that depth, and no part of it is common to a port path, whose
launch is the port budget's reference register with a minimum input delay of
0 ps, nor to a path between two branches of the tree. So hold at the top takes
about 4,950 buffers, 71% of them on port paths (``fill_tdata`` alone takes
3,380) and 29% between the top's registers; paths out of the partitions take
26 (``make hold-buffers-LEVEL``, r25). The depth is what every partition
crossing needs, so the buffers stay. A minimum input delay at the ports
agreed with chip integration would remove most of them.

Clock gates are ``ICGx2_ASAP7_75t_R`` behind ``l2p_icg``, with ``scan_en`` on
their test enable, which opens the gates in shift. They gate the slot
metadata of each slot, the bank's write and return registers, the segment
buffer by group, and the spill, read and write registers of the update
partition. A flop that reset clears is either ungated or has the reset in its
gate's enable (design review, R6).

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released through
``l2p_rst_sync`` in their own clock. The crossing flops of the ring node are
cleared by either reset, and each reset therefore also has a synchronizer into
the other clock. Datapath flops reset synchronously, because no ASAP7 scan flop
has an asynchronous reset. The partitions take the top's synchronized core
reset. Ring commands and reads cross between the clocks by request and
acknowledge toggles through two-flop synchronizers (``l2p_sync``), with the data
sampled from held registers. The raw ``rst_n`` also forces the ports' ready outputs low
while it is low, so it reaches the accept logic's registers through ready; the
top's sign-off configuration lists that crossing with its reason (scheme
other), which the sign-off command takes without verifying it, and the
cycle-based bench never changes ``rst_n`` away from a clock edge. The minimum reset lengths (40 ns for each reset)
and what a reset of one clock alone does are given in the interface
specification, section Resets.

Scan chains stay within one clock domain to avoid lockup latches, and no chain
ends on the first stage of a synchronizer. There are 24 chains. Placement swaps
every flop for the SDFH of the same drive, and the clock tree stage stitches the
chains by location (``stitch_scan_chains`` in ``flow/lib/scan.tcl``), in vertical
strips, up one strip and down the next, with the chains of one clock within one
flop of each other. The order depends on the placed database alone, so a flop
that an ECO adds can join a chain that the same placement gave.

=========  ==========  ============  ==========  ========================================
ports      level       clock         chains      flops in each
=========  ==========  ============  ==========  ========================================
0 to 15    banks       ``clk``       4 a bank    1,509 or 1,510
16 to 19   update      ``clk``       4           1,670 or 1,671
20 to 22   top         ``clk``       3           1,284 or 1,285
23         top         ``ring_clk``  1           141
=========  ==========  ============  ==========  ========================================

The top passes ports 0 to 19 straight to the partitions (``u_bankN`` holds ports
4N to 4N + 3). SDFH has only an inverted output, so a chain inverts at every flop
and returns its input inverted when its length is odd. The last flop of a chain
drives ``scan_out`` through the port's buffer. The longest chain shifts in about
16.7 us at 10 ns.

The 17 flops of the top with an asynchronous reset (the reset synchronizers,
the ring crossing's toggles and their synchronizers) stay out of the chains,
because no ASAP7 scan flop has an asynchronous reset. The first stages of all
seven synchronizers are among them. Their faults are not covered by scan.

A shift simulation (``make scan-shift-LEVEL``, Verilator on the routed netlist with
the kit's cell models) shifts random data through every chain and fails on a
chain that is broken, shorter, longer or inverted. At the top it reads the
partitions' netlists, so all 24 chains are traced through the whole engine.
``make scan-shift-bad-LEVEL`` takes one flop out of a chain and expects that chain
alone to fail.

Timing budgets
--------------

Lookup pipeline
~~~~~~~~~~~~~~~

A lookup without conflict has its response valid in cycle 8, counting the cycle
of its request transfer as cycle 0. The limit is 9 cycles, and the ninth is held
in reserve either for the B3 fallback (register the group read and move the
priority select into the next stage) or for one wire register.

=====  =========  =======================================================================
cycle  level      work, ending in the register named
=====  =========  =======================================================================
0      top        request transfer into the port register
1      top        request crossbar and lock check, into the bank input register
2      bank       B1, 16-way tag compare
3      bank       B2, fence select and compare, group index, macro address at the edge
4      bank       B3, macro read, range compares, priority select of the hit extent
5      bank       B4, PPA = base + offset - start, into the bank output register
6      top        response crossbar register
7      top        response queue
8      top        ``*_rsp_valid`` is high
=====  =========  =======================================================================

The response queue holds 12 entries per port. An entry freed in cycle 8 is seen
by the registered ready in cycle 9, so 9 entries keep one lookup per cycle
moving at 8 cycles of latency, and 10 entries at 9 cycles. The other two cover
lookups that waited in the crossbar.

B3 and B2 at SS
~~~~~~~~~~~~~~~

Stage B3 holds the most logic of the lookup path, and B2 has the least slack
because it pays for the early SRAM clock. The figures below are estimates. The
macro figures rest on the typical-only SRAM model, and the logic figures assume
about 35 ps per gate level and 1 ps per um of buffered wire at SS.

==========================================================  =====
B3, macro clock to B3 register                              ps
==========================================================  =====
cycle                                                       1,111
SRAM clock early                                            +115
setup uncertainty                                           -35
B3 register setup                                           -40
available                                                   1,151
macro clock-to-output, 218 typical + 10% derate             240
wire from the macro pins into the compare column            60
pair select                                                 35
range compares (offset - start against length_m1, 14 bits)  350
priority select and 64-bit 8:1 extent select                175
5% OCV on the logic                                         30
used                                                        890
slack                                                       261
==========================================================  =====

Without the early SRAM clock, B3 would keep 146 ps.

=========================================================  =====
B2, B1 register to macro address pins                      ps
=========================================================  =====
cycle                                                      1,111
SRAM clock early                                           -115
setup uncertainty                                          -35
macro address setup                                        -50
available                                                  911
clock-to-output of the B1 register                         110
fence select of the hit slot, 16:1 over 112 bits           175
eight 14-bit fence compares                                210
group index (last fence at or below the offset)            105
lookup or engine address select                            70
wire from the fence flops to the macro pins, about 100 um  100
5% OCV on the logic                                        33
used                                                       803
slack                                                      108
=========================================================  =====

B1 (tag compare) and B4 (a 34-bit add) are short by comparison and are not
budgeted here.

Top ports
~~~~~~~~~

The external delays below are the limits of the top
(``signoff/l2p_top.limits.toml``). The port registers sit within about 20 um of
their pins.

==================  ========  =========  ===================  ====================
interface           input     output     left for an input    left for an output
==================  ========  =========  ===================  ====================
lookup, update      550 ps    500 ps     526 ps               576 ps
fill, flush         450 ps    450 ps     626 ps               626 ps
ring                4 ns      4 ns       5.97 ns              5.97 ns
==================  ========  =========  ===================  ====================

"Left" is the period less the external delay and the 35 ps uncertainty. It
covers the pin wire and setup of an input, and the clock-to-output and pin wire
of an output.

The scan ports have no limit of their own in the functional mode, where
``scan_en`` keeps the chains idle. The scan inputs take the fill and flush
ports' 450 ps there and the scan outputs the lookup ports' 500 ps. With the
lookup ports' 550 ps, ``scan_in[16]`` to ``scan_in[19]`` on the south edge read
up to 60 ps short into the update partition's scan inputs at its north-east
corner once the partition's view carried its derates (r27). In the shift mode
every scan port has 5 ns.

Partition ports
~~~~~~~~~~~~~~~

A flop-to-flop path that crosses a partition edge is split between the top
and the partition, and one that passes through the top from one partition into
another is split three ways. The split below is estimated from the distances in
the floorplan, with 110 ps of clock-to-output, 40 ps of setup and the wire and
gate figures used above. A partition's share is what its constraints give it,
and the top gets the rest of the 1,076 ps left after uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 34 26 20 20

   * - path
     - top side (estimate)
     - partition side (estimate)
     - budget at the partition pin
   * - lookup request, from the top's port register through the lock check
       and crossbar to the bank input register (``lk_*``)
     - 760 ps (clock-to-output, about 10 gate levels, up to 300 um from the
       far north pins to a bank)
     - 80 ps (40 um to the B1 register, setup)
     - input delay 880 ps, bank keeps 196 ps
   * - other partition inputs, from a top register
     - 260 ps (clock-to-output, up to 150 um)
     - 290 ps (up to 180 um inside a bank, two gate levels, setup)
     - input delay 500 ps, partition keeps 576 ps
   * - partition outputs that end in a top register
     - 295 ps (up to 150 um, a three-level bus select, setup)
     - 290 ps (clock-to-output, up to 180 um)
     - output delay 550 ps, partition keeps 526 ps
   * - engine access and write data from the update partition to a bank
       (``eng_*``, ``wbus_data``), and ``eng_ready`` back
     - 250 ps (a two-level select, up to 180 um to the far bank)
     - launching side 130 ps (clock-to-output, 20 um), capturing side 220 ps
       (up to 180 um, setup)
     - output delay 820 ps (keeps 256 ps), input delay 720 ps (keeps 356 ps),
       top keeps 464 ps
   * - update lock (``lock_*``) and a bank's ``eng_starve``, through the lock
       check and crossbar to a bank input register
     - 570 ps (about 10 gate levels, up to 220 um)
     - 130 ps in the launching partition, 80 ps in the bank
     - output delay 820 ps (keeps 256 ps), bank input delay 880 ps (keeps
       196 ps), top keeps 624 ps
   * - read grant, from a bank's return register (``rd_valid``,
       ``rd_id``) through the top's owner gate into the same bank's
       ``rd_grant``, which reaches the bank's return register, its clock
       gates and its head issue
     - two gate levels and the 16 um between the bank's ``rd_valid`` and
       ``rd_grant`` pins (before the owner register, a rotating priority over
       all four banks and up to 300 um of wire from bank to bank)
     - launching bank 376 ps (the return register near the port edge, as for
       ``rd_data``), capturing bank 626 ps
     - output delay 700 ps, bank input delay 450 ps; the top keeps 74 ps.
       The budgets date from the grant across banks (r15's top missed it by
       85.6 ps) and are left as they are until the banks are built again

The top times the partitions on their views. A view's arcs are derated at
the top as its own cells are, which covers the outputs, and each input's
setup and hold constraint carries the derate of the partition's data path
behind it, written into the view as the change in that input's worst slack
that the data path derates make in the partition's session. At SS this adds up
to 28.4 ps of setup at a bank input and 26.4 ps at an input of the update
partition (r27). The share of the partition's clock tree stays out of the
views. On a path that leaves a partition copy and comes back into it, the
output arc already carries that tree's late derate and flat timing credits the
tree as common clock path, which a view can't; with both shares in the views
r27's top read up to 64.9 ps short on such paths and on ``req_valid``. The
view session checks that no output's derated arc goes beyond the top's factor,
as one fed straight from an SRAM would (the SRAM takes 10%).

The clock tree's share on a path from the top into a partition is about 5% of
the partition's tree, 19 ps in the bank and 17 ps in the update partition at
SS. The top's ECO stage gives the paths into a partition 40 ps of setup margin
and the paths out of one 15 ps of hold margin, against 15 and 10 ps elsewhere.
They were set from the gaps that r22 read between the top's run on views
without derates and flat timing (29.9 and 11.6 ps), which held both shares.
Flat timing is the check of record for what the views leave out.

Update
------

An update runs through these steps, in acceptance order:

#. Metadata. The segment's bank is queried by tag with the pin set, and answers
   with hit, slot, count and fences. A pinned slot is not refilled, flushed,
   cleaned or invalidated until the update commits (design review, R1).
#. Overlap search. The groups from the first one the range meets to the last
   occupied one are read into the segment buffer, or taken from it when the
   previous update was to the same slot. The GC_MOVE check, the splits, the
   coalesce decisions and the change in extent count are worked out, and FULL
   or STALE is decided, before anything is written. A WRITE or TRIM adds at
   most two extents, so on a segment of at most 62 extents it cannot overflow
   and the repack need not wait for the search to end.
#. Lock and drain. The segment is locked in the cycle after acceptance, and
   nothing is written to the bank for ``LOCK_DRAIN_CYCLES`` (6) cycles. The
   lock check sees the lock in the first cycle t in which it is set, so the
   last lookup to pass is checked in cycle t - 1 and reads its macro by cycle
   t + 2. The update's first write transfer comes in cycle t + 6 at the
   earliest and reaches a macro at least two cycles later.
#. Repack. Each group from the first one edited through the last one occupied
   after the update is merged with the edit and the spill register in one cycle
   and written back. The spill register holds at most one group plus the two
   extents that an edit can add.
#. Commit. After every write of the update is acknowledged, the new fences,
   count and dirty bit are sent to the bank (design review, R3).
#. Unpin, unlock and respond. The pin is kept when the next update holds the
   same slot. The lock is released in the cycle after the commit transfer, and
   the response is sent in acceptance order.

A second update is accepted while the first waits for its write acknowledges
and commit, so at most two are in flight. The second one's metadata query and
overlap search run during that wait. It may refill the segment buffer once the
first one's last write has been issued. When both are to the same segment, the
second starts from the buffer, which already holds the first one's result, and
it commits after the first.

With no lookup on the updated bank, a new update must start within 3 cycles per
group of the previous start, which is 24 cycles at EPG = 8 and 48 at EPG = 4.
The worst cases are an edit in group 0 of a 64-extent segment, a GC_MOVE over
every group, and back-to-back updates to one segment. Bench run
``test=update_interval`` will run them and print ``update_interval_max``.

Update cycle table
~~~~~~~~~~~~~~~~~~

The interval is counted from one update's request transfer to the next, with
no lookup on the bank. Two updates are in flight: the next request is taken
once the current one has decided and handed its edit to the repack, so the
next update's metadata query and group reads overlap the current update's
writes, acknowledges and commit. Both share the bank's engine port, one
access per cycle, and the repack's writes go first.

The table gives the phases of the three worst cases at EPG 4 (16 groups).
Cycles are counted from the acceptance of update n, with a metadata answer 5
cycles after the query (one register each way in the top and one in the
partition) and read data about 6 cycles after issue.

=====================================  ==================  ==================  ==================
phase                                  edit in group 0,    GC_MOVE over        back-to-back, one
                                       64 extents          every group         segment
=====================================  ==================  ==================  ==================
lock set, metadata query               1                   1                   none (pin handed
                                                                               over)
previous update's writes on the port   2 to 17             2 to 3              behind its repack
this update's 16 group reads           18 to 33            4 to 19             none (buffer)
search, one group a cycle              about 24 to 39      about 10 to 25      behind the repack
                                                                               pointer
decision, handoff, next acceptance     41                  31                  38
limit (3 cycles per group)             48                  48                  48
=====================================  ==================  ==================  ==================

The first two columns are from the update partition's unit runs (the worst
interval measured over 200 phases of random latency) and are bound by the
engine port: the previous update's 16 writes and this update's 16 reads take
32 cycles, and the exposed read latency and the two-stage decision add 9. The
back-to-back column is the longest interval at the top's ports in
``test=update_interval``, whose random updates to one segment of 40 to 64
extents, and over three segments of one bank, are offered back to back: 36 to
38 over the sign-off runs of r28. The worst case is therefore 41 cycles, or 2.6 per group.

At EPG 8 the same RTL measures 25, 23 and 23 cycles against a limit of 24, so
the group 0 edit would miss by one cycle at that size. We build at EPG 4.

Power and IR drop
-----------------

Each SRAM macro is counted at 3 mW. A bank's macros take 12 mW (about 19 mA at
0.63 V) and all 16 take 48 mW. The power of the logic will be taken from the
activity of bench run ``test=workload``.

The static IR drop limit of 3% per rail is split into 1.0% for the top and 2.0%
for each partition, because the drops of the levels add.

* Partitions have M1 and M2 rails along the rows, and M5 and M6 straps with
  their supply pins on M6. The M5 straps run over each macro and drop to its M4
  supply stripes.
* The top has the same rails and straps in the spine, and M7 straps across the
  whole die, over the partitions too. Wherever a strap crosses a partition's
  M6 supply pin of its net it drops a via (a macro grid that only connects;
  one with straps of its own left each partition's straps an island, r11).
  Top pins keep 0.15 um from any supply shape of their layer.

The top's drop is judged with the partitions as loads on its M7 straps. The
sign-off command loads each copy of a partition with the power of that
partition's own sign-off run, on the same GDS and RTL, so a bank brings its
four SRAMs at 3 mW each and its logic at the activity of ``test=workload``.
The top's run therefore needs both partitions' runs, and its levels check fails
when one is missing.

RTL freeze
----------

The RTL is frozen at commit 15c00b4, the A0 netlist's source. The last change
before freeze came from the first routed update partition: the stage data
register loads by enable instead of behind a clock gate, because the gate's
enable follows ``rd_valid`` and missed the gate's setup by 51 ps. Every later
change to rtl/ names, in its commit, the report, review finding or failing
test that calls for it. The B0 changes are patches in eco/ on the frozen RTL,
not edits of it.

Changes after freeze:

* a82b388, top only: the engine arbiter takes the update partition's engine
  access into a register of its own (see Units and pipelines, Top). Reason:
  r13's sign-off of l2p_top, where 505 bank inputs missed setup by up to
  101.5 ps, every one from ``u_update/eng_valid`` through the write-bus select.
  The top bench passes all ten runs at EPG 4 and ``update_interval_max`` rose
  from 30 to 31 cycles (limit 48). The new ``access_held`` assertion was seen
  to fail on a bad input: with ``upd_eng_ready`` tied high, five of the ten
  bench runs stop on it.
* 5bdcfd5, top only: a response queue entry's clock gate
  opens on every push to the entry at the write pointer, also when the push
  bypasses the store into the head register, so that the port's ready input
  (``host_rsp_ready``, ``gc_rsp_ready``) leaves the gate's enable. Reason:
  r17's global route of l2p_top, where ``gc_rsp_ready`` missed the setup of
  six of the GC port queue's entry gates by up to 83.7 ps, the gates being
  clocked 272 ps ahead of the registers' mean that the port budget counts
  from. The extra write lands in a free entry, since a bypassing push finds
  the store empty and the store is never written when full (``queue_room``).
  The top's bench, coverage and mutant checks pass on it
  (``signoff run --only design,bench,mutants,coverage``). Its tree stage
  (r17) no longer shows a path from ``gc_rsp_ready``.
* d58601e, top only: the read bus has an owner register, and only the owning
  bank is granted; the update access register has a skid entry, and
  ``upd_eng_ready`` is that entry's being empty (see Units and pipelines,
  Top). Reason: r17's top on the RTL of 5bdcfd5, whose tree stage missed setup
  by 83.4 ps from ``u_bank2/rd_valid`` into the other banks' ``rd_grant``
  (the killed build before it: 117.9 ps at global route after repair) and by
  69.3 ps from ``u_bank2/eng_ready`` into ``u_update/eng_ready``. The top's
  ``signoff run --only design,bench,mutants,coverage`` passes on it, with
  ``update_interval_max`` at 32 cycles (31 before; limit 48), and its tree
  stage reads setup +13.5 ps and hold +7.4 ps (r18). Each of the four new
  assertions was seen to fail on a bad input, in the bench built on a copy of
  the RTL with one change: ``read_owner_single`` with the owner reset to
  zero, ``read_owner_moves`` with the rotation picking banks without a
  candidate, ``skid_held`` with the skid entry loading while full (random
  seed 1; ``test=update_interval`` passes there), and ``skid_behind_access``
  with the skid entry reset to full.
* 6a3bb14 and ded0028, top only, taken into one new layout of the top:

  - ``l2p_top_slot_command`` drives ``done`` from ``COMMAND_RELEASE``, so the
    done count of 0x28 moves at the edge where busy falls, and
    ``l2p_ring_regs`` reads busy from the cycle that it takes a command.
  - ``l2p_top_update_port`` keeps an update to the segment of a lookup that
    waits at the head of its port until that lookup is granted (review R18).
  - ``l2p_ring_cdc`` decodes the core strobe and the ring acknowledge into
    flops cleared by the crossing resets (review R19). Ring answers take one
    more ``ring_clk`` cycle.
  - The update port registers each lock's and each waiting lookup's
    equality with the segment that its register holds in the next cycle,
    from the lock segments' next values that ``l2p_top_fill`` and
    ``l2p_top_slot_command`` give out, so that its request valid into the
    update partition is an AND-OR of flops. Reason: r28's top reached global
    route at -69.9 ps on ``u_update/req_valid`` through the lock compare.
* This stepping's next top layout, top only:

  - ``l2p_top_update_port`` holds an update for a lookup to its segment only
    while that lookup waits for a lock and up to ``UPDATE_HOLD_CYCLES`` (12)
    cycles after, or for up to 12 cycles from the update's transfer while the
    lookup waits for the bank (review R21). ``l2p_top_request_xbar`` gives
    out which head waits for a lock. Reason: with lookups to the segment on
    both ports in every cycle, an update was answered only after the lookups
    stopped.
  - The read bus's select in ``l2p_top_engine_arbiter`` is the owner register
    rather than the grant. Reason: r29's top missed setup by 25.2 ps at SS
    from ``u_bank2/rd_valid`` into its ``rd_grant``, through the buffer tree
    that the grant drove as the 512-bit select.

B0 changes
----------

Both changes belong to the B0 stepping, and A0 ships without them. After
freeze the floorplan, pins, power grid and clock tree stay fixed. Each change
adds or moves at most 300 cells, and its flops join existing clock leaves and
existing scan chains.

* ECO 1 (update partition). Two extents are coalesced only when they lie in
  one flash superblock, that is when PPA[33:20] of both are equal. The new term
  enters the coalesce decision, which is registered one stage before it drives
  the shift select, so the repack cycle gains no gate level. We estimate two
  14-bit equality compares and about 50 cells, with no new flop.
* ECO 2 (top). A host lookup that has waited 8 cycles wins its bank over a GC
  lookup. A 4-bit waiting count sits at the head of the host port, and the
  exact grant cycle is given in the interface specification, section Lookups.
  We estimate 4 flops and about 40 cells.

The patches in ``eco/`` carry both changes onto the frozen RTL in a copy of the
sources, and ``make bench-b0`` runs the bench on that copy.

* ECO 1 adds the term to ``merge_left`` and ``merge_right`` in
  ``l2p_update_back``. The handoff cycle registers them into the edit terms
  (``inserted_q``, ``removed_q``, ``replace_start_q`` and the new extent), from
  which ``B_DECIDE`` loads ``repack_shift``. The left term compares
  ``left_extent.base[33:20]`` with ``new_ppa[33:20]``. A right neighbour that
  overlaps b is split, and its base moves to new_ppa + length_m1 + 1, so the
  right term is that this add does not carry into PPA[20]. A compare with the
  neighbour's stored base would merge a split neighbour whose tail lies in the
  next superblock.
* ECO 2 adds ``host_wait`` to ``l2p_top_request_xbar``. It counts from the
  first cycle in which the host head bids (valid and not locked) until its
  grant, also while a lock or a starving bank holds the head, and holds at 8,
  where the host request masks the GC request to its bank.

Each changed module, synthesized alone with the project's script (RVT at SS,
before scan and repair), measures as below.

==============  ==========================  ========  ========  ============
change          module                      A0 cells  B0 cells  flops added
==============  ==========================  ========  ========  ============
ECO 1           ``l2p_update_back``         3,515     3,590     0
ECO 2           ``l2p_top_request_xbar``    817       940       4
==============  ==========================  ========  ========  ============

Both stay below the 300 cells that an ECO may add. ECO 2 costs more than the
estimate because ABC maps the crossbar register's select differently once the
GC grant depends on the host request. Written as an if-else on the wait count,
the same arbitration measured 1,141 cells, so the patch keeps A0's form and
adds one mask.

The ECO script (``eco/eco_b0.tcl``) builds each patch from the B0 netlist and
the routed A0 database. Synthesis of the B0 sources restructures far more
logic than the change, so the script does not copy B0's cones whole. It looks
for cut points, A0 nets that take a B0 net as their new driver so that every
register behind them agrees with B0, and copies B0 gates only for the rest.
Candidates come from random simulation, and every cut, every A0 net taken for
a B0 net and every register input left alone is proved by a SAT sweep of both
netlists before the database changes (``eco/eco_proof.tcl``). A register input
whose simulated values agree but whose proof fails is one that the random
patterns never exercise, such as ECO 2's grant mask, which needs the wait count
at exactly 8. For each such input the SAT solver gives a counterexample, which
becomes one more simulation pattern, and the cut search starts over on the
refined patterns.

Each patched level is then closed by its own ECO stage, as A0 was: Vt swaps
on the paths that fail on extracted wires, buffers for slew and hold, and
every net routed again. On the top a Vt stage follows on the routed database
(``eco/eco_vt.tcl``): it extracts the new route, swaps the cells of the paths
that still come within the stage's setup margins to a faster Vt of the same
footprint, which moves no wire or pin, and puts back any swap whose cell then
carries a hold path within the hold margin. A Vt swap changes a cell's
master only: sign-off counts it as resized, not as added or moved (r31: 282
added, 7 moved, 1,013 resized).

Bench runs ``test=superblock`` and ``test=host_wait`` check both rules. The
reference model has a switch for each rule, off for A0, which the bench
patches turn on. ``test=host_wait`` takes each lookup's grant cycle from its
response and checks it against the model's grant rule, for the host and the GC
port alike. ``make bench-b0-bad`` builds nine copies of the B0 sources with one
line changed each, and each fails its run.
