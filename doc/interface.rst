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

Count ``rx_valid`` samples from the current symbol's first useful sample as
sample 0, let the next ``rx_sym_start`` come with sample *s*, and let *g* =
64 << ``rx_guard`` be the guard read with it. The next symbol's useful part
begins with sample *s* + *g*. The current symbol is short when *s* + *g* <
2,048, because its 2,048 useful samples have not all arrived by then. At
*s* + *g* = 2,048 the next useful part begins right after the 2,048th
sample, and the symbol is complete. With a guard of 1/32 on the next
symbol, for example, its ``rx_sym_start`` makes the current symbol short
when it comes with sample 1,983 or earlier. A symbol one sample short, as a
free-running oscillator gives, is finished from the next symbol's guard and
is complete.

An ``rx_sym_start`` is taken from the current symbol's useful sample 0 on.
At *s* = 0 that sample is both the current symbol's useful sample 0 and the
next symbol's first guard sample, and the current symbol is short. An
``rx_sym_start`` is ignored while the current guard is still being counted,
before useful sample 0. It is also ignored while eight symbols wait for
their playout, which is when it comes less than 67,200 cycles after the
eighth accepted start before it. Only two or more short symbols in a row
can make eight wait. A symbol in progress that takes samples after such a
start takes them as its own and is dropped like a short symbol, whether it
reaches 2,048 useful samples or is cut short. The next complete symbol
clears the pilot history and searches the pilot phase again, so it and the
two complete symbols after it are muted, and the third after it is played
again. The sample that comes with the ignored start does not count as
taken, so a symbol whose useful sample 2,047 comes with it is complete and
is played. With no symbol in progress, as after that sample, the ignored
symbol's samples are lost, and nothing is stored or counted. A start
ignored in a guard is taken as a stray pulse, and its symbol carries on.

A short symbol is stored as it stands, counted in SYMBOL_COUNT and flagged
in SHORT_SYMBOL, and then dropped (design specification, section
Input-to-output delay).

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
                            read: the plan the switch is on, also after an APB reset alone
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
8     SHORT_SYMBOL     RO, clear on read 0       a short symbol has been stored since the last STATUS read
31:16 SYMBOL_COUNT     RO                0       stored symbols, short ones included, wrapping
===== ================ ================= ======= ==========================================================

RX_FRAMED is high while the framer follows the symbol starts, and low after a
reset or a switch until the first ``rx_sym_start``. All STATUS fields of one
read are sampled in the same core cycle.

APB timing
~~~~~~~~~~

An access to ID, BANDWIDTH or an unused address has no wait state:
``apb_pready`` is high in the first access cycle. An access to CANCELLER or
STATUS crosses into the core and back, so ``apb_pready`` stays low for a few
cycles. With the core on either oscillator and ``pclk`` at 50 MHz, an access
to CANCELLER or STATUS takes 4 to 5 wait states, and one more when it is set
up right after another such access, because the handshake first returns to
idle. During a clock switch the core clock stops for up to 37.1 ns, which
adds up to two wait states. Apart from an access that waits for one cut by
an APB reset (section Resets), nothing else delays an access, and no access
waits for a core in reset.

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
   framer, all on the old clock. The transmitter sends no sample later than
   four core cycles after the write completes. Then the core clock, and with
   it ``rx_clk`` and ``tx_clk``, stops and restarts on the new oscillator.
   From the old clock's last fall to the first rise on the new oscillator it
   stays low for 22.1 to 37.1 ns, three to four new periods counted from the
   old clock's last rise. A reset of one domain alone does not act on the
   clock switch, whose stop keeps these bounds. Both resets cancel a switch or
   leave ``osc_b``, and ``osc_a`` then takes over once its own synchronizers
   have seen them, three to four ``osc_a`` periods after the resets. Within a
   switch's stop the clock then stays low for at most 7.5 ``osc_a`` periods
   (68.4 ns) from its last fall, and on ``osc_b`` with no switch for at most
   half an ``osc_b`` period and four ``osc_a`` periods (41.7 ns). No clock
   pulse is shortened.
3. PLAN reads the new plan within three ``pclk`` cycles of the new oscillator
   taking over the core. BUSY stays 1 until the core has reported the switch
   complete and the framer waits for the next ``rx_sym_start``, within 10
   ``pclk`` cycles of the new oscillator taking over the core.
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

SHORT_SYMBOL tells the system controller that the framer has stored a short
symbol (section Receive port) since STATUS was last read. The store goes
with the residual write of the sample that begins the next useful part, or
of useful sample 2,047 for a symbol dropped after an ignored start, so it
comes a few core cycles after that sample, once the canceller has returned
its residual. SHORT_SYMBOL is set in the core cycle of the store
and stays set until a STATUS read clears it.

A STATUS read that the core serves returns SHORT_SYMBOL as it stood before
that core cycle and clears it in the same cycle. If a short symbol is stored
in that cycle too, the store wins. The read returns the earlier value and
the flag stays set, so the next read returns 1. A STATUS write is ignored
and does not clear the flag, and CANCELLER reads and writes leave it as
well.

Where the flag meets a reset, a switch or a store, the outcome is:

