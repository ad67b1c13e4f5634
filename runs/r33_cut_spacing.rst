r33: every level laid out with V6's 45 nm cut spacing, and spacing measured over whole GDS
==========================================================================================

The flow now raises the technology LEF's V6 cut spacing from 34 to 45 nm when it reads the platform
(``raise_cut_spacing``; the floorplan logs read ``cut spacing V6: spacing table default 34 raised to 45 dbu``,
the database unit being 1 nm). Every level was laid out again from the committed files on a new machine, four
threads a run as flow.mk sets them, with ``build`` a link to an empty folder. The layout's inputs are those of
7566876; later commits add checks and documents only.

Partitions
----------

================  ==================  =========================  ==================================================
level             flow                flow's final report        sign-off (``signoff run``, -j 4)
                                      (setup SS / hold FF)
================  ==================  =========================  ==================================================
l2p_update        07:44 to 16:47 [1]  +12.0 ps / +9.2 ps         SIGNOFF PASS, 28 passed: setup +12.429 ps, hold
                                                                 +9.212 ps, IR 0.16%, drc 0 markers beyond stock
l2p_bank          07:44 to 17:00 [1]  +3.6 ps / +8.8 ps          SIGNOFF PASS, 29 passed: setup +4.129 ps, hold
                                                                 +9.194 ps, 24.619 mW, IR 0.61%, drc 0 beyond stock
================  ==================  =========================  ==================================================

[1] The runs stopped with the session after detailed routing and were resumed at the ECO stage from the same
databases; the resumed ECO stage wrote the same router reports, byte for byte in size, as the stopped one.

The partitions route only up to M6 and have no V6 cut, so the rule changes nothing in them: both sign-off
figures equal r30's.

Own spacing checks on the partitions
------------------------------------

``scripts/cut_spacing.py`` (every cut of V4 to V7, gap measured in any direction) and ``scripts/edge_spacing.py``
(every facing pair of M1 to M3 edges, by edge length) on each partition's ``6_final.gds``:

================  ==============================================  ==============================================
level             cuts                                            M1 to M3 edges
================  ==============================================  ==============================================
l2p_bank          PASS: V4 49,957 cuts, V5 10,128, no pair        PASS: no pair under a judged rule; stock
                  closer; no V6 or V7                             classes M1.S.2 2,821, M1.S.4 3,547, M1.S.5
                                                                  1,313, M1.S.6 1,940, M3.S.2 1,607 pairs
l2p_update        PASS: V4 26,590 cuts, V5 5,116, no pair         PASS: no pair under a judged rule; stock
                  closer; no V6 or V7                             classes M1.S.2 4,335, M1.S.4 4,115, M1.S.5
                                                                  1,523, M1.S.6 4,330, M3.S.2 1,731 pairs
================  ==============================================  ==============================================

Every M3.S.2 pair in the bank is of one kind, the same as in the stock block: 21 nm between a 34 nm edge and a
long edge, the supply grid's via stack from M2 beside a signal wire.

Stock baseline
--------------

``make stock-edges`` laid out the flow's own gcd example for this kit with the stock flow and measured it with no
rule left out (excerpt)::

    FAIL M1.S.2 25 nm: 84 pairs closer (least 18.0 nm)
    FAIL M1.S.4 31 nm: 19 pairs closer (least 19.0 nm)
    FAIL M1.S.5 31 nm: 10 pairs closer (least 20.0 nm)
    FAIL M1.S.6 20 nm: 34 pairs closer (least 19.2 nm)
    FAIL M3.S.2 25 nm: 8 pairs closer (least 21.0 nm)
    edge_spacing stock_gcd: FAIL

Every M1 pair there lies between a cell's M1 and another cell's or a via's M1 on a pin; the M3 pairs are 21 nm
between a supply via stack's 34 nm edge and an M3 wire. Every other rule of M1 to M3 passed. Those five classes
are ``EDGE_STOCK`` in flow/own.mk.

A probe of V1 to V3 on the same gcd, not a check of the project: V1 pairs 25.5 and 26.9 nm corner to corner, and
V2 pairs 25.5 nm, where the manual's corner rules ask 23 to 30 nm by the M2 or M3 end-caps. Neither own check
measures V1 to V3.

Top
---

The A0 top was laid out from 17:00 to 21:08 (detailed route 0 markers after 57 iterations; the close stage swapped
1,647 cells to a faster Vt and routed again with 0 markers). Its final report reads setup +12.0 ps at SS and hold
+10.2 ps at FF, the same as r32's.

``make check-cuts-l2p_top`` on its ``6_final.gds``::

    PASS V4 (45/0) V4.S.1-2-3 33 nm: 842349 cut shapes, 280783 merged cuts, 0 pairs closer, 0 merged cuts not rectangular
    PASS V5 (55/0) V5.S.1-2-3 33 nm: 169131 cut shapes, 56377 merged cuts, 0 pairs closer, 0 merged cuts not rectangular
    FAIL V6 (65/0) V6.S.1-2-3 45 nm: 142637 cut shapes, 142637 merged cuts, 1 pairs closer (least 40.0 nm), 0 merged cuts not rectangular
    V7 (75/0) V7.S.1-2-3 45 nm: no cut in the layout (allowed)
      V6 V6.S.1-2-3: 40.0 nm between (187.456, 142.072)-(187.488, 142.104) and (187.456, 142.144)-(187.488, 142.176) um
    cut_spacing l2p_top: FAIL

The one pair left is the place of issue 39, (187.472, 142.124) um. Read from the GDS: one signal net leaves
``u_bank0``'s M6 pin at y 142.072 to 142.104 um, rises by a V6 cut at x 187.456 to 187.488 um to a 104 nm M7 jog,
and comes down by a second V6 cut onto the next M6 track (y 142.144 to 142.176 um), whence a V5 cut takes it to
M5. Both cuts are on one net and under one M7 shape. Of the other 142,635 V6 cuts none is closer than 45 nm.
The router reported no marker here with the raised spacing in its technology, so it does not hold this same-net
pair to that spacing; that is read from the layout and the router's report, not from the router's source. The
mend, a same-net rule that the router keeps or a scripted ECO stage that moves the jog on the routed database,
is not made.

``make check-edges-l2p_top`` passes (about 15 minutes, 1.4 million merged M1 shapes): no pair under a judged
rule of M1 to M3; stock classes M1.S.2 20,656, M1.S.4 21,198, M1.S.5 7,852, M1.S.6 15,058 and M3.S.2 11,423 pairs
(least 21.0 nm, as in the stock block; their kind was not sorted here as it was in the bank).

The top's full sign-off was not run in r33. ``signoff run signoff/l2p_top.toml --only drc --seed 1 -j 12`` (5,582 s)
agrees with the own check at the same place (excerpt)::

    FAIL  drc          3 of 4 items passed, 5582 s
            fail rule/V6.S.1-2-3: 1 of 'Min. spacing between V6 : 45nm' at (187.47, 142.12) in l2p_top; stock blocks have none
            note: the deck ran on 292 of the die's 1458 windows; --seed draws others
