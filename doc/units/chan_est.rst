Channel estimator
=================

``ecr_chan_est`` turns the scattered pilots of each received symbol into one
zero-forcing weight per carrier. It runs two passes per symbol, each started
by the scheduler. The pilot pass finds the scattered-pilot phase, strips the
PRBS sign and the 4/3 boost from this symbol's pilots and stores them in the
pilot history. The weights pass extrapolates every stored pilot to the current
symbol, interpolates across frequency with a polyphase filter, and writes
``K * conj(H) / |H|^2`` for all 1,705 carriers into the weight memory.

The bit-exact reference is ``ChannelEstimator`` in
``model/ecr_model/chan_est.py``. The DVB-T carrier facts it uses (ETSI EN 300
744, clause 4.5) are in ``model/ecr_model/dvbt.py``.

=========================== =======================================================
Module                      Job
=========================== =======================================================
ecr_chan_est                pass control, clock gates, memory request combining
ecr_pilot_pass              phase detection and tracking, pilot history update
ecr_interp                  pilot fetch, time extrapolation, rotation, filter
ecr_chan_est_weights        mantissas, squared magnitude, reciprocal, weight, word packing
ecr_reciprocal              chord reciprocal of the squared mantissa magnitude
ecr_chan_est_rotator        rotation by a multiple of 45 degrees, odd ones unscaled
=========================== =======================================================

Ports
-----

All ports are on ``clock``. Pulses last one cycle.

=================== ===== ===== ==============================================================
Port                Dir   Width Meaning
=================== ===== ===== ==============================================================
reset_n             in    1     asynchronous reset, active low
test_enable         in    1     test enable of both clock gates
pilots_start        in    1     starts the pilot pass on the transformed receive buffer
weights_start       in    1     starts the weights pass
abort               in    1     returns both passes to idle at the next edge
history_clear       in    1     marks the whole history invalid and drops the lock
pilot_step          in    2     symbols since the last pilot pass, 1 plus the short symbols dropped, modulo 4
pilots_done         out   1     pilot pass finished, lock and phase are updated
weights_done        out   1     last weight word written
pilot_locked        out   1     the last pilot pass matched the tracked phase
pilot_phase         out   2     scattered-pilot phase (symbol number mod 4) of the last pilot pass
history_complete    out   1     every pilot position holds an estimate since the last clear
rx_enable           out   1     read of the receive buffer
rx_address          out   10    receive buffer word
rx_read_data        in    64    receive buffer word, two cycles after the read
pilot_enable        out   1     access to the pilot memory
pilot_write         out   1     the access is a write
pilot_address       out   10    pilot memory word (0 to 568 used)
pilot_write_data    out   64    pilot word to write
pilot_write_mask    out   64    all ones with ``pilot_write``
pilot_read_data     in    64    pilot word, two cycles after the read
weight_enable       out   1     access to the weight memory (writes only)
weight_write        out   1     the access is a write
weight_address      out   10    weight memory word (0 to 852 used)
weight_write_data   out   64    weight word to write
weight_write_mask   out   64    all ones with ``weight_write``
=================== ===== ===== ==============================================================

Outside a pass every request output is zero.

Pilot pass
----------

Carrier *k* = 3 *m* (*m* = 0 to 568) is pilot position *m*. It lies in bin
*b* = (*k* + 1196) mod 2048, which is half *b* mod 2 of receive-buffer word
rev4(*b* div 2). The pass reads the 569 positions in order, one a cycle, with
the PRBS *w_k* running alongside (11-stage register, all ones at carrier 0,
output at the last stage, feedback from stages 11 and 9 into stage 1, so that
*w*\ (*n* + 11) = *w*\ (*n* + 2) xor *w*\ (*n*), ETSI EN 300 744, clause 4.5.2).

Phase detection
~~~~~~~~~~~~~~~

Each bin, with its sign flipped where *w_k* = 1, is reduced to one of eight
phase points: (±2, ±1) when \|I\| >= \|Q\|, otherwise (±1, ±2), with the signs
of I and Q. A bin of exactly zero counts as positive. Position *m* belongs to
candidate grid *g* = *m* mod 4. For each position after the first of its grid
the product of the previous point of that grid with the conjugate of this
point is added to the grid's correlation *C_g* (real and imaginary parts,
12 bits each). The grid with the largest ``max(|Re|, |Im|) + min(|Re|, |Im|) / 2``
(halving by a right shift) wins, and a tie goes to the lower grid.

