Clock tree
==========

The core clock leaves the switch's root in the middle gap and has to reach
about 6,400 registers, six SRAM clock pins and the two forwarded clock ports
along a 4.1 mm strip. The tree has three budgets of its own, all measured by
our clock report on the routed design:

================================= ======================== ==================
Figure                            Where                    Limit
================================= ======================== ==================
insertion delay                   oscillator port to any   2.7 ns, slow corner
                                  sink or forwarded port   with OCV
skew                              over every sink and both 0.6 ns, slow corner
                                  forwarded ports          with OCV
rise and fall difference          oscillator port to any   40 ps, every corner
                                  sink, port and the root
================================= ======================== ==================

The report judges the skew as the spread of the late arrivals at the slow
corner. It prints the latest late arrival less the earliest early one
beside it, which on this tree is mostly the 5% derates and the min-max
slews (0.906 ns on run 15).

Structure
---------

Each oscillator port and ``scan_clk`` drives one buffer placed beside the
switch, an ``sg13g2_buf_8`` for ``osc_b_clk`` and an ``sg13g2_buf_4`` for the
others (see Rise and fall). The switch's gate, combiner and root driver follow as the
RTL instantiates them, except that the flow sizes the root driver down to
``sg13g2_inv_1`` (see below).

The root drives an inverter trunk along the middle of the central channel.
A head pair at the root (``sg13g2_inv_8``, then one ``sg13g2_inv_16`` for
each half of the strip) feeds four levels of ``sg13g2_inv_16`` that halve the
strip at each level, so level *l* has its inverters at
x = (k + 1/2) W / 2^l for k = 0 to 2^l - 1, W being the core width. The
sixteen level-4 outputs are the taps, one for each sixteenth of the strip,
257 um apart. An inverter is one stage where a buffer is two, and pairs of
one cell on similar loads cancel most of each other's rise and fall
difference.

