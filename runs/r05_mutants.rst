r05: mutants and the tests that answer them
===========================================

``signoff run signoff/LEVEL.toml --only bench,mutants`` at each level, first
with the bench of commit 2b31808 (the update level at ea52703) and again
with the bench of commit 1be7efd. The check
draws 30 mutants over all modules of the level and 20 more in control
logic, and needs 26 and 14 of them caught.

==========  ====================  ======================
level       first (all, control)  1be7efd (all, control)
==========  ====================  ======================
l2p_bank    26 of 30, 18 of 20    29 of 30, 18 of 20
l2p_update  27 of 30, 17 of 20    29 of 30, 19 of 20
l2p_top     29 of 30, 20 of 20    30 of 30, 20 of 20
==========  ====================  ======================

Tests added for the survivors (all in existing runs):

- fills racing an update that rewrites every group, on all 16 slots of every
  bank, with clean and dirty victims (bank pin mutants on slots 1 and 3)
- a fill offered right after the first of two chained updates on one
  segment, on every slot, and a second fill after it (bank unpin mutant,
  update chain hand-over mutants)
- GC_MOVE over a hole at each extent position of a group, and with old_ppa
  wrong in a single bit from 14 to 32, each answered STALE
- chains of three updates on one segment that move the fences (top)

Survivors that no port can show, with the reason:

- bank 5, the response clock gate's enable stuck open: the held metadata
  answer reloads every cycle from a stage that changes only on a query, and
  the top reads it only under ``md_rsp_valid``, so only power changes
- bank 96, the reset of ``lk_rsp_hit`` removed: ``lk_rsp_valid`` still
  resets, and the hit bit is read only with it
- bank 98, the reset of ``md_rsp_valid`` removed: a stale answer can reach
  the router for one cycle after reset release, but no engine can be waiting
  for an answer that early (the first update reaches its query state two
  cycles later, a fill five)
- update 13, the read-stop compare: a chained update re-reads groups that
  the buffer already holds, from a bank that serves its queue in order, so
  only timing changes. Chains longer than three were not tried, so this is
  reasoned, not shown
- update 105, the engine port's free condition: only delays an access by at
  most the starvation bound, which no port figure checks

The first run of the update level also showed that the mutant check's
netlist mis-simulated a fence write by a variable part-select (r03).
