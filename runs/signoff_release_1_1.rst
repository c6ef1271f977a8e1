Release 1.1: both revisions signed off again
============================================

The top's RTL changed (``rob_rate.rst``), so the top was laid out again from
its floorplan. The slice and the ECO slice were rebuilt unchanged: their DEFs
are ``53cecf4a2aa82130...`` and ``f08dbd1d656f0ba5...`` as in release 1.0,
and revision B's top is the new base top's database with the ECO slice's
views. The top's DEF is ``4b29a61295255a90...``.

Whole runs with ``--record``
----------------------------

One whole run at a time, each with its own ``--out``. The slice was recorded
again because ``runs/signoff.csv`` still held the figures of its 103.680 um
outline (die 14,332.7 um2, 19,802 synthesized cells) while the released
slice is 103.248 um wide. Revision B's slice took ``--only
lock,design,bench --record``, because only its bench figures moved (its
bench is the whole revision B design, top included).

.. code-block:: text

   SIGNOFF FAIL fpi_top (not signed off): 27 passed; failed: electrical, levels   (46a6178's layout)
       fail slew/func/SS: 27 pins over; worst u_verify.stored[34]$_DFF_P_/SE 0.3242 ns (at most 0.32)
       fail fpi_slice: build/signoff/fpi_slice_release/report.json says PASS, but changed since: rtl/fpi_verify.sv, ...
   SIGNOFF PASS fpi_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fpi_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PARTIAL fpi_slice_eco (not signed off): 3 passed; not applicable: record; not run: ...
   SIGNOFF FAIL fpi_top_eco (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record
       fail fpi_slice: build/signoff/fpi_slice_eco_whole/report.json says PASS, but changed since: build/eco/rtl/fpi_verify.sv, ...

Revision B's top run failed only ``levels``, which took the ECO slice's
whole run of release 1.0 (``fpi_slice_eco_whole``) instead of the newer
release run, and found the top's RTL in its patched copy newer than that run.
The folders of release 1.0's runs were removed from the build before the
release runs below, and every other check of that run passed with the
figures recorded.

The first top run failed two checks. ``levels`` wanted a slice run newer
than the top's RTL, which the slice's runs below gave. ``electrical`` found
the scan enable at verify's registers up to 4 ps over the 320 ps slew limit:
``scan_en`` is a constant in both timing modes of the layout, so its repair
never saw that slew. The top's routing stage now sizes up each scan enable
buffer whose net comes within 15% of the limit with the constant lifted
(four BUFx2 to BUFx4, commit 9aed558), and the next run passed.

Release runs
------------

``signoff run signoff/NAME.toml --release --out build/signoff/NAME_release``,
one at a time, in the build folder of the clean ``make signoff`` of the
release commit d6933b3 (``signoff_clean.rst``, "Release 1.1"), on its four
layouts (DEFs as above) and its sources, after its whole runs. On
2026-12-25, signoff 1.6d, 08:01 to 09:09 UTC:

.. code-block:: text

   SIGNOFF PASS fpi_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fpi_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS fpi_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS fpi_top_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each gave the figures below. The base top's mutants check reads 90% (27 of
30) at a release, where the counter run of the rate bench, an extra bench,
does not count, and 93.3% in the whole runs.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base slice
     - Base top
     - Revision B slice
     - Revision B top
   * - Setup, SS
     - +43.5 ps
     - +9.2 ps (1.0: +38.9)
     - +34.6 ps
     - +9.2 ps
   * - Hold, FF
     - +8.7 ps
     - +7.9 ps shift, +8.9 ps func (1.0: +4.7, +6.9)
     - +8.9 ps
     - +7.9 ps shift, +8.9 ps func
   * - IR drop, worst rail
     - 0.51%
     - 1.61% (1.0: 1.59%)
     - 0.51%
     - 1.61%
   * - Port registers from the mean arrival, SS
     - 32.5 ps
     - 18.4 ps (1.0: 24.2)
     - 33.0 ps
     - 18.4 ps
   * - Clock skew in the level's own sign-off
     - 49.9 ps
     - 35.1 ps (1.0: 39.9)
     -
     -
   * - Synthesized cells
     - 19,770
     - 50,742 (1.0: 50,218)
     - 19,785
     - 50,742
   * - Power at TT (estimate)
     - 52.9 mW
     - 332.6 mW (1.0: 331.3)
     - 52.9 mW
     - 332.7 mW
   * - Mutants, all and control
     - 93.3%, 85%
     - 93.3%, 85% (90%, 85% at a release)
     - 96.7%, 85%
     - 93.3%, 85%

The top's worst setup path runs from cache bank 0's read data to verify's
stored fingerprint register through eleven buffers around the area that its
global route keeps partly free (``rob_rate.rst``). The figures of the rate
bench are in ``rob_rate.rst`` and in the interface specification.
