Spare cells and decap, run 23
=============================

Run 23 is the layout of release 1.1. It adds a planned set of spare cells
after scan stitching and decap in the free sites ahead of the detailed
route, and writes the delay chains of the clock tree and shift hold stages
with one procedure (``flow/delay_chain.tcl``). The RTL, the constraints and
every earlier stage are run 22's.

Changes
-------

The spare stage (``flow/spares.tcl``, settings section Spare cells) puts a
cluster in every 140 x 146.3 um square of the core that holds logic, as
the specification's floorplan section derives. On the scan database it
reported::

    clusters 125 (west 57, channel 54, east 14), grid 140.0 x 146.3 um
    spare area 17010 um2, 2.05% of 828745 um2 of logic
    farthest logic cell 101.4 um from a cluster, at (2109.4, 451.7)

The first attempt left every spare flop's clock pin open, because its LEF
type is CLOCK and the stage tied only SIGNAL pins. The first version of
``scripts/spare_report.tcl`` had the same gap and passed that database. A
query of one flop showed the open pin, both were fixed, and the run started
again from the spare stage. On a copy with one NAND input cut and one flop
clocked from the reset net the report printed three FAIL lines and exited
1. On run 23's final database it passes, with all 1,125 spare cells in
place.

The clock tree stage found the spare flops on the root net like any ungated
register (``trunk: 60 clock gates on 16 taps, 617 registers below them``,
492 in run 22). The route stage fills every free site with
``sg13g2_decap_8`` and ``sg13g2_decap_4`` and the rest with
``sg13g2_fill_2`` and ``sg13g2_fill_1`` in one ``filler_placement`` pass
ahead of the detailed route. The decap fault of release 1.0 and both
placement traps are traced in the record Decap cells and Metal1 spacing.

Build and sign-off
------------------

``make final`` on commit c3ae42d ran from run 22's scan database (build
folder runL), and ``make final`` on a clean clone of commit e143465, whose
flow inputs equal c3ae42d's, ran from an empty build folder. Both wrote
the same netlist and DEF (SHA-256). The detailed route took 13 minutes for
its second antenna round where run 22 took 2, and ended with no violation
and no antenna net::

    [INFO DRT-0199]   Number of violations = 10867.
    [INFO DRT-0199]   Number of violations = 1436.
    [INFO DRT-0199]   Number of violations = 890.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.

With the decap in view the router left Metal1 in the free sites alone, and
Metal1 signal wire fell from 10,012 um to 267 um. ``make signoff`` on the
clean clone, pulled to commit cc2ad51 (views from this layout, no flow
change), ended in ``SIGNOFF PASS haboob_ecr: 30 passed``, with the kit's
DRC deck and its extra rules (64 min) and LVS passing on 114,632 decap
cells. Every script of our own passed: the clock reports at every corner,
the four-state start-up, the proofs, the shift gate check, the floorplan
check, the spare cell report, the scan shift simulation and the five-switch
test at both corners. ``--record`` wrote ``runs/signoff.csv``.

Before and after
----------------

=================================== ======================= =======================
Figure                              Run 22                  Run 23
=================================== ======================= =======================
Setup, slow corner                  func8 +0.234 ns,        func8 +0.214 ns,
                                    func7 +1.097 ns,        func7 +1.105 ns,
                                    shift +13.52 ns         shift +12.39 ns
Hold, worst of all modes, corners   +0.031 ns, fast         +0.021 ns, fast
Core clock insertion, slow          2.429 ns (func8),       2.405 ns (func8),
                                    2.377 ns (func7)        2.353 ns (func7)
Core clock skew, slow               0.373 ns                0.378 ns
Rise minus fall, slow               34.6 ps (func8),        35.2 ps (func8),
                                    32.6 ps (func7)         33.2 ps (func7)
Rise minus fall, typical            26.6 and 28.5 ps        27.7 and 29.6 ps
Rise minus fall, fast               15.6 and 18.0 ps        16.7 and 19.1 ps
Shortest switch phase, slow         4.527 ns (root)         4.524 ns (``tx_clk``)
Utilization, sign-off               60.1%                   60.4%
Cell area (no fill or decap)        950,659 um2             962,365 um2
Static IR drop, VDD and VSS         0.14% and 0.13%         0.14% and 0.12%
Workload power                      38.76 mW                40.29 mW
Decap                               none                    3,806 pF (estimate)
=================================== ======================= =======================

Every figure still meets its limit. Where a margin shrank, the cause is:

* func8 setup, 20 ps. The worst path is the same
  (``u_equalizer.operand_half_reg`` to ``weight_sum[15]``). Its launch
  clock arrives 39 ps earlier and its capture clock 49 ps earlier, since
  the tree was built again with 125 more sinks on the free taps.
* shift setup, 1.1 ns. The worst check is the recovery of ``core_rst_n``
  at ``u_chan_est.u_interp.updated_twice[1]_reg``. The synchronized core
  reset now also reaches the 125 spare flops, and repair put three more
  buffers (``fanout23710``, ``fanout23689``, ``fanout23684``) at the head
  of its net, 1.14 ns in all at the slow corner. The same path in func8
  went from +1.94 to +0.74 ns of recovery slack.
* Hold, 10 ps. The worst endpoint moved from ``u_rxbuf1.u_macro/A_DIN[1]``
  to ``u_pilots.u_macro/A_DIN[1]`` at the fast corner. That path took
  0.519 ns from the launch register's output to the pin in run 22 and takes
  0.298 ns now, with other hold buffers from the tree stage's repair, and
  the SRAM clock arrives 52 ps earlier. The repair aims at 0.1 ns on
  placement parasitics, and the routed path keeps 0.021 ns.
* Skew, 5 ps, and rise minus fall, 0.6 to 1.1 ps. The latest sinks are now
  spare flops at the east end (``spare_east_02_flop``). The ``tx_clk`` tap
  buffer hangs on free tap 15's branch instead of tap 11's, because the
  east clusters gave that branch the leaf buffer nearest the pin, and its
  way passes four pairs of pad inverters where run 22's passed one. Each
  pair at the slow corner delays the falling edge 2 to 5 ps more than the
  rising one, so ``tx_clk``'s low phase in the switch test fell from 4.551
  to 4.524 ns and is now the shortest.
* Power, 1.53 mW. Clock power rose by 0.96 mW with the spare flops and the
  tree buffers that serve them, and leakage by 0.085 mW with the decap.

Not checked
-----------

The decap capacitance rests on the typical device model alone, without
wiring or well capacitance. No metal-only change has been made with the
spares yet, so their reach by metal rests on the report's tracing of each
pin's net, not on a routed change.
