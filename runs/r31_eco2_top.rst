r31: ECO 2 on r30's top
=======================

The machine of r30 was kept, with its builds. The checkout was laid anew, so every built file was given a
new date in its old order, after the sources', and the content stamps decided what ran again. This run lays
ECO 2 out on r30's top and signs B0 off on top of it. Four threads a flow run, as flow.mk sets them.

ECO 2's cut search
------------------

ECO 2's first proof round on r30's top (r30, run by hand with ``ECO_PROOF_ONLY=1``) left 160 claims unproved.
Sixteen were A0 nets refused for B0 nets; the other 144 were register inputs whose simulated words agreed with
B0's but whose proof failed (``lk_offset``, ``gc_head_lba``, ``gc_head_valid`` and more)::

   ECO 2: 65 cut points, 82 changed inputs proved behind them, 4 left to copy
   ECO 2 proof, round 1: 177 A0 nets taken, 155 gates to copy, 5391 claims, 1927 of them by SAT, 160 not proved (6 s)
     changed: register input gc_head_lba[0]$_DFFE_PP_/D, whose words agreed

These inputs change only when the host wait count stands at exactly 8 while both ports bid for one bank. The
sample ties three quarters of each leaf's bits to a common bit, so a 4-bit count seldom reads 8, and the sample
never shows these inputs changing. The cut search on them is blind: it had run 2,176 driver proofs in 45 minutes
without a cut when r30 stopped it.

The mend (7c9b5aa): when the search on inputs that a proof round opened rejects its first net, yosys's SAT
solver gives a counterexample for each open input (``eco/eco_proof.tcl``), each is written into one bit of the
sample, every word is simulated again, and the cut search starts over on every changed input. The next proof
round claims every unchanged input again, under the new cuts. With each value of the patterns inverted, the run
stops on its own check (``the counterexample for gc_head_lba[0]$_DFFE_PP_/D does not show in simulation``).

::

   ECO 2: sample refined by 144 patterns from counterexamples (144 in all); 144 of 144 open inputs now differ
   ECO 2: the cut search starts over on 226 changed inputs
   ECO 2: A0 net _09638_ takes B0 net _10352_ as its driver (181 gates to copy); 221 of 226 changed inputs proved behind it
   ECO 2: 1 cut points, 221 changed inputs proved behind them, 9 left to copy
   ECO 2 proof, round 2: 213 A0 nets taken, 217 gates to copy, 5283 claims, 1771 of them by SAT, 0 not proved (6 s)

``_09638_`` is the OR of A0's lock compare terms ahead of the host requests. B0's synthesis folded the new grant
mask into its own compare tree, so the cut's driver brings 181 gates of that tree. A cap of 64 copied gates a
cut was tried: the restarted search then rejected 72 nets in a row, down to nets behind two inputs, and found no
cheaper cut, so the cap was dropped. ECO 1's plan is the same as before on every version of the script (6 cuts,
135 gates; its proof-only run), so its layout and sign-off stand.

Two faults of the build came out on the way. Make took the A0 rule for ``build/l2p_top_b0/5_3_eco.odb``, whose
prerequisite existed, over the ECO rule, whose prerequisite was not built yet; the B0 stages are now static
pattern rules. The global router stopped on ECO 2's new flops (``GRT-0010 Instance
u_request_xbar.host_wait[3]$_SDFFE_PP0P_ is not placed``), since ECO 1 adds no flop and never took that path; each
new flop now stands on the register that lends it its clock leaf until the new cells are placed.

Release runs of the A0 levels and ECO 1
---------------------------------------

``signoff run --release`` (nothing may be pending) ran on the layouts of r30: the partitions at ec1a925, with
the ECO script's changes of 7c9b5aa in the working tree, and the top and ECO 1 at 7c9b5aa. No sign-off of these
levels reads the ECO script. Each is SIGNOFF PASS, with the record check within its bounds::

   SIGNOFF PASS l2p_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS l2p_update: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS l2p_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS l2p_update_b0: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

The top's drc took 4,116 s at eight jobs. ``make handoff-l2p_bank handoff-l2p_update handoff-l2p_top`` wrote the
A0 hand-off views; each mode's SDC holds its case analysis on ``scan_en`` and the copy without it fails the check.

ECO 2's patch stage
-------------------

The first complete patch stage on r30's top stopped on its own count::

   ECO 2: 323 cells added (4 flops, 217 copied gates), 4 moved, 101 resized, 44 removed
   Error: eco_b0.tcl, 1226 ECO 2: 323 cells added and 4 moved, over the 300 that an ECO may add or move

On estimated wires the patch read -478.6 ps at SS (``lk_tag[57]``, behind the copied compare tree of x1 RVT
gates), and setup repair put in 80 buffers, besides 18 for slew and 4 for hold. With ``ECO_SETUP_BUFFERS=0``,
which eco.mk sets for the top, setup repair has Vt swaps and sizing only::

   Iter | Removed | Resized | Inserted | ...|    WNS   | Viol | Worst
   final|       0 |     265 |        0 | ...|    0.020 |    0 | gc_head_lba\[22\]$_DFFE_PP_/D
   ECO 2: 241 cells added (4 flops, 217 copied gates), 7 moved, 161 resized, 44 removed
   ECO 2: 32876 nets routed again (all), 0 router markers