Comparing energies fails with echoes inside the guard, and plain sign bits
lose the pilots whenever the channel phase sits near an axis, which the
eight-point form avoids. The result depends only on phases, not on the
receive level.

Tracking
~~~~~~~~

The detected grid *d* is checked against the expected phase *e* = tracked
phase + ``pilot_step`` mod 4, so the phase is tracked across a dropped
short symbol.

============================== ================ ======== ============= ================
State before                   Detection        Phase    pilot_locked  History
============================== ================ ======== ============= ================
after reset or history_clear   any *d*          *d*      1             updated
locked, or one mismatch        *d* = *e*        *e*      1             updated
locked                         *d* /= *e*       *e*      0             not updated
one mismatch                   *d* /= *e*       *d*      1             cleared, updated
============================== ================ ======== ============= ================

So the second mismatch in a row takes the detected phase as the new
one and restarts the history as ``history_clear`` does. ``history_clear``
also sets the phase to 0.

History update
~~~~~~~~~~~~~~

When the history is updated, a second sweep reads each position of the
chosen phase again from the receive buffer and its pilot word, and writes
back the new estimate as newest and the old newest as previous.

============ ================================================================
Bits         Content of pilot word *m*
============ ================================================================
15:0         newest estimate, I
31:16        newest estimate, Q
47:32        previous estimate, I
63:48        previous estimate, Q
============ ================================================================

An estimate is formed on each of I and Q from *x* = *Y* xor *w_k* (the bin
with its bits inverted where *w_k* = 1). Even positions store
``3x + 3w_k``, which is exactly ``3 * s * Y`` = 4 *H* (*s* = 1 - 2 *w_k*,
*H* = *Y* / (±4/3)) in bin LSB. Odd positions store
``2x + floor(x / 8) + 2w_k``, close to ``2.125 * s * Y``, which is 4 *H* /
sqrt(2) to within 0.17%. The weights pass rotates odd positions by odd
multiples of 45 degrees, and storing them 1/sqrt(2) small lets that rotation
go without a multiplier. Both fit 16 bits. The previous field is written as
zero when the position had no valid newest estimate.

Validity is kept per phase, not per word: a 4-bit mask of phases updated at
least once since the last clear and a 4-bit mask of phases updated at least
twice. ``history_complete`` is the AND of the first mask, which is true from
the fourth locked symbol after a clear when no short symbol is dropped in
between. The masks, the lock and the phase change only when ``pilots_done`` is
given. An aborted pass leaves them alone, although words already written keep
their new contents.

Weights pass
------------

Time extrapolation
~~~~~~~~~~~~~~~~~~

Position *m* was last updated *a* = (``pilot_phase`` - *m* mod 4) mod 4
symbols ago. Each stored pilot is carried to the current symbol as

``T = sat14((4N + a * (N - P) + 8) >> 4)``

from newest *N* and previous *P*, which is the straight line through the two
estimates four symbols apart, divided by four to give *H* (*H* / sqrt(2) at
odd positions). Where the previous estimate is not valid *a* counts as 0,
and where the newest is not valid *T* = 0. The age assumes that every
symbol updated the history, so after a mismatch or a dropped short symbol
the skipped phase is one period older than assumed.

Frequency interpolation
~~~~~~~~~~~~~~~~~~~~~~~

Echoes arrive after the main path, so the channel's delays lie between 0 and
512 samples (56 us) while pilots three carriers apart resolve a span of
682.7 samples. Each pilot is rotated by exp(j 3 pi *m* / 4), a delay shift of
256 samples, which centres that span on zero delay and lets a real filter
serve it. An odd multiple of 45 degrees is taken as ``(u - v, u + v)`` after
the quarter turns, sqrt(2) too large, which the odd positions' smaller
estimate cancels. The result saturates to 14 bits, one bin LSB per unit of
*H*, the format of the window and of every interpolated carrier. Carrier *k*
is rotated back by exp(-j pi *k* / 4) when its weight is formed.

