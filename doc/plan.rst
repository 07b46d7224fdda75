Haboob-ECR design specification
===============================

Haboob-ECR is the echo-cancelling equalization core of a DVB-T gap filler. It
repeats one 2K-mode channel. Each received sample has a replica of our own
transmitted signal subtracted, the useful part of each symbol is transformed,
every carrier is equalized with a zero-forcing weight estimated from the
scattered pilots, and the symbol is transformed back and sent out with its
guard interval restored, a fixed time after it arrived.

The block is one flat hard macro in IHP SG13G2, top module ``haboob_ecr``,
with six 1024x64 single-port SRAMs and about 42,000 cells. One sample enters
and one leaves every 12 core cycles, so the core runs at 12 times the sample
rate in both bandwidth modes.

Size
----

The first estimate was about 31,000 cells. Synthesis at the smallest tap
count, 12, gives about 42,000 (42,177 on the current RTL with registers kept
apart, 6,570 of them flip-flops), which is now the planned size. Every unit
came out above its estimate, and the tap count can't close the gap, since
NUM_TAPS is already at the bottom of its range (record Cell count and
NUM_TAPS). The ceiling of twice the first estimate, 62,000 cells, still
holds. By unit, from a synthesis that keeps the hierarchy (about 10% above
the flat netlist, so these are estimates):

=============================== ========= ===============
Unit                            Cells     First estimate
=============================== ========= ===============
Channel estimator               11,752    7,000
Forward and inverse FFT         16,218    12,000
Canceller at 12 taps, return    7,930     9,000 at 24 taps
Equalizer                       4,947     2,500
Framer, remodulator, scheduler  1,743     1,500
Registers, clocks, resets       340       1,000
SRAM wrappers                   414       1,000
Top level                       1,833     none
=============================== ========= ===============

Clocks and modes
----------------

========== ============================= ============== ==========================================
Clock      Source                        Period         Clocks
========== ============================= ============== ==========================================
osc_a      port ``osc_a_clk``            9.114583 ns    the switch's A side (8 MHz channels)
osc_b      port ``osc_b_clk``            10.416667 ns   the switch's B side (7 MHz channels)
core       output of the clock switch    as its source  every datapath register and all six SRAMs
rx_clk     output port ``rx_clk``        as core        the receive front end
tx_clk     output port ``tx_clk``        as core        the transmit back end
pclk       port ``pclk``                 20 ns          the APB register file
scan_clk   port ``scan_clk``             40 ns          every register in scan shift
========== ============================= ============== ==========================================

``osc_a``, ``osc_b`` and ``pclk`` are asynchronous to each other. The three
sign-off modes are:

========= ======================================= ===================================
Mode      Core clock                              Test inputs
========= ======================================= ===================================
func8     ``osc_a``                               ``scan_mode`` = 0
func7     ``osc_b``                               ``scan_mode`` = 0
shift     ``scan_clk``, every register            ``scan_mode`` = 1, ``scan_en`` = 1
========= ======================================= ===================================

Scan capture (``scan_mode`` = 1, ``scan_en`` = 0) clocks the core from
``osc_a_clk`` and the register file from ``pclk``, each pulsed by the tester
one domain per capture, so functional timing in func8 covers capture.

Ports
-----

All ports are synchronous to the clock named in the table. Inputs are sampled
on the rising edge, outputs change after it.

=================== ===== ====== ========= ==============================================================
Port                Dir   Width  Clock     Meaning
=================== ===== ====== ========= ==============================================================
osc_a_clk           in    1      osc_a     board oscillator for 8 MHz channels, 109.714 MHz
osc_b_clk           in    1      osc_b     board oscillator for 7 MHz channels, 96 MHz
core_rst_n          in    1      async     core reset, active low
rx_clk              out   1      core      core clock forwarded to the receive front end
rx_valid            in    1      rx_clk    a sample is on ``rx_i``, ``rx_q``
rx_sym_start        in    1      rx_clk    this sample is the first of a symbol, guard included
rx_guard            in    2      rx_clk    guard of the symbol, read with ``rx_sym_start``: 0 = 1/32, 1 = 1/16, 2 = 1/8, 3 = 1/4
rx_i, rx_q          in    12     rx_clk    received sample, two's complement
tx_clk              out   1      core      core clock forwarded to the transmit back end
tx_valid            out   1      tx_clk    a sample is on ``tx_i``, ``tx_q``
tx_sym_start        out   1      tx_clk    this sample is the first of a symbol, guard included
tx_i, tx_q          out   12     tx_clk    transmitted sample, two's complement
pclk                in    1      pclk      APB clock
apb_presetn         in    1      async     APB reset, active low
apb_psel ...        in           pclk      APB (AMBA 3) slave, 12-bit byte address, 32-bit data
apb_prdata          out   32     pclk
apb_pready          out   1      pclk
apb_pslverr         out   1      pclk
scan_clk            in    1      scan_clk  scan shift clock
scan_mode           in    1      static    test mode
scan_en             in    1      scan_clk  scan shift enable
scan_in             in    8      scan_clk  chain inputs
scan_out            out   8      scan_clk  chain outputs
=================== ===== ====== ========= ==============================================================

