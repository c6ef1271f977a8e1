Revision B: bucket way rules at the macro pins
==============================================

``make eco-check-ways`` runs revision B's bench, all 12 runs, with monitors
bound into the 16 bucket way macros of the patched RTL. The monitors check
every read and write at the macro pins against the bucket table's rules of
revision B, and the touch run's directed cases check their outcomes there.
Until this record it ran by hand only, on the RTL only. It now also runs on
the routed layout netlists (``make eco-check-ways-layout``), and both run in
``make own-checks-revb``, so ``make signoff`` runs them. CI runs the RTL
check and its bad case (step ``eco_way_rules``).

Layout netlists
---------------

The top's routed netlist of revision B (the base top's) with the ECO
slice's routed netlist, the kit's cell models and the SRAM models, 12 runs,
four side by side with three simulator threads each (13.3 minutes, on the
sources of 0288717, layouts byte for byte those of the release):

.. code-block:: text

   +test=workload: 1176 reads, 64 touches, 1032 inserts, 0 clears, 0 inserts on an unwritten touch, 4 sweeps
   +test=traffic +seed=1: 15605 reads, 457 touches, 13787 inserts, 175 clears, 0 inserts on an unwritten touch, 4 sweeps
   ...
   +test=touch: 7424 reads, 1077 touches, 5277 inserts, 341 clears, 0 inserts on an unwritten touch, 36 sweeps
   PASS ways netlist final.v final.v: 12 of 12 runs keep the bucket way rules of revision B

Every count equals the RTL run's, run by run. A netlist that is missing
fails the check before any run (``FAIL ways: cannot read the inputs``, tried
with a wrong path).

Meetings of a touch and an insert
---------------------------------

The bench's touch cases count the meetings that they reach from what the
pins show. A read with no write three edges later looks the same whether a
touch was dropped or the lookup never hit, so a probe now counts them where
they are decided. It is bound into each slice's pipeline on the RTL only and
counts the edges at which a touch's write is due while an insert into the
touched bucket waits at the head of the insert queue, by what the slice
takes there:

* the insert, read at the touch's write edge, and the touch dropped (TB-3);
* a replay, taken first, with the touch written and the insert read later
  (TB-7);
* nothing, because a lookup rejected by the full compare waits to be read
  again, with the touch written (TB-3).

``make eco-check-ways`` on 10c7e17:

.. code-block:: text

   +test=touch: 7424 reads, 1077 touches, 5277 inserts, 341 clears, 0 inserts on an unwritten touch, 36 sweeps; meetings 1, 0, 0
   meetings of a touch's write and an insert of its bucket, in all runs: insert read at the touch's write edge (TB-3) 1, replay taken first (TB-7) 0, rejected lookup waiting (TB-3) 0
   MISS: no run reached the meeting replay taken first (TB-7)
   MISS: no run reached the meeting rejected lookup waiting (TB-3)
   PASS ways RTL: 12 of 12 runs keep the bucket way rules of revision B
   PASS eco-check-ways-bad: ... BENCH FAIL: 404 errors; 320 faults at the way pins

The other 11 runs give 0, 0, 0. The one drop is in the touch run's "TB-3 to
TB-5" case, in slice 0. The check fails where a run prints no counts (tried
with a copy of the probe that prints under another name) and where no run
reads an insert at a touch's write edge (tried with a copy that never
counts it).

What this found:

* The TB-8 case had printed ``TB-8, meetings reached: TB-3:2 TB-4:6
  TB-5:1`` and passed its own requirement to reach TB-3. The probe counted
  no drop in that case. Both of its TB-3 counts were reads that found the
  key's way already cleared by the other fingerprint's failed compare, so
  the lookup did not hit, and there was no touch to drop. The case now
  counts TB-3 only on a read whose macro row holds the key in a valid way.
  It reaches TB-4 6 times and TB-5 once, still requires TB-5, and prints
  ``MISS: TB-8 did not reach an insert of the key read at the write edge of
  a hit's touch (TB-3)``.
* No run reaches the replay taken first or the rejected lookup waiting, so
  the logic for these two meetings (the replay's priority over the yielded
  insert, and ``!reentry_q`` in ``ways_free``) is not exercised in any
  run. Two sweeps were tried and not kept: three hits in a row around the
  waiter's fill, and a hit followed by a lookup that its in-flight entry
  rejects, with or without two more hits behind them (160 combinations).
  They reached the drop five more times and neither of the other two
  meetings. In the runs traced, the replay was taken three edges after its
  own insert was read, and a lookup is read only where no insert waits,
  so the insert is seldom still waiting when a touch of its bucket falls
  due. Whether the two meetings can be reached at all was not established.

Both misses were row ``eco-touch-meetings`` in ``signoff/pending``. The
slice-level cases of ``eco_meetings.rst`` since reach the replay taken first
and TB-8 with TB-3, and a proof on the RTL rules out the rejected lookup
waiting, so the row is gone. The counts of the top-level runs above are
unchanged.
