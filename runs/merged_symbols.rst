Merged symbols and the clock's rise and fall, run 30
====================================================

Run 30 is release 1.5: release 1.4's strip laid out anew from the RTL with
one more fault of the design mended and the clock tree's rise and fall
difference brought back inside the plan's 40 ps.

The merged symbol
-----------------

With eight symbols waiting for playout the framer ignores the next
``rx_sym_start``, and the symbol in progress takes the ignored symbol's
samples as its own. In release 1.4 that symbol was stored like any complete
one. Its pilot pass found the grid of the ignored symbol, one or more phases
ahead of the tracked one, which counts only as a first mismatch, so the
history stayed complete and the scheduler set the symbol's transmit flag at
its weights pass. On a stream of symbols at guard 1/32 whose starts came 64
samples apart, each on the first useful sample of the one before, the sixth
of them took the guards of the next two and the useful part of the last,
and went out with that symbol's carriers shifted by about 128 samples, an
MER of -3 dB against its own input.

The framer now marks a symbol that takes samples after a start ignored for
a full queue and reports it with ``symbol_short`` and ``symbol_merged``,
either at the write that cuts it short or at its useful sample 2,047. The
scheduler drops it like a short symbol, and the next symbol reuses its
receive buffer. The ignored starts are not counted in ``pilot_step``, so
the first complete symbol after a merged one raises ``history_clear`` and
its pilot pass searches the phase again. That symbol and the next two are
muted, and the third is played. A start ignored inside a guard is still a
stray pulse. The bench's ``both_resets`` run failed on the old RTL with
``STATUS.SHORT_SYMBOL 0 after the store of the merged symbol, expected 1``
and ``symbol merged with the two ignored ones: its slot has tx_valid high in
2176 and tx_sym_start in 1 of 2240 output ticks``, and passes now (verification
notes, SHORT_SYMBOL and short symbols).

The rise and fall difference
----------------------------

Run 29 missed the plan's 40 ps by 1.0 ps:

.. code-block:: text

   func8 slow: rise minus fall 41.0 ps at u_fft.butterfly_real[14]_reg/CLK, sinks from -16.3 to 41.0 ps

We rebuilt run 29 from its commit, which repeated its stage figures, and
traced that sink on the hold stage's database with placement parasitics,
where it reads 49.0 ps. The trunk delivers the clock to the FFT data path's
gate at -13.0 ps. The gate's rising output into the first ``sg13g2_buf_16``
of its tree is slow, and the difference leaves the gate at +28.0 ps, then
+42.2, +48.3 and +49.0 ps after the three buffer levels. The fix named in
run 29's record, a smaller buffer, makes it worse:

========================================================= ==================
Change on that branch (placement parasitics)               At the sink (ps)
========================================================= ==================
none                                                       49.0
first buffer ``sg13g2_buf_8``                              53.2
middle buffer ``sg13g2_buf_8``                             55.3
leaf buffer ``sg13g2_buf_8``                               49.2
first buffer as ``sg13g2_inv_2`` then ``sg13g2_inv_16``    10.6, 32 ps later
first buffer as ``sg13g2_inv_4`` then ``sg13g2_inv_16``    36.5
first buffer as ``sg13g2_inv_2`` then ``sg13g2_inv_8``     43.2
first buffer as ``sg13g2_inv_1`` then ``sg13g2_inv_16``    -26.7
========================================================= ==================

In an inverter pair the first stage's difference enters with the opposite
sign, and a small first stage on a large second one has a slow rise, which
becomes a slow fall at the pair's output. Pairing every clock gate's head
above 30 ps on run 29's database left a free tap's tree at 45.5 ps, behind
its ``sg13g2_buf_4``, so free taps take part as well. The clock tree stage
now replaces the first buffer of each such local tree before skew
balancing, which takes up the pair's extra delay (clock tree chapter, Rise
and fall). In run 30 it paired 35 trees:

.. code-block:: text

   before inverter pairs: register rise minus fall 3.8 to 45.0 ps
   35 local trees given an inverter pair
   after inverter pairs: register rise minus fall -4.2 to 32.1 ps
   after balancing: register rise minus fall -13.4 to 34.8 ps

