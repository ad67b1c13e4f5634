Map engine interface
====================

The map engine translates a 34-bit LBA into a 34-bit PPA from a cache of
run-length extents, and applies updates to that cache. It is built as four
bank partitions (``l2p_bank``), one update partition (``l2p_update``) and the
top (``l2p_top``). This document gives what is seen at the ports of each
level and in the ring registers, with the outcome wherever two requests meet
on one address or resource. Sizes come from ``l2p_pkg``. The design is built with
``EXTENTS_PER_GROUP`` (EPG) = 4, so a group is 256 bits and a segment has 16
groups. It also builds at EPG = 8 (512-bit groups, 8 groups), and figures
for that size are marked.

Formats
-------

Extent (64 bits):

==================================  ====================  ================================================
bits                                field                 meaning
==================================  ====================  ================================================
[13:0]                              start                 first LBA offset within the segment
[27:14] length_m1 length minus one
[61:28] base                        PPA of the first LBA
[62]                                valid                 set in every stored extent
[63]                                firmware              carried unchanged; updates create extents with 0
==================================  ====================  ================================================

An extent never crosses the segment end (start + length_m1 <= 16383).
A segment (16 Ki LBAs, segment number = LBA[33:14]) holds up to 64 extents,
sorted by start, not overlapping, packed densely from extent 0. Extent i
lies in group i / EPG at position i % EPG, position 0 in the low bits.
The fence of group g is the start of extent g x EPG. Entries at and beyond
the extent count are don't care.

Banks are interleaved by segment: bank = segment[1:0], tag = segment[19:2].
Offset = LBA[13:0].

Update request (120 bits, ``upd_req_data``):

===========================================  ==========================  =======================================
bits                                         field                       meaning
===========================================  ==========================  =======================================
[33:0]                                       lba                         first LBA
[47:34]                                      length_m1 length minus one
[81:48]                                      new_ppa                     PPA for the first LBA (WRITE, GC_MOVE)
[115:82]                                     old_ppa                     expected PPA of the first LBA (GC_MOVE)
[119:116] opcode 1 WRITE, 2 TRIM, 3 GC_MOVE
===========================================  ==========================  =======================================

Update status (``upd_rsp_status``):

=================  ===================================================================  ==========================================
code name meaning
=================  ===================================================================  ==========================================
0                  OK                                                                   the map was changed as requested
1                  STALE GC_MOVE whose range is not mapped, in full, to old_ppa onward
2                  FULL                                                                 the result would hold more than 64 extents
3                  MISS                                                                 the segment is not cached
4                  RANGE lba[13:0] + length_m1 > 16383, or an opcode other than 1 to 3
=================  ===================================================================  ==========================================

Only OK changes the map. Checks are made in the order RANGE, MISS, STALE,
FULL; the first that applies is returned.

Fill and flush header beat (512 bits, bits not listed are zero on flush and
ignored on fill):

===================================  ===================================  =====================
bits                                 field                                meaning
===================================  ===================================  =====================
[19:0]                               segment segment number
[23:20] slot                         slot within the bank of the segment
[30:24] count extent count, 0 to 64
[31]                                 dirty                                dirty bit of the slot
===================================  ===================================  =====================

Eight data beats follow the header, beat k holding bits [512k+511:512k] of
the 4096-bit slot (groups in order), with ``tlast`` on the eighth.

Update semantics
----------------

Let a = lba[13:0] and b = a + length_m1.

- WRITE maps every LBA x in [a, b] to new_ppa + (x - a).
- TRIM unmaps every LBA in [a, b].
- GC_MOVE first checks that every LBA x in [a, b] is mapped to
  old_ppa + (x - a). If so it acts as a WRITE of new_ppa, otherwise it
  changes nothing and answers STALE.

Extents that lie inside [a, b] are removed. An extent that overlaps a or b
keeps its parts outside [a, b] (base moved for a right-hand part), so a
range inside one extent splits it in two. WRITE and GC_MOVE insert one new
extent [a, b]. The new extent is merged with its left neighbour when that
neighbour ends at a - 1, its base plus its length equals new_ppa, and its
firmware bit is 0. The same rule merges it with a right neighbour that
starts at b + 1 with base new_ppa + length_m1 + 1. No other extents merge.
Both merges apply wherever the neighbour is stored, also when a is the fence
of a group and the left neighbour is the last extent of the group below.
B0 adds one condition to both merges: the superblock numbers
(PPA[33:20]) of the two extents are equal.

