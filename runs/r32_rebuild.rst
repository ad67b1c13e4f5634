r32: rebuild on a new machine, and ECO 2's Vt stage
====================================================

The machine was replaced, and no build survived. Every level was laid out again from the committed files at
09bab83, four threads a run as flow.mk sets them, with ``build`` a link to an empty folder.

================  ===================  ==========================================  ==============================
level             flow time            flow's final report (setup SS / hold FF)    sign-off
================  ===================  ==========================================  ==============================
l2p_update        06:29 to 09:02       +12.0 ps / +9.2 ps                          not run in r32
l2p_bank          06:29 to 09:27       not read                                    SIGNOFF PASS, 29 passed: setup
                                                                                   +4.129 ps, hold +9.194 ps,
                                                                                   24.619 mW (as recorded in r30)
l2p_top (A0)      09:27 to 12:19       +12.0 ps / +10.2 ps                         not run in r32
l2p_update_b0     09:02 to about 12:40 +10.6 ps / +8.7 ps                          not run in r32
================  ===================  ==========================================  ==============================

The partitions' ECO stages made the same Vt swaps and added the same cells as recorded in r27 (bank 947 swaps,
143 cells, 23,339 nets; update partition 2,197 swaps, 58 cells, 31,310 nets). ECO 1's patch took the same plan
as before: 6 cut points, 135 copied gates, 247 cells added and 7 moved, 0 router markers. The A0 top's final
report equals r30's finish row (+12.0 ps / +10.2 ps); its databases were not compared with r30's, which are gone.
ECO 1's final report has no r30 figure of the same kind to compare with.

ECO 2's Vt stage
----------------

eco/eco_vt.tcl (7056167) follows the top's close stage: it extracts the routed close database, swaps the cells
of the paths within the level's setup margins to a faster Vt of the same footprint, and puts back each swap
whose cell then carries a hold path within the hold margin. A trial on A0's routed update partition, in a
scratch tree, swapped 54 cells in one round, none put back, setup 12.0 ps before and after. It has not run on
ECO 2: the session ended before ECO 2's patch stage started.

signoff/l2p_top_b0.toml now names ECO 1's report.json as the macro's report, in place of its folder, which
stopped power, ir and levels in r31. The change has passed ``signoff validate`` only; no B0 top run has read it.

Open
----

- ECO 2 on the rebuilt top, its Vt stage, and B0's sign-off with ``--record``, own checks, hand-off and release.
- Sign-off of the rebuilt A0 top, update partition and ECO 1.
