r02: bank partition through placement
=====================================

``make place-l2p_bank`` at commit f0f6cf5 with the RTL of ea52703 (EPG 4):
synthesis, floorplan, placement with scan flops swapped in, repair at SS
with 5% OCV, 10% on the typical-only macro view, 35 ps uncertainty and ideal
clocks, 4 threads.

============================  ======================================
figure                        value
============================  ======================================
cells at synthesis            16,266 (6,038 flops, 4 macros)
cells placed                  19,897
core                          179.3 x 123.1 um
utilization                   45.6% (target 46%)
WNS, TNS (SS)                 +0.1 ps, 0
SLVT share                    5.9% (1,182 cells, limit 28%)
floorplan check               28 of 28
============================  ======================================

The two worst path families are the metadata tag compare, which runs from
the ``md_tag`` input port through the 16-way compare into the held fences
(+0.1 ps), and the B3 read, from the macro's ``rd_out`` (240 ps with the
derate) through the 14-bit range compares, which synthesis built as a
MAJ ripple of about 12 cells, into ``b4_start`` (+0.8 ps)::

   u_storage.g_macro[1].u_sram.u_macro/rd_out[193]  239.8
   _22703_/Y (MAJx2_ASAP7_75t_SL)                   726.9
   u_lookup.b4_start[1]$_DFF_P_/D                  1032.5   slack 0.8

Both are met only because repair stopped at zero, and the macro clock is
not yet early (review R10 gives the B3 read about 115 ps at SS once the
tree is built). The tag compare straight from the port is the first place
to register if the budget tightens.

The outline is larger than the plan's 170 x 117 um because the bank holds
6,038 flops against about 3,460 planned: the fences double at EPG 4 and the
engine queue and return register hold 256-bit groups. The picture shows
the lookup and engine logic near the port edge and the compare column
between the upper macros; the lower column is nearly empty, since one
compare datapath serves all four macros.

Not run here: clock tree, hold, routing.