Unmapped LBAs in a cached segment read as hit = 1 with PPA 34'h3_FFFF_FFFF.
No extent or update maps an LBA to PPA 34'h3_FFFF_FFFF or above; such input
is not allowed.

Top ports
---------

All ports are synchronous to ``clk`` except the ring. A transfer on a
valid/ready or AXI4-Stream port takes place in a cycle where both are high.

====================  ======  =====  ============================================================
port                  dir     width  meaning
====================  ======  =====  ============================================================
clk                   in      1      core clock, 1.111 ns
rst_n                 in      1      core reset, active low, asynchronous assert
host_req_valid/ready  in/out  1      host lookup request
host_req_lba          in      34
host_rsp_valid/ready  out/in  1      host lookup response
host_rsp_ppa          out     34
host_rsp_hit          out     1      0 when the segment is not cached
gc_req_*, gc_rsp_*    ...     ...    as host, for garbage collection
upd_req_valid/ready   in/out  1      update request
upd_req_data          in      120
upd_rsp_valid/ready   out/in  1      update response
upd_rsp_status        out     3
fill_tvalid/tready    in/out  1      segment fill stream
fill_tdata            in      512
fill_tlast            in      1
flush_tvalid/tready   out/in  1      segment write-back stream
flush_tdata           out     512
flush_tlast           out     1
ring_clk              in      1      register ring clock, 10 ns, asynchronous
ring_rst_n            in      1      ring reset, active low, asynchronous assert
ring_in_valid         in      1
ring_in_data          in      8
ring_out_valid        out     1
ring_out_data         out     8
scan_en               in      1      scan shift enable
scan_in               in      24     chains 0-15 banks, 16-19 update, 20-22 top core, 23 top ring
scan_out              out     24
====================  ======  =====  ============================================================

Lookups
~~~~~~~

Each lookup port answers in request order. A request is accepted only while
its response queue has a free entry for it, so a response never waits
inside the pipeline. The response queue holds 12 entries. Responses that
find ``*_rsp_ready`` low stay in the queue, and the port stops accepting once
every entry is taken or promised.

A lookup to segment S of bank k with no conflict reaches ``*_rsp_valid``
8 cycles after its request transfer. The transfer is cycle 0. The request
waits in the port's head register, is checked against the locks and granted
in cycle 1, drives ``lk_valid`` in cycle 2, returns on ``lk_rsp_valid`` in
cycle 7 and is written into the response queue, whose head register drives
``*_rsp_valid`` from cycle 8. Each port buffers two requests, and
``*_req_ready`` comes from a register. A lookup is in conflict, and may
take longer, when it waits for a lock on its segment, for the other lookup
port on the same bank, or behind an earlier lookup of its port that waits.
Two lookups a cycle spread over the banks are sustained while updates arrive
at one per 3 cycles per group, for lookups that wait for no lock.

Requests meet in the request crossbar as follows.

- Two lookups to one bank in one cycle: the GC lookup is granted and the host
  lookup waits (A0). In B0 a host lookup that has waited 8 cycles at the head
  of its port wins: its wait count is 0 in the cycle it first heads the port
  and bids, and it is granted in the cycle where the count has reached 8,
  ahead of a GC lookup to the same bank.
- A lookup to a locked segment waits at the head of its port, and so does
  every later lookup of that port. While it waits, and for up to
  ``UPDATE_HOLD_CYCLES`` (12) cycles after the lock is released, a new update
  to its segment stays in the top's port register (see Updates). Without a
  bank conflict the lookup therefore waits only for the commits of the
  updates that the update partition already holds, at most two. With updates to one segment offered back to back, the longest lookup
  took 88 cycles from its transfer to its response (the lock chain case of
  ``test=ordering`` at EPG 4, r28 and r30).
- A bank whose engine access has waited ``STARVE_CYCLES`` (4) cycles for its
  macro pair gets no lookup grant until the access is served.

