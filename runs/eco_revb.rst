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
