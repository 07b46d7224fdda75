Haboob-ECR integration notes
============================

Haboob-ECR is one flat hard macro, ``haboob_ecr``, that fills the strip
between the receive front end to the north and the transmit back end to the
south. This note gives the chip team what it needs to place, power, clock,
time and test the block. The ports and registers are described in the
interface description, and the design in the specification.

The delivered layout is run 32, release 1.6, in the compact strip of
section Outline and pins, with its LEF and timing models in ``views``.
Sections that give run 23's figures describe release 1.1's longer strip,
whose clock structure, grid, pin order and interfaces the compact strip
keeps. Figures that come from a layout name its run in the run table.

Release 1.1 outline and pins
----------------------------

The die is 4,135.2 um by 1,047.06 um, a 4:1 east-west strip. The core is
4,116.0 um by 1,024.38 um, with a margin of 9.6 um on the west and east
sides and 11.34 um (three rows) on the north and south sides. Signal pins
are 0.2 um by 0.8 um at the die edge, on Metal2 on the north and south
edges and on Metal3 on the west and east edges, ten tracks apart.

Pin places are pin centres along the edge, x for the north and south
edges and y for the west and east ones, from the die's south-west corner.
The LEF lists the pins in the order of this table, and
``scripts/check_lef_pins.py`` fails ``make views`` when a pin has moved,
the order differs or a signal pin lacks its antenna figures.

====== ========== ====== ======== ======== ===== ==========================================================
Edge   Place      Layer  First    Last     Pitch Pins, in order along the edge
====== ========== ====== ======== ======== ===== ==========================================================
north  west end   Metal2 209.76   344.16   4.8   ``rx_clk``, ``rx_valid``, ``rx_sym_start``, ``rx_guard[1:0]``,
                                                 ``rx_i[11:0]`` interleaved with ``rx_q[11:0]``
north  middle     Metal2 2063.04  2072.64  4.8   ``osc_a_clk``, ``osc_b_clk``, ``scan_clk``
south  east end   Metal2 3795.84  3920.64  4.8   ``tx_sym_start``, ``tx_valid``, ``tx_i[11:0]`` interleaved with ``tx_q[11:0]``,
                                                 ``tx_clk``
west   centred    Metal3 326.34   716.94   4.2   ``scan_in[7:0]``, ``scan_en``, ``scan_mode``, ``core_rst_n``, ``apb_pslverr``,
                                                 ``apb_pready``, ``apb_prdata[31:0]``, ``apb_pwdata[31:0]``, ``apb_paddr[11:0]``,
                                                 ``apb_pwrite``, ``apb_penable``, ``apb_psel``, ``apb_presetn``, ``pclk``
east   centred    Metal3 506.94   536.34   4.2   ``scan_out[7:0]``
====== ========== ====== ======== ======== ===== ==========================================================

A bus runs from its most significant bit, west to east on the horizontal
edges and south to north on the vertical ones. Interleaved buses alternate
bit by bit (``rx_i[11]``, ``rx_q[11]``, ``rx_i[10]`` and so on), which is
the front end's pin order.

The LEF obstructs Metal1 to Metal5 over the whole outline. TopMetal1 holds
only the supply pins, and TopMetal2 is free for the chip.

Every signal pin in the LEF carries the antenna figures of the block's part
of its net, so that the chip's antenna check can add its own wire to them.
``make views`` takes them from the final database and the kit's cell LEF.

============================ ==================================================================
Figure                       Block's part of the net
============================ ==================================================================
``ANTENNAGATEAREA``          inputs: the kit's gate area of every cell input on the net
``ANTENNADIFFAREA``          outputs: the driving cell's diffusion, and an antenna diode's
``ANTENNAPARTIALMETALAREA``  every pin: the net's metal on each layer, the pin shape included
``ANTENNAPARTIALCUTAREA``    every pin: the cut area of the net's vias on each via layer
============================ ==================================================================

Each input drives one buffer or multiplexer, and ``osc_a_clk`` and ``pclk``
also an antenna diode. ``apb_penable`` and 26 bits of ``apb_pwdata`` reach
no cell, so their gate area is 0. Outputs are driven by ``sg13g2_buf_1``,
``sg13g2_buf_4`` or ``sg13g2_buf_8``.

