Decap cells and Metal1 spacing
==============================

Release 1.0 fills the free sites with plain fill (``sg13g2_fill_*``) ahead
of detailed routing, and ``flow/route.tcl`` says that the kit's decap cells
break its Metal1 spacing rule (M1.b, 0.18 um). We traced that statement on a
copy of run 22's final database, because the next release is to put
``sg13g2_decap_8`` and ``sg13g2_decap_4`` in the free sites before detailed
routing.

Cause
-----

Decap placed after detailed routing breaks M1.b, and shorts the supplies to
signal nets, wherever the router had used the free sites for Metal1. Plain
fill has Metal1 only in its two rails, so the router treats a filled site
as free for Metal1 wires and for the Metal1 pads of its Via1 pin access
(run 22 has 10,011 um of Metal1 wire). A decap cell has supply fingers over
most of its height. The LEF's VDD shapes of ``sg13g2_decap_8`` run down to
y = 1.475 um and its VSS shapes up to 1.81 um, in a 3.78 um row. Those
fingers land on or beside the wires and pads that the router placed there.

The cells' own layouts are clean where they abut. Every master of the
library but the antenna diode, 83 in all, placed beside, above and below
decap cells in rows of both orientations and mirrored, passes the kit's
main and extra decks with no marker.

Experiment
----------

We read run 22's final database, removed the fill, placed decap and then
fill in the free sites, joined the supplies and wrote a DEF. The GDS was
streamed with ``scripts/stream_gds.py`` exactly as ``make gds`` does. The
kit's deck (``ihp-sg13g2.drc``) ran with its own switches limited to the
Metal1 table (``tables=metal1``, ``no_feol``, ``no_beol``, ``no_pin``,
``no_forbidden``, ``no_offgrid``, ``no_angle``), flat, one thread. The
router's checker (``drt::check_drc``) ran on the whole database.

The placement needed two workarounds, and the new flow's route stage will
meet both. ``filler_placement`` with the two decap masters alone stops on a
gap that 7-site and 4-site cells can't fill exactly::

    [ERROR DPL-0002] Could not fill gap of 166 sites (79.68x3.78 um) at (2028.00, 11.34) um between ? and ?

A second ``filler_placement`` with the plain fill after the decap pass
places fill on top of the decap, because the placer takes any cell of LEF
class ``CORE SPACER`` (which the decap masters are) for fill and ignores it::

    FILLER_9_8482 (sg13g2_fill_8) overlaps DECAP_9_8485 (sg13g2_decap_8)
    [ERROR DPL-0033] detailed placement checks failed.

One greedy pass over ``{sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2
sg13g2_fill_1}`` worked. It fills every gap with ``decap_8`` first, then at
most one ``decap_4``, and ends with ``fill_2`` and ``fill_1``.
``check_placement`` passed, and both supply nets passed ``check_power_grid``.

=================== ==================== =====================
Cell                Run 22               Decap after routing
=================== ==================== =====================
``sg13g2_decap_8``  0                    100,657
``sg13g2_decap_4``  0                    14,852
``sg13g2_fill_8``   85,772               0
``sg13g2_fill_4``   17,713               0
``sg13g2_fill_2``   34,481               32,149
``sg13g2_fill_1``   17,993               15,678
=================== ==================== =====================

Results
-------