Samples arrive exactly every 12 core cycles while the front end runs
(``rx_valid`` high in one cycle of every 12). Output samples leave at the same
rate. ``tx_valid`` is low while the transmitter is muted, and ``tx_i``,
``tx_q`` are then zero.

Input-to-output delay
~~~~~~~~~~~~~~~~~~~~~~

If the front end presents a sample with ``rx_valid`` high at rising edge *n*
of the core clock, the back end samples the corresponding output sample with
``tx_valid`` high at edge *n* + 67,200. That is 5,600 sample periods, 2.65
symbol periods at guard 1/32 and 2.19 at guard 1/4, the same for every guard
and in both modes. The first output sample of a symbol carries
``tx_sym_start``, and the output symbol has the guard length of its input
symbol.

Each playout starts 67,200 cycles after its own ``rx_sym_start``. When the
next playout starts before the current symbol has sent all its samples (the
received symbol was one sample short), the current symbol is cut. When it
starts later (a long symbol), the current symbol is extended cyclically with
its first useful samples. Delay and output rate both stay constant. A short
symbol (Haboob-ECR interface description, section Receive port) is
dropped. Its playout slot, from its own playout start to the next, has
``tx_valid`` low and no ``tx_sym_start``, and every complete symbol before
and after it is sent with the same delay.

Memories
--------