Inside the block, every SRAM input has an antenna diode in the rows beside
its pin, and every cell input that an SRAM output drives has one beside
its cell. ``make antenna`` checks the block's GDS with the SRAMs' own
metal and gates, counting a diode for a metal layer only when that layer
or a lower one joins it, and run 32 has no gate over the ratio of 200.

Metal and cut areas below are summed over the layers. The figures are run 23's.

=============== ========== =============== =========== ========= ================
Pin             Gate (um2) Diffusion (um2) Metal (um2) Cut (um2) Layers
=============== ========== =============== =========== ========= ================
``osc_a_clk``   0.3146     2.0154          69.25       0.253     Metal1 to Metal4
``pclk``        0.2262     2.0154          99.35       0.217     Metal1 to Metal4
``rx_valid``    0.3146                     34.20       0.181     Metal1 to Metal3
``scan_in[7]``  0.1807                     9.33        0.144     Metal1 to Metal4
``apb_penable`` 0                          0.16                  Metal3
``rx_clk``                 2.8272          3.93        0.036     Metal1 to Metal2
``tx_clk``                 2.8272          3.79        0.181     Metal1 to Metal4
=============== ========== =============== =========== ========= ================


Power
-----

The block has one supply domain, VDD and VSS. Its supply pins are the
TopMetal1 straps, which run up the strip over its full core height. Under
them, Metal5 straps 2.38 um wide run along the strip at a 22.68 um pitch,
each on a rail of its own net, and the block has no Metal4 straps.

===== ========== ========== ====== ========================== ================ ===================
Net   Layer      Width (um) Straps First strap centre, x (um)  Pitch (um)       y (um)
===== ========== ========== ====== ========================== ================ ===================
VSS   TopMetal1  3.0        82     22.2                       50.4             10.71 to 1,035.94
VDD   TopMetal1  3.0        81     47.4                       50.4             11.12 to 1,036.35
===== ========== ========== ====== ========================== ================ ===================

We assume that the chip's TopMetal2 straps of each net cross ours every
201.6 um up the block and connect to every strap of their net at each
crossing, VDD at y = 61.74 um and VSS at y = 162.54 um plus multiples of
201.6 um. That gives five feed points on every strap, 405 on VDD and 410 on
VSS, and these are the sources of the block's static IR analysis. A coarser
TopMetal2 pitch or fewer vias at the crossings raise the block's drop and
need a new analysis.

Static IR drop adds across the levels. The chip's supply budget gives the
block 3% per rail, from the feed points to the cells, and the chip's own
drop down to the feed points comes on top of it.

===== ===================== ============================================= ======
Rail  Block's share         Measured drop                                 Run
===== ===================== ============================================= ======
VDD   3% (36 mV at 1.2 V)   0.14%, in func8 on 40 mW of workload power,   23
                            typical corner
VSS   3% (36 mV at 1.2 V)   0.12%, as VDD                                 23
===== ===================== ============================================= ======

Metal density and fill
~~~~~~~~~~~~~~~~~~~~~~

The rows are closed with decap and fill cells, but the block has no fill
shapes on any layer. The free sites take ``sg13g2_decap_8`` and
``sg13g2_decap_4`` ahead of detailed routing, and ``sg13g2_fill_2`` and
``sg13g2_fill_1`` take what is left. Fill of Activ, GatPoly, Metal1 to
Metal5 and TopMetal1 over the block, and every density check, are left to
the chip. The decap cells bring Activ and Metal1 above the kit's global
minimum, but without fill the block is below it on Metal2 to TopMetal1, so
the chip's fill has to reach into it. Over the SRAMs, which take 37% of the
die, only Metal5 and TopMetal1 are free for fill. Densities are over the
whole die, from ``scripts/layer_density.py`` on the GDS.

=========== ======= =================== ======
Layer       Density Kit's global limits Run
=========== ======= =================== ======
Activ       36.1%   35% to 55%          23
GatPoly     24.4%   at least 15%        23
Metal1      37.9%   35% to 60%          23
Metal2      18.2%   35% to 60%          23
Metal3      20.7%   35% to 60%          23
Metal4      19.5%   35% to 60%          23
Metal5      22.1%   35% to 60%          23
TopMetal1   11.6%   25% to 70%          23
TopMetal2   0%      25% to 70%          23
=========== ======= =================== ======

Decap
~~~~~

