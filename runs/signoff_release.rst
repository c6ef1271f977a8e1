Release 1.0: both revisions
===========================

Sources and layouts of commit 0a5f555. The layouts were rebuilt on this
machine from that commit with ``make`` (eight threads): the base slice
(byte for byte the DEF that slice run 9 judged, ``aa8c5ef0...``), the base
top, the ECO slice of revision B (``make slice-eco``, ``eco_revb.rst``) and
revision B's top, which is the base top's database taken with the ECO
slice's views.

Two changes to the top's flow came before these layouts, both found on the
way to revision B:

* Flat timing across both levels with the ECO slice gave hold -0.1 ps at FF
  (``make own-checks-revb`` on fca1f7e), on the path from ``fp_hash[101]``
  into ``u_ingress.a_hash[101]``; the base revision had +0.8 ps there. The
  top's port budgets count from the mean arrival of the registers that the
  top sees, and flat timing counts the slices' registers too, so the
  register nearest the mean moved from ``write_words[54]`` (265.9 ps) to
  ``u_bloom.sweeping`` (265.0 ps) of ``u_slice0``. The hash engine's and the
  fabric's inputs now get 5 ps more hold margin in the top's repair (commit
  0391386), which added 67 hold cells in a trial layout and gave +5.3 ps
  flat hold at both revisions.
* The first layout with that margin failed sign-off's ``port_buffers`` item
  at ``fp_valid``: the global-route repair had remapped two AND gates onto
  the port's net ahead of its buffer. The flow now buffers bare ports again
  after that repair too (commit 6766934, ``PORTS 1 ports buffered again:
  fp_valid`` in the top's global-route log). The same commit writes GDS
  without time stamps: a rebuilt slice GDS with new stamps had made the
  top's ``levels`` check refuse it, since no slice run had judged that file.

Sign-off, one whole run at a time, each with ``--out build/signoff/NAME_whole``;
``--record`` on the two top runs, whose figures moved with the new top:

.. code-block:: text

   SIGNOFF PASS fpi_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fpi_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS fpi_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN fpi_top_eco (not signed off): 28 passed; open: frozen, goals; not applicable: antenna, rebuilt, faults, record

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
     - +4.7 ps (shift), +6.9 ps (func)
     - +8.9 ps
     - +4.7 ps (shift), +6.9 ps (func)
   * - IR drop
     - 0.51%
     - 1.59%
     - 0.51%
     - 1.59%
   * - Port registers from the mean arrival
     - 32.5 ps
     - 24.2 ps
     - 33.0 ps
     - 24.2 ps
   * - Clock latency, SS
     - 258.5 ps
     - 454.2 ps
     - 258.7 ps
     - 454.2 ps
   * - Clock slew, TT
     - 43.5 ps
     - 42.3 ps
     - 43.5 ps
     - 42.3 ps
   * - Power
     - 52.9 mW
     - 331.3 mW
     - 52.9 mW
     - 331.5 mW
   * - Coverage, lines and branches
     - 100%, 99.47%
     - 99.85%, 99.62%
     - 100%, 99.48%
     - 99.85%, 99.62%
   * - Mutants, all and control
     - 93.3%, 85%
     - 93.3%, 85%
     - 96.7%, 85%
     - 93.3%, 85%
   * - Batch and hit latency (workload)
     - 76, 12
     - 76, 12
     - 76, 12
     - 76, 12
   * - ECO cells added, moved
     -
     -
     - 92, 5
     - 0, 0 (own check)

The project's own checks (``make own-checks`` for the base revision and
``make own-checks-revb`` for revision B, on the same layouts; every check
also failed on its bad input in the same run):

.. list-table::
   :header-rows: 1

   * - Check
     - Base revision
     - Revision B
   * - Scan shift, slice and top
     - 4 of 4 chains (longest 1,386 flops), 21 of 21 (3,268)
     - 4 of 4 (1,386), 21 of 21 (3,268)
   * - Four-state reset simulation of the top
     - no control output unknown after reset
     - no control output unknown after reset
   * - Clock gate and macro enable rules (RTL, synthesized, routed)
     - 11 of 11 runs each
     - left to revision B's bench, whose way monitors sign-off cannot run
       inside the design; ``make eco-check-ways`` passes 12 of 12 runs on
       the RTL
   * - Flat timing across both levels
     - setup +32.6 ps (SS, func), hold +5.3 ps (FF, shift)
     - setup +17.3 ps (SS, func), hold +5.3 ps (FF, shift)
   * - Clock insertion, skew SS and FF
     - 504.3 ps, 94.9 ps, 54.8 ps
     - 504.4 ps, 95.0 ps, 54.8 ps
   * - Slice utilization, channels
     - 51.96%, 10.8 um
     - 52.05%, 10.8 um
   * - SLVT share, slice and top
     - 3.9%, 9.9%
     - 3.9%, 9.9%
   * - Frozen top (revision B's top equals the base top's)
     -
     - layout and netlist equal byte for byte, 0 cells added, removed or moved

The top of revision B is SIGNOFF OPEN, not PASS: sign-off's ``frozen``
check refuses a start that equals the final layout byte for byte, which
revision B's top is by design, and the ``goals`` on cells added and moved
have no figure without it. Both are ``tool:`` rows in ``signoff/pending``;
the same ``[frozen]`` table passed 9 of 9 items against a copy of the start
that differs by one comment line (``signoff run --only frozen`` on the
layouts of fca1f7e), and the own check ``check-frozen-top`` stands in.

CI: ``env -i PATH=$PATH HOME= bash .ci/run`` on a fresh clone of 0a5f555
passed 13 of 13 steps in 42.6 minutes, with this record's sign-off runs
loading the machine at the same time.

