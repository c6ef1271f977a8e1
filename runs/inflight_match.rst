In-flight match behind a release (release 1.2)
==============================================

A slice's S0 takes a release at the head of its stream together with the
lookup right behind it. That lookup was accepted after the released verdict
had left the port. In release 1.1 its S1 match still saw the entry that the
release retired in the same cycle, so it came back as a copy of a tag that
the caller may already have given to another chunk. The case needs the
release to wait at the head of the stream, which happens when lookups with
the same key hold the match lock: each tries every in-flight entry of the key
before it allocates.

Bench case
----------

The rate bench's run ``+test=released`` (``tb/fpi_tb_rate.sv``) offers 40
cases. In each, a fresh fingerprint E is Bloom negative and leaves as
unique. Three to six lookups with E's key, Bloom bits and index bucket but
other low bits follow it, every DRAM read takes 400 cycles, and E's
fingerprint is offered again 10 to 57 cycles after the last of them. The
testbench rules now allow a copy only of a lookup whose verdict had not left
when the copy was accepted.

.. list-table::
   :header-rows: 1

   * - RTL
     - Cases offered again after E's verdict
     - Copies of E
     - Run
   * - release 1.1 slice (commit 114efb5)
     - 40
     - 40 (the 20 that the log prints were accepted 2 to 51 cycles after
       E's verdict)
     - ``make rate-cases`` with ``--run +test=released``, BENCH FAIL
   * - fixed slice, base and revision B
     - 40
     - 0
     - the same, BENCH PASS on the RTL of both revisions

The fix leaves the entry that a release retires out of the match of the
lookup at S1 in the same cycle (``rtl/fpi_inflight.sv``). Revision B's patch
does not touch that file, so it carries the fix unchanged. ``make
rate-cases-released-bad`` puts the old match back with
``tests/cases/inflight_match_retiring.patch`` and must fail on the rule's
message. Every other figure of the rate bench stayed as in release 1.1 on the
RTL of both revisions.

Layout
------

The slice was laid out again from its RTL, and revision B's ECO was found
and applied on the new routed slice by the same scripts as before. The top's
RTL did not change, but its layout follows the slice's views, so it was laid
out again too.

The fixed slice synthesized to 19,797 cells (19,770 before). The floorplan
script derives the width from the synthesized cell area, and that width
rounded one site step wider, to 103.680 um (die 14,332.7 um2). The first
clean ``make signoff`` of e4085a2 built that outline and stopped at the
slice's ``record`` check, the only check that failed:

.. code-block:: text

   fail wire_length_um 2.3828e+05, recorded as 2.3247e+05 (within 4.65e+03)
   pass die_area_um2 14333, recorded as 14273 (within 285)
   SIGNOFF FAIL fpi_slice (not signed off): 28 passed; failed: record

A wider slice moves the four slice instances and every channel of the top,
for no gain. The floorplan script now prints the derived width and uses the
outline fixed at RTL freeze, 103.248 x 138.240 um (commit 06ea410), and that
run was stopped.

Whole runs with ``--record``
----------------------------

Laid out in the working build with ``PNR_THREADS=8`` at commit 06ea410,
then one whole run at a time with ``--record``, each with its own
``--out``, on 2026-12-25 with signoff 1.6d. DEF sha256: slice
``c5de1e5de9e3c8c2...``, ECO slice ``fabe4873cf7da8ac...``, top and revision
B's top ``95444403681b7216...``.

.. code-block:: text

   SIGNOFF PASS fpi_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fpi_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS fpi_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL fpi_top_eco (not signed off): 26 passed; failed: power, ir, levels; ...
       error run: macro.report: there is no file build/signoff/fpi_slice_eco_whole/report.json
   PASS  power        4 of 4 items passed (331.9 mW)
   PASS  ir           2 of 2 items passed (1.59%)
   PASS  levels       1 of 1 items passed

Revision B's top names the ECO slice's whole run by the folder that ``make
signoff`` gives it, and the ECO slice's run above had its own folder, so
power, IR drop and the levels check could not start. The run's other checks
passed with the base top's timing figures (setup +37.9 ps, hold +8.6 ps).
With that report copied to ``fpi_slice_eco_whole``, the three checks were run
again with ``--only power,ir,levels --record``.

.. list-table:: Figures of the base revision before and after
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Slice setup at SS and hold at FF
     - +43.5 ps, +8.7 ps
     - +47.9 ps, +10.8 ps
   * - Slice cell area and wire length
     - 3,603.6 um2, 232,470 um
     - 3,610.3 um2, 233,670 um
   * - Slice utilization (own check)
     - 51.96%
     - 52.05%
   * - Top setup at SS and hold at FF
     - +9.2 ps, +7.9 ps
     - +37.9 ps, +8.6 ps
   * - Top IR drop, port registers, clock slew
     - 1.61%, 18.4 ps, 41.0 ps
     - 1.59%, 39.2 ps, 45.3 ps
   * - Top power at TT
     - 332.6 mW
     - 331.7 mW
   * - Flat timing (own check)
     - +14.2 ps, +6.9 ps
     - +26.8 ps, +9.3 ps
   * - Skew across both levels (own check)
     - 91.2 ps SS, 55.3 ps FF
     - 86.7 ps SS, 64.5 ps FF
   * - Clock insertion (own check)
     - 505.7 ps
     - 489.9 ps
   * - Revision B's ECO
     - 92 cells added, 5 moved
     - 106 added, 1 moved, 33 resized in place, 32 removed

The top's worst setup path in release 1.1 ran from cache bank 0's read data
to verify through a detour around the channel area that global route keeps
free. In this layout the five worst setup paths of ``clk`` at SS all run
from the input ``fp_valid`` to ingress's registers, at +37.9 to +46.5 ps
(the report's ``setup.rpt`` of the top's run). The slice's views moved by a
few picoseconds, and the top's timing-driven placement found another
solution. The port registers moved from 18.4 ps to
39.2 ps from their mean arrival, inside the 50 ps limit.

Not run
-------

``signoff run --release`` was not run on these layouts. The Murphi pipeline
model takes a release or a lookup at S0 in a cycle, never both, so it could
not have found this case and was not changed.