Updates
~~~~~~~

``upd_req_ready`` is high when the update partition can take a request. An
update is accepted in the cycle of its transfer and answered on
``upd_rsp_*`` in acceptance order. Updates apply in acceptance order. The
update partition takes a new request while the previous one waits for its
write acknowledges and commit, so at most two updates are in flight.

An update accepted for the same segment before the previous update has sent
its commit follows that update in a chain and sends no metadata query. Its
count and fences are the previous update's decided result, and its groups
come from the segment buffer, which holds that result. Only groups below those
in the buffer are read from the bank, and the previous update does not change
them. The FULL and STALE checks therefore include the previous edit, so two
WRITEs that each add two extents to a 62-extent segment are answered OK and
FULL. The previous commit carries ``cm_unpin`` = 0 and the pin passes to the
chained update, so the slot stays pinned until the last update of a chain
commits. An update accepted after the previous commit has been sent queries
the bank, and the answer includes that commit. An update answered STALE or
FULL unpins its slot with a commit that carries the unchanged count and
fences, which also marks the slot dirty. MISS sends no commit. RANGE takes no
lock and sends no query.

The top holds one update in its port register, so ``upd_req_ready`` is low
in the cycle after each transfer, and the update response passes through one
register. With ``upd_rsp_ready`` low the port takes at most six updates whose
responses have not been taken (the port register, two in flight, two responses
queued in the update partition, and the response register). An update waits in the port register for a lookup to its segment that
waits at the head of its port in two cases, and in each only until that
lookup is granted or for a bounded time:

- while the lookup waits for a lock, and for up to ``UPDATE_HOLD_CYCLES``
  (12) cycles after the lock is released;
- when the lookup waits for the bank in the cycle of the update's transfer,
  for up to 12 cycles from the transfer.

A lookup that waits for the bank alone, and that came to the head of its
port after the update's transfer, does not hold the update. Lookups offered
after an update therefore delay it by at most 12 cycles beyond the locks on
its segment, and updates offered after a lookup starts to wait delay it only
while it has lost the bank to the other port for 12 cycles. With lookups to
the segment on both ports in every cycle, the longest update took 58 cycles
from its transfer to its response (the update hold case of ``test=ordering``
at EPG 4, r30).

An engine access that waits behind lookups on its macro pair is issued at
most ``STARVE_CYCLES`` + 3 = 7 cycles after it first waits: 4 cycles of
counting and 3 for the lookups already past the crossbar.

Update interval: with no lookup on the updated bank, the update partition
starts a new update within 3 cycles per group of the previous start (48
cycles at EPG = 4, 24 at EPG = 8) in the worst cases, which are an edit in group 0 of a
64-extent segment, a GC_MOVE over every group, and back-to-back updates to
one segment. The plan gives the cycle table.

Fill and flush
~~~~~~~~~~~~~~

A fill is a header beat and eight data beats. The fill engine takes the
header and locks the fill's own segment and, once a query by slot has named
it, the victim's segment. It then queries the slot again, by slot, after the
locks are in effect, and repeats the query until the slot is not pinned by an
update. If the slot holds a valid, dirty segment (the victim), the victim is
written back on ``flush_*`` (header and eight beats). The engine writes
nothing to the bank, not even the invalidate, until ``LOCK_DRAIN_CYCLES``
(6) cycles after its locks took effect. The slot is then invalidated, the
data beats are accepted and written to the bank, and the slot is made valid
with the header's segment tag, count and dirty bit once every write is
acknowledged. ``fill_tready`` is low while the fill waits. The victim's write-back ends, its
``tlast`` beat taken, before the fill's first data beat is accepted, so a fill
waits for ``flush_tready``. The locks are
released after the slot is made valid. The map cache manager never fills a
segment that is already cached.

Ring clean and invalidate commands follow the same order: lock the slot's
segment, query the pin after the lock is in effect, and wait until the slot
is not pinned.

The flush stream carries victim write-backs and ring clean commands, one
segment at a time. ``flush_tvalid`` is held, with data stable, until
``flush_tready``.