Hand-off: ``make handoff`` on f409e3e (the records of this release on top of
0a5f555, same layouts) wrote ``build/handoff/base`` and ``build/handoff/revb``
in 1.5 minutes, each with GDS, LEF, Liberty for the three corners, netlist,
SPEF and SDC of both levels and a ``MANIFEST.txt``. The manifests' level
lines:

.. code-block:: text

   Kitakyushu-FPI hand-off, revision base
   fpi_slice: sign-off run build/signoff/fpi_slice_whole/report.json (fpi_slice, signoff 1.6d),
     verdict PASS, on the layout final.def sha256 53cecf4a2aa82130
   fpi_top: sign-off run build/signoff/fpi_top_whole/report.json (fpi_top, signoff 1.6d),
     verdict PASS, on the layout final.def sha256 fd86823c357877a6

   Kitakyushu-FPI hand-off, revision B
   fpi_slice: sign-off run build/signoff/fpi_slice_eco_whole/report.json (fpi_slice_eco, signoff 1.6d),
     verdict PASS, on the layout final.def sha256 f08dbd1d656f0ba5
   fpi_top: sign-off run build/signoff/fpi_top_eco_whole/report.json (fpi_top_eco, signoff 1.6d),
     verdict OPEN, on the layout final.def sha256 fd86823c357877a6

The two top DEFs have the same checksum, as revision B's top is the base
top; the top's GDS differs by the slice cell inside it.

Release bars: ``signoff run signoff/NAME.toml --release --out
build/signoff/NAME_release`` on the same layouts, with the sources of
9a09086 (records only since 0a5f555), one at a time:

.. code-block:: text

   SIGNOFF PASS fpi_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fpi_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS fpi_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF FAIL fpi_top_eco (not signed off): 29 passed; failed: frozen, goals; not applicable: antenna, rebuilt, faults

The release bars take no pending row, so revision B's top fails there on the
two ``tool:`` rows that make its ordinary run OPEN. The record check passed
in all four (the top's figures were recorded by the whole runs above).

Release bars again, on the current sources
------------------------------------------

On 2026-12-24 with signoff 1.6d, on the same four layouts (DEFs ``53cecf4a``,
``fd86823c``, ``f08dbd1d``, ``fd86823c``), one run at a time: the base levels
with ``--release`` on the sources of 7d2e6f9, then revision B's levels on the
sources of 575d0aa, whose bench patch counts TB-8's meetings differently
(``eco_ways.rst``). Revision B's levels had a whole run first, each in
``build/signoff/NAME_whole``, then one with ``--release`` in
``build/signoff/NAME_release``:

.. code-block:: text

   SIGNOFF PASS fpi_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults      (--release, 7.8 min)
   SIGNOFF PASS fpi_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults                (--release, 28.5 min)
   SIGNOFF PASS fpi_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults          (whole, 8.5 min)
   SIGNOFF OPEN fpi_top_eco (not signed off): 29 passed; open: frozen, goals; not applicable: antenna, rebuilt, faults   (whole, 23.9 min)
   SIGNOFF PASS fpi_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults          (--release, 8.2 min)
   SIGNOFF FAIL fpi_top_eco (not signed off): 29 passed; failed: frozen, goals; not applicable: antenna, rebuilt, faults (--release, 22.3 min)

Every figure is the one in the table above: setup +43.5, +38.9, +34.6 and
+38.9 ps, hold +8.7, +4.7, +8.9 and +4.7 ps, IR drop 0.51% and 1.59%, the ECO
92 cells added and 5 moved, batch 76 cycles and hit 12, mutants 93.3%, 93.3%,
96.7% and 93.3% (control 85% in all four). The largest run took 13.7 GB.
``make handoff`` afterwards wrote both folders on 575d0aa; their manifests
read PASS and PASS for the base, PASS and OPEN for revision B.

Release 1.0: revision B's freeze as specified
---------------------------------------------

Revision B's top had stood SIGNOFF OPEN, because its configuration asked the
frozen check to compare the base top's layout with itself. That top is the
base top unchanged, so its configuration now has no ``[frozen]`` table and no
cell goals, and ``make check-frozen-top`` holds it equal to the base top. The
slice ECO's table keeps placement as well, with the 31 removed and 5 moved
base cells excepted, and ``make check-grid-eco`` holds its supply wiring
equal to the base slice's. The ECO stage was run again to write its list of
changed cells and gave the same DEF (``f08dbd1d``).

On 2026-12-24 with signoff 1.6d, on the same four layouts (DEFs ``53cecf4a``,
``fd86823c``, ``f08dbd1d``, ``fd86823c``) and the sources of d0becff, one run
at a time: a whole run of the slice ECO in ``build/signoff/fpi_slice_eco_whole``,
which the top reads, then ``--release`` on every configuration in
``build/signoff/NAME_release``. The commits after d0becff change no file that
these runs read.

.. code-block:: text

   SIGNOFF PASS fpi_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults          (whole, 8.9 min)
   SIGNOFF PASS fpi_top_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults            (--release, 25.8 min)
   SIGNOFF PASS fpi_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults          (--release, 9.2 min)
   SIGNOFF PASS fpi_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults      (--release, 6.7 min)
   SIGNOFF PASS fpi_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults                (--release, 24.3 min)

From the slice ECO's release run:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 80 s
           note: placement: frozen.except allows 36 changes
           note: clock_tree: frozen.except allows 1 changes
   PASS  goals        4 of 4 items passed, 0 s

Every figure is unchanged: setup +43.5, +38.9, +34.6 and +38.9 ps, hold +8.7,
+4.7, +8.9 and +4.7 ps, IR drop 0.51% and 1.59%, the ECO 92 cells added and 5
moved, batch 76 cycles and hit 12, mutants 93.3%, 93.3%, 96.7% and 93.3%
(control 85% in all four).
