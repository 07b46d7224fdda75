Haboob-ECR interface
====================

This is what the neighbors and the system controller see of Haboob-ECR: its
ports, its registers, what each reset does and what happens where two
requests meet. The port list and the sample timing are in the design
specification, section Ports.

Receive port
------------

The front end latches nothing of ours except on ``rx_clk``, and we sample
``rx_valid``, ``rx_sym_start``, ``rx_guard``, ``rx_i`` and ``rx_q`` on the
rising edge of ``rx_clk``. ``rx_valid`` is high in one cycle of every 12.
``rx_sym_start`` and ``rx_guard`` are read only with ``rx_valid``.

Transmit port
-------------

``tx_valid``, ``tx_sym_start``, ``tx_i`` and ``tx_q`` change after the rising
edge of ``tx_clk`` and are sampled by the back end on the next one.

Registers
---------

The register file is an AMBA 3 APB slave on ``pclk``. Addresses are byte
addresses, and only word accesses are defined. Registers marked *core* live in
the core clock domain and are reset by ``core_rst_n``, the others by
``apb_presetn``.

======= ============ ====== ==== ==============
Address Name         Access Side Reset value
======= ============ ====== ==== ==============
0x000   ID           RO     apb  0x4543_5201
0x004   BANDWIDTH    RW     apb  0x0000_0000
0x008   CANCELLER    RW     core 0x0000_1001
0x00C   STATUS       RO     core see fields
======= ============ ====== ==== ==============

Every other address, including a byte address that is not a multiple of four,
reads as zero and ignores writes, with ``apb_pslverr`` low. Writes to ID and
STATUS are ignored. Bits not listed below read as zero and ignore writes.

BANDWIDTH

===== ====== ====== ======= ===============================================================================
Bits  Name   Access Reset   Meaning
===== ====== ====== ======= ===============================================================================
0     PLAN   RW     0       write: plan to switch to (0: 8 MHz on ``osc_a``, 1: 7 MHz on ``osc_b``).
                            read: the plan the switch is on
8     BUSY   RO     0       a switch is in progress, or the core is in reset
===== ====== ====== ======= ===============================================================================

CANCELLER (core)

===== ====== ====== ======= ===============================================================================
Bits  Name   Access Reset   Meaning
===== ====== ====== ======= ===============================================================================
0     ADAPT  RW     1       the canceller's taps adapt
12:8  STEP   RW     16      the adaptation step is 2^-STEP per 256 LSB of residual
===== ====== ====== ======= ===============================================================================

STATUS (core)

===== ================ ================= ======= ==========================================================
Bits  Name             Access            Reset   Meaning
===== ================ ================= ======= ==========================================================
0     PILOT_LOCK       RO                0       the pilot phase has been found
1     HISTORY_COMPLETE RO                0       every pilot position holds an estimate
2     TX_ACTIVE        RO                0       the transmitter is sending symbols
3     RX_FRAMED        RO                0       the framer follows the symbol starts
5:4   PILOT_PHASE      RO                0       scattered-pilot phase of the current symbol (symbol number modulo 4)
8     SHORT_SYMBOL     RO, clear on read 0       a short symbol has been stored since the last STATUS read (new in release 1.2)
31:16 SYMBOL_COUNT     RO                0       stored symbols, wrapping
===== ================ ================= ======= ==========================================================

RX_FRAMED is high while the framer follows the symbol starts, and low after a
reset or a switch until the first ``rx_sym_start``. All STATUS fields of one
read are sampled in the same core cycle.

APB timing
~~~~~~~~~~

An access to ID, BANDWIDTH or an unused address has no wait state:
``apb_pready`` is high in the first access cycle. An access to CANCELLER or
STATUS crosses into the core and back, so ``apb_pready`` stays low for a few
cycles. With the core on either oscillator and ``pclk`` at 50 MHz the unit
test measured 4 to 5 wait states, also for back-to-back accesses. During a clock switch the core clock stops for up to
about 40 ns, which adds up to two wait states. Nothing else delays an
access, and no access waits for a core in reset.

A transfer whose setup phase falls in the first two ``pclk`` cycles after
``apb_presetn`` rises is accepted with one or two extra wait states, because
the register file leaves its reset on the second ``pclk`` edge.

Changing the bandwidth
~~~~~~~~~~~~~~~~~~~~~~

A switch, as the system controller sees it:

1. It writes BANDWIDTH with a PLAN different from the one in use. The write
   completes with no wait state and ``apb_pslverr`` low, and BUSY reads 1
   from the next access on.
2. The core stops the current symbols, mutes the transmitter and holds the
   framer, all on the old clock. Then the core clock, and with it ``rx_clk``
   and ``tx_clk``, stays low for three to four cycles of the new oscillator
   and restarts on it. No clock pulse is shortened.
3. PLAN reads the new plan within three ``pclk`` cycles of the new oscillator
   taking over the core. BUSY stays 1 until the core has reported the switch complete and the
   framer waits for the next ``rx_sym_start``, which is a few ``pclk`` cycles
   later.
4. RX_FRAMED rises at the next ``rx_sym_start``, and transmission resumes once
   the pilot history is complete again.

A write of the plan already in use does nothing and completes with
``apb_pslverr`` low. A BANDWIDTH write while BUSY is set has no effect and
completes with ``apb_pslverr`` high, whatever its PLAN. A core reset in the
middle of a switch clears BUSY once the core is out of reset. The switch may
or may not have taken place, and PLAN tells which. An APB reset in the middle
of a switch does not stop it, and BUSY reads 1 after the reset until it is
complete.

SHORT_SYMBOL
~~~~~~~~~~~~

