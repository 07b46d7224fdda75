SHORT_SYMBOL by metal-only change, run 24
=========================================

Run 24 is release 1.2. It adds STATUS.SHORT_SYMBOL (interface description,
STATUS) to run 23 by a metal-only change on run 23's routed database, with
two of its spare clusters. Run 23's RTL, bench, flow stages and constraints
stay as they are, so ``make final`` still builds run 23. The RTL and bench
changes are patches in ``eco/short_symbol`` that make applies to copies
under ``build/short_symbol``, and the change itself is a scripted stage on
run 23's final database (``make short-symbol``).

Plan
----

Bit 8 was chosen after reading run 23's netlist. Both read-path registers
of bit 8 are there, ``access_read_data[8]_reg`` in the core domain, which
carries STEP's low bit for CANCELLER, and ``apb_prdata[8]_reg`` in the APB
domain, which carries BUSY. Of the other free STATUS bits, 6, 7 and 13 to
15 have no core register and a constant APB register, and no spare flop
runs on ``pclk``. So the flag lives in the core domain, and the existing
bit 8 path carries it to APB.

The change joins these nets, found by the registers and pins that drive
them:

================================== ==============================================
Net in run 23                      Found as
================================== ==============================================
``symbol_stored``                  Q of ``symbol_stored_reg`` (framer)
``stored_buffer``                  Q of ``stored_buffer_reg`` (framer)
``fill_buffer``                    Q of ``fill_buffer_reg`` (framer)
``access_status``                  Q of ``access_status_reg`` (register handshake)
``access_write``                   Q of ``access_write_reg`` (register handshake)
``_27911_``, serve inverted        input of the inverter that drives GATE of
                                   ``u_config_sync.u_response_gate.u_cell``
``_01949_``, bit 8's next value    D of ``access_read_data[8]_reg``
================================== ==============================================

``eco/short_symbol/connect.tcl`` takes, for each group, the free cluster
with the least sum of Manhattan distances to the drivers it joins. A
cluster is free while every output is open and every input is on its own
tie nets.

=================== ================ ============================ ===================================
Cluster             Place (um)       Distance sum                 Serves
=================== ================ ============================ ===================================
``spare_west_02``   78.7, 525.4      335.8 um to 5 points         the flag, by the register handshake
``spare_west_30``   638.9, 521.6     950.9 um to 4 points         ``symbol_short``, by the framer
=================== ================ ============================ ===================================

The cells compute exactly what the RTL patch writes:

================================= ==================================================================
Spare cell                        Connection and function
================================= ==================================================================
``spare_west_30_inverter``        ``~stored_buffer``
``spare_west_30_mux2``            S ``fill_buffer``, A0 ``stored_buffer``, A1 the inverter:
                                  ``stored_buffer ^ fill_buffer``
``spare_west_30_and_or``          A1 ``symbol_stored``, A2 the mux, B1 tied low: ``symbol_short``
``spare_west_02_nor2``            ``~(~serve | access_write)`` = ``serve & ~access_write``
``spare_west_02_nand2``           with ``access_status``: ``~status_read``
``spare_west_02_and_or``          A1 the flag, A2 ``~status_read``, B1 ``symbol_short``: the
                                  flag's next state, ``symbol_short | (flag & ~status_read)``
``spare_west_02_flop``            the flag, ``u_config_sync.short_symbol``, clocked from the core
                                  clock's root net and reset by ``core_reset_n`` as placed
``spare_west_02_mux2``            S ``access_status``, A0 ``_01949_``, A1 the flag: D of
                                  ``access_read_data[8]_reg``
================================= ==================================================================

The RTL patch (``eco/short_symbol/rtl.patch``) adds ``symbol_short =
symbol_stored & (stored_buffer != fill_buffer)`` to the framer and, in the
register handshake, a register set by ``symbol_short``, else cleared by
``serve & ~access_write & access_status``, reset by the core reset, at bit
8 of the STATUS word. Resynthesis of the patched copy with the frozen
script names the register ``u_config_sync.short_symbol_reg``, and
sign-off's equivalence check pairs it with the spare flop by function
without a rename. ``apb_prdata[8]_reg`` needs no change.

Nineteen nets change, eight new and eleven with run 23's wire removed: the
five joined nets and ``_27911_``, ``_01949_`` and the four tie nets whose
pins were taken. Every other net, the clock tree included, keeps run 23's
wire, and only Metal1 to Metal3 with Via1 and Via2 are planned. That sets
the targets of the change's configuration (``signoff/haboob_ecr_short_symbol.toml``):
no cell added, removed or moved, at most 19 nets rerouted, and every mask
from Via3 up held.

