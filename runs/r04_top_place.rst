r04: top through placement
==========================

``make place-l2p_top`` at commit f4e3d5a: the top synthesized with the
partitions as black boxes, floorplanned on the partitions' abstracts, and
its spine placed with scan flops swapped in, repair at SS with 5% OCV and
35 ps uncertainty. The partitions are timed by their slow views, written
from their placed databases one corner per session.

First attempt (commit 385864a): ``place_macro`` stopped with MPL-0005 on
``u_bank0`` (MX), whose M6 pin ``rst_n`` was off the track grid. In the bank's
own view the M6 grid sits 4 nm above the M4 grid, so a copy mirrored about x
cannot have both on the top's tracks. Each block is now shifted, by a query
of its pin centres against the track grid, toward its channel and placed
with ``place_macro -exact``. Banks 1 and 3 and the update partition have
every pin on track; banks 0 and 2 have their 713 M4 pins on track and their
446 M6 pins 8 nm below the M6 tracks. Whether the router reaches them is
known only at routing.

Second attempt, with the update partition's views from before its
pipelining: WNS -226.8 ps, TNS -1,444 ps. Every failing endpoint was an
input of ``u_update`` (``req_data``, ``rd_data``), whose view needed 930 to
1,144 ps inside against its budget. The placement also showed that the
views carry the partitions' unbuffered clock insertion (bank 405 ps,
update 820 ps), which ideal clocks at the top would otherwise subtract; the
flow now sets each partition's clock-pin latency to its view's tree delay.

Third attempt, with the views of the pipelined update partition (r03):

==========================  ===================================
figure                      value
==========================  ===================================
die                         538.65 x 266.49 um
u_bank0 / u_bank1           (8.0, 139.0) MX / (8.0, 4.0) R0
u_bank2 / u_bank3           (351.3, 139.0) R180 / (351.3, 4.0) MY
u_update                    (199.3, 4.0) R0
channels                    11.8 to 12.0 um
top cells placed            20,310
WNS, TNS (SS)               +0.7 ps, 0
SLVT share                  1.7%
==========================  ===================================

The worst path is the read-bus grant, which leaves one bank's return
register as ``rd_valid``, crosses the top's arbiter and enters another bank
as ``rd_grant`` in the same cycle::

   u_bank1/rd_valid (l2p_bank)     276.5
   u_bank3/rd_grant (l2p_bank)     683.3   required 684.0, slack 0.7

Both ends of that path are timed with the views' latencies, which the
clock tree will replace, so this figure is provisional. Not run here: clock
tree, hold at FF, global routing of the spine (R9), detailed routing.