Every clock gate sits on a tap, at most six to a tap, beside one
``sg13g2_buf_4`` that carries the tap's free registers. The tree builder
builds the local trees below the free buffers and below each gate, with at
most eight sinks to a driver (the kit's fanout limit), clusters of 60 um
and ``sg13g2_buf_8`` and ``sg13g2_buf_16``. Where a local tree's registers rise
too late against their fall, its first buffer becomes a pair of inverters
(see Rise and fall). A gate whose registers spread
over more than 500 um of the strip is cloned, each copy taking the
registers of one stretch with the same enable and test enable. Five gates
needed that (the FFT and IFFT datapaths, the equalizer, the weight and pilot
passes), which cut the latest arrival before balancing from 2.92 to 2.50 ns.

The SRAM clock pins and the buffers of ``rx_clk`` and ``tx_clk`` are taken
off the tree before it is built, because the tree builder would treat them
as sinks of the gates' branches, and are hung afterwards on a buffer of
their own from the nearest branch net with a load to spare. That net is
never a free tap's own net, because the long wire to the pin would load the
tap's ``sg13g2_buf_4`` and change its rise and fall difference.

Skew balancing
--------------

The local trees differ in depth, so their sinks arrive up to 0.6 ns apart.
The flow then walks the tree from the root one level at a time on fresh
timing. A branch whose latest sink is earlier than the target gets pairs of
inverters (``sg13g2_inv_4`` then ``sg13g2_inv_8``) ahead of its driver,
counted as 0.1 ns a pair and rounded down, so that no sink passes the
target and the level below takes up what is left. The target is the latest
sink less 0.1 ns, since legalizing the pads lengthens their wires after the
fact. An SRAM clock pin is aimed 0.2 ns earlier, for the macro's input hold.
The register file's tree is brought to the same target, because in scan
shift it runs on ``scan_clk`` beside the core and both hold port registers.

Rise and fall
-------------

The combiner's NOR3 pulls up through three transistors in series, so the
falling edge leaves it late. Behind the RTL's ``sg13g2_inv_4`` root driver
the falling edge arrives 116 ps after the rising one at the slow corner
(from a timing run of the chain alone, 30 fF load), which would leave the
low phase at the root at 4.44 ns, under the 4.5 ns that the switch test
demands. The flow sizes the root driver down to ``sg13g2_inv_1`` on the
light load of the trunk's first inverter, which halves that. The other
stages are chosen by the sign of their own difference: the oscillator
ports' and the free registers' tap buffers are ``sg13g2_buf_4``, whose
rising edge is the slower one, and the forwarded clocks' port buffers
``sg13g2_buf_8``. Inverters of one size in pairs cancel most of their own
difference. The tree builder's buffers, with the slower falling edge on
light loads, are what is left. The combiner's inputs differ too, so osc_b
enters at input C behind its larger port buffer, which gives func7's root
the rise and fall difference of func8's.

The delay pads end in an ``sg13g2_inv_8`` for drive. An ``sg13g2_inv_2``
ahead of it made the falling edge about 11 ps slower than the rising one for
each pair, and the ``sg13g2_inv_4`` that the pads use makes it 2 to 5 ps
slower.

After routing (run 22) the root's rise and fall differ by -31.7 ps in func8
and -33.7 ps in func7 at the slow corner, and the sinks by -21.2 to +34.6 ps
and -23.1 to +32.6 ps, inside the 40 ps budget at every corner. Registers
behind a clock gate sit at the high end, since ``sg13g2_slgcp_1`` alone adds
about 40 ps, and free registers behind delay pads at the low end. Run 20,
with ``sg13g2_inv_2`` pads and tap buffers on the free taps' nets, spread
its sinks over 80 ps and missed the budget by 1.7 ps (record Clock rise
and fall, runs 21 and 22).

Run 23 hangs 125 spare flops on the free taps beside the 492 free
registers. Its sinks spread from -31.2 to +35.2 ps in func8 and -33.2 to
+33.2 ps in func7 at the slow corner, with the root unchanged. The most
negative is now ``tx_clk``, whose tap buffer hangs on a branch with four
pad pairs (record Spare cells and decap, run 23).

The head of a local tree
~~~~~~~~~~~~~~~~~~~~~~~~

A clock gate's rising output into the first ``sg13g2_buf_16`` of its tree
is about 40 ps slower than its falling one at the slow corner, a free tap's
``sg13g2_buf_4`` adds about 35 ps, and each buffer below adds up to 6 ps
more on a deep tree. Smaller buffers in the tree only add to it. So before
balancing, the flow replaces the first buffer below a clock gate or a free
tap buffer by an ``sg13g2_inv_2`` driving an ``sg13g2_inv_16`` wherever
that tree's latest register shows more than 30 ps on placement parasitics.
The small inverter's slow rise on the large one's input turns into a slow
fall at the pair's output, which takes about 38 ps off every register below
for about 30 ps more delay. A tree whose earliest register would then fall
under -30 ps is left alone. In run 30, 35 trees took a pair, the registers
went from 3.8 to 45.0 ps before to -4.2 to 32.1 ps after, and the routed
layout reads -18.3 to +29.5 ps in func8 and -20.4 to +27.4 ps in func7 at
the slow corner (record Merged symbols and the clock's rise and fall, run
30).

Timing repair after the tree
----------------------------

The scheduler's copy of the switch's B enable, ``on_osc_b``, gets five
``sg13g2_dlygate4sd3_1`` cells behind it before the repair. In func7 the core
takes it at the same ``osc_b`` edge that launched it, through the whole
tree, and the repair below runs in func8, where it is held at 0.

With the tree built, the flow repairs slew and load with 50% margin, then
setup and hold in func8 at the slow and fast corners together, with 0.1 ns
of hold margin so that func7, whose clocks take the other oscillator's
path, is covered too. The forwarded clocks' latency mixes the two corners
in one session, which makes the port paths' hold look about 1 ns worse than
at either corner alone, so those paths are left out of that repair and
judged by sign-off one corner at a time.

Scan shift has a stage of its own. Every input is timed there from the
``scan_clk`` pin with no minimum delay, while the registers see
``scan_clk`` through the whole tree, so each input but the clocks and the
static test inputs gets a chain of ``sg13g2_dlygate4sd3_1`` cells behind its
port buffer. The chain is as long as the larger of the two corners' counts,
taking 0.55 ns a cell at the slow corner and 0.23 ns at the fast one. The
receive inputs take the slow corner's count only, since the fast corner's
would cost them their setup in func8, and end in an
``sg13g2_dlygate4sd1_1`` or ``sd2_1`` where a whole cell would overshoot.
Clock gate enables stay ahead of the chains. ``scan_en`` holds every gate
open in shift, so the shift constraints leave their enables out. The stage
then repairs what is left of shift's hold, which is scan data and the paths
between the functional clock domains, all on ``scan_clk`` here, and leaves
the ports' paths to the chains.
