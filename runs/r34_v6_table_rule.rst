r34: every level laid out with V6's 45 nm rule in the router's technology
==========================================================================

r33's router held V6 cuts to 34 nm: the flow had raised only the default of V6's spacing table in the database,
and the LEF reader had already filled every cut class pair of the table from the kit's 34 nm. 3facf5a gives the
router a run-time copy of the technology LEF with V6's table default at 45 nm, and ``check_cut_spacing`` stops a
stage if any V4 to V7 rule, each class pair included, is below the design rule manual's. Each floorplan log
reads::

    cut spacing V6: spacing table default 0.034 raised to 0.045 um
    cut spacing: every rule of V4 V5 V6 V7 at least the manual's

No build survived the last session, so every level was laid out again from the committed files, with ``build``
a link to an empty folder. The layout inputs of the partitions and ECO 1 are those of 3facf5a (a6d979f, with
documents only after it); the top's are those of 9059d9e, which sets the top's flow to twelve threads (eight
before). Each partition's flow runs on eight threads, as its setup.tcl sets it. The partitions' sign-off runs,
their own checks and ECO 1 ran beside the top's flow at a lower scheduling priority (``nice``), which changes no
result.

Partitions
----------

================  ==================  =========================  ==================================================
level             flow                flow's final report        sign-off (``signoff run --record``, -j 4)
                                      (setup SS / hold FF)
================  ==================  =========================  ==================================================
l2p_update        06:32 to 09:59      +12.0 ps / +9.2 ps         SIGNOFF PASS, 27 passed (record: 21 figures
                                                                 written, the same as r33's): setup +12.429 ps,
                                                                 hold +9.212 ps, 4.32 mW, IR 0.16%, drc 0 markers
                                                                 beyond stock; 4,232 s
l2p_bank          06:32 to 10:42      +3.6 ps / +8.8 ps          SIGNOFF PASS, 28 passed (record: figures written,
                                                                 the same as r33's): setup +4.129 ps, hold
                                                                 +9.194 ps, 24.619 mW, IR 0.61%, drc 0 markers
                                                                 beyond stock; 6,699 s beside the top's flow
================  ==================  =========================  ==================================================

Both ECO stages made the same Vt swaps as in r32 and r33 (bank 947, 4 undone for hold; update partition 2,197,
5 undone), and both final reports equal r33's. The partitions route only up to M6 and have no V6 cut.

Own spacing checks on the partitions' ``6_final.gds``, with the same counts as r33's::

    l2p_update  cut_spacing PASS: V4 26,590 cuts, V5 5,116, no pair closer; no V6 or V7
                edge_spacing PASS; stock classes M1.S.2 4,335, M1.S.4 4,115, M1.S.5 1,523, M1.S.6 4,330, M3.S.2 1,731
    l2p_bank    cut_spacing PASS: V4 49,957 cuts, V5 10,128, no pair closer; no V6 or V7
                edge_spacing PASS; stock classes M1.S.2 2,821, M1.S.4 3,547, M1.S.5 1,313, M1.S.6 1,940, M3.S.2 1,607

ECO 1
-----

``make eco-l2p_update`` on this update partition took the same plan as r32's: 6 cut points, 135 copied gates,
round 2 with 0 claims unproved, 247 cells added and 7 moved. Its patch stage routed with 0 markers. The close stage (12:05 to 13:41, beside the top's flow at a
lower priority) made 556 Vt swaps, none undone for hold, and routed every net again with 0 markers. The final
report reads setup +10.6 ps at SS and hold +8.7 ps at FF, the same as r32's. Its sign-off with ``--record``
started at 13:42 and had not finished at 13:55.

Top
---

The A0 top's flow started at 11:13 on twelve threads. Global route: setup -38.4 ps at SS and hold +9.8 ps after
its repair (the ECO stage closes setup on extracted wires later). Detailed routing ran from 11:50 to 13:16 and ended
with 0 markers after 48 iterations (12,286 after the first, 34 after the fourth, then 2 from the fifth to the
47th: two M6 shorts of one net against VDD and ``u_bank0`` at (187.06, 190.85) um). The close stage (Vt swaps on
extracted wires and a second full route) started at 13:16; it had not finished at 13:30, when this part of the
record was committed, so r34 has no routed A0 top to read: no final report, no GDS, no spacing check and no sign-off of it.

Open
----

- The A0 top's close and finish stages, its GDS with ``check-cuts`` and ``check-edges``, and its sign-off with
  ``--record``; the flow resumes from the saved ``5_2_route.odb`` where the build survives.
- ECO 1's views and sign-off; ECO 2 on the new top, its Vt stage and B0's sign-off.