Ordering rules
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - requests meeting
     - outcome
   * - lookup and update on one segment
     - a lookup accepted after ``upd_rsp_valid`` rises for the update sees the update; one accepted
       while the update is in flight sees the old or the new mapping of its LBA,
       never a mix
   * - lookup and fill on one segment
     - a lookup granted after the fill's header waits on the fill's lock until the
       slot is valid, so one accepted after the last beat sees the filled segment;
       one accepted before it returns hit = 0, the old data or the filled segment
   * - lookup and eviction
     - a lookup to the victim returns the old mapping or hit = 0
   * - lookup and ring invalidate
     - the old mapping or hit = 0
   * - update and fill on one slot
     - the slot is pinned from the update's metadata query to its commit, or to the
       last commit of its chain; the fill waits for that commit
   * - update and eviction of its segment
     - an update that pinned the slot before the fill locked the victim is applied
       first and written back with the victim; one accepted later waits at the
       port while the victim is locked and is then answered MISS
   * - update accepted after a fill's header, on the filled segment
     - waits at the port until the slot is valid and sees the filled segment, so
       one accepted after the last beat is never answered MISS
   * - update and ring clean of its segment
     - an update accepted while the clean holds the segment's lock waits at the
       port and is applied after the clean, so the slot is dirty again; one that
       pinned the slot first is applied before the write-back, which carries it
   * - ring clean or invalidate and a pinned slot
     - the command waits until the slot is unpinned
   * - two lookups on one bank
     - GC first (A0); see above for B0
   * - engine access and lookup on one macro pair
     - the lookup goes first; the engine access waits, and after 4 cycles of
       waiting lookups to that bank are held back
   * - two updates
     - applied and answered in acceptance order
   * - two updates on one segment
     - the later one starts from the earlier one's result, so its count, fences
       and FULL check include the earlier edit; when it is accepted before the
       earlier commit, the slot stays pinned until the later commit
   * - two fills
     - one at a time, in stream order
   * - fill and ring command on one bank
     - one at a time, in the order they started; a ring command waits for a fill
       in progress and the reverse

A lookup accepted before an update and held at the head of its port (by
another lock) may be granted after the update's lock is set. It then waits
for the commit and sees the new mapping, so a lookup accepted before an
update sees the old or the new mapping. An update accepted before a fill
header that names its slot, and passed to the update partition before the
fill locks the victim, pins the slot first and is applied before the fill's
write-back, which then carries the update. One still held in the top's port
register at that time is answered MISS. The flush header's dirty
bit is 1 for both victim write-backs and ring cleans. The superblock number
of an extent is taken from its base PPA.

Register ring
-------------

The ring carries 6-byte frames, one byte per ``ring_clk`` cycle with
``ring_in_valid`` high for all six. Byte 0 is {node[7:4], op[3:0]}, byte 1 the
register address, bytes 2 to 5 the 32-bit data, least significant byte first.
The map engine is node 2. A frame for another node passes to ``ring_out_*``
unchanged, one cycle later on an idle ring and up to seven cycles later while
an answer frame drains a six-byte pass-through buffer. A frame for node 2 with op 1 (read) or op 2
(write) is taken off the ring and answered by a frame with the same node and
address and op 9 (read data), 10 (write done) or 15 (not ready, the core is in
reset). Answers carry data 0 for ops 10 and 15. Frames for node 2 with
other ops are dropped, and so is a request for node 2 whose first byte
arrives before the previous answer's last byte is on ``ring_out_*``, so the
ring master waits for each answer. A pass-through frame is never split by an answer frame. With an idle
ring the answer starts 7 ``ring_clk`` cycles after the request's last byte
(3 for op 15).

=======================  ===  ================================================================
address access register
=======================  ===  ================================================================
0x00                     R    identity, 0x4C32_5001
0x04                     R    host lookups accepted
0x08                     R    GC lookups accepted
0x0C                     R    updates answered OK
0x10                     R    updates answered STALE
0x14                     R    updates answered FULL, MISS or RANGE
0x18                     R    fills completed
0x1C                     R    flushes completed
0x20                     R    last STALE update, LBA [31:0]
0x24                     R    last STALE update, {opcode in bits 31:28, LBA[33:32] in bits 1:0}
0x28                     RW   slot command: write {op[9:8], bank[5:4], slot[3:0]}, op 1 clean,
                              2 invalidate, other bits of a write are ignored; read gives
                              {busy[31], commands done[15:0]}
