Slice: the outline at 52%
=========================

The frozen slice (106.704 x 138.240 um) routed at 49.1% utilization, below
the specification's 52%. Its width came from an allowance for scan, tree,
hold and repair cells over the synthesized area (3,912 um2 in all), while
the routed layout of sign-off run 6 held 3,690 um2 of cells and taps. The
outline is now derived from that measured growth, 1.249 over the 2,954 um2
of synthesized cells, at 52% of the rows outside the macros (the two rows
under the port edge are cut). Rounded to the nearest 0.432 um step this
gives 103.680 x 138.240 um (14,332.7 um2), and an estimate of 51.9%.

The slice is 3.024 um narrower, all of it taken from the channels. We
compared three splits on the same netlist (RTL of c05d210) at global route
after the clock tree. Each routed globally with no overflow left and no
congestion on the placed layout.

.. list-table::
   :header-rows: 1

   * - West / east channel (um)
     - Setup after global route (ps)
     - Worst path
     - Die over 100% of what detailed routing fills
     - Tightest gcell
     - Wire length (um)
   * - 20.000 / 16.800
     - -24.2
     - ``rs_credit`` to the slice clock gate's enable
     - 4.3%
     - 119%, west channel at the store's corner
     - 280,283
   * - 19.136 / 17.664
     - -2.2
     - ``lk_valid`` to the slice clock gate's enable
     - 4.0%
     - 118%, west channel beside the store
     - 281,588
   * - 20.864 / 15.936
     - -32.5
     - ``fd_valid`` to the slice clock gate's enable
     - 4.7%
     - 118%, west channel under way 1
     - 282,961

The frozen layout read 3.5% and 117% here. In all three the worst path is
the same one, from a port's valid into the enable of the clock gate at the
slice's clock root, whose clock pin is 236 ps ahead of the registers' mean
arrival. Its slack follows where the placer puts the gate and its OR tree
more than the channels. The internal paths have +4.8 ps or more in every
split. We kept 19.136 / 17.664 um, the least crowded, which still gives
the store's pin side about 20 um as DR-09 asks.

Routed, the slice has 0 router markers, setup +26.4 ps and hold +10.2 ps
in the flow's own report, and 3,657.2 um2 of cells and taps, which is
51.49% utilization, inside the 51% to 53% window. The growth came out at
1.238 this time.

Sign-off run 7 of the slice (commit 07ee86d, ``signoff run
signoff/fpi_slice.toml``, 10.5 minutes) passed 28 checks and failed only
``record``, whose die and core areas still held the frozen outline:

.. code-block:: text

   fail core_area_um2: 14277, recorded as 14693 (within 294)
   fail die_area_um2: 14333, recorded as 14751 (within 295)
   figures: ... die_area_um2=14333 core_area_um2=14277 cell_area_um2=3601.3
     power_mw=52.855 setup_slack_ns=0.029634 hold_slack_ns=0.008761

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen outline, run 6 (c05d210)
     - 52% outline, run 7 (07ee86d)
   * - Die
     - 106.704 x 138.240 um, 14,750.8 um2
     - 103.680 x 138.240 um, 14,332.7 um2
   * - Utilization (own check)
     - 49.1%
     - 51.49%
   * - Setup, SS
     - +22.4 ps
     - +29.6 ps
   * - Hold, FF
     - +11.0 ps
     - +8.8 ps
   * - IR drop
     - 0.40%
     - 0.45%
   * - Port skew
     - 21 ps
     - 17.8 ps
   * - Clock slew, TT
     - 43.5 ps
     - 43.9 ps
   * - Power
     - 52.9 mW
     - 52.9 mW

The congestion map of the placed slice (``slice_congestion.png``) shows no
gcell edge over capacity, and ``slice_routed.png`` is the routed layout.

Not run here: the top with the narrower slices, which is in
``signoff_outline.rst``.