``scripts/decap_report.tcl`` counts the decap cells on the final database
and adds up their capacitance between VDD and VSS. The capacitance of each
cell is an estimate from the kit's typical transistor models at 1.2 V and
25 C, 35.47 fF for ``sg13g2_decap_8`` and 17.92 fF for ``sg13g2_decap_4``.
The slow models give about 5% less and the fast ones about 4% more.

The clock tree's 2,102 drivers and clock gates are counted as clock cells,
and distance is the gap between two cell outlines. A decap cell near
several clock cells counts once. Of the clock cells, 37 have no decap
within 10 um, and every one has some within 25 um. Regions are those of the
specification's floorplan, and the channel is the logic between the SRAMs
of the three columns.

============================ ======= ================ ===
Decap                        Cells   Capacitance (pF) Run
============================ ======= ================ ===
``sg13g2_decap_8``           99,823  3,540.7          23
``sg13g2_decap_4``           14,809  265.4            23
Total                        114,632 3,806.1          23
Within 10 um of a clock cell 25,394  801.8            23
Within 25 um of a clock cell 55,292  1,772.6          23
West region                  54,909  1,818.5          23
Channel                      28,892  933.4            23
Middle gap                   5,765   196.9            23
Second gap                   6,843   239.2            23
East region                  18,223  618.2            23
============================ ======= ================ ===

Clocks
------

The two board oscillators enter at the middle of the north edge, right
above the clock switch and the root of the core clock tree. The block
forwards its core clock on ``rx_clk`` and ``tx_clk``, and both neighbours
latch our ports on those clocks.

============== ========================== =========================================================
Mode           ``scan_mode``, ``scan_en`` Clocks
============== ========================== =========================================================
func8          0, 0                       core from ``osc_a_clk`` at 109.714 MHz, ``pclk`` at 50 MHz
func7          0, 0                       core from ``osc_b_clk`` at 96 MHz, ``pclk`` at 50 MHz
scan shift     1, 1                       ``scan_clk`` at 25 MHz for every register
scan capture   1, 0                       ``osc_a_clk`` for the core, ``pclk`` for the register file,
                                          one domain per capture
============== ========================== =========================================================

Each clock input drives one buffer beside the switch, and the forwarded
clocks leave through buffers of their own. In scan shift the tester holds
both oscillators low. At power-up both resets must be held for at least
100 ns with ``osc_a_clk``, ``osc_b_clk`` and ``pclk`` running, so that the
switch's enable registers, which have no reset, settle on ``osc_a``.

Insertion
~~~~~~~~~

Arrivals of the core clock from the running oscillator's port, with the 5%
derates of the constraints and the final stage's parasitics. Insertion is
the latest register arrival, and skew the spread of the late arrivals
over every register and SRAM clock pin. The SRAM clock pins lead the
registers by about 0.2 ns on purpose. The forwarded clocks are given from
their earliest early to their latest late arrival at the port.

====== ====== ========== ========== ======================= ================ ================ ======
Mode   Corner Insertion  Skew       Registers, late         ``rx_clk``       ``tx_clk``       Run
====== ====== ========== ========== ======================= ================ ================ ======
func8  slow   2.405 ns   0.378 ns   2.180 to 2.405 ns       1.798 to 2.230   1.894 to 2.328   23
func8  typ    1.641 ns   0.263 ns   1.467 to 1.641 ns       1.212 to 1.515   1.286 to 1.588   23
func8  fast   1.202 ns   0.198 ns   1.056 to 1.202 ns       0.874 to 1.104   0.940 to 1.171   23
func7  slow   2.353 ns   0.378 ns   2.128 to 2.353 ns       1.746 to 2.178   1.843 to 2.276   23
func7  typ    1.610 ns   0.263 ns   1.437 to 1.610 ns       1.181 to 1.484   1.255 to 1.558   23
func7  fast   1.183 ns   0.198 ns   1.038 to 1.183 ns       0.854 to 1.085   0.920 to 1.153   23
====== ====== ========== ========== ======================= ================ ================ ======

The specification caps insertion at 2.7 ns and skew at 0.6 ns, both
exported ports included, at the slow corner.

The register file's ``pclk`` and the scan clock reach their registers as
follows, from the timer's clock latency report for the rising edge
(earliest early to latest late arrival). Each corner reads its own SPEF
from ``make views``, with the maximum RC at the slow corner and the minimum
RC at the fast one.