===================================================== ==========================================================
Case                                                  Outcome
===================================================== ==========================================================
short symbol stored before a waiting read is served   The read returns 1 and clears the flag.
short symbol stored in the cycle that serves a read   The read returns the earlier value and the flag stays set.
``core_rst_n`` alone, in mid-traffic                  The flag is cleared at once. The symbol cut by the reset
                                                      is not stored and does not count as short.
STATUS read just after ``core_rst_n`` rises           Set up in the first ``pclk`` cycle after the rise, the
                                                      read completes with ``apb_pslverr`` high, read data 0
                                                      and the wait states given under Resets, and the flag
                                                      stays 0. The first read that the core serves afterwards
                                                      returns 0 unless a short symbol has been stored since.
STATUS read cut by ``core_rst_n``                     The reset clears the flag. The read completes with
                                                      ``apb_pslverr`` high and read data 0, or, if the core
                                                      served it just before the reset, with ``apb_pslverr``
                                                      low and the word it served.
``apb_presetn`` alone                                 The flag keeps its value.
STATUS read just after ``apb_presetn`` rises          Set up in the first ``pclk`` cycle after the rise, the
                                                      read is accepted with one or two extra wait states, more
                                                      while an access cut by the reset completes. It is
                                                      served by the core, returns the flag and clears it.
STATUS read cut by ``apb_presetn``                    If the read had gone to the core, the core still serves
                                                      it, and the flag is cleared without being delivered. If
                                                      not, the flag stays.
bandwidth switch in mid-symbol                        The flag keeps its value. The symbol in progress is
                                                      dropped and does not set it. A short store already
                                                      on its way to the receive buffer in the cycle after
                                                      the switch request still sets the flag, but
                                                      SYMBOL_COUNT does not count it.
STATUS read during a switch                           The read waits for the core clock, then returns the flag
                                                      and clears it.
===================================================== ==========================================================

The system controller cannot tell whether a read cut by an APB reset had
gone to the core, so after such a reset it should treat SHORT_SYMBOL as
possibly lost. SYMBOL_COUNT still counts a short symbol whose flag was lost.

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
                 running on its last configuration. CANCELLER and SHORT_SYMBOL keep their values, apart
                 from an access already passed to the core (see below), and the clock switch keeps its
                 selection.
both             The clock selection returns to ``osc_a`` through the switch's normal handshake, so the
                 core clock stops for a few cycles and restarts on ``osc_a`` with no short pulse.
================ ===========================================================================================

Both resets assert asynchronously and are released through a synchronizer in
their own domain. ``core_rst_n`` must stay low for at least 100 ns each time
it is asserted. ``apb_presetn`` must stay low for at least one ``pclk``
period, and it must reset the APB master as well, so that the master drops
``apb_psel`` while it is low. The core domain leaves its reset on the second core clock
edge after ``core_rst_n`` rises, and the register file sees this two to three
``pclk`` cycles later. Between the fall of ``core_rst_n`` and that moment,
an access to CANCELLER or STATUS completes with ``apb_pslverr`` high, after
up to two wait states when it is set up within three ``pclk`` cycles of the
fall, and with none after that. An access set up in the first ``pclk`` cycle
after ``core_rst_n`` rises is such an access.

An access to CANCELLER or STATUS that is already waiting when ``core_rst_n``
falls completes within about three ``pclk`` cycles, with ``apb_pslverr``
high and read data 0, unless its ``apb_pready`` is already high, in which
case it completes normally at the next edge. If the core served it just before the reset, it can
also complete as served, with ``apb_pslverr`` low and the whole read word.
A write served just before the reset is undone, since the reset returns
CANCELLER to its reset value. The core never serves such an access after its
reset, so a write that it had not served before the reset has no effect.

The minimum width of ``core_rst_n`` keeps such an access from being served
after the reset. The register file sees the fall two to three ``pclk``
cycles late and can still pass an access to the core just after it, and the
core must see that access before it leaves its reset. After a shorter pulse the core can serve
the access once after its reset while the transfer completes with
``apb_pslverr`` high or low, and a read's word can change in the ``pclk``
cycle that takes it. A pulse that the register file misses leaves the
access to be served as usual.

An APB reset alone ends the transfer in progress without a response. The
register file passes an access to CANCELLER or STATUS to the core at the
end of the transfer's first access cycle, or later while the handshake is
still busy with an earlier access. If ``apb_presetn`` falls after that, the
core still serves the access once and whole, so a CANCELLER write takes
effect and a STATUS read clears SHORT_SYMBOL without delivering it. If the
reset comes before, the access has no effect. An access to CANCELLER or
STATUS set up after the reset waits until the cut access has been served
and the handshake is idle again, up to about eight ``pclk`` cycles from the
fall of ``apb_presetn``, and then takes its usual wait states. A master that
kept its transfer selected through the reset would have it taken as a new
transfer in its access phase and answered, and an access already passed to
the core would then be served twice.

At power-up both resets must be asserted while ``osc_a_clk``, ``osc_b_clk``
and ``pclk`` run for at least 100 ns, so that the clock switch settles on
``osc_a`` and every synchronizer holds a known value.
