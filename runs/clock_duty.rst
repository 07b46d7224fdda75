Clock rise and fall, runs 21 and 22
===================================

Run 20 missed the plan's 40 ps budget on the difference between the rising
and the falling edge's delay from the oscillator port to a sink, by 0.5 ps
in func8 and 1.7 ps in func7 at the slow corner. Run 21 is the register
file fix of the RTL on the committed flow, from synthesis on. Run 22 starts
from run 21's scan database and changes only the clock tree stage.

Cause
-----

We traced the clock path of every sink on run 21's tree database, in func8
at the slow corner on placement parasitics, and grouped the sinks by branch.
The gated branches were tight, the free ones were not::

    class free pads=0        142 sinks    -3.6 ..    52.3
    class free pads=1        576 sinks   -27.1 ..    34.5
    class gated pads=0      3612 sinks    13.3 ..    44.0
    class gated pads=1      2192 sinks     6.4 ..    41.6

Each free tap is a ``buf_4``, chosen because its slow rising edge makes up
for the clock gate that the gated branches have and the free ones lack. On
the light load of the one tree buffer below it, a tap adds 11 to 19 ps of
rise minus fall. Five of the sixteen taps added 24 to 48 ps instead::

    tap  9 trunk  -12.3 tap   35.7  step   48.0  cap  112.8 fF  pins 4 clkbuf_tap_7/A clkbuf_tap_2/A ...
    tap 14 trunk  -14.3 tap   28.3  step   42.7  cap  141.9 fF  pins 3 clkpad_218/A ...

The tree stage hangs each SRAM clock pin and clock port on a tap buffer at
the pin, and when the nearest leaf net was full it climbed to the next net
up, which for seven of the eight pins was a free tap's own net. The long wire
to the pin loaded the ``buf_4`` with 90 to 140 fF, and the pads that
balanced those pins hung there too. The other end was the delay pads. Each
pad is a chain of inverters that ends in an ``inv_8``, and an ``inv_2``
ahead of the ``inv_8`` made the falling edge 11 to 12 ps slower than the
rising one, which we measured on a short chain with the slow Liberty. An
``inv_4`` makes it 2 to 5 ps slower over loads of 20 to 80 fF.

Fix
---

Swapping the cells in a copy of the tree database and reading the same
report showed the effect of each change before a run: the tap buffers moved
off the free taps brought the free branches without pads to -3.6..29.4 ps,
and ``inv_4`` pads as well brought all sinks to -12.8..43.3 ps. Run 22 has
both in ``flow/cts.tcl``. A port or SRAM tap buffer now takes the nearest
leaf buffer whose branch has room below the free tap's first tree buffer,
and the pads use ``inv_4``. The tree-stage setup margin went from 0.05 to
0.1 ns in the same run, because run 20 met func8 setup by only 9 ps at
sign-off. The tree stage of run 22 reported 0.146 ns on its estimate, above
either margin, so the margin did not act in this run.

Results
-------

Clock figures are from our clock report on each run's extracted parasitics
(``make clocks-route``), timing from sign-off's slack check alone on each
final database.

================================= ================= ================= =================
Item                              Run 20            Run 21            Run 22
================================= ================= ================= =================
sinks, func8 slow                 -39.7 to +40.5 ps -36.4 to +37.5 ps -21.2 to +34.6 ps
sinks, func7 slow                 -41.7 to +38.5 ps -38.4 to +35.5 ps -23.1 to +32.6 ps
root, func8 and func7 slow        -31.7, -33.7 ps   -31.7, -33.7 ps   -31.7, -33.7 ps
worst, typical func8 and func7    32.9, 34.6 ps     31.3, 29.5 ps     26.6, 28.5 ps
worst, fast func8 and func7       15.3, 17.8 ps     14.5, 16.9 ps     15.6, 18.0 ps
insertion, func8 slow             2.307 ns          2.437 ns          2.429 ns
skew, func8 slow                  0.359 ns          0.424 ns          0.373 ns
setup, worst of three modes       +0.009 ns         +0.399 ns         +0.234 ns
hold, worst of three modes        +0.054 ns         +0.049 ns         +0.031 ns
================================= ================= ================= =================

Run 21 passed the budget by 1.6 ps without any change to the tree, from a
new placement alone, which shows how little margin the old tree had. Run 22
spreads its sinks over 56 ps where run 21 spread them over 74 ps, and keeps
at least 5.4 ps of margin in both modes. Its high end is now the gated
branches, so a further step would have to narrow the clock gate's own
difference. Run 22 is the closing layout.

The estimate on placement parasitics read 9 to 12 ps higher than the
extracted figure at both ends on run 22 (-9.5..43.1 ps in func8). We did not
check the report's trace on any corner but the slow one, nor did we try
pads of ``inv_8`` pairs, which the short chain puts at 0 to 2 ps.
