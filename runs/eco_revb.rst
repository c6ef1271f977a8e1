Revision B: the layout ECO
==========================

Revision B's RTL change (``eco/rtl.patch`` at 142813e, the touch on hit with
an insert into the touched bucket winning the write cycle) synthesizes to
19,802 cells and 5,543 registers, 25 cells and one register more than the
base slice's 19,770 and 5,542. The ECO stage (``make slice-eco``) takes the
routed base slice of 45720de, finds the endpoints whose function changed
between the two synthesized netlists, keeps every routed net that still
computes a function the changed netlist needs, copies only the logic the
layout lacks, and then places, repairs and routes the edits with the base
cells locked. It stops before placing anything when more than 150 cells
would be added.

The run on commit fc6624d (``make PNR_THREADS=4 slice-eco``, 12 minutes,
most of it in the patch script) stopped there:

.. code-block:: text

   ECO endpoints changed beyond the cuts: 329
   ECO gates paired: 457, kept in place: 342
   ECO layout nets driven again: 55
   ECO 265 cells added (1 registers), 271 removed, 1013 pins moved, 55 nets driven again
   ECO new register u_buckets.u_write.touch_q$_DFF_P_, clocked like u_bloom.clear_pending_q$_DFF_P_
   ECO FAIL: 265 cells added, more than 150

The patch script was then taught to cut at the bits of a select and to
check each cut on a second set of patterns (merged in 09db298). The run on
09db298 on the same base found the same 329 endpoints and the same 265
cells added, in 1.2 minutes. On a development base with the replay barrier
still in the RTL (19,809 cells, the patch on that RTL giving 19,928) the
same script found 107 changed endpoints and 24 beyond its cuts, and the
stage passed: 105 cells added, 14 removed, none moved, 11 resized, the
edited netlist proved equal to the changed RTL's at all 12,306 endpoints,
setup +16.1 ps after two repair rounds and hold +10.5 ps, 0 router markers.
That base is not the released one, so those figures only show that the
stage can close where synthesis keeps the structure.

The change itself is about 25 cells, but synthesis of the patched RTL
restructures the logic round the way select and the S0 arbitration, so the
script finds 329 endpoints whose cones differ and rebuilds them. A first
version of the RTL change (the drop behind an insert read one edge after
the hit) gave 304 added in the same stage. During development, a smaller
stand-in change (a registered touch, ``tests/cases/eco_touch_registered.patch``)
passed the stage with 58 cells added, 13 removed, none moved, setup
+26.4 ps and hold +10.2 ps after routing and 0 router markers, which shows
the placement, clock leaf, scan chain and incremental route steps working.
Those figures come from a development run outside this checkout, before the
stage was committed, and are not a result of the release.

Not run, because the stage stopped: the ECO's equivalence proof, revision B's
sign-off runs at both levels, its own checks and its hand-off folder. The
item stands in ``signoff/pending`` as ``slice-eco``. The next step is a
patch that keeps the cones of the unchanged endpoints by matching functions
rather than structure (the script pairs 457 gates but keeps only 342 nets in
place), or an RTL change written so that synthesis leaves the way select
and the S0 arbitration as they are.

The ECO-friendly form of the change (fca1f7e)
---------------------------------------------

The RTL change was written again so that the logic it does not change keeps
the base's form (``doc/eco.rst``, "Form of the change"): the base's way
select stays, the touch takes the one-hot first hit as its way, and the
lookup, insert and clear terms of the S0 choice wait on one ``ways_free``
term. It behaves as the first form does in every state the pipeline reaches,
and revision B's bench, mutants and coverage pass on it at both levels
(``signoff run`` of both ``*_eco.toml`` with ``--only
lock,design,bench`` and ``--only mutants,coverage``, and ``make
eco-check-ways``, 12 of 12 runs, on fca1f7e).

The patch script's random patterns were uniform words, which almost never
make one register's bits equal to another's. The touch needs a signature
that equals a stored one, and the yield needs the insert's bucket to equal
``write_bucket``, so the cuts that would mend the S0 choice had nearly no
pattern to show their values on. A quarter of the patterns now give every
register bit of one index the same value, and another quarter every bit of
one register word; the second set, which confirms a cut before its proof,
stays plain random, so a cut that only the aligned patterns let through is
dropped. Up to 160 cuts are proved, in place of 24.

