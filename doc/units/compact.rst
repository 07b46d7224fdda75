Release 1.3 floorplan
=====================

Release 1.3 is a derivative of release 1.2 for a chip that needs room at
the east end of our strip. It keeps the function, the netlist, the ports,
the clocks and every limit of the specification, and is laid out anew in a
strip a fifth shorter. The strip keeps run 23's die height of 1,047.06 um,
because it still fills the space between the receive front end and the
transmit back end. The RTL and bench are those of release 1.2, so
``SHORT_SYMBOL`` is an ordinary register of the netlist, on a scan chain.
The flow is the one of release 1.1, run with the settings of
``flow/compact/settings.tcl`` in place of some of the base settings, and
everything below follows from those settings and the same scripts.

Outline
-------

The die may cover at most 3,463,800 um2, 80% of run 23's 4,329,802 um2.
At run 23's height that allows 3,308.1 um of width. The core keeps the
inset of 9.6 um west and east, so the core is 3,288.48 um wide, a whole
number of sites (6,851), and the die 3,307.68 um.

=========================== ===============================================
Item                        Size
=========================== ===============================================
Die                         3,307.68 x 1,047.06 um, 3,463,339 um2
Core                        3,288.48 x 1,024.38 um, 3.37 mm2, 3.21:1
Rows                        271 rows of 3.78 um, as in run 23
Central channel             351.46 um between the SRAMs' pin edges, as in
                            run 23
=========================== ===============================================

Release 1.2's netlist holds 661,285 um2 of cells at the floorplan stage
beside the SRAMs' 1,583,677 um2. On the shorter core that is a starting
utilization of 66.6%, against 53.3% for the same figure on run 23's core.
The derivative's floorplan check holds the placed utilization between
64.6% and 76.6%, two points below and ten above that start, as for run 23.

Where the width comes from
--------------------------

The six SRAMs keep their three columns, since nothing else keeps both pin
edges facing one channel. Three columns take 2,353.44 um, so the 827 um
that the strip gives up come out of the regions beside them and the gaps.

============ ================= ================= ========================================
Region       Run 23 (um)       Release 1.3 (um)  Why this width
============ ================= ================= ========================================
West         1,223.5           655.2             what is left, for the canceller,
                                                 framer, register file and receive port
Middle gap   100.2             80.0              the switch's cells, three columns 12 um
                                                 apart, need 48 um of rows beside the
                                                 10 um SRAM halos
Second gap   99.7              39.7              no port lies on the north or south
                                                 edge between the middle gap and the
                                                 east region, so nothing has to pass it
                                                 beside the SRAMs
East         339.2             160.2             the transmit port's 124.8 um of pins
                                                 with 20 um to the core corner, and the
                                                 remodulator
============ ================= ================= ========================================

============ ====================== ===============================================
Region       x (um)                 Contents
============ ====================== ===============================================
West         9.60 to 664.80         logic, receive port, APB and test ports
Column 1     664.80 to 1,449.28     ``u_rxbuf0`` (north), ``u_rxbuf1`` (south)
Middle gap   1,449.28 to 1,529.28   clock ports, clock switch and root
Column 2     1,529.28 to 2,313.76   ``u_pilots`` (north), ``u_weights`` (south)
Second gap   2,313.76 to 2,353.44   SRAM halos, rows for repair buffers
Column 3     2,353.44 to 3,137.92   ``u_txbuf0`` (north), ``u_txbuf1`` (south)
East         3,137.92 to 3,298.08   logic, transmit port, scan outputs
============ ====================== ===============================================

The order of the columns follows the data flow as in run 23. The received
symbol is written into column 1 from the west, the forward transform works
in place there, the estimator and equalizer read it across the middle gap
and write column 3, and the inverse transform and playout leave from
column 3 to the east end. The middle gap can no longer sit at the centre of
the strip: with two columns east of it and one west, the centre
(x = 1,653.84 um) falls on column 2. Its centre is placed 164.6 um west of
the strip's centre instead, as far east as the east region's 160 um
allows.

Density and tracks
------------------

Rows outside the SRAMs and their keep-outs cover 1,648,064 um2, against
2,495,759 um2 in run 23. Run 23 ended with 962,365 um2 of cells (scan, tree,
hold and repair included), so the same netlist would fill 58% of the rows,
against 39% in run 23. Global placement keeps run 23's target density of
0.62, which is above that. The west region loses the most, from 1.25 to
0.67 mm2, but the units of the channel lose more. The two transforms,
the estimator, the equalizer and the scheduler come to about 35,000 cells,
some 680,000 um2 with the placer's padding, where the channel's rows hold
about 480,000 um2 at the target density. So about 200,000 um2 of channel
logic moves into the west region, beside the canceller and framer, and the
estimator and equalizer spread beyond column 2. Their SRAM paths are
checked at placement.