Change stage
------------

``connect.tcl`` reported::

    eco: spare_west_02 chosen, 335.8 um to 5 points
    eco: spare_west_30 chosen, 950.9 um to 4 points
    eco: 19 nets changed, clusters spare_west_30 and spare_west_02

The router moves the neighbours of what it routes, whatever their wire
type, so ``route.py`` reads the connected DEF into a scratch database,
turns every other net into special wiring with its shapes and patches as
they are, and routes the 19 nets on Metal2 and Metal3 globally and Metal1
to Metal3 in detail. ``splice.py`` then copies their wires into the
connected database, which still holds every other wire exactly as run 23
has it, and checks that each copied net reads in DEF as the router left
it::

    eco: 58718 nets held as special wiring, 690334 shapes and 87505 patches
    eco: 19 nets to route
    [INFO GRT-0018] Total wirelength: 1953 um
    [INFO DRT-0199]   Number of violations = 32.
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length on LAYER Metal2 = 467 um.
    Total wire length on LAYER Metal3 = 1192 um.
    eco: 19 nets copied, 1669.0 um of wire
    eco: 19 nets equal to the router's wiring in DEF

Global routing counts no held net against capacity, so its congestion
report (no overflow) says little. The detailed router does see the held
shapes, and sign-off's routing and DRC checks judge the result. The stage
takes about six minutes, two of them in routing.

The first version of the stage lost every patch, the short Metal2 and
Metal3 rectangles that the router adds for minimum area. The database's
Python binding returns an empty box for a patch, so ``splice.py`` copied
none of the routed nets' patches and ``route.py`` held none of the other
nets'. Its own router reported no violation, but sign-off's routing check
on that database failed::

    fail rules/Metal_Spacing/Metal2: 3 ... _01782_ and _27911_ at 46.560 538.648 um, ...
    fail rules/Min_Area/Metal2: 14 ... _27911_ at 44.640 531.300 um, access_status at 26.400 579.600 um, ...

The 14 minimum-area faults sat on the routed nets, one for each lost
patch. The three spacing faults were new wires laid against patches of
held nets (``_01782_`` has one at 46.56, 538.71 to 539.28 um) that the
scratch database did not show. Both steps now read patches from the DEF
(``def_nets.py``), and ``splice.py`` fails unless every copied net's
wiring, patches included, equals the router's in DEF. On the same
connected database the stage then routed with the patches in view and
the routing check passed.

Measured in the database, the 19 nets carry 1,678 um of wire against 455
um on the eleven old ones, so the change adds 1,223 um. ``symbol_short``
alone is 574 um, from the framer's cluster to the handshake's along
Metal3. Sign-off's wire length rises from 2,729,856 um to 2,731,075 um.

Masks
-----

``eco/short_symbol/close_up.py`` compares the two GDS files layer by layer
outside the cells:

=========== ============== ================
Layer       Added (um2)    Removed (um2)
=========== ============== ================
Metal1      0.75           0.27
Via1        0.45           0.16
Metal2      72.59          19.10
Via2        3.18           1.44
Metal3      231.82         37.64
=========== ============== ================

Every other layer, Via3 to TopMetal2 included, is equal. The Metal1 shapes
are the router's pin access patches. Sign-off's frozen check compares the
change's database with run 23's: ports, pins, pin order, outline,
placement, base layers, clock tree and the layers from Via3 up.

.. image:: short_symbol_close_up.png

The changed area, 770 um wide: added wiring red, removed blue, over run
23's Metal2, Metal3 and cell outlines. The handshake's cluster is on the
left, the framer's on the right, joined by ``symbol_short``. Full layout:
``layout_short_symbol.png``.

Build and sign-off
------------------

``make signoff`` on a clean clone of commit c71e114, from an empty build
folder, built run 23 with the frozen flow, resynthesised the patched RTL,
ran the change stage and wrote both layouts' views. It then signed off
both configurations side by side. The run 23 layout it built has the same
DEF (SHA-256) as the build on which the change was first made, and the
change's DEF is the same on both builds. It ended in ``SIGNOFF PASS
haboob_ecr_short_symbol: 31 passed`` for run 24, with ``--record``, and
``SIGNOFF PASS haboob_ecr: 31 passed`` for run 23, whose record check found
release 1.1's figures again. The kit's DRC deck with its extra rules took
54 minutes on run 24 and 61 on run 23, side by side. Gate-level simulation
of the patched bench on run 24's netlist passed all 24 items, and the
equivalence check paired the spare flop with the resynthesised register
``u_config_sync.short_symbol_reg`` without a rename.

