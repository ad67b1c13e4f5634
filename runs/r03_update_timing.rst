r03: update partition timing
============================

First placement (commit 385864a, EPG 4): WNS -650.7 ps, TNS -892 ns,
utilization 58%. Every failing path had 28 to 37 logic levels::

   md_rsp_fences[33] (input) -> u_front.read_stop_q[0]      -651 ps
   rd_data[15] (input)       -> u_search.left_extent_q[61]  -627 ps
   u_back.last_q[0]          -> u_back.insert0[57]          -595 ps

Diagnosis: the group search ran straight on the metadata answer and the
read bus, whose input budgets leave 360 to 390 ps inside the partition, and
the insert-extent adders followed the decision in the same cycle. This is
RTL structure, so placement settings could not recover it.

Fix (commit ea52703): the metadata answer and the read bus are registered
before use, the search runs on a stage register, the decision is split over
two cycles with the coalesce flags and piece arithmetic registered in the
handoff cycle, and ``wack_valid`` is registered. The coalesce decision stays
one stage ahead of the shift select.

================================  =============  ==============
figure                            385864a        ea52703
================================  =============  ==============
cells at synthesis                24,647         24,037
WNS, TNS (SS)                     -650.7 ps      +1.2 ps, 0
utilization                       58%            55%
SLVT share                        10.8%          2.1%
worst interval, EPG 4 (limit 48)  39             41
worst interval, EPG 8 (limit 24)  23             25
================================  =============  ==============

The added cycles cost two cycles of update interval. At EPG 8 the edit in
group 0 would now miss its limit by one cycle, which is one more reason for
EPG 4.

The same commit replaces a fence write through a variable part-select by a
write decoded by group. The netlist that the mutant check builds from the
RTL read every fence as 0 after an update (20 errors in the first run with
no mutant on), while Yosys's own netlist of the same RTL, simulated in the
partition's unit testbench, passed. With the decoded write, signoff bench
and mutants pass at this level.

Utilization stays above the 50% target after repair; the outline is
re-sized from the final area at RTL freeze. Not run here: clock tree, hold,
routing.