============ ===== ============== ============== ============== ===
Clock        Mode  Slow (ns)      Typical (ns)   Fast (ns)      Run
============ ===== ============== ============== ============== ===
``pclk``     func8 1.970 to 2.424 1.261 to 1.550 0.857 to 1.058 23
``scan_clk`` shift 1.366 to 3.199 0.786 to 2.035 0.471 to 1.388 23
============ ===== ============== ============== ============== ===

Constraints and port budgets
----------------------------

The constraints for the three sign-off modes are ``constraints/func8.sdc``,
``constraints/func7.sdc`` and ``constraints/shift.sdc``, read from the
repository root. The chip's timing run reads ``haboob_ecr.MODE.sdc``
instead, which the timer wrote from them with every budget resolved to
plain SDC.

Every input is driven by an ``sg13g2_buf_4``, the clock inputs included,
and every output drives 10 fF, ``rx_clk`` and ``tx_clk`` included. The
budgets below hold for such drivers and loads, and a weaker driver or a
heavier load at the chip takes from them.

Budgets are the delays outside the block. The rx inputs are timed from
``rx_clk`` at its pin and the tx outputs to ``tx_clk`` at its pin, APB and
the scan ports in the functional modes from the mean arrival of their
clock at its registers, and every port in shift from the ``scan_clk`` pin.
Minimum delays are 0 ns, so hold takes no credit from the neighbours.

================================= =========== ============ =========== ============ =============
Ports                             Clock       func8 (ns)   func7 (ns)  shift (ns)   Min (ns)
================================= =========== ============ =========== ============ =============
``rx_*`` inputs                   ``rx_clk``  4.1          4.7         16.0         0
``tx_*`` outputs                  ``tx_clk``  4.6          5.2         16.0         0
APB inputs and outputs            ``pclk``    8.0          8.0         16.0         0
``scan_in``, ``scan_out``         core        0.911        1.042       16.0         0
``core_rst_n``, ``apb_presetn``   none        9.115 bound  10.417      16.0         no hold
                                                           bound
``scan_mode``, ``scan_en``        none        held at 0    held at 0   held at 1    static
================================= =========== ============ =========== ============ =============

The resets assert asynchronously and are released through synchronizers,
so in the functional modes they only carry a bound of one core period from
the port to every register. In shift the tester holds both resets
inactive. The chip's reset control must hold ``core_rst_n`` low for the
minimum time that the interface description gives in section Resets, or an
APB access made as the reset falls can be served after it. ``apb_presetn``
has a minimum width of its own there, and it must reset the system
controller's APB master as well, so that a transfer cut by it is dropped.

Scan
----

Eight chains run from ``scan_in[7:0]`` to ``scan_out[7:0]``, and every
register of every clock domain but the spare flops is on one. A test starts
in scan shift (``scan_mode`` and ``scan_en`` high, ``scan_clk`` at 25 MHz at
most, both oscillators low), then drops ``scan_en`` for capture and pulses
one domain, the core on ``osc_a_clk`` or the register file on ``pclk``,
before the next shift. Capturing one domain at a time keeps the crossings
between them out of capture, and func8 timing covers the core's capture.

===== ============== ================ ===============================================
Chain Registers      Lockup latches   Clock branches, in order from ``scan_in``
===== ============== ================ ===============================================
0     821            0                core
1     821            3                core, the switch's B side, its A side, core
2     821            0                core
3     821            2                core, ``pclk``, core
4     821            0                core
5     821            0                core
6     822            0                core
7     822            0                core
===== ============== ================ ===============================================

Chain lengths and latches are run 23's. The spare flops go in after the
chains are stitched and are on no chain. Each lockup latch is an
``sg13g2_dllrq_1`` with its reset tied off, open while the launching
branch's clock is low, so the next branch captures on its own rising edge
without a hold race.

SHORT_SYMBOL flag
~~~~~~~~~~~~~~~~~

Release 1.2 keeps the SHORT_SYMBOL flag in the spare flop
``spare_west_02_flop``, which is on no chain, so the chains can neither
load the flag nor unload it. With single-capture scan patterns, the
stuck-at faults on the flag's next-state logic and on the flop itself are
therefore not detected. The flop is clocked in shift like every register on
the core tree, from logic that the chains feed, so outside a core reset its
value at capture is unknown to ATPG. The read multiplexer's paths into
``access_read_data[8]`` are tested with the flag at its reset value 0,
since ``core_rst_n`` low resets it in test as well, where the reset
synchronizer is bypassed. Of that multiplexer, only a stuck-at-0 on its flag
input needs the flag at 1 and goes undetected.