Eight rotated pilots form a window. For period *m* (carriers 3 *m* to
3 *m* + 2) the window starts at clamp(*m* - 3, 0, 561), so interior periods
see pilots *m* - 3 to *m* + 4 and the first and last periods keep the first
or last eight pilots. Carrier 3 *m* is the window entry of pilot *m*. Carriers
3 *m* + 1 and 3 *m* + 2 are ``A + B`` and ``A - B``, rounded at 7 fraction
bits and saturated to 14 bits, where A and B accumulate coefficient times
``S_i = W_i + W_(7-i)`` or ``D_i = W_i - W_(7-i)`` (*i* = 0 to 3). An interior
period needs only alpha on S for A and beta on D for B, 8 products. The three
periods at each band edge have their own least-squares sets with all 16
products, and the upper edge reuses the lower edge's sets with the taps
reversed, which negates beta in A and alpha in B.

The coefficients are a weighted least-squares fit, per carrier position, of
the filter's response to a pure delay over 0 to 512 samples, with the zero
delay weighted 30 times. They are 8-bit with 7 fraction bits, held in
``COEFFICIENT_SETS`` and regenerated by ``design_interpolator()``. The
accumulators are 23 bits, enough for the largest coefficient sum (241).

====== ========================================================================
Set    Coefficients, in multiply order
====== ========================================================================
0      32 45 -13 4 25 58 -33 31 12 -13 1 0 12 -11 -1 2
1      -8 38 38 -6 -3 29 52 -27 -1 13 -13 1 -1 13 -12 1
2      4 -12 43 29 1 -4 29 55 0 -1 13 -12 0 -1 13 -14
3      -4 9 -21 78 0 1 -2 26
====== ========================================================================

Weights
~~~~~~~

The interpolated value *h* (14-bit, rotated frame) is first reduced to
10-bit mantissas. The leading one *L* of ``x_i | x_q``, where *x* is the
part itself or its one's complement when negative, is moved to bit 8:
``m = floor(h * 2^(8 - L))`` on both parts (*L* = 0 when both *x* are zero).
The larger mantissa then lies between 256 and 512 in magnitude, and
``|m|^2 = m_i^2 + m_q^2`` lies between 2^16 and 2^19, with its leading one
at bit 16 + *E*. The four bits below it choose a chord and the next six,
*f*, interpolate along it: ``r = base - ((step * f + 32) >> 6)``. For an
even carrier base(i) = round(65536 / (16 + i)), for an odd one
round(65536 / ((16 + i) sqrt(2))), with step(i) = base(i) - base(i + 1) in
both tables.

The mantissas are rotated back by *k* and conjugated in one step, as the
swapped mantissas ``(m_q, m_i)`` rotated by (*k* + 6) mod 8, because
conj(*z*) = -j swap(*z*). An odd *k* leaves this sqrt(2) large, and its
table supplies the 1/sqrt(2). With that conjugate *c* (12-bit), the weight
on each of I and Q is

``W = floor(c * r / 2^(E + L))``, saturated to ±32767.

This is ``2^20 * conj(H) / |H|^2`` in the format of the weight memory, and
the equalizer then writes ``(Y * W + 2^9) >> 10 = 1024 * Y / H`` for each
carrier, the unit-amplitude level of 1,024. A zero *h* gives a zero weight,
and below about 32 bin LSB of ``|H|`` the weight saturates. The mantissas
add at most 0.4% of weight error and the reciprocal about 0.15%.

Word *j* of the weight memory holds carrier 2 *j* in bits 31:0 and
2 *j* + 1 in bits 63:32, each ``{q, i}``. Word 852 has zero in bits 63:32.
All 853 words are written in order, once every few cycles.

Timing
------

Both figures are measured by the unit testbench from the start pulse to the
done pulse. Neither depends on the data.

============== ============ ======== ===============================================
Pass           Measured     Limit    Made of
============== ============ ======== ===============================================
Pilot pass     1,156        1,300    569 reads, 5 decision cycles, 569 update cycles
Weights pass   5,195        6,000    8 fill reads, 563 periods of 9 cycles, 6 of 17
============== ============ ======== ===============================================