SHORT_SYMBOL is new in release 1.2. It tells the system controller that the
framer has stored a short symbol since STATUS was last read. In release 1.1
bit 8 of STATUS reads as zero.

A symbol is short when the next symbol's useful part begins before all 2,048
useful samples of the current symbol have arrived, because the front end's
``rx_sym_start`` came early. Count ``rx_valid`` samples from the current
symbol's first useful sample as sample 0, let the next ``rx_sym_start`` come
with sample *s*, and let *g* = 64 << ``rx_guard`` be the guard read with it.
The current symbol is short when *s* + *g* < 2,048. At *s* + *g* = 2,048 the
next useful part begins right after the 2,048th sample, and the symbol is
complete. With a guard of 1/32 on the next symbol, for example, its
``rx_sym_start`` must come with sample 1,983 or earlier. A symbol one sample
short, as a free-running oscillator gives, is finished from the next
symbol's guard and is not short in this sense. An ``rx_sym_start`` that
arrives while the framer still counts the current guard is ignored, so it
cannot make a short symbol.

The framer stores a short symbol as it stands and carries on with the next
one. The store goes with the residual write of the sample that begins the
next useful part, so it comes a few core cycles after that sample, once the
canceller has returned its residual. SHORT_SYMBOL is set in the core cycle of
the store and stays set until a STATUS read clears it. SYMBOL_COUNT counts a
short symbol like any other, and the symbol shows downstream as a damaged
one.

A STATUS read that the core serves returns SHORT_SYMBOL as it stood before
that core cycle and clears it in the same cycle. If a short symbol is stored
in that cycle too, the store wins. The read returns the earlier value and
the flag stays set, so the next read returns 1. A STATUS write is ignored as
before and does not clear the flag, and CANCELLER reads and writes leave it
as well.

Where the flag meets a reset, a switch or a store, the outcome is:

===================================================== ==========================================================
Case                                                  Outcome
===================================================== ==========================================================
short symbol stored before a waiting read is served   The read returns 1 and clears the flag.
short symbol stored in the cycle that serves a read   The read returns the earlier value and the flag stays set.
``core_rst_n`` alone, in mid-traffic                  The flag is cleared at once. The symbol cut by the reset
                                                      is not stored and does not count as short.
STATUS read in the first cycle after ``core_rst_n``   The read completes with ``apb_pslverr`` high, read data 0
                                                      and no wait state, and the flag stays 0. The first read
                                                      that the core serves afterwards returns 0 unless a short
                                                      symbol has been stored since.
STATUS read cut by ``core_rst_n``                     The reset clears the flag, and the read completes with
                                                      ``apb_pslverr`` high.
``apb_presetn`` alone                                 The flag keeps its value.
STATUS read in the first cycle after ``apb_presetn``  The read is accepted with one or two extra wait states,
                                                      served by the core, returns the flag and clears it.
STATUS read cut by ``apb_presetn``                    If the core has already served the read, the flag is
                                                      cleared without being delivered. If not, the flag stays.
bandwidth switch in mid-symbol                        The flag keeps its value. The symbol in progress is
                                                      dropped and does not set it.
STATUS read during a switch                           The read waits for the core clock, then returns the flag
                                                      and clears it.
===================================================== ==========================================================

The system controller cannot tell the two outcomes of a read cut by an APB
reset apart, so after an APB reset it should treat SHORT_SYMBOL as possibly
lost. A short symbol whose flag was lost still shows downstream as a damaged
symbol, and SYMBOL_COUNT still counts it.

A symbol cut by a core reset or by a switch is never stored, so it never
counts as short. For a switch the framer is held and drops the symbol in
progress. After the switch, as after a core reset, the framer waits for the
next ``rx_sym_start``, so the first symbol cannot be short with respect to
the one dropped.

Resets
------

================ ===========================================================================================
Reset            Effect
================ ===========================================================================================
``core_rst_n``   The datapath returns to idle. The rx port ignores ``rx_valid``, ``tx_valid`` is low,
                 CANCELLER returns to its reset value, SHORT_SYMBOL to 0, and APB accesses to CANCELLER
                 and STATUS complete with ``apb_pslverr`` high. BUSY reads 1 and a BANDWIDTH write
                 completes with ``apb_pslverr`` high. The clock selection stays.
``apb_presetn``  The register file returns to its reset values and ``apb_pready`` is low. The core keeps
                 running on its last configuration (CANCELLER keeps its value), SHORT_SYMBOL keeps its
                 value and the clock switch keeps its selection.
both             The clock selection returns to ``osc_a`` through the switch's normal handshake, so the
                 core clock stops for a few cycles and restarts on ``osc_a`` with no short pulse.
================ ===========================================================================================

Both resets assert asynchronously and are released through a synchronizer in
their own domain. The core domain leaves its reset on the second core clock
edge after ``core_rst_n`` rises, and the register file sees this two to three
``pclk`` cycles later. Between the fall of ``core_rst_n`` and that moment,
an access to CANCELLER or STATUS completes with ``apb_pslverr`` high and no
wait state, including an access in the first cycle after the reset. An access
that is already waiting when ``core_rst_n`` falls also completes with
``apb_pslverr`` high, within about three ``pclk`` cycles. An access whose
handshake meets the end of a core reset completes with ``apb_pslverr`` high
and its write may or may not have taken effect. An access cut by an APB reset
may or may not have taken effect in the core, which for a STATUS read means
that SHORT_SYMBOL may have been cleared.

At power-up both resets must be asserted while ``osc_a_clk``, ``osc_b_clk``
and ``pclk`` run for at least 100 ns, so that the clock switch settles on
``osc_a`` and every synchronizer holds a known value.