Two more faults of paths that ECO 1 never takes stopped runs before that one: the splice of the new flops into
their chain looked up the QN net by an escaped name, and the walk to the chain's end stopped at a hold buffer
between a QN and the next SI (``no chain in A0's report ends on u_ring.read_data\[19\]$_SDFFCE_PP0P_``). Both
are mended (e56655c, 79dd8e1). The full route of the patch stage left two shorts against a rail beside u_bank0
for 59 passes and ended clean.

ECO 2's close and finish
------------------------

The top's own ECO stage (``flow/eco.tcl``) closed the patched database on extracted wires as it closed A0. It
read -100.2 ps at SS before its Vt swaps and -9.1 ps after them, and ran out of cells to swap::

   ECO round 0: 946 cells on failing paths, 765 moved to a faster Vt
   ECO round 4: 403 cells on failing paths, 4 moved to a faster Vt
   ECO round 5: 338 cells on failing paths, 4 moved to a faster Vt
   ECO: 1475 Vt swaps
   ECO buffers: 39 cells added, 1 cells moved or resized, 33071 nets to route again
   ECO detailed route: 0 markers

Its 39 cells are hold buffers and one slew buffer, less a pair of hold buffers that it took out. The finish
reads -17.1 ps of setup at SS (TNS -66.6 ps, five endpoints) and +8.8 ps of hold at FF, with 33,015 cells at
71.6%. Every failing path starts at ``command_lock_segment[9]`` and ends at ``u_gc_port.second_lba``. It runs
through nine of the copied gates, three of them still RVT (``eco_b0_gate_133`` AO222x2, ``_132`` AO21x1,
``_129`` OR5x1), then A0's GC grant logic and its buffer tree::

   command_lock_segment[9]$_DFF_P_/QN  _13392_ INVx1_R  eco_b0_gate_133 AO222x2_R  eco_b0_gate_132 AO21x1_R
   eco_b0_gate_129 OR5x1_R  eco_b0_gate_128 OAI21x1_SL ... eco_b0_gate_1 OR2x6_SL  _18601_ ... _19663_
   u_gc_port.second_lba[2]$_DFFE_PP_/D   -17.1 ps (VIOLATED)

So the B0 top is laid out and routed clean but is not signed off: its setup misses by 17.1 ps.

Sign-off of the B0 top
----------------------

A run of every check but drc and the function group (``signoff run signoff/l2p_top_b0.toml --only ...``, at
79dd8e1, into a folder of its own) confirms the miss and the cell counts::

   FAIL  slack        41 of 42 items passed, 265 s
         fail setup/func/SS: -0.017146 ns (at least 0), command_lock_segment[9]$_DFF_P_/QN to
         u_gc_port.second_lba[2]$_DFFE_PP_/D; 5 of 12139 endpoints miss, by 0.0666 ns in all
   PASS  equiv        6 of 6 items passed, 59 s
   PASS  frozen       6 of 6 items passed, 159 s
   PASS  lvs          7 of 7 items passed, 946 s
   figures: ... setup_slack_ns=-0.017146 hold_slack_ns=0.007306 ...
   SIGNOFF FAIL l2p_top_b0 (not signed off): 18 passed; failed: power, ir, slack, levels, goals; not applicable:
   antenna; not run: design, bench, coverage, mutants, gatesim, rtl, drc, rebuilt, faults, record

Its figures give 282 cells added, 7 moved, 46 removed and 1,013 resized, and a port skew of 41.3 ps. power, ir
and levels stopped on ``macro.report: build/signoff/l2p_update_b0 is empty or is not a file``, although that
folder holds ECO 1's run of record; the full runs of r30 read the partitions' runs without this, and the cause in
an ``--only`` run was not looked into. goals failed only because the run measured no bench figures. drc, the
function checks and the project's own checks on the B0 top were not run, nor B0's hand-off.

What is open
------------

- The 17.1 ps of setup. The copied compare tree is the cause: B0's synthesis put the new grant mask inside it,
  so the one cut that the proofs accept takes 181 B0 gates, unsized and mostly RVT, where A0 had its own tree
  closed by the flow. The close stage's Vt swaps ended with cells left on failing paths, three of them RVT copies
  on the worst path. Next are a look at why those stayed RVT, and a driver for a cut made of an A0 net and a
  small B0 net, so that the patch copies the mask and not the tree. 18 cells are left under the limit of 300.
- B0's full sign-off with ``--record``, its own checks, its hand-off and its release.

=====================  =================  =================
figure                 ECO 2, patch       ECO 2, finish
=====================  =================  =================
setup at SS            0.0 ps (estimate)  -17.1 ps
hold at FF             +10.2 ps           +8.8 ps (sign-off +7.3)
cells added / moved    241 / 7            282 / 7 (sign-off)
router markers         0                  0
=====================  =================  =================
