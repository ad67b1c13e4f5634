r28: port and register fixes, partitions again, and the top
===========================================================

The machine was new, so every level was built again from committed files, in a clone of the repository with
``build`` on a scratch disk, four threads a run (``OPENROAD`` as flow.mk sets it). Four faults found at the top's
ports and in the hand-off flow were mended in the top's RTL and the flow before the top was laid out, so the top
is laid out once with all of them. The partitions' RTL did not change.

Faults and tests
----------------

Each test was run on the RTL before the mend (the frozen files of 5d6dc31 with the new bench) and after it.

=========================================  ===============================================  ==================
fault and test                             before the mend                                  after
=========================================  ===============================================  ==================
0x28 idle before the command is counted,   ``0x00000014`` read with busy 0 and the old      passes
command poll case of ``test=ring``         count at write-back delays 20, 21 and 183 of
                                           0 to 199
lookups behind chained updates, lock       longest lookup 2,241 cycles (bound 200)          88 cycles (EPG 4),
chain case of ``test=ordering``                                                             72 (EPG 8)
ring crossing under skewed clears,         18 of 60 cases: a ring reset gave a second       60 of 60 pass
``make cdc-reset`` (Icarus)                strobe, a core reset an acknowledge
hand-off SDC without case analysis,        the written SDC had no ``set_case_analysis``     checked in the
``scripts/check_handoff_sdc.py``           on ``scan_en``; the check refuses such a copy    hand-off rules
=========================================  ===============================================  ==================

The mends (6a3bb14): the slot command engine's done pulse comes from its release state, so the count moves at
the edge where busy falls, and the register reads busy from the cycle that it takes a command; the top's update
port keeps an update to the segment of a lookup that waits at the head of its port until the lookup is granted;
the ring crossing decodes its strobe and acknowledge into flops that the crossing resets clear; the hand-off SDC
is read without freeing the scan enable. Ring answers now start 7 ``ring_clk`` cycles after the request (6
before), measured on the bench's idle ring.

``flow/handoff_sdc.tcl`` was run on r28's routed bank for both modes, outside make. The func SDC now holds
``set_case_analysis 0 [get_ports {scan_en}]`` and the shift SDC holds 1, and the two files differ in 4,634
lines where they differed only in the clock period before. ``check_handoff_sdc.py`` passed on both and
failed on the func file with that line taken out. ``make handoff`` was not run in r28.

The bench's ring driver expected the node to take a frame sent on the first ``ring_clk`` edge after
``ring_rst_n`` rises, which the node, still in reset until the second edge, drops. ``test=resets`` met that
case once the longer answer moved its frames (a pass-through frame reported lost), and the driver now expects
the drop, which the interface specification states. The B0 design's bench takes at most 12 runs, so the two new
cases run inside ``test=ring`` and ``test=ordering`` (eef0ac9).

The partitions
--------------

Both ran side by side from 18:40.

==========  ==============================  ==============================
step        l2p_bank                        l2p_update
==========  ==============================  ==============================
to GDS      18:40 to 20:41 (2 h 1 min)      18:42 to 20:26 (1 h 44 min)
views       20:41 to 20:59                  20:26 to 20:38
sign-off    20:49 to 21:20                  20:38 to 21:17
peak, flow  16.4 GB (ECO stage route)       16.2 GB (ECO stage route)
==========  ==============================  ==============================

Both give SIGNOFF PASS with ``--record``: the bank setup +4.1 ps at SS and hold +9.2 ps at FF, 24.62 mW, 46.8%,
IR drop 0.61%; the update partition +12.4 and +9.2 ps, 4.32 mW, 50.9%, 0.16%. These equal r27's figures, which
came from another machine at eight threads. The partitions' sign-off ran their function checks, which simulate
the whole map engine, on the top RTL of 6a3bb14; the top's later changes (below) are not in those runs.

The top
-------

=========  =========  ==========  ===========  ================================================================
RTL        stage      WNS         TNS          worst endpoint and cause
=========  =========  ==========  ===========  ================================================================
6a3bb14    groute     -33.0 ps    -502 ps      ``u_update/req_valid`` from ``part_req_data[20]`` through the
                                               lookup compare beside the lock compare (-32.3 ps)
ca2ef5d    tree       -72.7 ps    -3,040 ps    ``u_update/req_valid`` through the lock compare
ca2ef5d    groute     -69.9 ps    -578 ps      the same, then the lookup hold's flop through the grant (-42.8)
ded0028    tree       -20.5 ps    -55 ps
ded0028    groute     -47.5 ps    -207 ps      ``u_bank2/rd_grant`` (-46.2), the lock match flops from the
                                               input ports (-36.2 at worst)
=========  =========  ==========  ===========  ================================================================

