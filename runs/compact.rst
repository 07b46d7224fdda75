Release 1.3 in the shorter strip, runs 25 to 27
===============================================

Release 1.3 lays out release 1.2's netlist anew in a strip a fifth shorter,
with the settings of ``flow/compact/settings.tcl`` over the base settings
and its build in ``build/compact`` (plan, Release 1.3 floorplan). Three runs
were made. Run 25 was the first, run 26 was stopped, and run 27 is the
layout of release 1.3. Run 27 was built twice from the same scripts, the
second time by ``make compact-final`` on a new machine from an empty build
folder, and every stage figure below came out the same both times.

Run 25, the first layout
------------------------

Run 25 placed at -0.017 ns in func8 with no overflow at global route
(Metal2 52.85%, Metal3 52.29%, Metal4 11.66%, Metal5 17.95%), routed with
no violation, and its ECO stage added one hold cell and one antenna diode.
Its spare cells were still added after scan, as in run 23. A partial
sign-off run on its final database passed slack (63 of 63, setup +0.069 ns,
hold +0.032 ns), clocks (21 of 21) and antennas, and failed two checks:

.. code-block:: text

   FAIL  electrical  u_clock_switch.u_gate_a/GATE slew 3.123 ns (at most 2.507)
   FAIL  routing     3 open nets: store_write_data[27], store_write_data[11], net23831

The gate enables of both oscillator gates were driven from cells some
840 um west of the gates, because the placer had pulled the switch's
eleven registers towards the register file. Under case analysis those nets
are constant, so repair skips them. The fix fixes the eleven registers in
the four rows below the switch (``switch_registers`` in the derivative's
settings, placed by ``place_switch_cell`` in the floorplan stage), so each
enable is a few microns long.

The three opens came from the ECO stage. It ran one incremental global
route for the hold cell and a second for the antenna diode, and the second
lost the guides of three nets that the first had rerouted. The ECO stage
now inserts the diodes right after hold repair and routes hold cells and
diodes in one incremental global route. On run 25's routed database the new
stage passed sign-off's routing check, and on run 23's it changes nothing
(below).

Run 26 put the spare flops on the scan chains (spares stage ahead of scan,
``spare_flops_on_chains``). It was stopped at the hold stage to take the
switch register fix, so it decided nothing about timing.

Run 27, the layout of release 1.3
---------------------------------

Run 27 has both fixes and the chained spares.

============================ ===================== =====================
Stage                        Setup, func8 (ns)     Hold (ns)
============================ ===================== =====================
placement                    -0.122 (TNS -0.357)   ..
clock tree                   +0.097                +0.096
shift hold                   ..                    +0.029
global route                 -0.756 (TNS -36.3)    +0.079
sign-off                     +0.327                +0.045
============================ ===================== =====================

Global route had no overflow, with Metal2 at 53.21%, Metal3 52.87%,
Metal4 11.68% and Metal5 18.19%, against the plan's estimate of 62% and
44%. Detailed route ended with no violation, and the ECO stage found
nothing to fix (``eco: shift hold 0.023 ns, 0 antenna nets``). Sign-off's
slack, electrical, routing and antenna checks pass. Its clock check fails
on one item:

.. code-block:: text

   FAIL  clocks  20 of 21 items passed
     fail port_skew/shift/slow_1p08V_125C/scan_clk: 1.2444 ns (at most 1.2),
     u_clock_switch.u_enable_a_sync.capture_reg/CLK at 1.08, mean 2.324; 6 of 2687 port registers over

The switch register fix causes it. The ten switch registers on the
oscillator sides take their clock ahead of the tree's root, and now that they stand beside those gates they see
``scan_clk`` at 0.99 to 1.09 ns in mode shift, where the mean port register
sees it at 2.324 ns. In run 25 the long wires west had delayed them enough.
Six of them are port registers in shift, so the port skew is 1.244 ns
against the limit of 1.2 ns. Functional modes are
unaffected (port skew 0.166 ns on ``core`` against 0.5). The miss stands in
``signoff/pending``. The fix for the next run is a delay of at least 0.1 ns
on the clock branch of those registers, in the ECO stage or by fixing them
farther from the root, with the enable wires kept short.