Run
---

Synthesis gave 2,252,445 um2 of cells and SRAMs. The outline, the other
settings and the flow are run 29's.

============================ ===================== =====================
Stage                        Setup, func8 (ns)     Hold (ns)
============================ ===================== =====================
placement                    -0.245 (TNS -0.71)    ..
clock tree                   +0.132                +0.096
shift hold                   ..                    +0.030
global route                 -0.675 (TNS -27.0)    +0.021
sign-off                     +0.311                +0.018
============================ ===================== =====================

Placement started 0.59 ns worse than run 29's, on the equalizer
multiplier's paths into ``u_equalizer.result``, and the tree stage's repair
closed them. Global route had no overflow, with Metal2 at 54.20%, Metal3
53.21%, Metal4 11.88% and Metal5 18.09%. Detailed route ended with no
violation. The ECO stage put the switch registers' clock delay in again and
repaired one antenna net (``eco: shift hold 0.030 ns, 1 antenna nets``,
``eco: 10 new or resized cells``, ``eco: 71 nets to route again``).

The complete sign-off run in ``make signoff`` ended in ``SIGNOFF PASS
haboob_ecr: 30 passed`` on commit 0d703e3, and its figures are recorded in
``runs/signoff.csv``. Setup is +0.311 ns in func8, +1.375 ns in func7 and
+14.91 ns in shift at the slow corner. Hold is +0.018 ns at worst, at the
fast corner on ``u_pilots``'s address input, a path that run 29 held by
+0.043 ns. Shift port skew is 0.956 ns against 1.2, static IR drop 0.399%
(4.78 mV) on 39.16 mW, and DRC with the kit's extra rules and LVS are
clean. Our own scripts in ``make signoff`` all passed. The six clock
reports give insertion 2.361 ns and skew 0.393 ns in func8 at the slow
corner, and the rise and fall difference at the sinks at most 29.5 ps
(func8) and 27.4 ps (func7) there, 24.5 and 26.3 ps typical and 14.7 and
16.9 ps fast. The netlist switch test passed its five switches at both
corners, with a shortest phase of 4.530 ns (root, low, slow corner) and
framing within 25,374 cycles, so the ``osc_a_clk`` duty cycle window of the
integration notes widens to 49.67% to 50.33%. The scan flush passed 8
chains of 846 or 847 registers with no error, every spare flop is on a
chain, and the decap report counts 46,109 cells and 1,422 pF (estimate).

Before and after
----------------

============================== ================= =================
Item                           Run 29            Run 30
============================== ================= =================
setup func8, slow (ns)         +0.284            +0.311
hold, worst (ns)               +0.043            +0.018
shift port skew (ns)           0.914             0.956
insertion func8, slow (ns)     2.351             2.361
skew func8, slow (ns)          0.405             0.393
rise minus fall, worst (ps)    41.0              29.5
IR drop, worst                 0.355%            0.399%
power (mW)                     40.14             39.16
shortest switch phase (ns)     4.531             4.530
============================== ================= =================

What failed or went unchecked
-----------------------------

Sign-off's mutant draw left mutant 30 alive besides mutant 28, which
``make proofs`` shows equivalent. It is the new framer term held at 1, so
that every symbol written while eight wait would be merged, whether or not
a start was ignored. The bench had no complete symbol written while the
queue was full with no start ignored. ``both_resets`` now has one, symbol
X, and fails on that mutant with ``symbol X, written while eight symbols
wait: no tx_sym_start at output tick 50964``. The run now ends at 5.86 ms
of simulated time, close to the bench's 6 ms limit. ``make signoff`` was
repeated on the commit with that bench, 4b67924, and gave ``SIGNOFF PASS
haboob_ecr: 30 passed`` with the same figures, mutant 28 the only survivor
of the draw, and every own script passing again. The eight-offset switch
sweep (``make switch-sweep SWEEP_JOBS=8``) passed at all eight ``osc_b``
offsets at the slow corner, each with a shortest phase of 4.530 ns and
framing within 25,373 cycles, and at offset 0 at the fast corner with
4.547 ns. The model does not frame short or merged
symbols, so the bench checks the symbols after them by timing, guard and
MER.