On run 22's GDS the Metal1 table ran to its end in 16 min 50 s with no
marker. On the decap GDS its M1.b step had not ended after 31 minutes, and
we stopped it. We then cut four windows of 200 x 200 um out of both GDS
files (KLayout's ``Layout.clip``) and ran the same table on each. Cutting
leaves slivers at a window's edge, which M1.a flags in both layouts, so
only markers more than 0.5 um inside a window count below.

============================= ======================== ============ =====================
Window                        South-west corner (um)   Run 22       Decap after routing
============================= ======================== ============ =====================
West region                   (100, 100)               0            66 M1.b, 1 M1.a
Central channel, column 1     (1,500, 420)             0            68 M1.b
Middle gap                    (1,967, 600)             0            24 M1.b
East region                   (3,850, 400)             0            95 M1.b
============================= ======================== ============ =====================

We read each marker's two edges against the DEF with its instance, net and
pin names. All 253 M1.b markers have a decap supply finger on one side. On
the other side lies a signal wire or the Metal1 pad of a signal Via1 (87),
or the finger has merged with a signal wire that it shorts and the marker
is the notch between them (158), or the other side is a finger merged with
a pad or a wire (8). None lies against a neighbour's pin. Three examples:

- ``DECAP_46_427`` (``decap_8``) has a VDD finger that ends at y = 187.43
  um, 0.03 um above the Metal1 wire of net ``_08418_`` (x = 217.5 to 217.8
  um)::

      edge-pair: (217.328,187.4;217.942,187.4)|(217.765,187.43;217.505,187.43)

- ``DECAP_58_394`` (``decap_8``) has a VDD finger over the Metal1 wire of
  ``u_canceller.g_lane[0].u_lane.tap_q[229]``, which leaves a 0.1 um notch
  against that wire's own Via1 pad at (200.9, 233.6) um::

      edge-pair: (200.975,233.6;200.975,233.625)|(200.875,233.775;200.875,233.6)

- ``DECAP_75_53`` (``decap_8``, MX at 35.04, 294.84 um) has VSS fingers under
  the Metal1 wire of ``net22343`` at y = 297.78 um, from x = 36.96 to 43.20
  um, a net of six scan enable pins. The router's checker gives::

      violation type: Short
          srcs: net:VSS net:net22343
          bbox = (37.6250, 297.7000) - (37.8750, 297.8600) on Layer Metal1

On the whole die the router's checker found 4,403 spacing markers and
10,000 shorts on Metal1, every one between a supply and a signal net. The
shorts all lie west of x = 1,110 um, so the report stops at that number. A
checker run on the west window alone gives 293 shorts and 76 spacing
markers where the whole-die report has 291 and 76. The one
marker that both databases share is a Metal2 minimum width at (2348.05,
455.56) um. Sign-off's routing check leaves out the checker's markers at
its tile edges and found none on run 22. A short merges the two shapes in
the GDS, so the kit's deck shows it only where it leaves a notch. It is a
short for LVS, which we did not run on these layouts.

Decap before detailed routing
-----------------------------

We then ran the next release's order on run 22's global route database (the
one ``flow/route.tcl`` writes before detailed routing): the fill came out,
the same greedy pass placed decap and small fill, and ``detailed_route``
ran with the stage's layers and iterations on 3 threads. It ended clean
in 46 minutes, against 9 minutes on 8 threads for run 22::

    [INFO DRT-0199]   Number of violations = 10392.
    [INFO DRT-0199]   Number of violations = 1331.
    [INFO DRT-0199]   Number of violations = 883.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

With the decap fingers in view the router kept off Metal1 in the free
sites. It laid 380 um of Metal1 wire against run 22's 10,654 um in the same
step (10,011 um in the final database), and a total wire length within 0.1%
of run 22's. ``check_antennas`` then found 3 nets, which the stage's second
antenna round would repair. That round and the later stages were not run.

The streamed GDS has no marker inside the four windows of the table above,
and the router's checker on the whole database gives only run 22's Metal2
marker. The decap report on this database gives 115,513 decap cells and
3,836.56 pF, within a few cells of the experiment's.

=========================== ============== ===================== ======================
Check                       Run 22         Decap after routing   Decap before routing
=========================== ============== ===================== ======================
Kit deck, four windows      0              253 M1.b, 1 M1.a      0
Router's checker, Metal1    0              4,403 spacing,        0
                                           over 10,000 shorts
Router's checker, Metal2    1 (tile edge)  1 (the same)          1 (the same)
Metal1 wire                 10,654 um      run 22's              380 um
=========================== ============== ===================== ======================

On the whole GDS the Metal1 table finished its M1.a and M1.b steps in 6
minutes, but it was still in M1.e, the wide-metal spacing rule, after 27
minutes (68 s on run 22), and we stopped it. The deck writes its report
only at the end, so that run gave no count. The rails merged with the
decap fingers form long polygons of many edges, which probably slows this
step.

Capacitance
-----------

``scripts/decap_capacitance.py`` runs ngspice on the kit's transistor
netlist of each decap cell with the kit's MOS models, and takes the
capacitance from the imaginary part of the supply current in an AC run at
the core clock's 109.714 MHz. A run at 1 MHz gives the same figures within
0.1%. Each cell is a thin-oxide NMOS and PMOS with a gate length of 1 um
(``decap_4``: 0.42 and 1.0 um wide, ``decap_8``: 0.84 and 2.0 um), so the
figures follow the gate area. They are estimates from the device models
alone, without the cell's wiring or well capacitance.

================== ===================== ====================== =====================
Cell               Typical, 1.2 V, 25 C  Slow, 1.08 V, 125 C    Fast, 1.32 V, -40 C
================== ===================== ====================== =====================
``sg13g2_decap_4`` 17.92 fF              17.07 fF               18.62 fF
``sg13g2_decap_8`` 35.47 fF              33.77 fF               36.87 fF
================== ===================== ====================== =====================

``scripts/decap_report.tcl`` counts the decap of a final database, sums
the typical figures and says where the capacitance sits. The clock cells
are the drivers of every net that carries a clock in func8 and every clock
gate, 2,037 cells. On the experiment's database::

    cell                  count    fF each     total pF
    sg13g2_decap_4        14852      17.92       266.15
    sg13g2_decap_8       100657      35.47      3570.30
    total                115509                 3836.45

    within         decaps     total pF clocks with none     mean per clock
    10 um           25330       801.49               57           620.4 fF
    25 um           55052      1767.02               10          2947.6 fF

    region         decaps     total pF
    west            55622      1842.74
    channel         28868       932.74
    middle gap       5797       197.95
    second gap       6842       239.07
    east            18380       623.95

A fifth of the decap capacitance lies within 10 um of a clock cell, and 57
clock cells have none that close. The regions follow the SRAM columns found
in the database, as in the floorplan section of the design specification
(west of x = 1,233.12 um, east of x = 3,786.40 um). On run 22's database
the report stops with ``decap: FAIL the database holds no decap cell`` and
exit status 1.

What was not run
----------------

The Metal1 table did not finish on either whole decap GDS, so the deck's
figures are sampled in four windows of 0.04 mm2 each, and the router's
total of shorts is a lower bound. The extra rules, the front-end rules,
the other back-end tables and LVS were not run on the decap layouts, so
sign-off's DRC and LVS on the new flow's layout will give the first
complete result for decap placed before detailed routing. The abutment
test placed every master once on each side of a decap cell and above and
below one, with ``fill_1`` and ``fill_2`` between decap cells, but not every
pair of orientations.