Every SRAM is an ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` behind
``ecr_sram_1024x64``, which ties the BIST inputs off, ties ``A_DLY`` to 1 and
registers the read data at the macro pins. A read issued in cycle *t* is on
``read_data`` in cycle *t* + 2 and stays there until the next read. Writes
use the bit mask, so a half word can be written alone.

========== ================================================================
Instance   Contents
========== ================================================================
u_rxbuf0   received symbols, in turn with u_rxbuf1
u_rxbuf1   received symbols, in turn with u_rxbuf0
u_txbuf0   transmitted symbols, in turn with u_txbuf1
u_txbuf1   transmitted symbols, in turn with u_txbuf0
u_weights  1,705 zero-forcing weights, two carriers a word, 853 words used
u_pilots   newest and previous estimate at each of 569 pilot positions
========== ================================================================

Sample buffers
~~~~~~~~~~~~~~

A complex sample is 14-bit two's complement I and Q, packed as
``{q[13:0], i[13:0]}`` in 28 bits. Word *w* holds element *w* in bits 27:0
(half 0) and element *w* + 1024 in bits 59:32 (half 1). Bits 31:28 and 63:60
are written as zero.

Before a transform, element *e* is time sample *e* (receive buffers) or bin *e*
(transmit buffers). The transform is in place and decimation in frequency, so
afterwards half *h* of word *w* holds output index *h* + 2 rev4(*w*), where
rev4 reverses the five base-4 digits of the 10-bit word address. Each word of
a transformed buffer therefore holds two neighbouring outputs.

Bin *b* of the 2048-point transform carries carrier *k* = (*b* + 852) mod 2048
for *k* from 0 to 1,704. The other 343 bins are unused and are zero at the
inverse transform's input.

Weights
~~~~~~~

Word *j* holds the weight of carrier 2 *j* in bits 31:0 and of carrier
2 *j* + 1 in bits 63:32, each as ``{q[15:0], i[15:0]}`` two's complement with
10 fraction bits. Bits 63:32 of word 852 are zero.

The equalized value of a carrier is
``sat14((Y * W + 2^9) >> 10)`` on each of I and Q of the complex product,
where *Y* is the bin from the receive buffer and *W* the weight.

Signal levels
~~~~~~~~~~~~~

A 12-bit input sample enters the canceller's 14-bit residual with the same LSB.
Both transforms scale by 1/2 in every pass, 1/64 in all. A carrier of unit
amplitude (data carriers normalized to a mean power of one, pilots at 4/3) is
written to the inverse transform's input at an amplitude of 1,024, and the
output sample is ``sat12((t + 1) >> 1)`` of the 14-bit time sample *t*. With
an input level of about 400 LSB rms, the output is about 330 LSB rms.

Symbol timetable
----------------

The shortest symbol (guard 1/32) is 2,112 samples, 25,344 cycles, and the
longest (guard 1/4) 2,560 samples. Complete symbols alternate between the two
receive buffers. A short symbol is dropped, so the symbol after it is written
into the short one's buffer. The complete symbols also alternate between the
two transmit buffers, each taking its buffer when its passes start. While one
receive buffer fills, the previous symbol is processed. Each pass starts at a
fixed cycle counted from ``symbol_stored`` (the cycle that writes the symbol's
last useful sample), whatever the length of the pass before it:

============================ =========================== ========= ==============
Pass                         Memories                    Start     Must end by
============================ =========================== ========= ==============
Forward transform            rx buffer                   0         12,500
Pilot phase and update       rx buffer, pilots           12,500    13,800
Weights                      pilots, weights             13,800    19,800
Equalization                 rx buffer, weights, tx buf  19,800    21,900
Inverse transform            tx buffer                   21,900    34,400
============================ =========================== ========= ==============

Complete symbols are stored at least 24,576 cycles (2,048 samples) apart, the
closest case being a symbol that finishes from the next symbol's guard, so the
timeline of one symbol, whose last pass starts at 21,900, ends before the next
symbol's timeline starts. A receive buffer is free from 21,900 cycles after
its symbol's store. The next symbol written into it begins its useful part
only after the next complete symbol has been stored, at least 24,576 cycles
after that store.

Playout of a symbol starts 67,200 cycles after its ``rx_sym_start``. At
guard 1/4 the inverse transform ends by 30,720 + 34,400 = 65,120 cycles
after the start, 2,080 cycles early. For the transmit buffers, take
processed symbols *n*, *m* and *p* in that order, with any short symbols
between them, and let *T* be the ``rx_sym_start`` after *n*'s. *p* is
equalized into *n*'s buffer, which *n*'s playout reads until the next
playout starts, 67,200 cycles after *T*. *m* starts no earlier than *T*,
and its useful part begins at least 64 samples after its start. Since *m*
is complete, the next useful part begins at least 2,048 samples after
*m*'s, so *p*'s useful part begins at least 25,344 cycles after *T*. *p* is
stored 24,564 cycles after that and equalized 19,800 cycles after its
store, so at least 69,708 cycles after *T*, 2,508 cycles after *n*'s
playout has ended.

Units
-----

============================ ====================================================================
Module                       Job
============================ ====================================================================
``ecr_rx_framer``            rx port registers, symbol framing, writes residual samples to a receive buffer
``ecr_canceller``            complex FIR over our transmitted samples, replica subtraction, sign-data LMS
``ecr_mac_lane``             one pipelined complex multiplier and tap update serving 12 taps
``ecr_tx_return``            register stages that bring each transmitted sample from the east end to the tap line
``ecr_fft``                  in-place 2048-point transform (``u_fft``) and its inverse (``u_ifft``)
``ecr_chan_est``             pilot phase, PRBS removal, pilot history, time and frequency interpolation, weights
``ecr_equalizer``            applies the weights, writes the inverse transform's input
``ecr_remod``                playout with guard, tx port registers, launch of the transmit return
``ecr_scheduler``            buffer ownership, pass starts, playout timing, mute, flush for a clock switch
``ecr_apb_regs``             APB register file on ``pclk``
``ecr_config_sync``          handshake between the register file and the core
``ecr_clock_switch``         glitch-free switch between ``osc_a`` and ``osc_b``, scan clocking
``ecr_clock_gate``           integrated clock gate with test enable (kit cell)
``ecr_clock_mux``            test multiplexer for a clock (kit cell)
``ecr_reset_sync``           asynchronous assert, synchronous release
``ecr_sync``                 two-register synchronizer
``ecr_sram_1024x64``         SRAM wrapper with registered read data
============================ ====================================================================

Internal interfaces
~~~~~~~~~~~~~~~~~~~

Every core-domain unit has ``clock``, ``reset_n`` (released synchronously to
``clock``) and ``test_enable`` (the ``scan_en`` port, for its clock gates).
Register banks sit behind ``ecr_clock_gate`` instances whose enable is the
bank's activity (a pass running, a sample arriving) and whose test enable is
``test_enable``.

A unit that uses an SRAM has a memory port named after the buffer, for example
``rx_enable``, ``rx_write``, ``rx_address[9:0]``, ``rx_write_data[63:0]``,
``rx_write_mask[63:0]`` and ``rx_read_data[63:0]``. Outside its passes a unit
drives every request output to zero, and the top combines the requests of the
units that share a memory with OR. The scheduler's timetable guarantees that
at most one unit drives a memory in any cycle.

``symbol_stored``, ``symbol_short`` and every ``*_start`` are one-cycle
pulses. ``abort`` stops a pass at once and returns the unit to idle.

Framer
^^^^^^

``ecr_rx_framer`` registers the rx port and passes each sample to the
canceller (``sample_valid``, ``sample_i``, ``sample_q``). The canceller
returns the residual exactly 4 cycles after ``sample_valid``
(``residual_valid``, ``residual_i``, ``residual_q``, 14 bits), and the framer
writes it to the receive buffer being filled.

A new symbol starts with ``rx_valid`` and ``rx_sym_start``. The framer drops
the guard (64, 128, 256 or 512 samples) and then writes 2,048 useful samples,
time sample *t* to half *t* div 1024 of word *t* mod 1024 of the buffer. When
the next ``rx_sym_start`` comes before the last useful sample (a symbol one
sample short, for example), the framer goes on taking its samples from the
next symbol's guard, while that symbol's guard is counted from its own
start. A symbol that is still being written when the
next symbol's useful part begins is short. It is stored as it stands and
reported with ``symbol_short`` instead of ``symbol_stored``, and the next
symbol is written into its buffer. The framer takes a start from the
current symbol's useful sample 0 on, and ignores one while a guard is being
counted or while ``playout_full`` is high. While ``framer_hold`` is high the
framer writes nothing and waits for the next ``rx_sym_start``. It reports
``symbol_start`` with the guard, and ``symbol_stored`` or ``symbol_short``
with the buffer filled.

Scheduler
^^^^^^^^^

``ecr_scheduler`` starts the passes at the fixed cycles of the timetable,
selects the buffers each pass uses, starts each playout 67,200 cycles after
its symbol's start, and mutes the transmitter while the pilot history is
incomplete. Its playout queue holds eight symbols, and ``playout_full`` stops
the framer from taking a start while all eight wait. A short symbol is counted
but starts no passes, so it is not transformed, estimated, equalized or
transmitted. With the pilot pass the scheduler gives the estimator
``pilot_step``, 1 plus the number of short symbols dropped since the last
processed symbol, modulo 4, so the scattered-pilot phase is tracked across a
dropped symbol. For a clock switch it aborts every pass, mutes the
transmitter, clears the pilot history, holds the framer and loads the new
selection into the clock switch, all on the old clock, and releases the framer
once the switch reports the new clock.

Pilot history and muting
^^^^^^^^^^^^^^^^^^^^^^^^

After a reset or a clock switch the pilot history is empty. Each symbol whose
pilot pass runs with the pilot phase found updates a quarter of the positions.
A dropped short symbol updates none, so its quarter keeps older estimates,
whose time extrapolation then assumes an age one period too small. On a static
channel that changes nothing. The weights of a symbol are complete once every
position holds at least one estimate, which is the fourth symbol after the
flush when no short symbol is dropped in between. Symbols processed before
that are not transmitted: their playout slots leave ``tx_valid`` low, and the
canceller's taps hold while nothing is transmitted.

During a clock switch the transmitter is muted at once, so ``tx_valid`` stays
low from the switch request until the fourth symbol after the framer has
found the first ``rx_sym_start`` on the new clock, when no short symbol is
dropped in between, and every pass in progress
is abandoned. The forwarded clocks ``rx_clk`` and ``tx_clk`` stay low while
the core clock is stopped between the two sides of the switch.

Registers and resets
--------------------

The register map, the APB timing and what each reset does alone are in the
Haboob-ECR interface description, sections Registers and Resets.

Release 1.3 derivative
----------------------

The block is laid out in a strip a fifth shorter than run 23's, so that the
chip has room east of the block for another one. The die keeps its height
of 1,047.06 um and is at most 3,463,800 um2, 80% of run 23's. The floorplan
is in section Release 1.3 floorplan below.

.. include:: units/canceller.rst

.. include:: units/fft.rst

.. include:: units/chan_est.rst

.. include:: units/control.rst

.. include:: units/clocking.rst

.. include:: units/floorplan.rst

.. include:: units/clock_tree.rst

.. include:: units/crossings.rst

.. include:: units/compact.rst
