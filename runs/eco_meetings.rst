Revision B: meetings of a touch and an insert at the slice
==========================================================

The top-level bench reaches only one of the three meetings that the probe counts
(see ``eco_ways.rst``), because a replay comes three edges after its own
insert's read and a lookup is read only where no insert waits. The slice's own
ports allow any timing, so a new bench (``tb/fpi_tb_slice_meetings.sv`` in
``eco/bench.patch``) instantiates ``fpi_slice`` alone and drives ``lk_``,
``rl_``, ``ins_``, ``vf_``, ``fd_`` and ``rs_credit`` edge by edge from the
pins that the way monitors see. Each case is one simulation (``+case=NAME``).

Each case is checked three ways:

* the way monitors, bound into the four way macros as in the way check;
* the reference model, ``BucketTable`` of revision B in ``model/fpi_model.py``,
  run by ``scripts/check_meetings.py`` on the case's accesses at the edges at
  which the ports made them due, from the rows as the macros held them: its
  reads and writes must be those at the pins, and its hit ways and locators
  those at ``rs_``;
* the case's own verdict from the pins and ``rs_``, which says whether the
  aimed meeting was reached and prints ``MISS`` where it was not.

On the RTL the meeting probe is bound into the pipeline as well and prints the
counts of each run.

Cases
-----

The hit A is in way 1 of bucket 40 at age 2, behind three other signatures.
R is the slice clock edge at which A's lookup is read.

.. list-table::
   :header-rows: 1

   * - Case
     - Aimed at
     - Timing in slice clock edges
     - Outcome
   * - ``insert_read``
     - insert read at the touch's write edge (TB-3)
     - insert sent at R + 2, read at R + 3, written at R + 6
     - reached, no write at R + 3
   * - ``replay_first``
     - replay taken first (TB-7)
     - waiter's fill done at R + 1, insert sent at R + 2, touch written and
       replay taken at R + 3 (its result at R + 6), insert read at R + 4 and
       written at R + 7
     - reached, A's way ages from 0 to 1
   * - ``rejected_waits``
     - rejected lookup waiting (TB-3)
     - Z, on a waiter's key, read at R + 1 and rejected, insert sent at R + 2
       and read at R + 3, Z read again at R + 7
     - not reached, as the proof below requires; the touch is dropped instead
   * - ``same_key``
     - insert of the touched key read at the write edge (TB-8 with TB-3)
     - A rejected by W's entry at R - 5, read again at R holding its key,
       the key's insert with W's locator read at R + 3, written at R + 6
     - reached, way 1 ends with W's locator at age 0, A returns its old one

Runs
----

All on revision B's patched copy of the sources committed with this record
(2026-12-24; ``make eco`` applies ``eco/bench.patch`` cleanly to a fresh
copy), four simulations side by side.

``make eco-check-meetings`` (RTL, 0.8 s):

.. code-block:: text

   insert_read: aimed insert_read, reached; 3 reads, 1 writes and 2 results as the model gives them; ... meetings 1, 0, 0
   replay_first: aimed replay_first, reached; 3 reads, 2 writes and 3 results as the model gives them; ... meetings 0, 1, 0
   rejected_waits: aimed rejected_waits, MISS; 5 reads, 1 writes and 4 results as the model gives them; ... meetings 1, 0, 0
   same_key: aimed same_key, reached; 4 reads, 1 writes and 3 results as the model gives them; ... meetings 1, 0, 0
   UNREACHABLE: the case rejected_waits did not reach the meeting rejected lookup waiting (TB-3), which cannot arise (proof ...)
   PASS meetings RTL: 3 of 4 cases reached their meeting and 1 aimed at one that cannot arise, 4 of 4 kept the rules and the model

``make eco-check-meetings-layout`` on the ECO slice's routed netlist
(``build/pnr/slice_eco/final.v``) with the kit's cell models (2.0 s) gives
the same edges, pins and results in every case, and the same verdicts: three
cases reached, ``rejected_waits`` not reached as the proof below requires,
every case within the rules and the model. The probe cannot bind into a
netlist, so there are no counts.

.. list-table:: Probe counts on the RTL
   :header-rows: 1

   * - Case
     - insert read
     - replay first
     - rejected waits
   * - ``insert_read``
     - 1
     - 0
     - 0
   * - ``replay_first``
     - 0
     - 1
     - 0
   * - ``rejected_waits``
     - 1
     - 0
     - 0
   * - ``same_key``
     - 1
     - 0
     - 0

