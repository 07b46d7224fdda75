Runs
====

Each row is one run of the flow on the full RTL as it stood when the run
started. Timing is the main mode func8 at the slow corner (1.08 V, 125 C)
with 5% derates and the specification's uncertainty. Up to run 6 it is on
placement parasitics with ideal clocks, so those hold figures mean little.
Run 7 gives timing at global route with the built tree, at both the slow
and the fast corner in one session. Overflow is the global route's, DRC
the detailed router's count. Area is the placed cell and macro area, with
its share of the core.

=== ======== ================ ========= ========= ========= ======== ===== ================= ========================
Run Taps     Stage reached    WNS (ns)  TNS (ns)  Hold (ns) Overflow DRC   Area (um2)        Record
=== ======== ================ ========= ========= ========= ======== ===== ================= ========================
1   24       placement [#]_   -7.080    -2277.4   -0.715    none     none  2,647,946 (56%)   :doc:`adder_mapping`
2   24       placement [#]_   -3.942    -488.4    -0.703    none     none  2,479,150 (56%)   :doc:`adder_mapping`
3   24       placement        -4.115    -597.8    -0.716    none     none  2,454,609 (56%)   :doc:`placement_timing`
4   24       placement        -0.426    -1.83     -0.707    none     none  2,457,430 (56%)   :doc:`placement_timing`
5   12       placement        -0.442    -3.58     -0.708    none     none  2,345,999 (56%)   :doc:`cell_count`
6   24       placement        -0.707    -18.43    -0.702    none     none  2,456,155 (56%)   :doc:`adder_mapping`
7   12       sign-off [#]_    -0.857    -25.78    -0.467    0        0     2,352,240 (56%)   :doc:`routing`
8   12       placement [#]_   -0.691    -1.60     -0.706    none     none  not kept          :doc:`adder_mapping`
9   12       placement [#]_   -0.065    -0.065    -0.702    none     none  2,402,405 (57%)   :doc:`adder_mapping`
10  12       scan [#]_        +0.254    0.000     -0.700    none     none  2,402,628 (57%)   :doc:`adder_mapping`
11  12       sign-off [#]_    +0.214    0.000     -0.662    0        0     2,490,753 (59%)   :doc:`signoff_2`
12  12       global route     -3.800    -190.17   -0.087    0        none  not kept          :doc:`clock_trunk`
13  12       global route     -0.919    -37.42    -0.072    0        none  not kept          :doc:`clock_trunk`
14  12       shift hold [#]_  +0.008    0.000     +0.099    none     none  not kept          :doc:`clock_trunk`
15  12       sign-off [#]_    +0.068    0.000     +0.034    0        0     2,498,927 (59%)   :doc:`clock_trunk`
16  12       detailed route   ..        ..        ..        ..       stop  not kept          :doc:`clock_trunk`
17  12       sign-off [#]_    -0.271    -0.271    +0.036    0        0     2,517,316 (60%)   :doc:`clock_trunk`
18  12       placement [#]_   +0.232    0.000     -0.707    0        none  2,401,763 (57%)   :doc:`grid_layers`
19  12       sign-off [#]_    +0.074    0.000     +0.047    0        0     2,517,824 (60%)   :doc:`closure`
20  12       sign-off [#]_    +0.009    0.000     +0.054    0        0     2,518,526 (60%)   :doc:`closure`
21  12       sign-off [#]_    +0.399    0.000     +0.049    0        0     2,515,928 (60%)   :doc:`clock_duty`
22  12       sign-off [#]_    +0.234    0.000     +0.031    0        0     2,534,335 (60%)   :doc:`clock_duty`
23  12       sign-off [#]_    +0.214    0.000     +0.021    0        0     2,546,042 (60%)   :doc:`spare_cells`
24  12       sign-off [#]_    +0.214    0.000     +0.021    0        0     2,546,042 (60%)   :doc:`short_symbol`
25  12       sign-off [#]_    +0.069    0.000     +0.032    0        0     not kept          :doc:`compact`
26  12       hold [#]_        ..        ..        ..        ..       none  not kept          :doc:`compact`
27  12       sign-off [#]_    +0.327    0.000     +0.045    0        0     2,409,160 (72%)   :doc:`compact`
28  12       sign-off [#]_    +0.327    0.000     +0.045    0        0     2,409,160 (72%)   :doc:`compact`
29  12       sign-off [#]_    +0.284    0.000     +0.043    0        0     2,557,119 (76%)   :doc:`short_symbols`
30  12       sign-off [#]_    +0.311    0.000     +0.018    0        0     2,551,870 (76%)   :doc:`merged_symbols`
31  12       sign-off [#]_    +0.226    0.000     +0.039    0        0     2,563,156 (76%)   :doc:`sram_diodes`
32  12       sign-off [#]_    +0.340    0.000     +0.019    0        0     2,564,357 (76%)   :doc:`sram_diodes`
=== ======== ================ ========= ========= ========= ======== ===== ================= ========================

.. [#] Stopped after the timing report on two unconstrained endpoints, the
   forwarded clock ports, which the check then still counted as data.
.. [#] Stopped after the timing report on 7,270 unconstrained endpoints in the
   channel estimator, whose interpolator and weight registers had no clock in
   that state of the RTL.
.. [#] Timing at global route, area at placement. The netlist is the one
   synthesized before the Kogge-Stone mapping was dropped. See
   :doc:`clock_tree`, :doc:`routing`, :doc:`grid_metal5` and
   :doc:`signoff_1`.
.. [#] A scratch copy of the flow with 4 threads and the default carry
   mapping, on the RTL before the transform's second multiplier stage. Its
   area was not kept, since run 9 reused the scratch build folder.
.. [#] As run 8, on the RTL with every unit pipelined (41,850 cells). Area
   is the placed design area that the flow reports.
.. [#] A clean clone of the committed flow with bus ports kept in
   synthesis and the outline frozen, through placement and scan stitching
   (4 threads). Timing is after placement.
.. [#] ``make signoff`` on commit 05e52a8, the stock clock tree. Timing is
   sign-off's, on extracted parasitics, and hold is the worst of the slow and
   fast corners in func8.
.. [#] Setup after the shift hold stage, hold after the clock tree stage,
   both in func8 on placement parasitics.
.. [#] ``make final`` and the complete sign-off run on commit b3662e2,
   with our own trunk and the shift hold stage. Timing is sign-off's, on
   extracted parasitics, and hold is the worst of the three corners in
   func8.
.. [#] A scratch copy of the flow with the changes that its record lists,
   from synthesis on, and sign-off without DRC.
.. [#] The pdn and place stages with 4 threads on the current floorplan
   database, with the grid on Metal5 and TopMetal1 alone. Overflow is from
   a global route of the placed design before the clock tree.
.. [#] ``make final`` on commit 72dcb76 in a scratch copy, and sign-off
   without DRC or the function checks. Hold is the worst of three modes and
   three corners, at the fast corner.
.. [#] ``make final`` on commit 509c2f7 and ``make signoff`` with
   ``--record`` on the same flow. Hold as for run 19.
.. [#] ``make final`` on commit 350a5b8, the register file fix, and
   sign-off's slack check alone. Hold as for run 19.
.. [#] The clock tree stage and those after it on the flow of commit
   35bb00e, from run 21's scan database, and ``make signoff`` with
   ``--record`` on commit 82e7e01, the closing run. Hold as for run 19.
.. [#] ``make final`` on the flow of commit c3ae42d, with spare cells and
   decap, both from run 22's scan database and from an empty build folder
   (same netlist and DEF), and ``make signoff`` with ``--record`` on the
   clean build at commit cc2ad51, the closing run of release 1.1. Hold as
   for run 19.
.. [#] Release 1.2: STATUS.SHORT_SYMBOL by a metal-only change on run 23's
   final database, eight spare cells and 19 nets routed again on Metal1 to
   Metal3. ``make signoff`` on a clean clone of commit c71e114 from an
   empty build folder, with ``--record`` for the change's configuration.
   Area and overflow are run 23's, since no cell changed.
.. [#] Release 1.3, the derivative in the shorter strip, with its first
   settings. Sign-off's slack, clocks, electrical, routing and antenna checks
   on its final database. Electrical and routing failed.
.. [#] Release 1.3 with the spare flops on the scan chains, stopped at the
   hold stage to take run 25's fixes.
.. [#] Release 1.3 with run 25's fixes, built by ``make compact-final`` and
   signed off in ``make signoff``. Sign-off fails on the port skew of mode
   shift, 1.244 ns against 1.2. Area is of the shorter core.
.. [#] Run 27 with the clocks of eleven registers beside the switch delayed
   in the ECO stage, built by ``make compact-final`` and signed off in
   ``make signoff``. Shift port skew 0.872 ns against 1.2. Placement, and
   so the area, is run 27's.
.. [#] Release 1.4: run 28's strip, flow and settings on the RTL with short
   symbols dropped whole and register accesses kept whole under a reset of
   one domain, built by ``make final`` and signed off in ``make signoff``.
.. [#] Release 1.5: run 29's strip and settings on the RTL with merged
   symbols dropped, and the clock tree stage's inverter pairs at the heads
   of local trees, built by ``make final`` and signed off in ``make
   signoff``.
.. [#] Run 30's netlist with antenna diodes at every SRAM input and
   beside every gate that an SRAM output drives. Sign-off failed on the
   slew of eight write mask pins and on the views, which were run 30's.
.. [#] Release 1.6: run 31 with slew and load repaired again after the
   diodes, built by ``make final`` and signed off in ``make signoff``.

``signoff.csv`` holds run 32's main figures, written by ``signoff run
signoff/haboob_ecr.toml --record``. Runs 12 to 14 ran the clock tree stage and later ones from run 11's scan
database, with timing on placement parasitics, except for runs 12 and 13,
whose figures are from global route. Run 32 is the current layout, release 1.6. Run 30, release 1.5, builds at
commit 197efa3, and run 29, release 1.4, at
commit faa2d9d, and runs 23, 24 and 28, the layouts of releases 1.1 to
1.3, at commit b81b5be.
Run 7 was the first routed. Run 5's core, 4,116.0 x
1,024.38 um, is now the frozen outline. Run 5's long paths, all RTL paths
of one cycle, were:

============================= ====================== ============================== ==========
Module                        From                   To                             Worst (ns)
============================= ====================== ============================== ==========
``ecr_interp``                ``period``             ``operand_i``, ``operand_q``   -0.442
``ecr_mac_lane``              ``coefficient_i``      ``product_i``, ``product_q``   -0.329
``ecr_equalizer`` multiplier  ``imaginary_saved``    ``delayed_result``             -0.006
============================= ====================== ============================== ==========

:doc:`sram_diodes` puts antenna diodes at the SRAMs and checks the GDS
with the SRAMs' own metal. :doc:`hand_off_views` puts antenna figures on the LEF pins and takes the
model writer's forwarded clock tables without a path out of the timing
models. :doc:`switch_sweep` runs the netlist switch test at eight start offsets of
the two oscillators on runs 22 and 23. :doc:`decap` traces the Metal1 spacing fault of decap cells on a copy of
run 22's final database and gives each decap cell's capacitance.

The power grid was first designed on a development netlist before the units
landed, see :doc:`grid_channels`, and got its Metal5 straps over the logic
back in run 7, see :doc:`grid_metal5`.