We counted the signal pins of each cell from the kit's cell library, inputs
and output with the supplies left out, at two stuck-at faults a pin and
without collapsing equivalent faults:

============================ ====================== ==== ======
Cell                         Kit cell               Pins Faults
============================ ====================== ==== ======
``spare_west_30_inverter``   ``sg13g2_inv_1``       2    4
``spare_west_30_mux2``       ``sg13g2_mux2_1``      4    8
``spare_west_30_and_or``     ``sg13g2_a21o_1``      4    8
``spare_west_02_nor2``       ``sg13g2_nor2_1``      3    6
``spare_west_02_nand2``      ``sg13g2_nand2_1``     3    6
``spare_west_02_and_or``     ``sg13g2_a21o_1``      4    8
``spare_west_02_flop``       ``sg13g2_sdfrbpq_1``   6    12
Total                                               26   52
============================ ====================== ==== ======

These 52 faults, and the one on the multiplexer's flag input, are a small
share of the block's faults. The flag and its logic can be tested
functionally over APB instead. A symbol made short at the rx port, followed
by two STATUS reads, must give SHORT_SYMBOL as 1 and then 0.

Bandwidth switch
----------------

The system controller changes the channel plan over APB, and the block
switches its core clock without a reset. The procedure, from the
interface description (Changing the bandwidth):

1. Write BANDWIDTH with the new PLAN. BUSY reads 1 from the next access.
2. The core stops its current symbols, mutes ``tx_valid`` and holds the
   framer on the old clock. The core clock, and with it ``rx_clk`` and
   ``tx_clk``, then stays low for three to four cycles of the new
   oscillator and restarts on it, with no shortened pulse.
3. Poll until BUSY reads 0. PLAN then reads the new plan.
4. Framing returns at the next ``rx_sym_start``, and transmission resumes
   once the pilot history is complete again.

Both oscillators must run through a switch. The neighbours must accept a
low phase in ``rx_clk`` and ``tx_clk`` of up to 37.1 ns in a switch, 41.7
ns when both resets return the clock from ``osc_b`` to ``osc_a``, and 68.4
ns (7.5 ``osc_a`` periods) when both resets meet a switch's clock stop
(interface description, Changing the bandwidth).

=============================================== ================================================ ======
Netlist switch test                             Result                                           Run
=============================================== ================================================ ======
Shortest phase on the core clock and its ports  4.530 ns at the root, 4.550 ns at ``rx_clk``     32
                                                and 4.555 ns at ``tx_clk`` at the slow corner,
                                                each a low phase, and 4.548, 4.550 and 4.557
                                                ns at the fast corner, limit 4.5 ns
Framing regained after each switch              within 25,374 cycles at both corners,            32
                                                limit 80,000
Switch in the first cycles after a core reset   passes                                           32
alone
Switch requested as a symbol start arrives      passes                                           32
Switch in the first cycles after an APB reset   passes, the write completes with ``apb_pslverr`` 32
alone                                           low
=============================================== ================================================ ======

Oscillator duty cycle
~~~~~~~~~~~~~~~~~~~~~

The switch test drives both oscillators at exactly 50% duty cycle. A high
or low phase that is shorter at the pad reaches the root and both
forwarded clocks shortened by the same time, so the margin of an
oscillator's shortest phase above the specification's 4.5 ns limit is all
that its duty cycle error may take. The allowed range is 50% plus or minus
that margin over the period. For ``osc_a_clk`` it is
(4.530 - 4.5) / 9.114583 = 0.329%.

============= =========== ============================ ====================== ======
Oscillator    Period (ns) Shortest phase in the test   Duty cycle at the pad  Run
============= =========== ============================ ====================== ======
``osc_a_clk`` 9.114583    4.530 ns, low, root          49.67% to 50.33%       32
``osc_b_clk`` 10.416667   5.178 ns, low, root          43.49% to 56.51%       32
============= =========== ============================ ====================== ======