Run 23's layout after the shared changes
----------------------------------------

The floorplan and ECO stages and the scan, spares and GDS scripts are
shared with run 23. Run 23 and run 24 were rebuilt by ``make final`` and
``make short-symbol`` on a new machine from an empty build folder, with all
of those changes in:

========== ========================================= ====================================
Layout     Final DEF, SHA-256                        GDS, SHA-256 with date records cleared
========== ========================================= ====================================
run 23     ``e81216d9...b8e47850``                   ``a7981a95...7c064f8``
run 24     ``aa2a09bf...5520c57920b``                ``f5f6cc90...c494662f``
========== ========================================= ====================================

Both equal the earlier builds. KLayout stamps each GDS write with the date,
so the GDS files differ in their 235 date records only, and
``scripts/gds_digest.py`` compares them with those cleared.

Before and after
----------------

Figures of run 27 are from its complete sign-off run and our own scripts
in ``make signoff``. Run 23's are from its release.

================================== ============================== ==============================
Figure                             Run 23                         Run 27
================================== ============================== ==============================
die area                           4,329,802 um2                  3,463,339 um2 (goal 3,463,800)
core area                          4.216 mm2                      3.369 mm2
utilization at floorplan           53.3%                          66.6%
utilization placed                 57.2%                          71.5%
wire length                        2,729,856 um                   2,617,878 um
setup func8, slow / typ / fast     +0.214 ns at slow              +0.327 / +2.154 / +3.035 ns
setup func7, slow / typ / fast     +1.105 ns at slow              +1.166 / +2.817 / +3.698 ns
setup shift, slow                  +12.39 ns                      +13.109 ns
hold, slow / typ / fast            +0.021 ns at worst (fast)      +0.171 / +0.095 / +0.045 ns
clock insertion, func8 / func7     2.405 / 2.353 ns               2.396 / 2.342 ns
clock skew, slow                   0.378 ns                       0.495 ns
rise minus fall, slow              35.2 ps                        37.0 ps
port skew, shift                   under 1.2 ns                   1.244 ns (fails)
shortest switch phase              4.524 ns                       4.530 ns (slow corner)
framing after a switch             within 25,374 cycles           within 25,374 cycles
spare clusters and reach           125, 101.4 um                  100, 102.0 um
spare flops on scan chains         none                           100 of 100
power, typical corner              40.3 mW                        39.3 mW
static IR drop                     0.137%                         0.341% (4.10 mV)
DRC and LVS                        clean                          clean
decap                              114,632 cells, 3,806 pF        47,708 cells, 1,474 pF
================================== ============================== ==============================

Hold is the same at every mode of a corner. Decap capacitance rests on a
typical-corner model and is an estimate.

What was not checked
--------------------

``make signoff`` on a new machine, from an empty build folder, ended in
``SIGNOFF FAIL haboob_ecr_compact (not signed off): 29 passed; failed:
clocks`` for run 27, with DRC (kit deck and extra rules), LVS, power and IR
passing, and ``SIGNOFF PASS haboob_ecr: 31 passed`` for run 23. Run 24's
sign-off run in the same make printed no verdict. Its log ends after the
corners check at 1,866 s, so release 1.2 was not signed off again there.
Every script of our own passed on all three layouts: clock reports,
four-state start-up on both RTLs, proofs, shift gate check, floorplan
checks, spare and decap reports, scan flush (run 27: 8 chains of 833 or
834 registers, no errors) and the five-switch test at both corners. The
eight-offset switch sweep was not run on run 27. No release run was made,
since the port skew miss is open.

A first try of the fix ran the ECO stage on run 27's routed database with a
delay cell (``sg13g2_dlygate4sd2_1``) and a buffer ahead of the ten
registers' clock pins, on four clock nets. It routed with no violation.
Sign-off's clock check on it cleared those ten registers and left one other
register on the oscillator side, ``on_osc_b_reg`` at 1.087 ns, for a port
skew of 1.236 ns (1 of 2,687 port registers over). Setup stayed at
+0.327 ns and hold at +0.045 ns. The try is not in the flow, and the next
one adds ``on_osc_b_reg`` to the delayed registers.
