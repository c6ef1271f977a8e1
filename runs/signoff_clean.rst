One make signoff from a clean checkout: both revisions
======================================================

Release 1.2, on 09f9865
-----------------------

``make signoff PNR_THREADS=8`` on a fresh clone of 09f9865, the release
commit, with an empty ``build/`` (linked to a new folder under
``/var/cache``), on 2026-12-25 with signoff 1.6d. It started at 18:50:55 and
ended at 20:39:41 UTC, 108.8 minutes, and exited 0; its peak memory was not
measured. CI ran on another clone at the same time for its first 15
minutes. It gave the four DEFs of the records in ``inflight_match.rst``
byte for byte:

.. list-table::
   :header-rows: 1

   * - Layout
     - DEF sha256
   * - base slice
     - ``c5de1e5de9e3c8c2bcb87176376ad5e6357cb44794b35b2be0a5e3c6f0a3a1a5``
   * - revision B slice (ECO)
     - ``fabe4873cf7da8acb46ba35669d74b98bdb89b4135aa11735c68f06f150342b9``
   * - base top, and revision B top
     - ``95444403681b7216b09a4cfe566ee4e832921a93c6a75c2335206f12626fabb0``

One whole run at a time, each in ``build/signoff/NAME_whole``:

.. code-block:: text

   SIGNOFF PASS fpi_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fpi_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS fpi_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS fpi_top_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Their figures equal those of the records in ``inflight_match.rst``: setup
+47.9, +37.9, +41.2 and +37.9 ps; hold +10.8, +8.6, +10.8 and +8.6 ps; IR
drop 0.39% and 1.59%; port registers 30.6, 39.2, 30.6 and 39.2 ps from the
mean arrival; clock slew 45.6 and 45.3 ps; power 52.8, 331.7, 52.9 and
331.9 mW; revision B's slice 106 cells added and 1 moved.

Every own check and every bad case of ``make own-checks`` and ``make
own-checks-revb`` passed. Excerpt, base revision first:

.. code-block:: text

   PASS scan shift fpi_slice: 4 of 4 chains shift their pattern, longest 1386 flops
   PASS scan shift fpi_top: 21 of 21 chains shift their pattern, longest 3302 flops
   PASS reset simulation fpi_top: no control output unknown from the end of a 40 ns reset to 400 clk cycles after it
   PASS gating netlist final.v final.v: 11 of 11 runs pass the clock gate and macro enable rules
   PASS flat timing: setup 26.8 ps at slow func, hold 9.3 ps at fast shift
   PASS slice utilization 52.05% on the final layout (target 52%, window 51% to 53%)
   PASS slice channels widest 10.800 um on the final layout (at most 12 um)
   PASS SLVT share top 11.8% on the final layout, 10460 of 88969 cells (RVT 70582, LVT 7927; taps, fill and decap not counted; at most 28%)
   PASS clock insertion 489.9 ps at the latest clock pin, slow corner with derates (at most 595 ps)
   PASS clock skew 86.7 ps across both levels, slow corner (at most 100 ps)
   PASS clock skew 64.5 ps across both levels, fast corner (at most 100 ps)
   PASS check-handoff-sdc: the hand-off SDC of both levels gives the project SDC's constraints in both modes at every corner
   PASS rate RTL: 7 of 7 runs pass
   PASS rate netlist final.v final.v: 7 of 7 runs pass
   (revision B)
   PASS gating netlist final.v final.v: 12 of 12 runs pass the clock gate and macro enable rules
   PASS flat timing: setup 19.8 ps at slow func, hold 9.3 ps at fast shift
   PASS slice utilization 52.15% on the final layout (target 52%, window 51% to 53%)
   PASS clock insertion 489.9 ps at the latest clock pin, slow corner with derates (at most 595 ps)
   PASS clock skew 86.7 ps across both levels, slow corner (at most 100 ps)
   PASS clock skew 64.5 ps across both levels, fast corner (at most 100 ps)
   PASS frozen top: layout and netlist equal the base top's byte for byte (sha256 95444403681b), 0 cells added, removed or moved
   PASS check-grid-eco: 2 supply nets, 22082 wires and vias and 8 via definition lines equal to the base slice's
   PASS check-handoff-sdc-revb: the hand-off SDC of both levels of revision B gives the project SDC's constraints in both modes at every corner
   PASS ways netlist final.v final.v: 12 of 12 runs keep the bucket way rules of revision B
   PASS prove-touch-reentry: proof PASS 0 0, cover PASS 0 1
   PASS meetings netlist final.v: 3 of 4 cases reached their meeting and 1 aimed at one that cannot arise, 4 of 4 kept the rules and the model
   PASS rate RTL: 7 of 7 runs pass
   PASS rate netlist final.v final.v: 7 of 7 runs pass

