Release 1.1: reorder buffer rate and the top laid out again
============================================================

Release 1.0 halved the verdict rate for the rest of a stream once one
verdict reached the reorder buffer after a later one (review row EB-3, row
``eco-batch-orders``). The rate bench (``tb/fpi_tb_rate.sv``) was written
first and run on the 1.0 RTL, then the top's RTL was changed and the top laid
out again. The slice and the ECO slice were not touched.

Rate bench, before and after
----------------------------

A held result is one slice result held back at the slice's port, which is
what verify sees of a lookup that waited in its slice. The 1.0 figures come
from ``make rate-cases-bad`` (the 1.0 RTL put back by
``tests/cases/rob_release_1_0.patch``) and from the same runs on the 1.0
routed netlists, which gave the same figures. The 1.1 figures come from
``make rate-cases`` and ``make rate-cases-revb`` on commit c28b052.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 base
     - 1.0 revision B
     - 1.1 base
     - 1.1 revision B
   * - batch, round robin
     - 76 / 12
     - 76 / 12
     - 76 / 12
     - 76 / 12
   * - batch, pairs
     - 76 / 12
     - 76 / 12
     - 76 / 12
     - 76 / 12
   * - batch, 0, 1, 2, 0, 3, 1, 2, 3
     - 76 / 12
     - 131 / 48 (fails)
     - 76 / 12
     - 77 / 13
   * - batch, round robin, one held result
     - 77 / 13
     - 77 / 13
     - 77 / 13
     - 77 / 13
   * - batch, 0, 1, 2, 0, 3, 1, 2, 3, one held result
     - 131 / 48 (fails)
     - 131 / 48 (fails)
     - 77 / 13
     - 79 / 15
   * - batch, blocks of 16 (reported only)
     - 152 / 22
     - 159 / 19
     - 144 / 18
     - 159 / 19
   * - 512-hit stream, last 256 verdicts, interleaved
     - 478 cycles, 223 bubbles (fails)
     - the same (fails)
     - 255 cycles, 0 bubbles
     - 255 cycles, 0 bubbles
   * - drain tails (64 verdicts) after a 2- or 16-cycle hold or a miss
     - 109 / 126 / 126 (fails)
     - the same (fails)
     - 63 / 63 / 63
     - 63 / 63 / 63
   * - recovery after a 64-cycle ``res_ready`` stall
     - 345 cycles (fails)
     - the same (fails)
     - 0
     - 0

Batch figures are cycles from the first acceptance to the last departure and
the worst hit latency. The round-robin order with one held result passes on
1.0 as well, because round robin then happens to grant the late slice next.
The interleaved order with a held result shows the fault, and it was added to
the cases for that reason.

The blocks of 16 are not spread evenly in time, so they are held to no
bound. A slice then gets a lookup in every cycle for 16 cycles. Each hit
holds one of the slice's nine in-flight entries from acceptance until its
release retires, about 20 cycles later, so a slice takes a lookup every two
to three cycles (144 cycles in the base). In revision B the way port allows
one hit every two cycles a slice, which gives 159.

Cause and fix
-------------

``doc/plan.rst`` ("Reorder buffer rate") gives the cause from a trace of the
interleaved batch with a held result on the 1.0 RTL: from the held result on,
each head verdict arrived while read data held the path into egress, so it was
written and read back, and verify's round robin reordered one verdict in
every eight, so the completion queue filled and verify issued every other
cycle. The fix (commit c28b052) gives egress a second skid entry with an
admission bound of two, holds such a head verdict for a cycle instead of
writing it, and lets verify grant the result nearest the reorder buffer's
head. ``model/murphi/rob_egress.m`` checks order, room and the drain, and
fails on the 1.0 admission rule.

Layout
------

The top was synthesized again (50,756 cells, 538 more than 1.0) and laid out
from its floorplan. The first route had +49.9 ps setup and +6.9 ps hold at the
top level, but two own checks and the router failed:

* flat skew across both levels 108.6 ps at SS, over the 100 ps limit
  (``check-clock``). The four slice clock pins arrived at 190.9, 202.2, 181.5
  and 169.7 ps in flat timing, against 190.6 to 199.6 ps in 1.0. The clock
  tree stage gave the pins the same arrivals in both releases (81.8 to
  95.7 ps by its estimate), so the spread came from routing. A rebuild of the
  tree from the routed design (``repair_clock_tree``) was tried and kept
  nothing;
* flat hold -1.7 ps at FF on ``axi_rdata`` into the read port's capture
  registers, whose budget counts from a mean arrival that flat timing finds
  among the slices' registers;
* 70 router markers left on M6 over the middle channel (x 260 to 310 um,
  y 180 to 230 um), where the global route asked for up to 155% of what
  detailed routing can fill (140% in 1.0). Further passes of the router and
  a rip-up of the nets involved left 35 and 135.

The top now has a routing stage of its own (``flow/top/route_detail.tcl``).
It makes the global route again with 30% of M4 to M7 kept free in that area,
which the router then finished with no marker. On the routed design it makes
the latest slice's leaf buffer stronger (BUFx4 to BUFx8 at slice 1) and puts
one BUFx12f (17.8 ps) before the pin of a slice that is then early by at
least that much (slice 3), and repairs the fabric's and hash engine's inputs
for hold with 20 ps. Sign-off then found 27 scan enable pins up to 4 ps over
the 320 ps slew limit, which the layout never saw because ``scan_en`` is a
constant in its timing modes, so the stage also sizes up each scan enable
buffer whose net comes within 15% of the limit with the constant lifted (four
BUFx2 to BUFx4). Trials of the pin edits on the first route gave flat
skews of 109.0 (a BUFx4 before slices 2 and 3), 98.9 (slice 1's leaf to
BUFx12f, which slowed slice 0) and 95.9 ps (the final rule, but also slice 2
delayed) before the rule above.

.. list-table::
   :header-rows: 1

   * - Figure (top, base revision)
     - 1.0 (fd86823c)
     - first 1.1 route
     - 1.1 (4b29a612)
   * - setup at the top, SS, layout report / sign-off
     - / +38.9 ps
     - +49.9 ps /
     - +17.3 ps / +9.2 ps
   * - hold at the top, FF, layout report / sign-off
     - / +4.7 ps
     - +6.9 ps /
     - +8.7 ps / +7.9 ps
   * - router markers
     - 0
     - 70
     - 0
   * - flat setup / hold, both levels
     - +32.6 / +5.3 ps
     - +53.1 / -1.7 ps
     - +14.2 / +6.9 ps
   * - flat skew at SS / FF
     - 94.9 / 54.8 ps
     - 108.6 / 63.4 ps
     - 91.2 / 55.3 ps
   * - clock insertion at SS
     - 504.3 ps
     - 507.0 ps
     - 505.7 ps

Revision B's top, the same layout with the ECO slice's views, gives flat
setup +14.0 ps, hold +6.9 ps and skew 91.3 ps (``own-checks-revb`` flat
timing). The setup margin went to the detour around the kept area: the worst
path runs from a cache bank's read data to verify's stored fingerprint
register through 11 buffers. The slice's DEF (53cecf4a) and the ECO slice's
(f08dbd1d) are unchanged. The top's sign-off figures are in
``signoff_release_1_1.rst``.

.. image:: top_routed.png
