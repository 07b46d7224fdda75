System model and test cases
===========================

The system model is a bit-exact description of ``haboob_ecr`` at the level
of sample ticks, closed through the coupling from our own transmitted samples
back into the receive port. It composes the unit models, each of which is
bit-exact with its RTL, and it writes the test cases that the top-level
testbench replays and compares sample for sample.

Structure
---------

The model is the Python package ``model/ecr_model``.

=================== =========================================================================
Module              Contents
=================== =========================================================================
``dvbt``            DVB-T 2K carrier facts, PRBS, pilot positions, one symbol's carriers
``fft``             forward and inverse transform on a 1024-word buffer image
``chan_est``        pilot phase, pilot history, interpolation and zero-forcing weights
``equalizer``       applies the weights and writes the inverse transform's input
``canceller``       complex FIR over our transmitted samples with sign-data LMS
``signal``          transmitter, multipath channel, noise and the front end's 12-bit sampling
``system``          the whole block tick by tick, with the coupling
=================== =========================================================================

``model/make_cases.py`` holds the case definitions and writes the case folders.

Operation
---------

The model steps through the input ticks. At tick *m* it first forms the
output of tick *m*, then adds the coupling to the main received sample, runs
the canceller and passes the residual to the framer.

The framer waits for the first ``rx_sym_start``, drops the guard and collects
2,048 residual samples into a receive buffer image. A symbol one sample short
finishes its last sample from the next symbol's guard, while the next symbol
counts its guard from its own start. When a symbol's last useful sample is
stored, the model runs its passes at once in timetable order: forward
transform, pilot pass, weights pass, equalization and inverse transform. The
hardware overlaps the passes of neighbouring symbols, but no pass of one
symbol can see the result of a later symbol's pass, so running them in one
step gives the same buffer contents. A symbol is transmitted when the pilot
history is complete after its pilot pass.

Playout of each symbol starts 5,600 ticks after its own ``rx_sym_start``
tick. Playout position *p* sends useful sample (*p* - *G*) mod 2,048 of the
inverse transform's output as ``sat12((t + 1) >> 1)``, so the guard is the last
*G* useful samples, a late next start extends the symbol cyclically and an
early one cuts it. Slots of symbols that are not transmitted have
``tx_valid`` low and zero samples. The specification leaves open what follows
when no next start comes at all, so the model stops with an error where a
playout would run more than one guard past its nominal length, and no case
depends on it.

The sample sent at output tick *j* enters the canceller's tap line at input
tick *j* + ``canceller.TX_DELAY_TICKS``, and the canceller adapts at tick *m*
only while output tick *m* is sent. The CANCELLER register stays at its reset
values (ADAPT 1, STEP 16), except in a case whose folder holds
``canceller.hex``, a CANCELLER value that the bench writes before traffic.

Resets, clock switches, register writes, input gaps (``rx_valid`` missing
at a tick) and symbol starts that the framer ignores or that make a short
symbol are not modelled. The bench checks those runs by their properties.

Main received signal
~~~~~~~~~~~~~~~~~~~~

``signal`` builds each DVB-T symbol from random 64-QAM data, the boosted
pilots and TPS carriers of its symbol number *l*, places carrier *k* on bin
(*k* - 852) mod 2,048 and adds the guard. One extra symbol ahead of the case
fills the channel's memory. The channel is a sum of delayed paths scaled to
unit power. The signal is scaled to the case's rms level, complex white noise
is added at the case's SNR (over the whole sampled band), then any DC offset,
and the front end rounds to 12 bits with saturation. A short symbol is made by
dropping its last sample and a long one by repeating it, as a front end with a
drifting sample clock would deliver them. A jump makes the main
transmitter's symbol number skip ahead from a given symbol on, so the
scattered pilots no longer follow the phase that the estimator tracks.

Running it
----------

==================================================== ===========================================================
Command                                              Result
==================================================== ===========================================================
``python3 model/make_cases.py``                      writes every folder in ``tests/cases/`` at ``NUM_TAPS`` = 12
``python3 model/make_cases.py --taps 36``            the same for another tap count (12, 24, 36 or 48)
``python3 model/make_cases.py echo drift``           only the named cases
``python3 model/make_cases.py --check``              reruns the model on the files as written and compares
``tests/model/run``                                  self-test of the system model
==================================================== ===========================================================

Every case has a fixed seed, so the files are reproducible with the same
NumPy random generator. All cases together take about ten seconds on four
processes.

Case format
-----------

Each case is a folder ``tests/cases/<case>/`` of plain hex files for
``$readmemh``, one 32-bit value of eight hex digits per line.

``stimulus.hex`` has one line per input tick *m*, the main received signal
before coupling.

======== ===========================================
Bits     Field
======== ===========================================
27       valid (1 on every tick of these cases)
26       sym_start
25:24    guard (0 = 1/32, 1 = 1/16, 2 = 1/8, 3 = 1/4)
23:12    i, two's complement
11:0     q, two's complement
======== ===========================================

``coupling.hex`` holds Dc in ticks on line 0, the number of taps K on line 1
(0 for none), and tap *c_k* on line *k* + 2 as ci in bits 31:16 and cq in bits
15:0, two's complement Q15. The bench forms the receive sample as
``rx[m] = sat12(main[m] + ((sum_k c_k * tx[m - Dc - k]) + 2^14) >>> 15)`` on I
and Q of the complex sum, in exact integer arithmetic, with ``tx[j]`` = 0 for
an output tick without a sample and for *j* < 0.

