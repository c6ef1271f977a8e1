Revision B: touch-on-hit ECO
============================

Revision B makes a bucket hit rewrite its way with age zero, so that the
insert's oldest-way choice falls first on ways that have not hit since the
last insert. Ways that tie on age are still replaced lowest number first,
so a recent hit can be replaced before an older one. The behaviour at the
ports and at the way macros is in the interface specification, section
"Revision B: touch on hit" (rules TB-1 to TB-12). The change comes after
netlist freeze, so the base revision's RTL, testbench and scripts stay as
they are, and revision B is built from a patched copy and laid out as an
ECO on the routed base slice.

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
       test is positive (one gate). New input ``ways_yield``: an insert is
       also taken at S0 while ``ways_busy`` is high, if the write due is a
       touch of the insert's bucket (``insert_wins``).
   * - ``fpi_slice``
     - connects ``ways_s2_probe``, ``ways_yield`` and the insert queue's
       head bucket to the bucket table
   * - ``fpi_bucket_table``
     - ``touch`` is ``s2_probe`` and ``s2_hit``. The way select becomes the
       chosen way for everything but a clear, since the chosen way is the
       hit way whenever the signature is in the bucket. The insert's bucket
       goes to the write module, and ``ways_yield`` comes back from it.
   * - ``fpi_bucket_write``
     - the touch case in the S2 word and enable logic, the register
       ``touch_q``, the compare of ``write_bucket`` with the insert's bucket
       (``touch_yields``), and the drop of the touch's write enables when
       the insert is read

The only register added is ``touch_q`` (one flop), which marks the S3 write
as a touch. Everything else reuses registers the pipeline already has:
``write_ways``, ``write_bucket`` and ``write_words`` carry the touch to the
macros as they carry an insert, and ``last_words`` forwards it to later
readers.

Way port, per cycle:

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
     - a touch is dropped when the insert at the head of the insert queue
       is for its bucket and is taken at S0
   * - 3
     - the S0 read
     - waits while ``writing`` is high, except for that insert

The drop follows the requirement as it is written. The insert is read at
the touch's write edge, so it reads the row without the touch. Its S2
forwarding covers the accesses read one and two edges before it, as in the
base revision, and the touch, read three edges before it, is the one write
that it misses. An access of the same bucket read between the two passes
the touched word on, and then the insert's write keeps the touch. Nothing
else is lost, because the insert writes all four ways at its read + 3 from a
bucket that holds every other change. The row is the same for the read and for the
write that was due, so the address select stays as it was. ``ce`` stays
high for the read, and only ``we`` falls.

An insert into another bucket, a way clear and a lookup wait for the
touch's write as for any other. A replay is taken first when one is ready,
and then the touch is written and the insert waits. The model of the bucket
table has the same rules, and the cases in which an insert meets a touch
are rules TB-1, TB-3, TB-4 and TB-7 of the interface specification.

The stall enters the pipeline where the base revision already stops S0 for
an insert's write. ``ways_busy`` (the write module's ``writing``, unchanged)
holds back lookups, inserts and clears in ``fpi_slice_pipe``, so a touch
stalls them, and only the insert's term gains ``insert_wins``. Replays and
releases do not read the ways and are not held. The hit's own verdict
continues from S3 as before.

The assertions of the write module gain two: a touch never comes with an
insert or a clear, and a read while a write is due happens only when the
write is a touch of the insert's bucket.

Expected size: about 40 to 90 cells and one flop in the slice, most of them
in the age bits of the four new words and in the enables. The limit for the
ECO is 150 cells added and 300 moved.

Synthesis of the whole slice with the project's script and constraints
(``make synth-slice`` and ``make synth-slice-eco`` at commit 0bf91ee, four
threads) gives:

.. list-table::
   :header-rows: 1

   * - Slice
     - Cells
     - Registers
     - Cell area (um2)
     - Slack by the layout estimate (ps)
   * - base
     - 19,777
     - 5,542
     - 9,965.5
     - 0.3
   * - revision B
     - 19,802
     - 5,543
     - 9,966.0
     - 0.4

The difference, 25 cells and one register, is that of two separate
syntheses and includes whatever the second one restructured. The ECO's own
count is taken in the routed database and is the one held to the limit.
The latest path of both runs from ``far_q`` to ``write_words``.

The bucket compare lies on the S0 choice, which reaches the macros' enables
and the S1 registers. We timed the paths that end there on the synthesized
netlists, with wires estimated from the area (slack in ps, slow corner):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Base
     - Revision B
     - Start of the revision B path
   * - way macros' ``we``
     - 553
     - 76
     - ``insert_read`` of the slice input
   * - way macros' ``ce``
     - 109
     - 71
     - ``insert_read`` of the slice input
   * - way macros' address
     - 74
     - 52
     - ``clear_q`` of the in-flight table
   * - S1 registers of the pipe
     - 110
     - 32
     - ``insert_read`` of the slice input

Every path meets 1 ns, but the one into the S1 hash register has lost 78
ps, so the layout ECO must watch it along with the S2 forward path.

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
  each rule TB-1 to TB-12, and for ties on age and an invalid way with a
  zero signature. ``python3 -m pytest tests/test_model.py`` passes its 92
  tests at commit a92fec1. Seven tests of TB-3, TB-4 and TB-8 fail on the
  model of commit 0bf91ee, which still dropped the touch behind an insert
  read one edge after the hit. The two other new cases fail on copies of
  the model that break ties to the highest way or let an invalid way hit.
* The testbench of revision B is written from the interface specification
  by someone other than the author of the patch, as ``eco/bench.patch``.
* We also run the base testbench on revision B. At commit a92fec1 every run
  passes at both levels (``signoff run`` of ``signoff/fpi_slice_eco.toml``
  and ``signoff/fpi_top_eco.toml`` with ``--only lock,design,bench`` and
  their own output folders), with the batch at 76 cycles and the worst hit
  at 12. No base check can fail on revision B. The base testbench has no
  monitor on the way macros, so the touch's writes, which the base rules
  at the pins do not allow for a lookup, go unseen. It checks latency only
  as the workload's worst hit against 16 cycles, so the 13-cycle hit behind
  a touch passes. Its one case on replacement (SR-5, in ``test=review``)
  looks up the four kept containers before the two lost ones, and their
  touches leave every age at 0, so the index reads are those of the base
  revision. The run also shows the base testbench's limit. In
  ``test=traffic`` (seeds 1 and 2), ``test=review`` and ``test=pipeline``
  the slices write 457, 437, 189 and 83 touches and drop none, so TB-3 is
  left to the testbench of revision B.
* We compared the patched bucket table with the model at the macro pins in
  a scratch run on commit 0bf91ee, not kept in the repository. A harness in
  the simulator drove ``fpi_bucket_table`` with the pipe's S0 choice for
  lookups, inserts and way clears (no replays), and the model took the same
  accesses. Reads and writes agreed edge by edge in 15 directed sequences
  (cases of TB-1, TB-3, TB-4, TB-5 and TB-8, ties, and two drops in a row)
  and 40 random
  ones of 120 accesses over two buckets, with 143 drops in all. A copy of
  the write module that never drops failed the comparison.

Not done yet: the testbench of revision B, mutants and coverage on revision
B, the layout ECO with its equivalence proof and sign-off, and the
``[frozen]`` table of the configurations.
