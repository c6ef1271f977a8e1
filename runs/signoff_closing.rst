Closing the base revision at the 52% outline
============================================

After the first runs at the new outline (``slice_outline.rst``,
``signoff_outline.rst``) two changes went into the design:

* LR-4 removed the replay barrier and the lost-way event from the RTL
  (commits 93832ad and e9e5b0e, merged in ad49d5f). The slice synthesizes to
  19,770 cells (2,944 um2), so the floorplan script's derivation now gives a
  width of 103.248 um, one step narrower, and the top 530.928 um.
* The first route of that netlist missed setup by 3.1 ps in the flow's own
  report, on the path from ``lk_valid`` into the enable of the slice's root
  clock gate:

  .. code-block:: text

     550.0  839.9 v input external delay
      30.6  891.9 v remap2782/Y (OR2x6_ASAP7_75t_SL)
      49.3  941.2 v remap2899/Y (OR3x2_ASAP7_75t_SL)
       4.6  972.5 v u_clock_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
      53.4 1053.4   clock network delay (propagated)
     -54.0  969.4   library setup time
              -3.1   slack (VIOLATED)

  The gate sits at the root, so its clock pin is 237 ps ahead of the
  registers' mean arrival, which the port's outside delay counts from. Repair
  does not size clock gates. On the routed database the gate's LVT twin (same
  footprint) read +21.0 ps on that path, and SLVT +33.0 ps. The tree stage
  now takes the LVT gate for the slice's root (commit 45720de), which keeps
  SLVT for repair. The worst path of the routed slice is then +34.2 ps.

Layout of commit 45720de, 8 threads: slice to GDS and views in 2 minutes, top
in 4.5 minutes, 0 router markers at both levels.

Sign-off on the sources of commit 302e26b (the same RTL, flow and
constraints as 45720de): slice run 9, 6.9 minutes, and top run 6, 30
minutes, ``signoff run signoff/NAME.toml --out build/signoff/NAME_whole``.

.. code-block:: text

   SIGNOFF PASS fpi_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fpi_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Slice run 8, on the same layout before the setup figure was recorded, had
failed only ``record`` (``setup_slack_ns: 0.04347, recorded as 0.022404``),
and top run 5 only ``levels``, which reads the slice's run. The setup figure
was recorded with ``--only slack --record`` before runs 9 and 6.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice, run 9
     - Top, run 6
   * - Die
     - 103.248 x 138.240 um, 14,273.0 um2
     - 530.928 x 302.400 um, 160,552.6 um2
   * - Setup, SS
     - +43.5 ps
     - +54.0 ps
   * - Hold, FF
     - +8.7 ps
     - +4.8 ps (shift), +7.2 ps (func)
   * - IR drop
     - 0.51%
     - 1.59%
   * - Port registers from the mean arrival
     - 32.5 ps
     - 24.1 ps
   * - Clock latency, SS
     - 258 ps
     - 453 ps
   * - Clock slew, TT
     - 43.5 ps
     - 43.6 ps
   * - Synthesized cells
     - 19,770 (5,542 registers)
     - 50,218 own, 129,183 over both levels
   * - Coverage, lines and branches
     - 100%, 99.47%
     - 99.85%, 99.62%
   * - Mutants, all and control
     - 93.3%, 85%
     - 93.3%, 85%
   * - Batch and hit latency
     - 76, 12
     - 76, 12
   * - Power
     - 52.9 mW
     - 331.2 mW

The project's own checks on these layouts (``make own-checks``, with the
layouts and netlists as they stood):

.. code-block:: text

   PASS scan shift fpi_slice: 4 of 4 chains shift their pattern, longest 1386 flops
   PASS scan shift fpi_top: 21 of 21 chains shift their pattern, longest 3268 flops
   PASS reset simulation fpi_top: no control output unknown from the end of a 40 ns reset to 400 clk cycles after it
   PASS gating RTL: 11 of 11 runs pass the clock gate and macro enable rules
   PASS gating netlist synth.v synth.v: 11 of 11 runs pass the clock gate and macro enable rules
   PASS gating netlist final.v final.v: 11 of 11 runs pass the clock gate and macro enable rules
   PASS flat timing: setup 21.6 ps at slow func, hold 0.8 ps at fast func
   PASS slice utilization 51.96% on the final layout (target 52%, window 51% to 53%)
   PASS slice channels widest 10.800 um on the final layout (at most 12 um)
   PASS SLVT share slice 3.9% on the final layout, 892 of 23160 cells
   PASS SLVT share top 9.3% on the final layout, 8393 of 90513 cells
   PASS clock insertion 505.6 ps at the latest clock pin, slow corner with derates (at most 595 ps)
   PASS clock skew 96.5 ps across both levels, slow corner (at most 100 ps)
   PASS clock skew 56.2 ps across both levels, fast corner (at most 100 ps)

Every check also failed on its bad input in the same run.

Two figures have little margin. Flat hold across both levels is +0.8 ps at
FF, where each level alone has +4.8 ps or more; the note in the sign-off
help puts hold inside a block 4 to 6 ps worse flat than alone, which is what
we see. The skew across both levels at SS is 96.5 ps of the 100 allowed,
from the top's own sinks against the slices' 258 ps. Neither was worked on
further here.

Clean checkout: ``make PNR_THREADS=8 signoff`` on a fresh clone of 0749741
rebuilt both levels from synthesis and gave the same verdicts
(``SIGNOFF PASS fpi_slice: 29 passed``, ``SIGNOFF PASS fpi_top: 30
passed``) and the same own-check figures as above, in about 70 minutes on a
loaded machine. The release bars (``signoff run --release``) passed on both
configurations on the working layouts. The run's revision B part stops in
the ECO stage (``eco_revb.rst``).