The rate bench gave the figures of release 1.1 on the RTL and the routed
netlists of each revision, and its released run found 40 lookups offered
again after their twin's verdict and no copy among them.

``make handoff`` in the same folder afterwards took 0.8 minutes. Both
manifests name commit 09f9865 and read PASS at both levels.

Release 1.1, on d6933b3
-----------------------

``make signoff PNR_THREADS=8`` on a fresh clone of d6933b3, the release
commit, with an empty ``build/`` (linked to a new folder under
``/var/cache``), on 2026-12-25 with signoff 1.6d, on a newly set-up machine.
It started at 06:20:53 and ended at 08:00:56 UTC, 100.1 minutes, and exited
0; its peak memory was not measured. It gave the four DEFs of the records in
``signoff_release_1_1.rst`` byte for byte:

.. list-table::
   :header-rows: 1

   * - Layout
     - DEF sha256
   * - base slice
     - ``53cecf4a2aa82130e9ef1f6faf20490a1abc37a995132b437ba44f0d95ffc595``
   * - revision B slice (ECO)
     - ``f08dbd1d656f0ba580792f61744859ae90d80e8872bd0611572446b0c7115a46``
   * - base top, and revision B top
     - ``4b29a61295255a90e1c0a21af83efdb79e225bc58cb10e8163246327239c9e0c``

The slice's and the ECO slice's are those of release 1.0. One whole run at a
time, each in ``build/signoff/NAME_whole``:

.. code-block:: text

   SIGNOFF PASS fpi_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fpi_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS fpi_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS fpi_top_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Their figures equal those of ``signoff_release_1_1.rst``: setup +43.5,
+9.2, +34.6 and +9.2 ps; hold +8.7, +7.9 (shift) and +8.9 (func), +8.9, and
+7.9 and +8.9 ps; IR drop 0.51% and 1.61%; port registers 32.5, 18.4, 33.0
and 18.4 ps from the mean arrival; clock slew 43.5 and 41.0 ps; power 52.9,
332.6, 52.9 and 332.7 mW; revision B's slice 92 cells added and 5 moved.

Every own check and every bad case of ``make own-checks`` and ``make
own-checks-revb`` passed. Excerpt, base revision first:

.. code-block:: text

   PASS scan shift fpi_slice: 4 of 4 chains shift their pattern, longest 1386 flops
   PASS scan shift fpi_top: 21 of 21 chains shift their pattern, longest 3302 flops
   PASS reset simulation fpi_top: no control output unknown from the end of a 40 ns reset to 400 clk cycles after it
   PASS gating netlist final.v final.v: 11 of 11 runs pass the clock gate and macro enable rules
   PASS flat timing: setup 14.2 ps at slow func, hold 6.9 ps at fast shift
   PASS slice utilization 51.96% on the final layout (target 52%, window 51% to 53%)
   PASS slice channels widest 10.800 um on the final layout (at most 12 um)
   PASS SLVT share top 10.0% on the final layout, 9334 of 93502 cells (RVT 75780, LVT 8388; taps, fill and decap not counted; at most 28%)
   PASS clock insertion 505.7 ps at the latest clock pin, slow corner with derates (at most 595 ps)
   PASS clock skew 91.2 ps across both levels, slow corner (at most 100 ps)
   PASS clock skew 55.3 ps across both levels, fast corner (at most 100 ps)
   PASS check-handoff-sdc: the hand-off SDC of both levels gives the project SDC's constraints in both modes at every corner
   PASS rate RTL: 6 of 6 runs pass
   PASS rate netlist final.v final.v: 6 of 6 runs pass
   PASS rate-cases-bad: +test=drain: ERROR at 3435.500 ns: case wait2_stall1: the last 64 verdicts took 109 cycles, so the rate did not recover after the drain
   (revision B)
   PASS gating netlist final.v final.v: 12 of 12 runs pass the clock gate and macro enable rules
   PASS flat timing: setup 14.0 ps at slow func, hold 6.9 ps at fast shift
   PASS slice utilization 52.05% on the final layout (target 52%, window 51% to 53%)
   PASS clock insertion 505.9 ps at the latest clock pin, slow corner with derates (at most 595 ps)
   PASS clock skew 91.3 ps across both levels, slow corner (at most 100 ps)
   PASS clock skew 55.7 ps across both levels, fast corner (at most 100 ps)
   PASS frozen top: layout and netlist equal the base top's byte for byte (sha256 4b29a6129525), 0 cells added, removed or moved
   PASS check-grid-eco: 2 supply nets, 22082 wires and vias and 8 via definition lines equal to the base slice's
   PASS ways netlist final.v final.v: 12 of 12 runs keep the bucket way rules of revision B
   PASS meetings netlist final.v: 3 of 4 cases reached their meeting and 1 aimed at one that cannot arise, 4 of 4 kept the rules and the model
   PASS prove-touch-reentry: proof PASS 0 0, cover PASS 0 1
   PASS rate RTL: 6 of 6 runs pass
   PASS rate netlist final.v final.v: 6 of 6 runs pass
   PASS check-handoff-sdc-revb: the hand-off SDC of both levels of revision B gives the project SDC's constraints in both modes at every corner

