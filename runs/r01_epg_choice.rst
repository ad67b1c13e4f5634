r01: first synthesis and the group size
=======================================

Each level was synthesized from the RTL of commit 5a1a5eb with
``flow/synth.tcl`` (Yosys, ASAP7 RVT at SS, flops mapped to DFFHQN), once with
``EXTENTS_PER_GROUP`` = 8 and once with 4, by changing the one localparam in a
build copy of ``l2p_pkg``. The top was read with the partitions as black
boxes.

=============  ============  ============  =========
level          EPG 8 cells   EPG 4 cells   planned
=============  ============  ============  =========
l2p_bank       14,857        16,266        19,000
l2p_update     32,468        24,647        21,000
l2p_top        14,087        14,058        12,000
all (4 banks)  105,983       103,769       109,000
=============  ============  ============  =========

Flops at EPG 4 are 6,038 in a bank (the fences double to 16 per slot), 6,103
in the update partition (the 4,096-bit segment buffer) and 4,011 in the top.

Diagnosis
---------

At EPG 8 the update partition is 55% over its plan. Most of it is the repack:
a funnel over two 512-bit source groups and the insert select, plus the
second read port of the segment buffer. The same partition at EPG 4 is 17%
over. The bank grows at EPG 4 because the fence flops double, and comes nearer
its plan. The top hardly changes, since the fill and flush beats stay at 512
bits.

Decision
--------

``EXTENTS_PER_GROUP`` = 4 from commit 5a1a5eb on. Every partition comes
nearer its planned size, the group write and read buses that meet in the
spine halve to 256 bits, and the repack select fans out over half the bits.
The update occupancy limit becomes 48 cycles. The update partition's unit
runs measured worst-case intervals of 39, 28 and 28 cycles at EPG 4 (edit in
group 0, GC_MOVE over every group, back-to-back on one segment).

Not checked here: timing at either size, and the cells that scan and
placement repair add.