``make eco-check-meetings-bad`` gives the insert priority over a ready replay
(``tests/cases/meetings_replay_after_insert.json``) and runs ``replay_first``.
The monitors find nothing wrong, since a drop is legal at the pins, but the
model does:

.. code-block:: text

   replay_first: aimed replay_first, MISS; ... differs from the reference model: reads at the pins
   [(325, 40), (328, 40), (341, 50)], the model [(325, 40), (329, 40), (341, 50)]; ...
   PASS eco-check-meetings-bad

``make eco-check-ways`` still passes 12 of 12 runs with the changed probe,
with the same counts as before (1, 0, 0).

The rejected lookup cannot wait at a touch's write edge
-------------------------------------------------------

This meeting cannot arise at all, whatever the ports do. Cycle c ends at edge
c + 1, and the S0 choice of cycle c is taken at that edge.

#. A touch's write due in cycle E - 1 (``touch_q``) comes from a lookup L
   taken in cycle E - 4 that allocated at S1 in cycle E - 3.
#. ``reentry_q`` is set only after ``s4_reject`` and cleared by any
   ``take_lookup``. L's own take clears it, so ``reentry_q`` in cycle E - 1
   needs a reject in cycle E - 4, E - 3 or E - 2, from a lookup M that matched
   at S1 three cycles earlier, in cycle m = E - 7, E - 6 or E - 5.
#. After a match in cycle m, ``lock_new_q`` sends back the lookup taken in
   cycle m, and ``lock_q`` is set from cycle m + 1 with ``reentry_q`` clear
   until M's reject comes back in cycle m + 4 (by induction, the matches before
   M are at least five cycles apart, so no older reject or copy falls in
   between). No lookup is taken in cycles m + 1 to m + 3.
#. L is taken in cycle E - 4, which lies in m to m + 3 for each of the three
   values of m, so L is either sent back or never taken. Contradiction.

``make prove-touch-reentry`` proves it on the RTL. The harness
(``model/formal/touch_reentry.sv``) takes revision B's ``fpi_slice_pipe`` and
``fpi_bucket_write`` as they are, joined as in the bucket table, with every
other input free, the hit way free and the store macro read as anything at
every cycle. Reset is asserted in the first cycle only. The property is that
no edge has a touch's write due (``ways_busy`` and ``ways_yield``) with an
insert waiting and ``reentry_q`` set. PDR proves it in under a second, and a
cover of the same edge without ``reentry_q`` is reached in 4 steps. The RTL's
own concurrent assertions, which the synthesis front end of the proof can't
read, are left out of its copy. ``make prove-touch-reentry-bad`` drops the
match lock from the lookup's S0 condition, and the proof then fails with a
counterexample at step 9.

``model/murphi/touch_reentry.m`` checks the same on a model of the lock,
re-entry and touch registers with their RTL equations and every other input
of the S0 choice and of S1 to S4 chosen freely at every edge (``make model``):
30 states, no error, and both other meetings are covered (7 states each).
With the ``!lock_q`` term taken out of the lookup's S0 condition the invariant
fails at once.

It follows that the ``!reentry_q`` term in ``ways_free`` never decides anything
in a reachable state. A copy of the RTL without it gives the same result in
all four cases, so no bench can tell the two apart. The design keeps it.

``make eco-check-meetings`` runs the proof first and takes its status: the
case ``rejected_waits`` must then not reach its meeting, and the probe must
count none of it, or the check fails. The check also fails if the proof did
not pass.

What is left open
-----------------

* The ``!reentry_q`` term in ``ways_free`` serves no reachable state. It is
  kept, since the design is not changed for a test.
* The model leaves out the match lock, so the bench gives it the second pass
  of a rejected lookup as due five edges after its first read.
* Each case runs at one timing. The cases around them (the insert one edge
  early or late, the replay's fill done one edge off) are the top-level
  bench's TB-4 and TB-5 cases, and were not repeated here.
* The way monitors name the top-level bench's reset, so the slice bench runs
  under a wrapper named ``fpi_tb``, and each bench logs that the other's bind
  target does not exist. Their drop count counts only inserts decided on a
  touched image, so these cases' TB-3 drops are not in it.