The pilot memory port is shared by the update sweep (read, then write three
cycles later, every fourth cycle) and the weights pass (one read per period).
The receive buffer is read only during the pilot pass.

Weights pipeline
~~~~~~~~~~~~~~~~

An interior period of the weights pass has nine cycles, 0 to 8. Its one
pilot read is issued in cycle 1 and reaches the window seven cycles later,
so the window shifts at the end of cycle 8, the period's last. The pilot word
arrives two cycles after the request register, and the time step, the carry
forward and the two rotator stages take a cycle each. A stage added to this
path must move the read to an earlier cycle by the same amount, or the
window takes a stale pilot.

The filter's multiply-accumulate runs four register stages behind the period's
cycle count, all clocked every cycle:

===== ==================================================================
Stage Registers
===== ==================================================================
1     taps chosen from the window, coefficient with its sign
2     sum or difference of the mirrored taps
3     products, 22 bits
4     accumulator A or B
===== ==================================================================

The period's shape (window offset, edge or interior, last cycle, coefficient
set) is registered when the period starts, so the tap select does not wait on
compares of the period number. Carrier 3 *m* is taken straight from the tap
multiplexers in the period's last cycle.

In the weights stage, stage *n* is *n* cycles after a carrier's first cycle
on ``carrier_i`` and ``carrier_q``. The squarer's part and the weight
multiplier's operands are chosen before their registers, so no select sits in
front of either multiplier. The mantissas are ready at stage 1, the squared
magnitude at stage 3, the reciprocal and the conjugate at stage 5, the
multiplier operands at stage 6 and the product at stage 7. The two halves of
a weight leave the shift and saturation at stages 7 and 8 into the word
register.

Clock gating
~~~~~~~~~~~~

The pilot pass runs on a gated clock enabled while it is busy, at its start
and at ``abort`` or ``history_clear``. The weights pass has its own gate,
enabled while busy, at its start and at ``abort``. Busy stays high for the
cycle of the done pulse, so the done flag and the request registers clear
behind the gate.

The weights pass's load-enabled banks have gates of their own, each taken
from the ungated core clock so that no gate follows another. They replace a
hold multiplexer per bit. The window's gate also removes the load enable
that would otherwise have to reach all 224 window registers in one cycle.

================ ========================================= ===================================
Gate             Bank                                      Enabled
================ ========================================= ===================================
u_window_gate    eight-pilot window, 224 registers         window shift
u_center_gate    carrier 3 *m*                             last cycle of a period
u_first_gate     accumulator A                             a product for A
u_second_gate    accumulator B                             a product for B
u_filter_gate    carriers 3 *m* + 1 and 3 *m* + 2          sums complete
u_low_gate       weight word, bits 31:0                    an even carrier's part, done, abort
u_high_gate      weight word, bits 63:32                   an odd carrier's part, a write, abort
================ ========================================= ===================================

The weights pipeline itself has no load enables. The interpolator holds each
carrier on its output for two cycles and every stage loads each cycle, so
each carrier passes through twice. The squarer takes ``m_i^2`` on the first
pass and adds ``m_q^2`` on the second, and the weight multiplier takes the I
part on the first pass and the Q part on the second, with the reciprocal
held one cycle for it.

Model studies
-------------

``python3 model/mer_study.py`` sends DVB-T symbols with random 64-QAM
through one -6 dB echo into the model and equalizes the last symbol's data
carriers as the equalizer does. With exact pilots (bins at 280 LSB, rounded
to 14 bits, no noise) the worst of four echo phases is:

============ ======== ======
Delay (us)   Samples  MER dB
============ ======== ======
0            0        45.4
2.0          18.3     34.5
4.4          40.2     35.8
9.0          82.3     41.3
14.0         128.0    45.1
18.7         171.0    39.9
28.0         256.0    35.6
37.3         341.0    40.2
46.0         420.6    40.0
52.0         475.4    34.7
56.0         512.0    47.6
============ ======== ======

The same function run at every whole microsecond from 0 to 56 us gave
nothing below 33.7 dB (at 53 us). That sweep is not part of the script.