Both phases are the slow corner's, and both are low phases at the root,
whose falling edge leaves the switch's combiner late (clock tree chapter,
Rise and fall). They come from the clock tree's rise and fall difference
and not from the switch, and in runs 23, 29 and 30 they were the same at
all eight ``osc_b`` offsets of ``make switch-sweep``. At the fast corner they
are 4.548 and 5.197 ns in run 32, also low phases at the root, which
allow 49.47% to 50.53% and 43.31% to 56.69%. ``make switch-sweep`` prints the same figures
from its own runs.

The range for ``osc_a_clk`` is much narrower than the 45% to 55% that board
oscillators commonly specify. The 4.5 ns limit lies only 57 ps below the
half period at 109.714 MHz, and the tree's rise and fall difference takes
27 ps of that. The oscillator chosen for ``osc_a_clk``, with its board
path to the pad, must keep its duty cycle within this range.

Spare cells
-----------

The block carries 125 clusters of spare cells for metal-only changes, one in
each 140 x 146.3 um square of the core that holds logic, so every logic cell
has a cluster within about 100 um. Each cluster holds one cell of each
function below and two tie cells. All inputs are tied low, all outputs are
open, and each flop is clocked from the core clock tree and reset by the
synchronized core reset. ``get_cells spare_*`` finds every spare, and the
name gives region, cluster and function (``spare_channel_31_mux2``).

===================== ======================= ====== ======= ====== =====
Function              Cell                    West   Channel East   Total
===================== ======================= ====== ======= ====== =====
2-input NAND          ``sg13g2_nand2_1``      57     54      14     125
2-input NOR           ``sg13g2_nor2_1``       57     54      14     125
Inverter              ``sg13g2_inv_1``        57     54      14     125
Buffer                ``sg13g2_buf_1``        57     54      14     125
2-input multiplexer   ``sg13g2_mux2_1``       57     54      14     125
AND-OR                ``sg13g2_a21o_1``       57     54      14     125
Scan flop with reset  ``sg13g2_sdfrbpq_1``    57     54      14     125
Tie low               ``sg13g2_tielo``        114    108     28     250
===================== ======================= ====== ======= ====== =====

The channel counts include the gaps between the SRAM columns. The spare
flops are on no scan chain.

Release 1.2 builds its SHORT_SYMBOL flag from spares of two west clusters.
The flop ``spare_west_02_flop`` holds the flag. It keeps its clock from the
core clock root and its reset from the synchronized core reset, like every
spare flop, and it stays on no scan chain.

=================== ======================================= ==================================================
Cluster             Cells used                              Function
=================== ======================================= ==================================================
``spare_west_30``   inverter, multiplexer, AND-OR           ``symbol_short``, next to the framer
``spare_west_02``   NOR, NAND, AND-OR, flop, multiplexer    the flag and its bit of the core's read word, next
                                                            to the register handshake
=================== ======================================= ==================================================

The NAND, NOR, buffer and flop of ``spare_west_30``, the inverter and buffer
of ``spare_west_02`` and the other 123 clusters stay free.

Hand-off views
--------------

``make views`` writes every view into ``build/views`` from the final
layout. The LEF and the timing models are small, so they are also committed
in ``views/``, and sign-off checks that the committed copies equal the ones
just built. ``make views-update`` copies newly built ones over them.

===================================== ================================================ =========
File                                  Contents                                         Committed
===================================== ================================================ =========
``haboob_ecr.gds``                    layout, streamed from the final database         no
``haboob_ecr.lef``                    abstract: outline, pins, obstructions            yes
``haboob_ecr_MODE_CORNER.lib``        timing model of one mode at one corner           yes
``haboob_ecr.v``, ``haboob_ecr.pg.v`` final netlist, without and with supply pins      no
``haboob_ecr_CORNER.spef``            parasitics of one extraction corner              no
``haboob_ecr.MODE.sdc``               constraints of one mode, as the timer wrote them no
===================================== ================================================ =========

The committed LEF and timing models were written from run 23's routed
database.

Timing models
~~~~~~~~~~~~~

Each model is written by the timer in a session that holds one corner, its
cell and SRAM Liberty and its own parasitics, and reads the mode's
constraints without the neighbours' driving cells, since the chip's own
drivers are timed at the chip. Inputs carry setup and hold arcs and outputs
clock-to-output arcs, all from the running oscillator's port. The forwarded
clocks ``rx_clk`` and ``tx_clk`` are outputs timed from that port too, so
the chip defines its generated clocks on them. The clock reaches them
through non-inverting stages only, so each port rises after a rising
oscillator edge and falls after a falling one, and its model has just these
two arcs. The model writer also gives tables for the other two transitions,
which have no path, and ``make views`` removes them and names them in the
model's header. OCV derates and clock uncertainty are left to the chip's
run.