``make slice-eco`` on fca1f7e, on the base slice rebuilt from the same
commit (``build/pnr/slice/final.def`` byte for byte the layout that base
sign-off passed), with eight threads, in 5.2 minutes (4 of them in the patch
script):

.. code-block:: text

   ECO endpoints changed: 89, on new registers: 1
   ECO cut: layout net _06317_ takes the function of _06318_, layout net _06334_
     takes the function of _06376_; 65 changed endpoints mended, 0 behind left
   ECO endpoints changed beyond the cuts: 24
   ECO 90 cells added (1 registers), 31 removed, 2 pins moved, 25 nets driven again
   ECO edited netlist proved equal to the changed RTL's at all 12269 endpoints
   SCAN u_buckets.u_write.touch_q$_DFF_P_ joins chain scan_out[2] between
     u_pipe.s2_hash_q\[250\]$_DFF_P_ and u_pipe.s1_hash_q\[249\]$_DFF_P_,
     on clock leaf clknet_leaf_145__06311_ (0.7 um)
   ROUTE 224 nets routed again, 0 violations left
   ECO worst slack after routing: setup -206.3 ps, hold 12.4 ps
   ECO worst slack after repair round 1: setup -131.5 ps, hold 12.4 ps
   ECO worst slack after repair round 2: setup 17.9 ps, hold 12.3 ps
   ECO COUNT 92 cells added, 31 removed, 5 moved, 31 resized

The one cut drives the two layout nets of the S0 choice's select again, so
the 56 bits of the S1 hash, the S1 insert flag, the way macros' ``ce`` and
the insert queue's read keep their gates. The 24 endpoints left (16 age
bits, 4 way enables, 4 ``we`` pins) take copies of the changed RTL's gates
in front of them. The stage does not print the path behind the first
routed slack of -206.3 ps; two rounds of repair took the worst slack to
+17.9 ps (31 cells resized, 5 moved). The new cells
sit between the middle ways, where the compare logic is
(``runs/slice_eco_map.png``, new cells in blue).

.. image:: slice_eco_map.png

Proofs and checks on that layout:

* ``make prove-slice-eco``: the ECO netlist equals the changed RTL
  (equivalence checker exit 0, EQUIVALENT, 6 s). ``make prove-slice-eco-bad``
  swaps two inputs of one new gate and is refused (exit 2).
  ``make eco-patch-bad`` leaves one connection edit out, and the patch
  script refuses it ("not proved equal").
* ``make check-scan-eco``: 4 of 4 chains shift, longest 1,386 flops.
* Sign-off of ``signoff/fpi_slice_eco.toml`` (``--out
  build/signoff/fpi_slice_eco_whole --record``): SIGNOFF PASS, 29 checks
  passed, with frozen (ports, pins, pin order, outline and clock tree
  unchanged but for the one listed flop) and goals (92 cells added of 150,
  5 moved of 300). Setup +34.6 ps, hold +8.9 ps, IR drop 0.51%, port skew
  33.0 ps, clock slew 43.5 ps, power 52.9 mW, 595 nets rerouted. Coverage
  100% and 99.48%, mutants 96.7% and 85%. The bench figures are those of the
  patched sources: batch 76 and hit 12 in the workload, 131 and 48 in the
  interleaved order, 159 and 19 in blocks (row ``eco-batch-orders``).

Revision B's top and the release
--------------------------------

Revision B's top is the base top's database taken with the ECO slice's
views and GDS (``make top-eco``). Its whole sign-off on the layouts of
0a5f555 is SIGNOFF OPEN: 28 checks pass, among them levels (the ECO slice's
run judged the GDS inside it), slack with the ECO slice's views, bench,
coverage and mutants of the patched sources. ``frozen`` stops with
"frozen.start is the final layout itself", since the top is the base top
byte for byte, and ``goals`` then has no figure for cells added and moved;
both are ``tool:`` rows in ``signoff/pending``. ``make check-frozen-top``
stands in (0 cells added, removed or moved) and fails on a copy with one
cell moved. The figures of both revisions and every own check are in
``signoff_release.rst``.

For release 1.0 the top's configuration lost its ``[frozen]`` table and cell
goals, since the ECO's freeze and budgets belong to the slice (review row
RL-1), and the slice ECO's table gained placement (RL-2). The top's release
run then gave SIGNOFF PASS with 30 checks (``signoff_release.rst``, "Release
1.0").