=======================  ===  ================================================================

Counters wrap at 2^32, and a core reset clears them with the last STALE
registers and the done count. A command that finds nothing to do (clean of a
clean or invalid slot) still counts as done. Flushes completed counts
write-backs sent on ``flush_*``, for victims and ring cleans. An update is
counted when its status is decided, which can be before its response reaches
``upd_rsp_*``. Clean writes a valid dirty slot back on ``flush_*``
and clears its dirty bit, and does nothing to a clean or invalid slot.
Invalidate clears the slot's valid bit, dirty or not. A command written while
one is busy is dropped, and so is a command with op 0 or 3 (both are still
answered 10). The done count wraps at 2^16. Reads of other addresses return 0 and writes to them
do nothing.

Resets
------

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released
through a two-flop synchronizer in their own clock. Datapath flops reset
synchronously. SRAM contents survive reset, slot valid, dirty and pin bits do
not. Every ready output (``host_req_ready``, ``gc_req_ready``,
``upd_req_ready``, ``fill_tready``) is forced low, combinationally, while
``rst_n`` is low, and no port accepts a transfer while the logic behind it is
in reset.

A core reset alone clears every pipeline, queue, engine and lock, drops
lookups, updates and fills in flight without a response, and ends a flush
stream without ``tlast`` (the map cache manager discards a partial flush).
The ring node passes frames on, and answers frames for node 2 with op 15
until the core is out of reset.

A ring reset alone clears the ring node and its frame buffers, which drops a
frame in flight on the ring. The ring node leaves reset on the second ``ring_clk``
edge after ``ring_rst_n`` rises, so a frame whose first byte is sent on the
first edge is dropped. A command already handed to the core completes
and is not repeated.

The crossing flops on both sides are cleared by either reset, each released
by a synchronizer in its own domain, so a reset of one side never creates or
repeats a command.

A core reset that meets a ring request in flight answers it with op 15,
even when the command ran just before the reset, so op 15 after a write means
the command is not known to be done and firmware reads 0x28 again.

Minimum reset lengths: ``rst_n`` low for 40 ns and ``ring_rst_n`` low for
40 ns. Both may be asserted together, in any order. The crossing flops clear
asynchronously, and every synchronizer holds its reset for two edges of its
own clock after release, so 40 ns covers four ``ring_clk`` edges, which is
more than any synchronizer or handshake that either reset clears needs.

Partition interfaces
--------------------

These are the ports between the top and the partitions. Every partition
output leaves a flop, except where noted. ``rst_n`` at a partition is the
top's synchronized core reset and acts synchronously.

Bank (l2p_bank)
~~~~~~~~~~~~~~~

==========================  ======  ===========  =============================================
port                        dir     width        meaning
==========================  ======  ===========  =============================================
clk, rst_n                  in      1
scan_en, scan_in, scan_out  in/out  1, 4, 4      scan
lk_valid                    in      1            lookup, one per cycle at most
lk_port                     in      1            0 host, 1 GC, returned with the response
lk_tag                      in      18
lk_offset                   in      14
lk_rsp_valid                out     1            exactly 5 cycles after lk_valid
lk_rsp_port                 out     1
lk_rsp_hit                  out     1
lk_rsp_ppa                  out     34
md_valid                    in      1            metadata query
md_by_slot                  in      1            1: by md_slot, 0: by md_tag
md_pin                      in      1            pin the slot on a tag hit
md_tag                      in      18
md_slot                     in      4
md_rsp_valid                out     1            exactly 2 cycles after md_valid
md_rsp_hit                  out     1            tag matched a valid slot, or md_slot is valid
md_rsp_slot                 out     4
md_rsp_tag                  out     18
md_rsp_count                out     7
md_rsp_fences               out     GROUPS x 14  fence of group g at [14g+13:14g]
md_rsp_dirty                out     1
md_rsp_pinned               out     1            pin state before this query
meta_valid                  in      1            slot metadata write, takes effect at the
                                                 end of its cycle