Every script of our own passed beside them: the clock reports on both
layouts at every corner, the four-state start-up, the proofs, the shift
gate check, the floorplan check, the spare cell and decap reports on run
23, the scan shift simulation through all eight chains of both final
netlists, and the five-switch netlist test on both at the slow and fast
corners. After commit c71e114, ``route.py`` changed in form only (commit
d28b138), and on the same connected database it wrote the same scratch
and routed DEF (SHA-256).

The spare cell report of release 1.1 (``scripts/spare_report.tcl``) is not
part of release 1.2's sign-off, because it requires every spare to be tied
and unloaded. Run by hand on the change's database, it finds all 1,125
spare cells in place and reports exactly the 25 pins that the change
connected, on the eight used cells of the two clusters, and nothing else.

Before and after
----------------

Run 23 figures come from ``signoff/haboob_ecr.toml`` and run 24 figures
from ``signoff/haboob_ecr_short_symbol.toml``, both on the same build.

=================================== ======================= =======================
Figure                              Run 23                  Run 24
=================================== ======================= =======================
Setup, func8, slow / typ / fast     +0.2139 / +2.0849 /     +0.2139 / +2.0849 /
                                    +2.9850 ns              +2.9850 ns
Setup, func7, slow / typ / fast     +1.1052 / +2.7479 /     +1.1051 / +2.7479 /
                                    +3.6480 ns              +3.6480 ns
Setup, shift, slow / typ / fast     +12.386 / +16.497 /     +12.378 / +16.493 /
                                    +17.916 ns              +17.916 ns
Hold, func8 and func7, slow / typ / +0.1685 / +0.0887 /     +0.1685 / +0.0887 /
fast                                +0.0209 ns              +0.0209 ns
Hold, shift, slow / typ / fast      +0.1685 / +0.0887 /     +0.1685 / +0.0887 /
                                    +0.0209 ns              +0.0209 ns
Core clock insertion, slow          2.405 ns (func8),       2.405 ns (func8),
                                    2.353 ns (func7)        2.353 ns (func7)
Core clock skew, slow               0.378 ns                0.378 ns
Rise minus fall, slow / typ / fast  35.2 / 27.7 / 16.7 ps   35.2 / 27.7 / 16.7 ps
(func8)
Shortest switch phase, slow / fast  4.524 / 4.547 ns        4.524 / 4.547 ns
Power, workload, typical            40.295 mW               40.296 mW
Static IR drop                      0.137% (1.649 mV)       0.137% (1.649 mV)
Nets rerouted                       none                    19, target at most 19
Cells added, removed, moved         none                    0, 0, 0, target 0
Wire                                2,729,856 um            2,731,075 um (+1,220)
=================================== ======================= =======================

Every change in timing is under 10 ps. The largest, 7.9 ps of shift
setup at the slow corner, is on the worst shift path, the recovery of
``core_rst_n`` at ``u_chan_est.u_interp.updated_twice[1]_reg``. No cell or
held wire on it moved. Its reset buffers' nets gain coupling from new
wires laid beside them (``fanout23689`` from 87.41 to 88.64 fF), and the
arrival grows from 28.4415 to 28.4494 ns. The worst func8 and func7 setup
slacks move by 0.1 ps at most, and hold by 5 fs at most. The clock figures are
equal at the reports' precision because no clock net was touched, and
the used spare flop sat on the core clock root from run 23 on. Power
rises by 0.001 mW, the new nets' switching.

What failed or went unchecked
-----------------------------

* The first change lost the wires' patches and failed sign-off's routing
  check with 17 Metal2 faults. It was fixed in the stage, as described
  above, and the change was built again.
* The flag's 52 stuck-at faults, and the stuck-at-0 on the read
  multiplexer's flag input, are not covered by scan (integration notes,
  SHORT_SYMBOL flag).
* Global routing saw no held wire, so its congestion report is not a
  measure of the change's routing. The detailed router and sign-off's
  routing and DRC checks are.
* The spare cell report is not run on the change in ``make signoff``.
  The hand run above is its only record.
* The close-up was drawn from the build on which the change was first
  made, with the change stage of commit c71e114, whose DEF equals the
  release build's.
* Sign-off's ``rtl`` check settles 310 of its 21,495 compare points on
  20,000 random cycles rather than by proof, as in release 1.1.
* Power and IR rest on the bench's workload activity at the typical
  corner, as in release 1.1.