The update partition's ``req_valid`` has a setup constraint of 262 ps in its view, since it enables the request
registers inside, and the lock compare of the top's port register (three 20-bit compares) reached it through
seven gates. ca2ef5d put the lookup match into a flop; ded0028 registers every lock's and lookup's
equality with the segment that the port register holds in the next cycle, using the lock segments' next values
that the fill and slot command engines now give out, so ``part_req_valid`` is an AND-OR of flops. The bench
gives the same figures on all three RTL versions (the lock chain case 88 cycles, ``update_interval_max`` 36).

The top on ded0028 was routed from 22:13 to 22:55 (41.6 min, 19.7 GB at most, 0 markers after the passes).
Its ECO stage stopped on ODB-0370 at its buffer-pair step: a path from an input port passed
``u_bank2_clk_delay_1`` and ``u_bank2_clk_driver``, the buffers ahead of a bank's clock pin that the tree stage
keeps (c4cc2b0). Pairs on clock nets or with a kept cell are now left alone (ac526f8), and the stage was run
again with the flow's own commands, since the changed script's stamp would also have sent make back through the
partitions' ECO stages, which never remove buffer pairs. On extracted wires it read -32.7 ps (TNS -273 ps),
-24.7 ps after 1,317 Vt swaps, added 254 cells (164 of them delay buffers on the clock pins of early port
registers), and routed every net again to 0 markers. The finish reads::

   worst slack max -24.8 ps   tns -63.4 ps   worst slack min +3.9 ps      (SS setup, FF hold)

   u_update_port.lock_match[0]$_DFF_P_/D   -29.0   from upd_req_valid (input port, 550 ps)
   u_bank2/rd_grant                        -24.8
   u_update_port.lock_match[1]$_DFF_P_/D   -23.0
   u_update_port.lookup_match[1]$_DFF_P_/D -10.7
   u_update_port.lock_match[2]$_DFF_P_/D    -5.7
   u_bank0/rd_grant                         -0.5

The match flops took their segment through a select by the port's transfer, so the request valid, which
arrives 550 ps into the cycle, reached them, and they are clocked 117 ps ahead of the ports' reference
register (686.2 against 803.5 ps). While the port register is empty it holds only what it takes next, so the
select now uses the register's ready flop alone (f991035, on the bench only: the top has not been laid out on
it). ``u_bank2/rd_grant`` stays: it was -46.2 ps at global route. The top was not signed off in r28.

B0: ECO 1 again
---------------

With 733b6be, which leaves the nets of the copied gates to the placement estimate, ECO 1's repair read -188.5 ps
before and +5.7 ps after it (142 cells added, 0 moved, 5 resized, 130 removed), and every net was routed again
to 0 markers. The finish then read -21.5 ps at SS, from ``cover_mismatch`` into ``u_back.removed_q[6]`` through
A0's ``_23755_``, an AO21x1 that now drives 15.2 fF at 235 ps of slew. The routed B0 database now goes through
the level's own ECO stage (a36d00e), as A0's did: 159 Vt swaps, 28 cells for slew and hold, every net routed
again to 0 markers. Setup +8.4 ps at SS and hold +9.3 ps at FF at the finish.

That stage was started by hand in the B0 tree with the rules' own commands, since the stamp of the ECO script's
stage had changed with its output's name alone, and the database was renamed to the new stage's file.

The sign-off of ``l2p_update_b0`` fails::

   FAIL  equiv    fail registers: 54 of 6681 registers' next states differ from the synthesised netlist:
                  u_back.first_group[2], u_back.first_group[4], u_back.inserted_q[0], u_back.inserted_q[1],
                  u_back.keep_left_q and 49 more
   FAIL  rtl      fail registers: 125 of 6725 registers' next states differ from the RTL
   FAIL  gatesim  test=superblock: update WRITE lba 0776e044c len_m1 99: status 0, expected 2
   PASS  goals    cells_added 170 (at most 300), cells_moved 2 (at most 300)
   SIGNOFF FAIL l2p_update_b0 (not signed off): 25 passed; failed: gatesim, equiv, rtl

Every other check passes, with setup +8.4 ps and hold +9.3 ps, 4.33 mW. The patched layout does not carry ECO 1.
The failing registers are those of the changed cones, and one beside them (``first_group[4]``). The cause has
been reasoned from the script and not yet shown on a net: the script maps each net of the B0 cones onto an A0
net with the same 4,096-pattern simulation word. Its leaves tie their bits to common bits, so that wide compares
are exercised, but a merge's add (base plus length equal to the new PPA) then holds only in patterns where
nearly every bit is tied, and there the superblock bits are equal as well. A B0 net that adds the superblock
term would read like its A0 net without it, and the change would be mapped onto the old logic. The matches are
not proved before the layout is changed. This is open: the matches need patterns that separate the superblock
bits from the bits below them, or a proof of each match, and the patched netlist needs an equivalence check
before its layout.
