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
       test is positive (one gate). New input ``ways_yield``. The three
       S0 terms that waited on ``!ways_busy`` (lookup, insert, clear) now
       wait on ``ways_free``, which is ``!ways_busy`` or, in a touch's write
       cycle, ``ways_yield`` with an insert at the head of its queue and no
       re-entry. The insert is then taken ahead of a clear and a lookup
       (only a ready replay comes first, as in the base), so no lookup or
       clear meets the touch.
   * - ``fpi_slice``
     - connects ``ways_s2_probe``, ``ways_yield`` and the insert queue's
       head bucket to the bucket table
   * - ``fpi_bucket_table``
     - ``touch_ways`` is ``s2_probe`` with each bit of the one-hot first
       hit (``first_hit``), which is the hit way. The way select of inserts
       and clears is the base's. The insert's bucket goes to the write
       module, and ``ways_yield`` comes back from it.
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
stalls them, and only the yield to an insert of the touched bucket lets S0
read in the touch's write cycle. In that cycle the S0 bucket select gives
the insert's bucket, which is ``write_bucket``, and the address select
still gives ``write_bucket`` because ``writing`` is high, so the macros see
the same address either way. Replays and releases do not read the ways and
are not held. The hit's own verdict continues from S3 as before.

Form of the change
~~~~~~~~~~~~~~~~~~

The change is written so that the logic that does not change keeps the
base's form. A first form (commit 0bf91ee) behaved the same at every port
and way pin, but took the touch's way from a way select rewritten for all
operations and added a separate term to the insert's S0 choice. Both differ
from the base in states that the pipeline never reaches (an insert with a
clear, a clear chosen in a touch's cycle), so synthesis rebuilt the way
select and the S0 choice, and the ECO found 329 changed endpoints and would
have added 265 cells. The form above keeps the base's way select and
changes the S0 choice in one term shared by the three readers. Its changed
endpoints are the 89 that the touch must reach: the 16 age bits of the new
words, the 4 way enables, the 4 macros' ``we`` and ``ce``, the S1 insert
flag and the 56 bits of the S1 hash that take the insert's bucket and
signature, the insert queue's read and count, and the new ``touch_q``.
Both forms pass the same bench.

The assertions of the write module gain two: a touch never comes with an
insert or a clear, and a read while a write is due happens only when the
write is a touch of the insert's bucket.

Expected size: about 40 to 90 cells and one flop in the slice, most of them
in the age bits of the four new words and in the enables. The limit for the
ECO is 150 cells added and 300 moved.

Synthesis of the whole slice with the project's script and constraints
(``make synth-slice`` and ``make synth-slice-eco`` at commit fca1f7e, four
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
     - 0
   * - revision B
     - 19,792
     - 5,543
     - 9,967.1
     - 6

The difference, 15 cells and one register, is that of two separate
syntheses and includes whatever the second one restructured. The ECO's own
count is taken in the routed database and is the one held to the limit.
The first form of the change gave 19,802 cells at commit 0bf91ee.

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

The slice's sign-off configuration holds the freeze. Its ``[frozen]`` table
keeps the base slice's ports, pins, pin order, outline, clock tree and
placement, so every macro and base cell stays where it was. The exceptions
are the ECO's own changes: the new flop on its clock leaf, the 31 base cells
that the edits remove, and the 5 that the second repair round resizes and
places again. The ECO stage writes the removed and moved cells to
``eco_changed_cells.txt``, and ``make eco-frozen-list`` copies them into the
configuration with a reason each. Sign-off then fails on any other moved
cell and on any listed name that matches no change. The power grid is held
by an own check, ``make check-grid-eco``, which requires the supply nets'
wires and vias and the via definitions to equal the base slice's. Revision
B's top is the base top's layout, read again with the ECO slice's views, so
its configuration has no ``[frozen]`` table and no cell goals. The own check
``make check-frozen-top`` requires its layout and netlist to equal the base
top's.

The stage keeps every layout net whose function the changed RTL still
needs. Where a group of changed endpoints sits behind one or two layout
nets, those nets are driven again (a cut) and the logic behind them stays;
only the endpoints beyond the cuts take copies of the changed RTL's gates.
Candidate cuts are found on random patterns, of which a quarter align the
bits of one index across registers and a quarter make each register word
uniform, so that register compares come out true, then confirmed on plain
random patterns and proved. The edited netlist is proved equal to the
changed RTL's before anything is placed. On the slice of release 1.2
(06ea410) the ECO adds 106 cells, removes 32, resizes 33 in place and moves
1 (``runs/inflight_match.rst``). The new cells lie between the middle ways
rather than in the rooms beside their pin edges, since the placer puts them
next to the compare logic they read (``runs/eco_revb.rst``).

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

* ``make eco-check-ways`` binds monitors into the 16 bucket way macros and
  checks every read and write at their pins, in all 12 runs of revision B's
  bench; ``make eco-check-ways-layout`` runs the same on the routed layout
  netlists of the top and the ECO slice. On the RTL a probe bound into each
  slice's pipeline counts the edges at which a touch's write is due while an
  insert into the touched bucket waits at the head of the insert queue, by
  what the slice takes there (TB-3 and TB-7). The probe only counts; its
  figures and the cases that no run reaches are in ``runs/eco_ways.rst``.
* ``make eco-check-meetings`` drives revision B's slice alone at its ports,
  edge by edge, into each of those meetings and into TB-8's insert of the
  touched key at the hit's write edge, and holds every case to the
  reference model and the way monitors, on the RTL and on the ECO slice's
  routed netlist. A lookup rejected by the full compare can never wait at a
  touch's write edge, and ``make prove-touch-reentry`` proves that on the
  RTL (``runs/eco_meetings.rst``).

The testbench of revision B, its mutants and coverage, the layout ECO with
its equivalence proof, and sign-off of both levels are recorded in
``runs/eco_revb.rst``.
