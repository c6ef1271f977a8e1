Revision B: touch-on-hit ECO
============================

Revision B makes a bucket hit rewrite its way with age zero, so that the
ways that hit stay in the table and the insert's oldest-way choice falls on
ways that do not. The behaviour at the ports and at the way macros is in the
interface specification, section "Revision B: touch on hit" (rules TB-1 to
TB-12). The change comes after netlist freeze, so the base revision's RTL,
testbench and scripts stay as they are, and revision B is built from a
patched copy and laid out as an ECO on the routed base slice.

RTL change
----------

The touch uses the bucket table's existing S2 to S3 write path. At S2 the
lookup already has the whole bucket as it will be after every earlier
operation, forwarded from the S3 and S4 images when needed, and an insert
already writes its new words at S3. The touch is one more case of that
write: the hit way's word with the age bits cleared, written to that way
alone.

.. list-table::
   :header-rows: 1

   * - Module
     - Change
   * - ``fpi_slice_pipe``
     - new output ``ways_s2_probe``: an allocating lookup at S2 whose Bloom
       test is positive (one gate)
   * - ``fpi_slice``
     - connects ``ways_s2_probe`` to the bucket table
   * - ``fpi_bucket_table``
     - ``touch`` is ``s2_probe`` and ``s2_hit``. The way select becomes the
       chosen way for everything but a clear, since the chosen way is the
       hit way whenever the signature is in the bucket. The forward select
       ``near_q`` goes to the write module.
   * - ``fpi_bucket_write``
     - the touch case in the S2 word and enable logic, the register
       ``touch_q``, and the drop of a touch's write at S3

The only register added is ``touch_q`` (one flop), which marks the S3 write
as a touch. Everything else reuses registers the pipeline already has:
``write_ways``, ``write_bucket`` and ``write_words`` carry the touch to the
macros as they carry an insert, ``last_words`` forwards it to later readers,
and ``near_q`` says whether the operation at S2 read the bucket being
written.

Write arbitration on the way port, per cycle:

.. list-table::
   :header-rows: 1

   * - Order
     - Access
     - Note
   * - 1
     - reset sweep
     - as in the base revision
   * - 2
     - the S3 write of an insert, a clear or a touch
     - a touch is dropped when the operation at S2 is an insert into the
       same bucket (``touch_q``, ``insert`` and ``near_q``)
   * - 3
     - the S0 read
     - waits while ``writing`` is high

The drop costs nothing in content. The insert behind the touch has taken
the touched word through the forward path and writes all four ways one cycle
later, so its write holds the touch, and the freed cycle goes to a read.

The stall enters the pipeline where the base revision already stops S0 for
an insert's write. ``ways_busy`` (the write module's ``writing``) holds back
lookups, inserts and clears in ``fpi_slice_pipe``, so a touch stalls them
with no change to the pipe. Replays and releases do not read the ways and are
not held. The hit's own verdict continues from S3 as before.

The assertions of the write module gain one: a touch never comes with an
insert or a clear.

Expected size: about 40 to 90 cells and one flop in the slice, most of them
in the age bits of the four new words and in the enables. The limit for the
ECO is 150 cells added and 300 moved.

Synthesis of the whole slice with the project's script and constraints
(``make synth-slice`` and ``make synth-slice-eco`` at commit db6a3a7, four
threads) gives:

.. list-table::
   :header-rows: 1

   * - Slice
     - Cells
     - Registers
     - Cell area (um2)
     - Slack by the layout estimate (ps)
   * - base
     - 19,809
     - 5,560
     - 9,975.2
     - 1
   * - revision B
     - 19,880
     - 5,561
     - 9,980.0
     - 4

The difference, 71 cells and one register, is that of two separate
syntheses and includes whatever the second one restructured. The ECO's own
count comes from the cones brought into the routed database and is the one
held to the limit. The latest path of the base slice runs from ``near_q`` to
``write_words``, the path that the touch lengthens by one select. The
estimate puts it at 4 ps in revision B, so the layout ECO must watch it.

Build
-----

The patch is ``eco/rtl.patch``, a unified diff against ``rtl/``. ``make
eco`` copies ``rtl/`` and ``tb/`` to ``build/eco/rtl`` and ``build/eco/tb``
and applies ``eco/rtl.patch`` there, and ``eco/bench.patch`` when it exists,
with ``patch -p1``. The design descriptions ``designs/fpi_slice_eco.json``
and ``design_eco.json`` name the patched copies, and the sign-off
configurations ``signoff/fpi_slice_eco.toml`` and ``signoff/fpi_top_eco.toml``
include the same locked limits as the base revision. ``make eco-bench`` runs
the lock, design and bench groups on them.

Layout
------

The ECO is a script on the routed base slice database, not a new layout.
We synthesize the patched RTL, bring the fan-in cones of the changed
registers (``write_ways``, ``write_words`` and the new ``touch_q``) and the
way macros' ``ce`` and ``we`` into the database, place the new cells in the
room left beside the middle ways' pin edges, repair, and route
incrementally. The new flop joins an existing clock leaf and scan chain.
Macros, pins, the power grid, the clock tree and the top logic are frozen,
at most 150 cells are added and 300 moved, and the one slice database serves
all four instances. The ECO netlist is proved equivalent to the patched RTL
and signed off with the revision's own configuration.

Verification
------------

* The reference model takes the revision as an option and has a test for
  each rule TB-1 to TB-12.
* The testbench of revision B is written from the interface specification
  by someone other than the author of the patch, as ``eco/bench.patch``.
* We also run the base testbench on revision B. At commit df51b62 every
  run passes at both levels (``signoff run`` of ``signoff/fpi_slice_eco.toml``
  and ``signoff/fpi_top_eco.toml`` with ``--only lock,design,bench``), with
  the batch at 76 cycles and the worst hit at 12. None of its checks depends
  on the replacement policy.

Not done yet: the testbench of revision B, mutants and coverage on revision
B, the layout ECO with its equivalence proof and sign-off, and the
``[frozen]`` table of the configurations.
