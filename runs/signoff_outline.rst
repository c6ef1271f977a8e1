Both levels at the 52% slice outline
====================================

With the slice at 103.680 x 138.240 um (``slice_outline.rst``) the top
keeps its floorplan rules: the four slices in one row on the south edge,
10.8 um channels, and the same strips round them. The top's outline comes
out at 532.656 x 302.400 um (161,075 um2), 12.1 um narrower than the frozen
544.752 um, and inside the specification's window of 160,000 to
164,734 um2. The slices still stand at y = 0, so the top's M6 straps keep
their centre lines over the slice's M5 pin segments.

The same commit also scopes the exceptions between ``clk`` and ``ring_clk``
to the ring handshake's registers (finding LR-6). Before that change every
path between the two clocks was bounded to 1 ns. A static timing session on
the frozen top's netlist, with the scoped constraints, found every path
between the two clocks inside one of the new exceptions and none in a
plain setup group, so nothing else crossed.

Layout (commit 07ee86d, 8 threads): synthesis of the top again (50,407
cells, from the new slice view), then the layout to GDS in 5 minutes with
0 router markers. The flow's own report gave setup +43.9 ps and hold
+5.2 ps.

Top sign-off run 4 (``signoff run signoff/fpi_top.toml``, 25 minutes)
passed 28 checks. ``crossings`` passed with the scoped exceptions. Two
checks failed, both on records rather than on the layout:

.. code-block:: text

   FAIL  levels       0 of 1 items passed
           fail fpi_slice: build/signoff/fpi_slice_whole/report.json says FAIL
   FAIL  record       15 of 19 items passed
           fail core_area_um2: 1.6108e+05, recorded as 1.6473e+05 (within 3.29e+03)
           fail die_area_um2: 1.6108e+05, recorded as 1.6473e+05 (within 3.29e+03)
           fail exceptions: 14, recorded as 8 (within 0.02)
           fail setup_slack_ns: 0.057854, recorded as 0.029297 (within 0.02)

The slice's report failed only on its own record (run 7). The new figures
were recorded with ``--record`` on the checks that give them, and the
whole runs of both levels are repeated from a clean checkout for the
closing figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen outline, run 3 (c05d210)
     - 52% outline, run 4 (07ee86d)
   * - Die
     - 544.752 x 302.400 um, 164,733 um2
     - 532.656 x 302.400 um, 161,075 um2
   * - Setup, SS
     - +29.3 ps
     - +57.9 ps
   * - Hold, FF
     - +4.7 ps
     - +6.6 ps
   * - IR drop (top's share, 2.0%)
     - 1.56%
     - 1.57%
   * - Port skew
     - 22 ps
     - 29.7 ps
   * - Clock latency, SS
     - 419 ps
     - 453 ps
   * - Exceptions
     - 8
     - 14
   * - Power
     - 331.4 mW
     - 331.3 mW

The project's own checks (``make own-checks`` on these layouts) all passed,
and each failed on its bad input:

.. code-block:: text

   PASS scan shift fpi_slice: 4 of 4 chains shift their pattern, longest 1390 flops
   PASS scan shift fpi_top: 21 of 21 chains shift their pattern, longest 3277 flops
   PASS reset simulation fpi_top: no control output unknown from the end of a 40 ns reset to 400 clk cycles after it
   PASS flat timing: setup 10.9 ps at slow func, hold 5.2 ps at fast func
   PASS slice utilization 51.49% on the final layout (target 52%, window 51% to 53%)
   PASS slice channels widest 10.800 um on the final layout (at most 12 um)
   PASS SLVT share slice 4.2% on the final layout, 969 of 22833 cells
   PASS SLVT share top 9.3% on the final layout, 8191 of 88002 cells
   PASS clock insertion 496.9 ps at the latest clock pin, slow corner with derates (at most 595 ps)
   PASS clock skew 95.3 ps across both levels, slow corner (at most 100 ps)
   PASS clock skew 73.6 ps across both levels, fast corner (at most 100 ps)

The skew across both levels at SS rose from 84.8 to 95.3 ps and is now
the figure with the least margin. The top's tree is balanced against the
slice's clock arrival of 245 ps at SS (the view's latency), which is about
the same as before, so the rise is in the spread of the top's own sinks;
it has not been traced further.
