Layout runs
===========

Runs of the layout flow at the slow corner (SS, 0.63 V, 100 C) with 5% OCV
and 30 ps setup uncertainty. Placed runs have ideal clocks and no hold
figure. Routed runs give setup at SS and hold at FF on extracted wires, or
the sign-off's figures where a sign-off run was made on them. Overflow is
that of a global route, in gcell edges over capacity, with the share of the
die that the router finds over 115% of what detailed routing can fill. DRC
counts the router's markers. Cell area leaves out macros, slices and fill;
utilization counts cells and taps over the core less the macros.

The maps are drawn by ``flow/layout_map.py`` from each run's placed DEF:
cell density in grey, SRAMs in green, slices in pink, pins in red and
congested gcell edges from yellow (just over) to dark red (twice the
capacity or more).

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Utilization
     - Record
   * - store at 6 um
     - slice
     - c73e1dd
     - placed, global route
     - +84.1
     - 0
     - 
     - 118 edges, up to 300%
     - 
     - 4270
     - 48.0%
     - `slice_store_band.rst`_
   * - store at 10.8 um
     - slice
     - c73e1dd
     - placed, global route
     - +101.3
     - 0
     - 
     - 48 edges, up to 127%
     - 
     - 4272
     - 48.1%
     - `slice_store_band.rst`_
   * - store at 15.1 um
     - slice
     - c73e1dd
     - placed, global route
     - +109.1
     - 0
     - 
     - none
     - 
     - 4275
     - 48.1%
     - `placement.rst`_
   * - test pins in the corner
     - top
     - c73e1dd
     - placed
     - -114.5
     - -460.2
     - 
     - 
     - 
     - 11599
     - 
     - `top_test_pins.rst`_
   * - test pins by the slices
     - top
     - c73e1dd
     - placed
     - +38.0
     - 0
     - 
     - 
     - 
     - 11664
     - 
     - `placement.rst`_
   * - ways under the store
     - slice
     - c73e1dd
     - global route
     - -296
     - -13237
     - +11.6
     - none (8% of die over 115%)
     - 
     - 4396
     - 49.4%
     - `slice_corridor.rst`_
   * - corridor, first route
     - slice
     - df61cde
     - routed, GDS, sign-off runs 1 and 2
     - +20.9
     - 0
     - +7.9
     - none
     - 0
     - 4305
     - 48.8%
     - `signoff_first.rst`_
   * - nine entries
     - slice
     - 7b81bf3
     - routed, GDS, sign-off runs 4 and 5
     - +22.4
     - 0
     - +11.0
     - none
     - 0
     - 3635
     - 48.7%
     - `signoff_first.rst`_
   * - strip 21.6 um
     - top
     - d0645ce
     - detailed route stopped
     - -18 (global)
     - -18
     - +8.6
     - none (11% of die over 115%)
     - 170808
     - 14111
     - 
     - `top_route.rst`_
   * - strip 43.2 um, density 0.35
     - top
     - d0645ce
     - routed
     - +31.2
     - 0
     - +11.0
     - none (9% over 115%)
     - 75
     - 13821
     - 
     - `top_route.rst`_
   * - four-entry queues
     - top
     - 7a8743b
     - routed, GDS, sign-off run 1
     - +20.0
     - 0
     - -15.4 (shift)
     - none (7% over 115%)
     - 87
     - 11959
     - 
     - `signoff_first.rst`_
   * - M7 cut at the port edge
     - top
     - 7a8743b
     - routed, GDS, sign-off run 2
     - +64.5
     - 0
     - +8.1
     - none (7% over 115%)
     - 0
     - 11477
     - 
     - `signoff_first.rst`_
   * - pin segments
     - slice
     - c05d210
     - routed, GDS, sign-off run 6 (PASS)
     - +22.4
     - 0
     - +11.0
     - none
     - 0
     - 3635
     - 48.7%
     - `signoff_pass.rst`_
   * - bank channels 17.28 um
     - top
     - a624e2a
     - routed
     - +40.0
     - 0
     - +8.3
     - none (9% over 115%)
     - 47
     - 12473
     - 
     - `signoff_pass.rst`_
   * - bank channels 21.6 um
     - top
     - c05d210
     - routed, GDS, sign-off run 3 (PASS)
     - +29.3
     - 0
     - +4.7 (shift)
     - none (7% over 115%)
     - 0
     - 11635
     - 
     - `signoff_pass.rst`_
   * - channels 20.0 / 16.8 um
     - slice
     - c05d210
     - global route
     - -24.2
     - -24.2
     - +12.2
     - none (4.3% over 100%)
     - 
     - 
     - 
     - `slice_outline.rst`_
   * - channels 19.136 / 17.664 um
     - slice
     - c05d210
     - global route
     - -2.2
     - -2.2
     - +12.8
     - none (4.0% over 100%)
     - 
     - 
     - 
     - `slice_outline.rst`_
   * - channels 20.864 / 15.936 um
     - slice
     - c05d210
     - global route
     - -32.5
     - -32.5
     - +12.9
     - none (4.7% over 100%)
     - 
     - 
     - 
     - `slice_outline.rst`_
   * - 52% outline
     - slice
     - c05d210 (layout 07ee86d)
     - routed, GDS, sign-off run 7
     - +29.6
     - 0
     - +8.8
     - none
     - 0
     - 3601
     - 51.49%
     - `slice_outline.rst`_
   * - 52% outline
     - top
     - c05d210 (layout 07ee86d)
     - routed, GDS, sign-off run 4
     - +57.9
     - 0
     - +6.6 (shift)
     - none
     - 0
     - 11687
     - 
     - `signoff_outline.rst`_
   * - RVT root gate
     - slice
     - ad49d5f
     - routed
     - -3.1
     - -3.1
     - +11.1
     - none
     - 0
     - 
     - 51.87%
     - `signoff_closing.rst`_
   * - closing
     - slice
     - ad49d5f (layout 45720de)
     - routed, GDS, sign-off run 9 (PASS)
     - +43.5
     - 0
     - +8.7
     - none
     - 0
     - 3604
     - 51.96%
     - `signoff_closing.rst`_
   * - closing
     - top
     - ad49d5f (layout 45720de)
     - routed, GDS, sign-off run 6 (PASS)
     - +54.0
     - 0
     - +4.8 (shift)
     - none
     - 0
     - 11848
     - 
     - `signoff_closing.rst`_
   * - revision B ECO
     - slice
     - 142813e (stage fc6624d)
     - stopped at the budget check, 265 cells added
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `eco_revb.rst`_
   * - revision B ECO
     - slice
     - fca1f7e (ECO-friendly form of the change)
     - routed ECO, 92 cells added, 5 moved, proved equal
     - +17.3 (flow), +34.6 (sign-off)
     - 0
     - +8.9
     - none
     - 0
     - 3610
     - 52.05%
     - `eco_revb.rst`_
   * - release
     - slice
     - 0a5f555 (layout equal to 45720de's)
     - routed, GDS, release sign-off (PASS)
     - +43.5
     - 0
     - +8.7
     - none
     - 0
     - 3604
     - 51.96%
     - `signoff_release.rst`_
   * - release
     - top
     - 0a5f555
     - routed, GDS, release sign-off (PASS)
     - +38.9
     - 0
     - +4.7 (shift)
     - none
     - 0
     - 11890
     - 
     - `signoff_release.rst`_
   * - release, revision B
     - slice
     - 0a5f555
     - ECO, release sign-off (PASS)
     - +34.6
     - 0
     - +8.9
     - none
     - 0
     - 3610
     - 52.05%
     - `signoff_release.rst`_
   * - release, revision B
     - top
     - 0a5f555
     - base top with the ECO slice, release sign-off (OPEN on two tool rows)
     - +38.9
     - 0
     - +4.7 (shift)
     - none
     - 0
     - 11890
     - 
     - `signoff_release.rst`_
   * - clean checkout, both revisions
     - slice and top
     - 48092e1 and 575d0aa (layouts equal to 0a5f555's)
     - make signoff from empty build/: PASS, PASS, PASS, OPEN (two tool rows)
     - +43.5, +38.9, +34.6, +38.9
     - 0
     - +8.7, +4.7, +8.9, +4.7
     - none
     - 0
     - 
     - 
     - `signoff_clean.rst`_
   * - release 1.0, both revisions
     - slice and top
     - d0becff sources (layouts equal to 0a5f555's)
     - release sign-off of all four: PASS, PASS, PASS, PASS
     - +43.5, +38.9, +34.6, +38.9
     - 0
     - +8.7, +4.7, +8.9, +4.7
     - none
     - 0
     - 
     - 
     - `signoff_release.rst`_
   * - clean checkout, release 1.0
     - slice and top
     - a897f11 (layouts equal to 0a5f555's)
     - make signoff from empty build/: PASS, PASS, PASS, PASS
     - +43.5, +38.9, +34.6, +38.9
     - 0
     - +8.7, +4.7, +8.9, +4.7
     - none
     - 0
     - 
     - 
     - `signoff_clean.rst`_
   * - release 1.1 top, first route
     - top
     - c28b052
     - routed; flat skew 108.6 ps, flat hold -1.7 ps
     - +49.9
     - 0
     - +6.9
     - none, up to 155% over the middle channel
     - 70
     - 
     - 
     - `rob_rate.rst`_
   * - release 1.1 top, kept area and slice clock edits
     - top
     - 46a6178
     - routed; sign-off electrical failed (27 scan enable pins up to 4 ps over 320 ps)
     - +9.2
     - 0
     - +7.9
     - none
     - 0
     - 12,351
     - 
     - `rob_rate.rst`_
   * - release 1.1 top, scan enable buffers sized up
     - top
     - 9aed558
     - sign-off PASS (29), flat skew 91.2 ps
     - +9.2
     - 0
     - +7.9
     - none
     - 0
     - 12,352
     - 
     - `signoff_release_1_1.rst`_
   * - slice, in-flight match fixed, derived outline 103.680 um
     - slice
     - e4085a2
     - sign-off 28 passed, record failed (wire length 2% over), stopped
     - +47.9
     - 0
     - +3.9
     - 
     - 0
     - 3,595
     - 
     - `inflight_match.rst`_
   * - release 1.2 slice, outline held at 103.248 um
     - slice
     - 06ea410
     - sign-off PASS (28)
     - +47.9
     - 0
     - +10.8
     - 
     - 0
     - 3,610
     - 52.05%
     - `inflight_match.rst`_
   * - release 1.2 top
     - top
     - 06ea410
     - sign-off PASS (29), flat skew 86.7 ps
     - +37.9
     - 0
     - +8.6
     - 
     - 0
     - 11,840
     - 
     - `inflight_match.rst`_
   * - release 1.2 ECO slice, revision B
     - slice
     - 06ea410 with ``eco/rtl.patch``
     - sign-off PASS (29), 106 cells added, 1 moved
     - +41.2
     - 0
     - +10.8
     - 
     - 0
     - 3,617
     - 52.15%
     - `inflight_match.rst`_

Records that are not layout runs:

* `eco_ways.rst`_: revision B's bucket way rules at the macro pins, on the
  RTL and on the routed layout netlists, and how often the runs reach each
  meeting of a touch and an insert of its bucket.
* `eco_meetings.rst`_: revision B's slice-level cases of those meetings, on
  the RTL and the ECO slice's netlist, and the proof that rules one out.
* `inflight_match.rst`_: the slice's in-flight match behind a release, the
  bench case before and after its fix, and the layouts of release 1.2 with
  their whole runs.

.. _eco_ways.rst: eco_ways.rst
.. _eco_meetings.rst: eco_meetings.rst
.. _inflight_match.rst: inflight_match.rst
.. _slice_store_band.rst: slice_store_band.rst
.. _top_test_pins.rst: top_test_pins.rst
.. _placement.rst: placement.rst
.. _slice_corridor.rst: slice_corridor.rst
.. _top_route.rst: top_route.rst
.. _signoff_first.rst: signoff_first.rst
.. _signoff_pass.rst: signoff_pass.rst
.. _slice_outline.rst: slice_outline.rst
.. _signoff_outline.rst: signoff_outline.rst
.. _signoff_closing.rst: signoff_closing.rst
.. _eco_revb.rst: eco_revb.rst
.. _signoff_release.rst: signoff_release.rst
.. _signoff_clean.rst: signoff_clean.rst
.. _rob_rate.rst: rob_rate.rst
.. _signoff_release_1_1.rst: signoff_release_1_1.rst