The rate bench gave the same figures on the RTL and the routed netlists of
each revision: batch and worst hit 76 and 12 in round robin, pairs and the
interleaved order (revision B interleaved 77 and 13), 77 and 13 after one
forced wait in round robin and interleaved (revision B interleaved 79 and
15), blocks 144 and 18 (revision B 159 and 19); the last 256 verdicts of the
stream in 255 cycles with no bubble; every drain tail 63 cycles for 64
verdicts; no cycle lost after the 64-cycle stall; 34 stale ways.

``make handoff`` in the same folder afterwards took 0.9 minutes. Both
manifests name commit d6933b3 and read PASS at both levels.

Release 1.0, on a897f11
-----------------------

``make signoff PNR_THREADS=8`` on a fresh clone of a897f11, the release
commit, with an empty ``build/`` (linked to a new folder under
``/var/cache``), on 2026-12-24 with signoff 1.6d. It took 106.4 minutes,
exited 0 and peaked at 15.3 GB. It gave the same four DEFs byte for byte as
the runs below and the release runs (``53cecf4a``, ``fd86823c``,
``f08dbd1d``, ``fd86823c``), and the ECO stage the same list of removed and
moved cells that ``signoff/fpi_slice_eco.toml`` excepts. One whole run at a
time:

.. code-block:: text

   SIGNOFF PASS fpi_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fpi_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS fpi_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS fpi_top_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every own check and every bad case of ``make own-checks`` and ``make
own-checks-revb`` passed, with the figures of the sections below. The checks
new in this release:

.. code-block:: text

   PASS check-grid-eco: 2 supply nets, 22082 wires and vias and 8 via definition lines equal to the base slice's
   PASS check-grid-eco-bad: FAIL check-grid-eco: the ECO slice's supply wiring differs from the base slice's in 2 places
   PASS prove-touch-reentry-bad: FAIL 2 1
   PASS prove-touch-reentry: proof PASS 0 0, cover PASS 0 1
   PASS meetings RTL: 3 of 4 cases reached their meeting and 1 aimed at one that cannot arise, 4 of 4 kept the rules and the model
   PASS meetings netlist final.v: 3 of 4 cases reached their meeting and 1 aimed at one that cannot arise, 4 of 4 kept the rules and the model
   PASS eco-check-meetings-bad: replay_first: aimed replay_first, MISS; ... differs from the reference model: ...

``make handoff`` in the same folder afterwards took 1.1 minutes. Both
manifests name commit a897f11 and read PASS at both levels.

Earlier runs
------------

``make signoff PNR_THREADS=8`` on a fresh clone of commit 48092e1, with an
empty ``build/`` (linked to a new folder under ``/var/cache``), on
2026-12-24 with signoff 1.6d. It synthesized and laid out both levels of the
base revision to GDS, judged them and ran the own checks. It then made
revision B's patched copy, ran the ECO on the routed base slice and proved
it. Last, it judged both levels of revision B and ran their own checks. It
took 98.5 minutes and exited 0.

A first clean run, on d08f147, stopped revision B's slice sign-off: ``make
signoff`` had not made revision B's patched copy of the RTL and bench
(``make eco``). In the release build folder that copy was left over from
earlier work. Commit 6e81060 makes it first; the base levels of that run had
passed as below.

A second clean run, on 575d0aa (2026-12-24, signoff 1.6d, ``make signoff
PNR_THREADS=8`` on a fresh clone with an empty ``build/``), took 94.1
minutes, exited 0 and peaked at 14.0 GB. Its revision B part now also runs
the bucket way rules on revision B's RTL and routed layout netlists
(``eco_ways.rst``). It gave the same four DEFs byte for byte, the same four
verdicts, every own check and bad case passing with the same figures, and:

.. code-block:: text

   meetings of a touch's write and an insert of its bucket, in all runs: insert read at the touch's write edge (TB-3) 1, replay taken first (TB-7) 0, rejected lookup waiting (TB-3) 0
   MISS: no run reached the meeting replay taken first (TB-7)
   MISS: no run reached the meeting rejected lookup waiting (TB-3)
   PASS ways RTL: 12 of 12 runs keep the bucket way rules of revision B
   PASS ways netlist final.v final.v: 12 of 12 runs keep the bucket way rules of revision B
   PASS eco-check-ways-bad: ... BENCH FAIL: 404 errors; 320 faults at the way pins