meta_op                     in      2            0 commit, 1 fill, 2 invalidate, 3 clean
meta_slot                   in      4
meta_tag                    in      18           fill
meta_count                  in      7            commit, fill
meta_fences                 in      GROUPS x 14  commit, fill
meta_dirty                  in      1            fill (commit sets dirty)
meta_unpin                  in      1            commit: clear the pin
eng_valid, eng_ready        in/out  1            engine access, transfer when both high
eng_write                   in      1
eng_id                      in      2            0 update, 1 fill, 2 flush
eng_slot                    in      4
eng_group                   in      GROUP_IDX_W
wbus_data                   in      GROUP_W      group write bus, with a write transfer
wack_valid                  out     1            one per write, in order
wack_id                     out     2
rd_valid                    out     1            return register holds read data
rd_id                       out     2
rd_group                    out     GROUP_IDX_W
rd_data                     out     GROUP_W
rd_grant                    in      1            pops the return register this cycle
eng_starve                  out     1            an engine access has waited 4 cycles
==========================  ======  ===========  =============================================

Storage map: at EPG = 8 the macros form two pairs, and group g of slot s
lives in pair g[0] at word {s, g[2:1]}, the low 256 bits in the pair's first
macro. At EPG = 4 group g lives in macro g[1:0] at word {s, g[3:2]}.

The lookup pipeline is B1 (input register, 16-way tag compare), B2 (fence
compare, group index, macro address at the edge), B3 (macro read, EPG range
compares, priority select, register) and B4 (PPA = base + offset - start,
output register). The group is the last one, among those below the extent
count, whose fence is at or below the offset. The hit extent is the one in
that group whose range holds the offset.

A lookup has priority at its macro pair. An engine access waits in the bank
while a lookup in B2 uses its pair, and is otherwise issued in the cycle
after its transfer. Reads return in issue order in the return register
(two entries), and ``eng_ready`` is low when a read could not find room
there. Writes reach the macro two cycles after their transfer at the
earliest, and each is acknowledged after it is written. A metadata query in
the same cycle as a metadata write to the same slot sees the state before
the write.

Update partition (l2p_update)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========================  ======  ===========  =============================================
port                        dir     width        meaning
==========================  ======  ===========  =============================================
clk, rst_n                  in      1
scan_en, scan_in, scan_out  in/out  1, 4, 4      scan
req_valid, req_ready        in/out  1            update request from the top's port register
req_data                    in      120
rsp_valid, rsp_ready        out/in  1            update response, in acceptance order
rsp_status                  out     3
lock_valid                  out     2            two segment locks, one per update in flight
lock_segment                out     2 x 20
md_valid                    out     1            metadata query (by tag, with pin)
md_bank                     out     2
md_tag                      out     18
md_rsp_valid                in      1            the addressed bank's answer
md_rsp_hit                  in      1
md_rsp_slot                 in      4
md_rsp_count                in      7
md_rsp_fences               in      GROUPS x 14
eng_valid, eng_ready        out/in  1            group read or write
eng_write                   out     1
eng_bank                    out     2
eng_slot                    out     4
eng_group                   out     GROUP_IDX_W
eng_wdata                   out     GROUP_W      drives the group write bus
rd_valid                    in      1            group read bus, update data only
rd_group                    in      GROUP_IDX_W
rd_data                     in      GROUP_W
wack_valid                  in      1            write acknowledge for an update write
cm_valid, cm_ready          out/in  1            commit
cm_bank                     out     2
cm_slot                     out     4
cm_count                    out     7
cm_fences                   out     GROUPS x 14
cm_unpin                    out     1            0 when the next update holds the same slot
event_valid                 out     1            one cycle per response, for the ring counters
event_status                out     3
event_opcode                out     4
event_lba                   out     34
==========================  ======  ===========  =============================================

The top presents an update to ``req_*`` only when its segment is not locked
by the fill engine or a ring command. The update partition locks its segment
in the cycle after acceptance and writes nothing to the bank until
``LOCK_DRAIN_CYCLES`` (6) cycles later, so that lookups already past the lock
check finish their reads first. The lock is released in the cycle after the
commit transfer.