``expected.hex`` has one line per output tick *j*. Output tick *j* is what
the back end samples at the edge at which input tick *j* is presented, so it
belongs to input tick *j* - 5,600.

======== ===========================================
Bits     Field
======== ===========================================
25       valid
24       sym_start
23:12    i, two's complement
11:0     q, two's complement
======== ===========================================

``case.txt`` describes the case, gives the command that wrote it and lists
each symbol with its start tick, whether it is sent, its MER and how much of
its playout the expected file holds.

Cases
-----

The first transmitted symbol is the fourth, since the pilot history needs
four symbols. Our own output reaches the receive port from about tick 12,000,
so only the sixth symbol onwards carries coupling, and a case that shows the
canceller at work runs eight symbols. MER is that of the equalized data
carriers against the ideal carriers scaled to 1,024. The first MER column
covers the transmitted symbols whose playout appears in ``expected.hex``, the
second every transmitted symbol the case stores. Both are estimates from the
unit models at ``NUM_TAPS`` = 12.

.. list-table::
   :header-rows: 1
   :widths: 12 9 40 16 10 8 8

   * - Case
     - Ticks
     - Channel and front end
     - Coupling
     - Guard
     - MER shown (dB)
     - MER all (dB)
   * - workload
     - 16,896
     - flat
     - 5 taps, -12 dB
     - 1/32
     - 21.4
     - 15.3
   * - func7
     - 16,896
     - flat
     - 4 taps, -16 dB
     - 1/32
     - 24.9
     - 19.2
   * - guards
     - 20,416
     - flat
     - 3 taps, -20 dB
     - all four
     - 23.9
     - 21.6
   * - echo
     - 16,128
     - -6 dB echo at 18.7 us (171 samples)
     - none
     - 1/8
     - 30.6
     - 30.3
   * - echo_long
     - 17,920
     - -6 dB echo at 37.3 us (341 samples)
     - none
     - 1/4
     - 30.7
     - 30.3
   * - drift
     - 16,896
     - flat, symbol 3 one sample short and symbol 4 one sample long
     - 4 taps, -15 dB
     - 1/32
     - 24.7
     - 19.1
   * - muted
     - 23,732
     - flat, DC offset (4, -3) LSB, input starts 500 samples before the
       first symbol start, symbol number skips two ahead at symbol 4
     - 6 taps, -10 dB
     - 1/32
     - 21.7
     - 18.9
   * - saturation
     - 16,896
     - flat, four I samples steered so that the canceller's difference is
       8,183
     - 5 taps, -6 dB, STEP 2
     - 1/32
     - -7.5
     - -12.1

Every case has an input level of 400 LSB rms and 35 dB SNR. Coupling taps
start at Dc, two to five ticks, and lie within the first twelve taps of the
canceller's span, so the cases suit every allowed ``NUM_TAPS``. The guard
sequence of ``guards`` is 1/16, 1/4, 1/32, 1/8, 1/4, 1/32, 1/16, 1/8, 1/32,
so the transmitted symbols 3 to 6 carry all four guards and a change from 1/4
to 1/32. ``muted`` starts in the middle of a symbol, so the framer must wait
for the first symbol start, and its DC offset checks that the taps stay at
zero while the output is muted (design review, case S3). Its symbol number
jump loses the pilot phase on symbols 4 and 5, so the history restarts with
symbol 5, symbols 5 to 7 are not sent and symbol 8 is sent again. Symbol 8
is received while nothing is transmitted, so it shows whether the
canceller's tap line has emptied.

``saturation`` is written with STEP 2 instead of 16, so its taps overshoot
once the output starts, and its generator steers the I sample of four ticks
in transmission so that the canceller's difference lands just under the
residual's bound of 8,191. From symbol 5 on its output is noise, which the
model still gives bit for bit.

Symbols received before the canceller starts adapting reach 30 to 33 dB, with
either echo too. Once the output is sent, the coupling comes back through the
canceller before its taps have converged, and sign-data LMS adds tap noise
because the main signal acts as error on every tap, so the MER of later
symbols in the coupled cases falls to 14 to 22 dB. A longer run of the
workload channel without coupling settles near 17 dB at STEP 12, 22 dB at
STEP 14 and 27 dB at STEP 16 after 20 symbols, which is why STEP resets to 16.
The cases are too short for the canceller to converge at that step, so their
figures measure the model's arithmetic and not the block's steady state.
These MER figures are model estimates from ``python3 model/make_cases.py``.

Self-test
---------

``tests/model/run`` checks the model against an independent floating-point
view. Over a flat channel at 40 dB SNR without coupling, every
``tx_sym_start`` falls exactly 5,600 ticks after its ``rx_sym_start`` from
the fourth symbol on, ``tx_valid`` is low before that and high after, the
guard repeats the last useful samples, and a floating-point FFT of the tx
port's useful samples gives the ideal carriers (scaled to 16,384) within
4 dB of the input SNR. With guard changes, one short and one long symbol, the
delay holds on every symbol, the short symbol ends on its useful sample 2,046
and the long one on its useful sample 0. ``tests/model/run --bad`` swaps I
and Q at the input, and the carrier check must then fail.
