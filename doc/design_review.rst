Map engine design review
========================

The plan was checked, before design work, for faults that can be shown with a
concrete case: area and pin counts against the floorplan, timing budgets across
partition edges and corners, the clock and power plans, and the design's own
hazards. Each row gives the failing case, its severity, the fix taken into the
plan or the reason for none, and the test or run that will cover it. No target
was relaxed. Bench runs are named by their ``test=`` setting, and the Murphi
models run under ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 14 36 8 26 16

   * - finding
     - failing case
     - severity
     - fix
     - covering test or run
   * - R1. A fill can take a slot that an update has already looked up.
     - Update U2 learns from its metadata answer that its segment is in slot 5.
       A fill of another segment completes into slot 5 before U2 locks, and U2
       then merges the new segment's groups with its edit and commits its
       fences under the new tag, which corrupts that segment's map and loses
       the update. With a dirty victim, the flush also reads the slot while U2
       writes it.
     - high
     - The metadata query pins the slot until the update commits. Fills,
       flushes and ring clean or invalidate commands to a pinned slot wait.
     - ``model/slot_protocol.m``, ``test=fill_edges`` (a fill between metadata
       and lock, with a clean and with a dirty victim)
   * - R2. Engine reads collide or return out of order on the read bus.
     - A repack reads group 2 (pair 0) and group 3 (pair 1) of one bank in
       consecutive cycles. A lookup holds pair 0 for a cycle, and group 3
       returns first and is merged as group 2, and a flush read from another
       bank returning in the same cycle is ORed into it.
     - high
     - Each bank returns engine reads in issue order, tagged with engine and
       group, and holds them in its return register until the top grants it
       the read bus. The bus is granted to one bank per cycle.
     - ``model/bank_pipeline.m``, ``test=conflicts`` (with an assertion that
       at most one bank drives the read bus)
   * - R3. A buffered group write is overtaken by the commit, and engines can
       starve.
     - An update's write to pair 0 waits behind a stream of lookups on that
       pair, and the commit, unlock and OK response go out first. A lookup
       accepted after the response then reads the old extent and returns its
       PPA with hit = 1. The same stream holds a fill, with ``fill_tready``
       low, for as long as it lasts.
     - high
     - Engine writes are acknowledged, and nothing is committed before its
       acknowledges. An engine access that has waited ``STARVE_CYCLES`` (4)
       cycles holds back the next lookup grants to its bank.
     - ``model/bank_pipeline.m``, ``test=conflicts`` (a lookup stream on one
       pair during an update, then a lookup right after its response),
       ``test=fill_edges`` (a fill during the same stream)
   * - R4. The update interval exceeds 24 cycles.
     - An edit in group 0 of a 60-extent segment takes 5 cycles of metadata, 5
       of overlap search, 3 of drain, 7 for the first group and 7 or more for
       each further group, at least 28 in all. Back-to-back updates to one segment
       cannot overlap.
     - high
     - The update partition holds a 4096-bit segment buffer, so each group is
       read once and the next update to the segment starts from it. Several
       tagged reads and two updates may be in flight, and the plan gives a
       cycle table for the worst cases.
     - ``test=update_interval`` (will print ``update_interval_max``)
   * - R5. At four extents per group the storage map aliases groups.
     - At EPG = 4 a segment has 16 groups, and the word {s, g[2:1]} places
       group 8 on group 0's word, so a segment of more than 32 extents
       overwrites extents 0 to 3. EPG of 5 to 7 divides neither the 64 extents
       nor the eight fill beats.
     - high
     - EPG is 8 or 4 only. At 4, group g uses macro g[1:0] at word
       {s, g[3:2]}.
     - ``make bench-epg4`` (a 40-extent segment, with updates and lookups in
       groups 8 to 15)
   * - R6. Slot clock gates block the reset of the valid bits.
     - The valid, dirty and count flops of a slot sit behind its clock gate
       and reset synchronously, but every gate enable is low in reset. After
       power-up a valid bit stays unknown and so does ``host_rsp_hit``, and
       after a core reset alone a lookup in the first cycle returns the old
       mapping instead of hit = 0.
     - high
     - A flop that reset clears is either ungated or has the reset in its
       gate's enable.
     - ``test=resets`` (a core reset alone in mid-traffic, then a lookup in the
       first cycle after it), and the four-state simulation from an unknown
       start
   * - R7. A reset of one side of the ring crossing creates or repeats a
       command.
     - After a completed ring write both toggles are 1. A ring reset alone
       clears the request toggle, so the core sees the toggles differ and runs
       the held command again, which can invalidate a dirty slot. A core reset
       alone does the same from the other side.
     - high
     - The crossing flops on both sides are cleared by either reset, each
       synchronized into its own clock, and each side sees its peer in reset.
       A ring access while the core is in reset is answered as not ready.
     - ``test=ring_resets`` (each reset alone in every cycle of a
       transfer, with the core's command count checked)
   * - R8. The SRAMs were oriented with their pins toward the bank edge.
     - All signal pins of the macro are on its left edge in R0. Mirroring the
       right-hand macro of a pair put both pin edges against the bank's outer
       edges, where there is no room to route them, and the bank cannot be
       routed.
     - high
     - Of two facing macros the left one is mirrored about y and the right one
       stays in R0, so both pin edges face the compare column.
     - the floorplan check in CI (macro orientation and pin side)
   * - R9. An update partition in a north band blocks the band's routing.
     - With the update partition in a band above two banks, the write bus to
       the far banks, the read bus from the near ones and the far lookups need
       1,174 horizontal wires across 1,770 tracks (66%) before local nets,
       because the top crosses a partition only on vertical M7.
     - high
     - The floorplan has a spine of top logic. Buses leave the spine only
       horizontally into a bank's port edge, and the update partition sits at
       the south end of the spine.
     - global route of the top (r09): no overflow on any layer, M2 to M7
       used 22%, 32%, 26%, 16%, 16% and 4% over the die
   * - R10. An SRAM clock 50 ps early at SS is only about 25 ps early at FF.
     - A clock buffer takes 74 ps at SS and 38 ps at FF, and a flop's
       clock-to-output at FF with derate is 29 to 40 ps. Hold at the macro
       inputs (50 ps) then misses by 1 to 13 ps on all 1,056 macro inputs of a
       bank.
     - medium
     - The SRAM clock branch is early by about 60 ps at FF (about 115 ps at
       SS), and the address and write data paths give that time up at SS.
     - ``signoff`` timing of the routed bank (r08): the branch leads by 66.9 ps
       at FF and 148.5 ps at SS, hold +3.4 ps in sign-off, 931 hold buffers in
       the bank (547 from the tree stage, most on scan paths)
   * - R11. The bank outline was over 46% utilization.
     - At 112 x 170 um the four macros (1,556 um2 each in the LEF) take 32.7%
       of the bank, and the flops, other cells and tap cells bring it to about
       48%.
     - medium
     - Banks are about 170 x 120 um in the spine floorplan (derived in the
       plan), on a die of about 520 x 260 um. The outlines are set from
       measured areas at RTL freeze.
     - utilization by the flow's own check (``make check-outline-l2p_bank``):
       46.5% on the routed bank (r08)
   * - R12. Random, independent bank choice gives 1.75 lookups per cycle.
     - Both ports send one lookup per cycle to a bank drawn at random, and they
       meet on one bank in a quarter of the cycles. With one grant per bank and
       GC first, the host lookup then waits, and a GC stream to one bank stalls
       the host port.
     - medium
     - None in A0. The throughput target is for lookups spread over the banks,
       and the host's wait under GC priority is what ECO 2 changes in B0.
     - ``test=random`` (seeds 1 and 2), which will print the figure beside the
       target
   * - The lookup table used all 9 cycles.
     - With a band register the table took the full 9-cycle limit, leaving no
       cycle for the B3 fallback.
     - low
     - The band register was removed, and the nominal latency is 8 cycles.
     - ``test=workload`` (``lookup_latency_max``)
   * - A repack could stop one group short.
     - A repack that ends at the last group occupied before the update loses
       the extents pushed into a new group, as when a segment goes from 56 to
       58 extents.
     - low
     - The repack runs through the last group occupied after the update.
     - ``test=update_interval`` (a case with that count change)
   * - A handshake could complete as reset asserts.
     - A ready output cleared by a synchronous reset stays high in the cycle in
       which reset asserts, so one transfer is taken into logic in reset.
     - low
     - Every ready output is forced low, combinationally, while ``rst_n`` is
       low.
     - ``test=resets`` (reset asserted in the cycle of a handshake on each
       port)
   * - The ECO 2 waiting count and grant cycle were not fixed.
     - A 3-bit count wraps before it reaches 8, and without a stated grant cycle
       the bench has no outcome to check.
     - low
     - The count is 4 bits, and the interface specification, section Lookups,
       gives the grant cycle.
     - ``test=host_wait`` on the B0 sources (r26)
   * - ECO 1's right term could compare the wrong base.
     - A right neighbour that the new extent overlaps is split, and its base
       moves to new_ppa + length_m1 + 1. Compared by its stored base, a
       neighbour whose base lies in the new extent's superblock merges even
       when its moved tail starts in the next superblock.
     - medium
     - The right term is that the add does not carry into PPA[20].
     - ``test=superblock``, and the broken copy ``right_stored`` of ``make
       bench-b0-bad`` fails it (r26)
   * - Scan chains mixed the two clocks.
     - A chain that passes from ``clk`` flops to ``ring_clk`` flops needs a
       lockup latch at every change of clock.
     - low
     - Chains stay within one clock domain, 23 in ``clk`` and one in
       ``ring_clk``.
     - the floorplan check in CI (chains)
   * - A lookup held for a locked segment holds its port.
     - A lookup to a locked segment waits at the head of its port, and later
       lookups of that port to other segments wait behind it.
     - low
     - None. The wait is a conflict, outside the latency bound, and is
       reported.
     - ``test=conflicts``
   * - R13. An update can change a slot whose write-back has already started.
     - A ring clean of dirty slot 5 stalls on ``flush_tready`` after groups 0
       to 3. A WRITE into group 0 of that segment pins the slot and commits,
       the write-back resumes with groups 4 to 7 of the new image, and the
       slot is marked clean, so a later eviction loses the update. An eviction
       has the same gap.
     - high
     - The clean and the victim write-back hold the segment's lock, and an
       update to a locked segment waits in the top's port register. After a
       clean it applies and leaves the slot dirty; after an eviction it is
       answered MISS. The interface specification, section Ordering rules,
       gives both outcomes.
     - ``test=ordering``, ``flush_pin`` (write-back held after group 3, in both variants)
   * - R14. Overlapping updates to one segment use a stale extent count.
     - Two WRITEs that each add two extents reach a 62-extent segment less
       than 24 cycles apart. The second query returns the count before the
       first commit, so the second update is taken as unable to overflow and
       reaches 66 extents, and the first commit unpins a slot that the second
       still uses.
     - high
     - An update accepted for the segment of the update ahead of it before
       that update's commit follows it in a chain. It takes the count, fences
       and groups from the first update's decided result and sends no query,
       and the pin passes to the last update of the chain.
     - ``test=ordering``, ``overlap_updates`` (62 extents answer OK then FULL, with and
       without a fill between the responses)
   * - R15. The top's IR-drop check had no load for the partitions.
     - The top's M7 straps carry all five partitions, 48 mW of SRAM among
       them, but no power figure for the partitions was given at the top, so
       its 1.0% check could pass with the top's own cells as the only load.
     - medium
     - At the top each copy of a partition is loaded with the power of that
       partition's own sign-off run, which counts each SRAM at 3 mW. The top's
       run needs the partitions' runs, and its levels check fails without
       them.
     - the top's sign-off run (ir): 0.46% on VDD (3.22 mV at ``u_bank3``)
       with each bank at 24.7 mW and the update partition at 4.3 mW (r13)
   * - R16. A lookup just after a fill's last beat could miss.
     - The last beat is written in cycle 3 or later and the slot turns valid
       about cycle 5, while a lookup retried in cycle 1 reaches the tag
       compare in cycle 3 and returns hit = 0.
     - medium
     - The fill holds the new segment's lock from its header until its
       commit has been issued, so lookups and updates to that segment wait
       until the slot is valid.
     - ``test=ordering``, ``fill_last_beat`` (requests one to six cycles after the last
       beat)
   * - R17. A write at a group boundary could miss its coalesce.
     - A WRITE of offsets 64 to 71 that continues the last extent of group 0
       in a 64-extent segment must extend that extent and trim the first
       extent of group 1. Reading from group 1, whose fence is 64, misses the
       left neighbour, counts 65 extents and answers FULL.
     - medium
     - The search starts at the last group whose fence lies below the
       range's first offset, so a range that starts on a fence also reads the
       group below it.
     - ``test=ordering``, ``group_boundary`` (both merge directions at every group
       boundary)
   * - R18. A lookup can wait without bound behind updates to its segment.
     - Updates to one segment offered back to back chain in the update
       partition, each accepted before the one ahead of it commits, so one of
       its two locks always names the segment. A lookup to that segment, and
       every later lookup of its port, waits until the last update of the
       chain has committed, 2,000 cycles for 200 updates.
     - high
     - While a lookup waits for a lock at the head of its port, and for up to
       12 cycles after the lock is released, the top keeps a new update to
       that segment in its port register, so without a bank conflict the
       lookup waits only for the updates that the partition already holds.
     - ``test=ordering``, its lock chain case (200 updates back to back,
       lookups on both ports)
   * - R19. A reset of one side of the ring crossing can repeat the last command.
     - The core strobe was decoded from the request synchronizer and the
       acknowledge toggle, which the ring reset clears asynchronously through
       different nets. With the acknowledge toggle cleared 20 ps later and a
       clock edge between the two clears, the registers act on the held
       request again. The ring side's acknowledge had the same fault under a
       core reset.
     - high
     - The strobe and the acknowledge are flops cleared by the same reset, so
       a difference between the clears lasts less than a clock cycle and is
       never sampled. Each answer takes one more cycle of its clock.
     - ``make cdc-reset`` (event-driven, every crossing flop's clear 20 ps late
       and the reset 5 to 30 ps before a clock edge)
   * - R20. Register 0x28 could read idle before a command was counted.
     - The slot command engine's done pulse was registered from its release
       state, so for one cycle after busy fell the done count still held its
       old value, and firmware that polls until busy is 0 took the command as
       dropped.
     - medium
     - The done pulse comes from the release state itself, so the count moves
       at the edge where busy falls, and a command taken by the register reads
       busy from that cycle on.
     - ``test=ring``, its command poll case (the clean's write-back held 0 to
       199 cycles against back-to-back polls)
   * - R21. An update can wait without bound behind lookups to its segment.
     - R18's first fix held an update for every lookup to its segment that
       waited at the head of its port, also for one that only lost its bank
       to the other port. With both ports looking up the segment in every
       cycle, one head always waits for the bank, and an update was answered
       only after the lookups stopped, 2,822 to 3,216 cycles after its
       transfer.
     - high
     - A head that only waits for the bank starts no hold. An update waits
       for a head that waits for a lock, and for up to 12 cycles once the
       lock is released, or for a head that waits for the bank at the
       update's transfer, for up to 12 cycles, so lookups offered after an
       update delay it by at most 12 cycles beyond the locks on its segment.
     - ``test=ordering``, its update hold case (lookups to the segment on
       both ports in every cycle, updates offered one at a time), and the
       lock chain case