The same script counts wrong phase decisions over 640 symbols with the echo
at eight phases and noise 20 dB below the bin level. No decision was wrong at
0, 40, 85, 128, 171, 256, 341 and 512 samples, 171 samples at guard 1/8
included.

Unit test
---------

``tests/unit/chan_est/run`` makes vectors with the model, builds the bench
with Verilator in ``build/unit/chan_est`` and runs it. The bench replays 43
steps: a weights pass on an empty history, six symbols on a flat channel
(acquire, lock, fill, complete), a pilot pass aborted during the scan, a
weights pass aborted at cycle 2,500, a pilot pass aborted after 20 writes, a
``history_clear``, then six symbols through a -6 dB echo at 171 samples, a
lost symbol (two mismatches and reacquisition) and six more. Bins carry noise
30 dB below the bin level. After every step the whole pilot memory, lock,
phase and ``history_complete`` are compared with the model, and after every
finished weights pass the whole weight memory. It also checks both cycle
limits, that every request output is zero in reset and between passes.

============================================== ================================
Run                                            Result
============================================== ================================
``tests/unit/chan_est/run`` (Verilator)        189 passed, 0 failed
same bench under Icarus Verilog, four-state    189 passed, 0 failed
``tests/unit/chan_est/run --corrupt``          167 passed, 22 failed, exit 1
============================================== ================================

``--corrupt`` flips one bit of one pilot bin after the model has read it,
so the design sees a different input from the model.

Icarus starts the memory stand-ins unknown, where Verilator starts them at
zero, so the Icarus run clears both memories at time zero from a second top
module. Without that, the words the passes never write stay unknown and every
memory comparison fails.

Size
----

Synthesized alone with Yosys (``read_slang``, ``synth -flatten -booth``,
``dfflibmap`` and ``abc`` against the slow 1.08 V, 125 C library), with the
kit's clock gate cell in place of the wrapper. The delay column uses the ABC
script of the block's synthesis, which maps for delay against the core
period, and the area column ABC's default script. Both are estimates before
placement.

====================== ============= ============= ===========
Design                 Cells (delay) Cells (area)  Flip-flops
====================== ============= ============= ===========
previous estimator     17,966        15,716        2,250
ecr_pilot_pass         2,355                       356
ecr_interp             5,285                       710
ecr_chan_est_weights   3,093                       346
ecr_chan_est total     10,521        9,116         1,414
====================== ============= ============= ===========

The saving comes from narrower formats (14-bit window and carriers, 8-bit
coefficients, 10-bit weight mantissas), from dropping the 181/256
multipliers of both rotations, from one squarer and one weight multiplier
serving both passes of a carrier, and from clock gates in place of hold
multiplexers. The total is still above the plan's 7,000. The two
interpolator multipliers, the weight multiplier and the pilot pass are the
largest parts left.

Path timing
~~~~~~~~~~~

The estimator was then synthesized alone with Yosys's default carry mapping
instead of Kogge-Stone adders, with the same ABC script, and timed in
OpenROAD at the slow corner with ideal clocks, no wires, 3% setup
uncertainty, a 5% late derate and ports at 30% of the period. A quick global
placement only gives repair_design locations for its fanout buffers. The
register stages described above took the worst register-to-register slack
from 1.32 ns to 2.05 ns for 16 cells fewer (10,679 to 10,663). All figures
are estimates before the block's placement.

================================================== ========= ========
Path                                               Before    After
================================================== ========= ========
``period`` to ``operand_i`` (interp)               1.60 ns   removed
``stage_valid`` to ``product`` (weights)           1.32 ns   removed
``stage_valid`` to ``magnitude_squared``           1.37 ns   removed
``operand_coefficient`` to ``product_q`` (interp)  1.69 ns   2.05 ns
``reciprocal_operand`` to ``product`` (weights)              2.13 ns
``square_operand`` to ``magnitude_squared``                  2.35 ns
``selected_low_i`` to ``operand_i`` (interp)                 4.50 ns
================================================== ========= ========

With wires estimated from that small placement, the worst slack moved from
-0.09 ns to 0.68 ns. The interpolator's two product registers are then the
worst paths. Each is a 15 by 8 bit multiply whose coefficient register fans
out to both Booth trees, ending in a 22-bit ripple carry.