================================= ====== ======= =================================== =============
File                              Mode   Corner  Cells and SRAMs                     Parasitics
================================= ====== ======= =================================== =============
``haboob_ecr_func8_slow.lib``     func8  slow    ``slow_1p08V_125C``                 maximum RC
``haboob_ecr_func8_typ.lib``      func8  typ     ``typ_1p20V_25C``                   nominal
``haboob_ecr_func8_fast.lib``     func8  fast    ``fast_1p32V_m40C``, SRAM ``m55C``  minimum RC
``haboob_ecr_func7_slow.lib``     func7  slow    ``slow_1p08V_125C``                 maximum RC
``haboob_ecr_func7_typ.lib``      func7  typ     ``typ_1p20V_25C``                   nominal
``haboob_ecr_func7_fast.lib``     func7  fast    ``fast_1p32V_m40C``, SRAM ``m55C``  minimum RC
================================= ====== ======= =================================== =============

There is no model of mode shift. Scan shift is timed at the chip on the
netlist, the SPEF and ``haboob_ecr.shift.sdc``.

The kit has one set of extraction rules. The maximum and minimum RC
corners scale its capacitance by 1.12 and 0.88 and keep its resistance,
as sign-off's own extraction does.

Open items at hand-off
----------------------

This item matters to the chip. The block has no miss in run 32.

=============================================== ================================================ ======
Item                                            Figure                                           Run
=============================================== ================================================ ======
Duty cycle of ``osc_a_clk`` at its pad          49.67% to 50.33%, from the switch test           32
=============================================== ================================================ ======

Outline and pins
----------------

Release 1.3 is release 1.2's function in a strip a fifth shorter, for a
chip that places another block east of ours. The die is 3,307.68 um by
1,047.06 um (3,463,339 um2, 80% of release 1.1's), and the core 3,288.48 um
by 1,024.38 um with release 1.1's margins. The height, the pin sizes,
layers, pitch and order, and the west and east groups are those of release
1.1. The receive port moved west with the shorter west region, the clocks
with the middle gap, and the transmit port with the east end. Release 1.3's
LEF and timing models are in ``views/compact``, and
``scripts/check_lef_pins.py`` holds its LEF to this table.

The supply pins are TopMetal1 straps at release 1.1's pitch and offset, 65
of each net, with one more VDD strap at x = 2,330.44 um over the second
gap's rows. Fed at the same assumed TopMetal2 crossings, run 28 dropped
0.384% (4.61 mV) on 39.4 mW at the typical corner. Its core clock arrives
2.395 ns after ``osc_a_clk`` at the latest (func8, slow corner with OCV)
and its skew is 0.495 ns. Run 28 is signed off, and these views are its
own.

====== ========== ====== ======== ======== ===== ==========================================================
Edge   Place      Layer  First    Last     Pitch Pins, in order along the edge
====== ========== ====== ======== ======== ===== ==========================================================
north  west end   Metal2 169.44   303.84   4.8   ``rx_clk``, ``rx_valid``, ``rx_sym_start``, ``rx_guard[1:0]``,
                                                 ``rx_i[11:0]`` interleaved with ``rx_q[11:0]``
north  middle     Metal2 1484.16  1493.76  4.8   ``osc_a_clk``, ``osc_b_clk``, ``scan_clk``
south  east end   Metal2 3148.32  3273.12  4.8   ``tx_sym_start``, ``tx_valid``, ``tx_i[11:0]`` interleaved with ``tx_q[11:0]``,
                                                 ``tx_clk``
west   centred    Metal3 326.34   716.94   4.2   ``scan_in[7:0]``, ``scan_en``, ``scan_mode``, ``core_rst_n``, ``apb_pslverr``,
                                                 ``apb_pready``, ``apb_prdata[31:0]``, ``apb_pwdata[31:0]``, ``apb_paddr[11:0]``,
                                                 ``apb_pwrite``, ``apb_penable``, ``apb_psel``, ``apb_presetn``, ``pclk``
east   centred    Metal3 506.94   536.34   4.2   ``scan_out[7:0]``
====== ========== ====== ======== ======== ===== ==========================================================
