Floorplan
=========

The block is an east-west strip between the receive front end to the north
and the transmit back end to the south. The six SRAMs stand in three
columns, one pair each, flush with the north and south core edges, so the
logic that uses them sits in the central channel between their pin edges
and in the regions west and east of the columns. A gap at the middle of the
strip holds the clock ports, the clock switch and the root of the core
clock. Positions below are in die coordinates, with the origin at the
south-west corner of the die.

Outline
-------

The core height is two SRAMs plus a central channel of at least 350 um,
rounded up to whole rows. The width gives 52% utilization, macros included,
on the synthesized cell area and is rounded to the site. Run 5's netlist
(41,237 cells, about 0.61 mm2 of cells beside the SRAMs' 1.58 mm2) gave the
core below, and the outline has stayed frozen at it since. A later netlist
changes the utilization, never the outline. Scan flops, tie cells, port
buffers and repair come on top of the synthesized area, so placement runs a
few points above the starting figure. The floorplan check accepts a placed
utilization from 2 points below it to 10 points above, and run 10 placed at
57%.

=========================== ===============================================
Item                        Size
=========================== ===============================================
Core                        4,116.0 x 1,024.38 um, 4.22 mm2, 4.02:1
Die                         4,135.2 x 1,047.06 um
Core inset                  9.6 um west and east, 11.34 um north and south
Rows                        271 rows of 3.78 um on ``CoreSite`` (0.48 um)
SRAM                        784.48 x 336.46 um
Central channel             351.46 um between the SRAMs' pin edges
=========================== ===============================================

The plan fixes the outline at the first synthesis (57,903 cells at 24
taps). The flow instead sized the core on each netlist at first and has
kept the core of run 5, the first run at ``NUM_TAPS`` = 12, since then (run
record Cell count and NUM_TAPS).

SRAM columns
------------

The middle gap is centred on the strip. Column 1 stands west of it and
columns 2 and 3 east, with 100 um gaps, each snapped to the site grid, so
the two gaps come out at 100.16 and 99.68 um. Every column lies about 30 um
east of the plan's approximate position. The flow stops if the west region
is narrower than two gaps or the east one narrower than one.

============ ====================== ===============================================
Region       x (um)                 Contents
============ ====================== ===============================================
West         9.60 to 1,233.12       logic, receive port, APB and test ports
Column 1     1,233.12 to 2,017.60   ``u_rxbuf0``, ``u_rxbuf1``, logic in the channel
Middle gap   2,017.60 to 2,117.76   clock ports, clock switch and root
Column 2     2,117.76 to 2,902.24   ``u_pilots``, ``u_weights``, logic in the channel
Second gap   2,902.24 to 3,001.92   vertical routing
Column 3     3,001.92 to 3,786.40   ``u_txbuf0``, ``u_txbuf1``, logic in the channel
East         3,786.40 to 4,125.60   logic, transmit port, scan outputs
============ ====================== ===============================================

The plan puts the framer, canceller and register file in the west region,
each transform beside its buffers, the estimator and equalizer beside
column 2 and the remodulator in the east region. No region is fenced,
though, and timing-driven placement decides where each unit's cells go.

The macro's signal pins are all on its bottom edge. North macros keep R0 and
south ones are mirrored about the x axis (MX), so both pin edges face the
channel. The south macros span y = 11.34 to 347.80 um and the north ones
y = 699.26 to 1,035.72 um. Each macro is fixed (FIRM).

=================== ======== ====== ===========
Instance            Column   Edge   Orientation
=================== ======== ====== ===========
u_rxbuf0.u_macro    1        north  R0
u_rxbuf1.u_macro    1        south  MX
u_pilots.u_macro    2        north  R0
u_weights.u_macro   2        south  MX
u_txbuf0.u_macro    3        north  R0
u_txbuf1.u_macro    3        south  MX
=================== ======== ====== ===========

The flow finds each macro by its wrapper instance and stops on an SRAM that
has no slot in this table or on a count other than six.

Keep-outs
---------

Rows stop 10 um short of each macro's sides and 20 um short of its pin edge,
where the macro's escape routing needs the room. Soft placement blockages
cover both gaps beside the SRAMs, from the core edge to the end of the
pin-edge keep-out (y = 11.34 to 367.80 um and 679.26 to 1,035.72 um).
Global placement keeps logic out of them so that the gaps stay free for
vertical routing, while repair buffers may still use them. The logic
therefore fills the channel between the keep-outs and the west and east
regions over their full height.

Clock switch
------------

``osc_a_clk``, ``osc_b_clk`` and ``scan_clk`` enter on the north edge above
the middle gap. The switch cells that carry the oscillator clocks are fixed
in three rows of the gap beside the north SRAMs, inside its soft blockage,
about 340 um below the ports. They are fixed so that the placer cannot
pull them towards the west registers that the same clocks also reach. Each
cell takes the orientation of its row.

====================================== ========== ==========
Instance                               x (um)     y (um)
====================================== ========== ==========
u_clock_switch.u_clock_a_mux.u_cell    2,043.84   714.42
u_clock_switch.u_clock_b_mux.u_cell    2,043.84   710.64
u_clock_switch.u_gate_a                2,055.84   714.42
u_clock_switch.u_gate_b                2,055.84   710.64
u_clock_switch.u_gate_scan             2,067.84   714.42
u_clock_switch.u_combine               2,067.84   710.64
u_clock_switch.u_root                  2,067.84   706.86
====================================== ========== ==========

Pins
----

Every signal port is a 0.2 x 0.8 um pin at the die edge, ten tracks from its
neighbour. That is 4.8 um on Metal2 along the north and south edges and
4.2 um on Metal3 along the west and east edges. Each group is listed in its
order along the edge, west to east on the north and south edges and south
to north on the west and east edges. Buses run from the most significant
bit. The receive port starts two column gaps east of the core's west edge,
the transmit port ends as far from its east edge, the clocks are centred on
the middle gap and the west and east groups on the edge's midpoint.

=============== ====== ======= ===================== =====================================================
Interface       Edge   Layer   Pin centres (um)      Order
=============== ====== ======= ===================== =====================================================
Receive         north  Metal2  x 209.76 to 344.16    ``rx_clk``, ``rx_valid``, ``rx_sym_start``,
                                                     ``rx_guard[1:0]``, then ``rx_i`` and ``rx_q``
                                                     alternating from bit 11 (``rx_i[11]``,
                                                     ``rx_q[11]``, ``rx_i[10]`` ...)
Clocks          north  Metal2  x 2,063.04 to         ``osc_a_clk``, ``osc_b_clk``, ``scan_clk``
                               2,072.64
Transmit        south  Metal2  x 3,795.84 to         ``tx_sym_start``, ``tx_valid``, ``tx_i`` and
                               3,920.64              ``tx_q`` alternating from bit 11, ``tx_clk``
APB, reset and  west   Metal3  y 326.34 to 716.94    ``scan_in[7:0]``, ``scan_en``, ``scan_mode``,
test                                                 ``core_rst_n``, ``apb_pslverr``, ``apb_pready``,
                                                     ``apb_prdata[31:0]``, ``apb_pwdata[31:0]``,
                                                     ``apb_paddr[11:0]``, ``apb_pwrite``,
                                                     ``apb_penable``, ``apb_psel``, ``apb_presetn``,
                                                     ``pclk``
Scan out        east   Metal3  y 506.94 to 536.34    ``scan_out[7:0]``
=============== ====== ======= ===================== =====================================================

These are the 161 signal ports. The flow stops on a port that has no place
in this list.

Routing layers
--------------

Signals use Metal2 to Metal5 in the global route, and the detailed router
may also use Metal1 for pin access. Tracks on Metal1 to Metal5 follow the
cell grid. The same capacity reductions apply to the routability estimate
in placement and to the global route. Over the SRAMs Metal1 to Metal4 are
blocked by the macro, so Metal5 is the only signal layer there.

=========== ============ =========== =================== =========================================
Layer       Direction    Track (um)  Capacity held back  Use
=========== ============ =========== =================== =========================================
Metal1      horizontal   0.42                            supply rails, pin access
Metal2      vertical     0.48        65%                 signals, north and south pins
Metal3      horizontal   0.42        50%                 signals, west and east pins
Metal4      vertical     0.48        15%                 signals, SRAM supply pins                
Metal5      horizontal   0.42        15%                 signals, supply straps
TopMetal1   vertical     3.28                            supply straps and pins
TopMetal2   horizontal   4.0                             the chip's, nothing of ours
=========== ============ =========== =================== =========================================

Placement
---------

Global placement is routability- and timing-driven. Tie cells are placed
within 5 um of their loads at the floorplan stage, and every signal port
except the clocks gets an ``sg13g2_buf_4`` before global placement.

=============================== ===========================================
Setting                         Value
=============================== ===========================================
Target density                  0.62
Cell padding                    one site on each side of a cell
=============================== ===========================================

Spare cells
-----------

Spare gates let a later functional fix change metal only. They go in after
the scan chains are stitched and before the clock tree, as clusters spread
over the west region, the central channel and the east region. A square grid
of pitch *p* keeps every point of a square within *p*/sqrt(2) of its centre,
so a grid of 140 x 146.3 um (seven rows over the core height) keeps every
logic cell within about 100 um of a cluster. The grid has 30 x 7 squares.
Each square that holds logic gets one cluster at its centre, or at the logic
cell nearest the centre where the centre lies on an SRAM. On run 22's
placement that gives 125 clusters, 57 in the west region, 54 in the channel
and its gaps and 14 in the east region, and the farthest logic cell lies
101.4 um from a cluster. The stage stops if any logic cell lies more than
105 um from one.

A cluster holds one cell of each common function, with the flop of the kind
that every register of the design uses, and two tie cells:

===================== ======================= ===== ===========
Function              Cell                    Count Area (um2)
===================== ======================= ===== ===========
2-input NAND          ``sg13g2_nand2_1``      1     7.26
2-input NOR           ``sg13g2_nor2_1``       1     7.26
Inverter              ``sg13g2_inv_1``        1     5.44
Buffer                ``sg13g2_buf_1``        1     7.26
2-input multiplexer   ``sg13g2_mux2_1``       1     18.14
AND-OR                ``sg13g2_a21o_1``       1     12.70
Scan flop with reset  ``sg13g2_sdfrbpq_1``    1     63.50
Tie low               ``sg13g2_tielo``        2     14.52
Cluster                                       9     136.08
===================== ======================= ===== ===========

The 125 clusters take 17,010 um2, 1.8% of run 23's 962,365 um2 of cells. A
second flop in each cluster would take the total to 2.6%, against the 1 to 2%
planned for spares.

Every spare is named ``spare_REGION_INDEX_FUNCTION`` (for example
``spare_west_07_mux2`` or ``spare_channel_31_flop``), so ``get_cells
spare_*`` finds them all and ``get_cells spare_*_flop`` the flops. Every
input is tied low through the cluster's tie cells, at most eight pins a tie,
and every output is left open. The gates, the ties and their nets are kept
from repair (dont_touch). The flop's clock pin is on the core clock, hung on
the nearest free tap by the clock tree stage like any ungated register, and
its reset pin is on the synchronized core reset ``core_reset_n``, so a
metal-only change needs neither. Its scan input and enable are tied low and
it is on no scan chain.

Timing sees the spare flops as ordinary clock sinks: their clock pins count
in insertion and skew, and their resets are timed for recovery and removal.
Their data, scan data and scan enable inputs are constant, so no path ends
there. The spare gates have constant inputs and no loads, so no path starts
or ends at them. No constraint or exception names a spare.

Decap and fill
--------------

After global routing and the first antenna repair, every free site where a
decap cell fits gets one, ``sg13g2_decap_8`` first and then
``sg13g2_decap_4``, and ``sg13g2_fill_2`` and ``sg13g2_fill_1`` take the rest
of each gap. This happens before the detailed route, so the router sees the
decap cells' Metal1 supply shapes, which reach well into the cell where a
fill cell has only the rails. Since the free sites are filled wherever they
lie, the clock tree's drivers and gates have decap in every free site around
them.

Power grid
==========

The block has one supply domain on VDD and VSS. Metal1 rails run under the
rows, Metal5 straps across the strip and TopMetal1 straps up it. The
TopMetal1 straps are the block's supply pins, and the chip feeds them from
its TopMetal2 straps where those cross them. Each Metal5 strap lies on a
rail of its own net, and the rails reach both strap layers through via
stacks with no strap layer between. Each SRAM has its own Metal5 straps
over it.

Core grid
---------

Pitches are per net. The VDD and VSS straps of a layer alternate at half the
pitch, and offsets are to the strap centre from the core's south or west
edge.

=========== ============ ========== ========== ==================== =========================================
Layer       Direction    Width (um) Pitch (um) First strap          Extent
=========== ============ ========== ========== ==================== =========================================
Metal1      horizontal   0.44       one row    on each row boundary every row
Metal5      horizontal   2.38       22.68      VSS at 7.56, VDD     whole strip, cut around each SRAM and
                                               11.34 above it       its halo
TopMetal1   vertical     3.0        50.4       VSS at 12.6, VDD     full core height, 82 VSS and 81 VDD
                                               25.2 east of it      straps
=========== ============ ========== ========== ==================== =========================================

The Metal5 pitch is three row pairs (22.68 um) and the first VSS strap sits
one row pair above the core's south edge, so every VSS strap is centred on
a VSS rail and every VDD strap, three rows higher, on a VDD rail. A rail
outside a strap has a via stack to every TopMetal1 strap of its net, which
lands on Metal5 clear of the other net's straps. A rail under a strap of its
own net is fed by that strap. The two overlap along their whole length, so
single-cut stacks every 25.2 um join them instead of one long via, which
would wall off Metal2 to Metal4 along the strap. The stacks to TopMetal1
are three cuts (1.11 um) wide rather than the strap's 2.75 um, so that each
takes two or three Metal2 and Metal4 tracks instead of six. The Metal5 straps take about a
fifth of Metal5, as at the earlier 21.0 um pitch, and the grid has no
Metal4 outside the SRAMs other than the landings inside its via stacks
(run record Grid on Metal5 and TopMetal1).

SRAM supplies
-------------

The macro's periphery (``VDD!``) and array (``VDDARRAY!``) both take the
core supply. Every supply pin is a vertical Metal4 bar.

=============== ===== ====================================================
Macro pin       Net   Metal4 bars
=============== ===== ====================================================
``VDD!``        VDD   64 short bars (38.8 um) along the pin edge, 4 full height
``VDDARRAY!``   VDD   64 bars over the array, clear of the pin edge
``VSS!``        VSS   68 full height
=============== ===== ====================================================

A macro grid puts Metal5 straps over each SRAM at the core grid's width,
pitch and offset. They cross every Metal4 supply pin of their net, the
short ``VDD!`` bars included since the pitch is shorter than those bars,
and meet the TopMetal1 straps that run over the macro. The core grid
stays out of each macro's halo.

Feed points and IR drop
-----------------------

TopMetal2 is left to the chip, and the block has no shape on it. We assume
that the chip's TopMetal2 straps of each net cross the block every 201.6 um,
VDD from y = 61.74 um and VSS from y = 162.54 um, and feed our TopMetal1
straps at each crossing. That gives five feed points on every strap, 405 on
VDD and 410 on VSS. They are the sources of the static IR analysis in
sign-off, which runs in func8 on the workload's activity. The limit is 3%
per rail, the block's share of the chip's budget.

========================================= ======= ==========================================
Check                                     Run     Result
========================================= ======= ==========================================
``check_power_grid`` on VDD and VSS       15      connected
Unrepaired grid channels (PDN-0178)       7       none
Static IR drop at the feed points         15      0.12% on VDD and on VSS, on 37 mW of
                                                  workload power at the typical corner
``analyze_power_grid``, VDD, default      7       45.5 mV, 4.21% (estimate)
sources and activity
``analyze_power_grid`` at the feed        18      22.2 mV (2.05%) on VDD and 17.6 mV
points, default activity                          (1.63%) on VSS (estimate)
========================================= ======= ==========================================

The last two figures rest on an activity of 0.1 on every input, which is
far above the workload's, so they are estimates that the sign-off result
replaces. In run 18 the worst node of each net is the clock switch's
combiner, whose activity the analysis sets to 1. The current density of
the via stacks has not been checked.