Through the central channel the horizontal layers give 836 tracks each over
its 351.46 um. Metal3 keeps half of them after the global router's
reduction (418) and Metal5 85% less the straps' 21% (561), about 980 in
all. Over an SRAM only Metal5 is free, about 540 tracks. Each 100 um of
width gives 73 vertical tracks on Metal2 and 177 on Metal4. The demand
per unit of length is that of run 23, whose global route used 42% of Metal2
and 37% of Metal3 with no overflow. Metal2 to Metal4 are blocked over the
SRAMs, whose area does not change, so the resources shrink with the area
outside them, by a factor of 0.68, while the vertical wire stays as long as
before. We expect about 62% on Metal2 and 44% on Metal3, and judge each
floorplan at global route by the congestion report and the overflow.

Keep-outs
---------

As in run 23. Rows stop 10 um short of each macro's sides and 20 um short of
its pin edge, and soft blockages cover both gaps beside the SRAMs. The
second gap's rows (19.7 um wide) are then only for repair buffers and
decap.

Pins
----

The same pin table as run 23, with each group moved with its edge or its
gap. The receive port starts two middle-gap widths (160 um) east of the
core's west edge, the clocks are centred on the middle gap, and the
transmit port's last pin centre lies 25 um short of the core's east edge. The west and east
groups keep their places, since the height is unchanged.

=============== ====== ======= ===================== ==========================
Interface       Edge   Layer   Pin centres (um)      Order
=============== ====== ======= ===================== ==========================
Receive         north  Metal2  x 169.44 to 303.84    as in run 23
Clocks          north  Metal2  x 1,484.16 to         as in run 23
                               1,493.76
Transmit        south  Metal2  x 3,148.32 to         as in run 23
                               3,273.12
APB, reset and  west   Metal3  y 326.34 to 716.94    as in run 23
test
Scan out        east   Metal3  y 506.94 to 536.34    as in run 23
=============== ====== ======= ===================== ==========================

Clock switch and tree
---------------------

The switch's cells stand in the middle gap as in run 23, at the same
height, with the gap's centre at x = 1,489.28 um. The tree stage is
unchanged. Its trunk levels halve the core width, so the sixteen taps now
lie 205.5 um apart where they were 257.3 um, and the first level's two
inverters stand at x = 831.7 and 2,475.9 um. From the root these are 657 um
west and 987 um east, against 1,029 um each way in run 23. The longer east
wire is still shorter than run 23's, so the latest arrival should not
exceed run 23's 2.405 ns, and the level-by-level balancing evens out the
shorter west side with pad pairs. ``rx_clk`` leaves at x = 169.44 um, 57 um
from tap 0, and ``tx_clk`` at x = 3,273.12 um, 78 um from tap 15, where
run 23 had 76 um. The limits stay 2.7 ns of insertion,
0.6 ns of skew and 40 ps of rise and fall difference.

Adaptation loop
---------------

The transmit return keeps its five register stages. A transmitted sample
now travels from the transmit port register in the east region to the tap
line in the west region, about 2,500 to 3,100 um, so each stage spans at
most about 650 um where it spanned 800 um. The loop's cycle count is set by
the RTL (a sample enters the tap line four cycles after leaving the port
register, and the error of sample n reaches every tap before the replica
for sample n + 2) and does not change with the floorplan. Only the wire of
each stage has to fit one core period, which it did at the longer span.

Power grid and IR drop
----------------------

The grid is run 23's, with the same widths, pitches and offsets, so it has
the same metal per unit area. The TopMetal1 straps keep their 50.4 um pitch
and offset, which gives 65 straps of each net across the shorter core,
where run 23 had 82 and 81. The chip's TopMetal2 straps are assumed at the
same heights as for run 23, so each TopMetal1 strap still has five feed
points. The second gap's rows lie between VDD straps, since the 50.4 um
pitch puts one VSS strap over them (x = 2,340.6 um) and the VDD straps at
2,315.4 um, over the halo, and 2,365.8 um, over column 3. The Metal1 rails
and Metal5 straps there are cut at both halos, so only TopMetal1 could join
them to VDD. The grid tool's channel repair adds a VDD TopMetal1 strap at
x = 2,330.44 um over those rows, in two pieces beside the SRAMs, and the
grid stage's connectivity check covers it. That strap is part of the supply
pins like the others. The current is about that of run 23 (40.3 mW) on 80% of the feed
points, so the drop should grow by about a quarter, from 0.14% to under
0.2%, against the specification's 3%.

Spare cells and decap
---------------------

The spare grid keeps its pitch of 140 x 146.3 um, so every logic cell stays
within about 100 um of a cluster and the stage still stops at 105 um. The
grid is 24 x 7 squares over the shorter core. Since logic now fills every
region, we expect about 100 clusters, against 125 in run 23. In this release the spares stage runs ahead of the scan stage, and each
spare flop's scan enable is on ``scan_en`` with its scan input left to the
scan stage, so the chains take the spare flops like any other register of
the core clock's root branch. Its D input stays tied low. A later
metal-only change that takes a spare flop moves only its D input and
leaves it on its chain, so the flop it adds is tested by scan without
restitching.

Decap fills every free site before the detailed route, as in run 23. The
rows hold about 685,000 um2 of free sites after placement, against about
1,530,000 um2 in run 23, so the decap capacitance should come out near half
of run 23's 3,806 pF (a typical-model estimate), still with decap in the free
sites around every clock cell.