The sections below are from the first run, on 48092e1; the second matches
them line for line where both ran the same check.

Layouts
-------

The four routed DEFs are byte for byte those of the release build
(``signoff_release.rst``, commit 0a5f555). The later commits changed no
input of a layout stage.

.. list-table::
   :header-rows: 1

   * - Layout
     - DEF sha256
   * - base slice
     - ``53cecf4a2aa82130...``
   * - revision B slice (ECO)
     - ``f08dbd1d656f0ba5...``
   * - base top, and revision B top
     - ``fd86823c357877a6...``

Sign-off
--------

One whole run at a time, each in ``build/signoff/NAME_whole``:

.. code-block:: text

   SIGNOFF PASS fpi_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fpi_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS fpi_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN fpi_top_eco (not signed off): 29 passed; open: frozen, goals; not applicable: antenna, rebuilt, faults

Revision B's top, excerpt:

.. code-block:: text

   OPEN  frozen       0 of 1 items passed, 24 s
           error run: frozen.start is the final layout itself [open: tool: ...]
   OPEN  goals        4 of 6 items passed, 0 s
           error cells_added: this run measured no figure cells_added; ...
           error cells_moved: this run measured no figure cells_moved; ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Base slice
     - Base top
     - Revision B slice
     - Revision B top
   * - Setup, SS
     - +43.5 ps
     - +38.9 ps
     - +34.6 ps
     - +38.9 ps
   * - Hold, FF
     - +8.7 ps
     - +4.7 ps
     - +8.9 ps
     - +4.7 ps
   * - IR drop
     - 0.51%
     - 1.59%
     - 0.51%
     - 1.59%
   * - Power at TT (estimate)
     - 52.9 mW
     - 331.3 mW
     - 52.9 mW
     - 331.5 mW
   * - Port registers from the mean arrival
     - 32.5 ps
     - 24.2 ps
     - 33.0 ps
     - 24.2 ps
   * - Batch and hit latency (workload)
     - 76, 12
     - 76, 12
     - 76, 12
     - 76, 12
   * - Mutants, all and control
     - 93.3%, 85%
     - 93.3%, 85%
     - 96.7%, 85%
     - 93.3%, 85%
   * - ECO cells added and moved
     -
     -
     - 92, 5
     - no figure (frozen check stopped)

Every figure equals that of the release runs on the same layouts.

Own checks
----------

``make own-checks`` and ``make own-checks-revb`` within the same run, every
check and every bad case passing:

.. code-block:: text

   PASS scan shift fpi_slice: 4 of 4 chains shift their pattern, longest 1386 flops
   PASS scan shift fpi_top: 21 of 21 chains shift their pattern, longest 3268 flops
   PASS reset simulation fpi_top: no control output unknown from the end of a 40 ns reset to 400 clk cycles after it
   PASS gating RTL: 11 of 11 runs pass the clock gate and macro enable rules
   PASS flat timing: setup 32.6 ps at slow func, hold 5.3 ps at fast shift
   PASS slice utilization 51.96% on the final layout (target 52%, window 51% to 53%)
   PASS slice channels widest 10.800 um on the final layout (at most 12 um)
   PASS clock insertion 504.3 ps at the latest clock pin, slow corner with derates (at most 595 ps)
   PASS clock skew 94.9 ps across both levels, slow corner (at most 100 ps)
   PASS check-handoff-sdc: the hand-off SDC of both levels gives the project SDC's constraints in both modes at every corner
   (revision B)
   PASS gating RTL: 12 of 12 runs pass the clock gate and macro enable rules
   PASS flat timing: setup 17.3 ps at slow func, hold 5.3 ps at fast shift
   PASS clock skew 95.0 ps across both levels, slow corner (at most 100 ps)
   PASS frozen top: layout and netlist equal the base top's byte for byte (sha256 fd86823c3578), 0 cells added, removed or moved
   PASS check-handoff-sdc-revb: the hand-off SDC of both levels of revision B gives the project SDC's constraints in both modes at every corner

The gating check now runs on revision B too (12 runs with the touch run, at
the RTL, the synthesized and the layout netlists). Its bad case, the bank 0
test pin inverted in revision B's copy, fails with 4521 gating faults.

Hand-off
--------

``make handoff`` in the same folder afterwards wrote ``build/handoff/base``
(manifest: slice PASS, top PASS) and ``build/handoff/revb`` (slice PASS, top
OPEN), each SDC the hand-off SDC that needs no helper.

Not run here: ``signoff run --release``. Its last runs were on these same
layouts with the sources of 9a09086 (``signoff_release.rst``). No RTL, bench
or configuration that those runs read has changed since.
