r12: directed tests for the second review of the plan
=====================================================

Five cases from a second reading of the plan were worked through the design
as it stands (RTL of commit 15c00b4). Four are functional and got a directed
test each, and the fifth concerns the top's IR-drop check. The four tests run
one after another in the bench run ``test=ordering`` (each can also be run
alone by its own name), because the sign-off command allows at most 12 runs
and the bench already had nine. They were built by Verilator at EPG = 4, the
design's size, and again at EPG = 8.

==========================  ================================================  ============
run                         corner reached                                    result
==========================  ================================================  ============
``flush_pin``               a write-back held by ``flush_tready`` after the   pass
                            beats of groups 0 to 3 while a WRITE into group
                            0 of that segment arrives (ring clean and
                            eviction, two banks each)
``overlap_updates``         the second of two splits accepted six cycles      pass
                            after the first and ahead of its response, from
                            62 and 60 extents, with and without a fill
                            header between the two responses
``fill_last_beat``          a lookup on each port, and an update, accepted    pass
                            one to six cycles after a fill's last beat
``group_boundary``          a 64-extent segment in which two extents meet at  pass
                            each group fence, and a WRITE that merges with
                            either one
==========================  ================================================  ============

The design already held each case, so no RTL changed:

- The ring clean and the victim write-back hold the segment's lock, and the
  top's update port keeps a request to a locked segment in its register. The
  WRITE was answered only after the write-back was released (the first
  version of the test, which watched the query inside the top, saw the query
  follow the release too). After a clean it was applied and the next eviction
  wrote the new version back; after an eviction it was answered MISS.
- The second update to a segment chains on the first and sends no query.
  From 62 extents the two splits were answered OK and FULL, and a fill whose
  header was taken one cycle after the first response wrote back a victim
  that held both updates.
- The fill holds the new segment's lock until its commit has been issued.
  Every request one to six cycles after the last beat saw the filled segment.
- The search starts at the last group whose fence lies below the range, so
  a range that starts on a fence reads the group below it too. Every
  boundary WRITE was answered OK with 64 extents.

Each run was then seen to fail on the design with its hazard put back, one
mutant at a time, at both sizes (Verilator with -O0, which builds in two
minutes instead of 37). The results below are at EPG = 4, each test run alone, and
EPG = 8 gave the same with the first version of the tests but where noted. Every mutant also fails
``test=ordering``, the fill lock mutant already in ``overlap_updates``,
which comes first:

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - mutant
     - run
     - result
   * - update port passes a request to a locked segment
     - ``flush_pin``
     - 20 errors: after a ring clean the next eviction did not write the
       WRITE back (update lost); at EPG = 8, 2 errors, a WRITE during an
       eviction answered OK where MISS was expected
   * - no chaining (``request_chain`` held at 0)
     - ``overlap_updates``
     - 20 errors: OK and OK from 62 extents, OK and FULL expected
   * - fill lock released once the last write is issued
     - ``fill_last_beat``
     - 20 errors: hit = 0 after the last beat
   * - search starts at a group whose fence equals the range start
     - ``group_boundary``
     - 20 errors: FULL, OK expected

Three defects of the first version of the tests were found and fixed on the
way. ``overlap_updates`` asked for a second metadata query ahead of the first
commit, which a chained update never sends. ``fill_last_beat`` could read its
results before the timed requests were offered, because the bench is idle
between a fill's last beat and those requests, so it now waits for them
first. Both tests also watched the commit and the query inside the top, which
the sign-off command's design check refuses (``bench/inside``), together with
the thirteenth run (``bench/runs``). The tests now see only the ports: the
second update must be accepted within eight cycles of the first and before
its response, and the fill is offered in the cycle of the first response.
The mutant results above are from this final version.

The IR case needed no run of its own. The sign-off command loads each copy
of a hardened block at the top with the power of that block's own sign-off
run, which for a bank counts its four SRAMs at 3 mW each, and the top's levels
check fails without those runs. The top's figure is in r11.
