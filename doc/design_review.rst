Design review
=============

The architecture plan was reviewed before design work by reading only. The
reviewers worked concrete cases through the plan and the kit's views, and
reported each fault with the case that shows it. A second review of the plan
added cases S1 to S4. Cases S5 and S6 came later, from a timing review of the
switch and from a failing gate-level run. Each row gives the fix and the test
or run that covers it. Where that test has not run yet the last column says
so.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Core low phase under 4.5 ns. With ``osc_a`` at 50% duty (4.557 ns
       phases) the rise and fall delays of a test mux, a clock gate, an OR
       and a second test mux differ by 0.13 ns at the slow corner, so the low
       phase at the root is 4.42 ns before any switch.
     - serious
     - Rise and fall delays from either oscillator port to every sink and to
       both exported clocks may differ by at most 40 ps at every corner. The
       root path is built from inverting stages in pairs, with fewer stages.
     - Own duty-cycle report at every corner from the clock tree stage on;
       switch test on the routed netlist measuring both phases at the root,
       ``rx_clk`` and ``tx_clk``. On run 15 the switch test passes at the
       slow and fast corners (shortest phase 4.508 ns), while the report
       still finds up to 62 ps between rise and fall at free registers at
       the slow corner, over the 40 ps budget. On run 22 the report passes
       at every corner (34.6 ps at worst, slow corner) and the switch test
       passes at both corners (shortest phase 4.527 ns). On run 23 the
       report passes at 35.2 ps and the switch test at eight start offsets
       of ``osc_b`` (shortest phase 4.524 ns).
   * - R2
     - Insertion over the 2.7 ns cap. Four root cells take 1.0 to 1.3 ns at
       the slow corner, the route from port to root adds 0.16 ns and a leaf
       gate with two buffer levels about 0.4 ns more, 2.6 to 2.95 ns in all.
     - serious
     - The root path is a gate, a combiner and the root driver, with
       ``scan_clk`` as a third gated input. The clock ports sit in the middle
       gap just above the root. The budget is 2.3 ns.
     - Own insertion report from each oscillator port to every sink and both
       clock ports, slow corner with OCV, from the first clock tree run. Run
       15: 2.364 ns in func8 and 2.373 ns in func7 after routing.
   * - R3
     - Output delay changes with the guard. Two symbols plus 512 samples is
       4,736 samples at guard 1/32 and 5,632 at 1/4, so after a change from
       1/4 to 1/32 two symbols claim the tx port for 896 samples.
     - serious
     - One delay for every guard, 67,200 cycles (5,600 sample periods), with
       each pass started at a fixed cycle.
     - Bench runs ``guards`` and ``drift``, which check the delay of every
       output sample, and the workload's latency figure (2.652 symbol
       periods). Both pass.
   * - R4
     - A core reset alone changes the bandwidth. On ``osc_b``, a pulse on
       ``core_rst_n`` returned the switch to ``osc_a`` while the register
       still read 7 MHz.
     - serious
     - The selection is reset only while both resets are asserted.
       BANDWIDTH reads back the plan in use.
     - Bench runs ``core_reset`` and ``apb_reset`` on ``osc_b``, which
       measure the clock period and read BANDWIDTH after release. Both pass.
   * - R5
     - The flush could lose the next symbol. A flush passed through a
       synchronizer on the new clock lands in its third cycle and discards an
       ``rx_sym_start`` that came in the first or second.
     - moderate
     - The core acknowledges the switch, flushes and holds the framer on the
       old clock, and only then loads the switch's selection.
     - Bench run ``switch``, with symbol starts in the first cycles of the
       new clock. Passes. It first failed by one edge, because the framer's
       release waited for a synchronizer; the plan-in-use signal now comes
       straight from the switch.
   * - R6
     - Pilot phase by energy fails with echoes. With a -6 dB echo at 171
       samples at guard 1/8, 253 of 640 symbols chose the wrong grid.
     - serious
     - Correlation of adjacent pilots with their known PRBS signs on each
       candidate grid, then tracking +1 modulo 4 with a mismatch check.
     - ``model/mer_study.py``: no wrong decision in 640 symbols at eight
       echo delays from 0 to 512 samples. Bench runs ``echo`` and
       ``echo_long`` pass.
   * - R7
     - Linear frequency interpolation is too weak. With one -6 dB echo the
       equalized MER falls to 18.8 dB at 18.7 us and 3.7 dB at 56 us.
     - serious
     - Time-shared polyphase interpolator holding 30 dB MER or better up to
       56 us. The weights pass is allowed 6,000 cycles.
     - ``model/mer_study.py``: at least 34.5 dB from 0 to 56 us (model
       estimate). Bench runs ``echo`` and ``echo_long`` pass.
   * - R8
     - SRAM input hold missing from the budget. At the slow corner the
       address and data inputs need 0.93 to 1.04 ns of hold against 0.35 ns
       of register clock-to-output, so each of several hundred lines needs
       delay.
     - moderate
     - Wrappers counted in the size estimate. An earlier SRAM clock within
       the skew budget is allowed. The slow corner is the hold-fix corner
       for macro inputs.
     - Hold at slow and fast corners in sign-off. On run 15 hold passes in
       func8 and func7 at every corner, SRAM inputs included, with the SRAM
       clock pins 0.2 ns ahead of the registers.
   * - R9
     - Tap count chosen by cell count could add a lane only to reach a size.
     - moderate
     - None. The requirements make the tap count the sizing parameter, every
       lane computes real taps, and the README states the span. The first
       whole-block synthesis came to about 39,000 cells at 24 taps, so the
       block uses 12 taps (1.3 us of coupling path).
     - Every bench run at 12 taps; the canceller unit bench at 12, 24 and 48.
   * - S1
     - Symbols one sample short or long. With a free-running oscillator the
       front end moves ``rx_sym_start`` by one sample about 91 times a
       second at 10 ppm, and playing whole symbols back to back loses the
       delay margin in seconds.
     - serious
     - Each playout starts 67,200 cycles after its own ``rx_sym_start``,
       cutting or cyclically extending the previous symbol. The framer
       finishes its 2,048 samples when the next start comes early.
     - Bench run ``drift``, compared sample for sample with the model.
       Passes.
   * - S2
     - Scan capture has no defined clock. If every register captured on
       ``scan_clk`` through separately built trees, a short path from the
       register file into the core would be caught one edge early.
     - serious
     - ``scan_clk`` only in shift. In capture the core runs on ``osc_a_clk``
       and the register file on ``pclk``, one domain per capture, so func8
       timing covers capture.
     - Clock switch unit test of shift and capture clocking (passes).
       Sign-off timing in func8 passes on run 15 (setup +0.068 ns, hold
       +0.034 ns at worst).
   * - S3
     - Canceller taps drift while the transmitter is muted. With
       csgn(0) = 1 + j every tap integrates an input offset and reaches 1.0
       in a quarter of a second.
     - serious
     - csgn is 0 for a zero component, and the taps hold while nothing is
       transmitted.
     - Bench run ``muted`` (DC offset while muted, compared sample for
       sample) and the canceller unit test's hold check. Both pass.
   * - S4
     - Both resets on ``osc_b`` could bypass the handshake and put a 0.5 ns
       low pulse on the exported clocks.
     - serious
     - The A side, which the reset selects, has no reset, so it still waits
       for its synchronizer to see the B side off. The B side is reset with
       the selection (case S6), and its gate's latch holds each ``osc_b``
       pulse whole.
     - Bench run ``both_resets`` (no forwarded clock phase under 4.5 ns) and
       the clocking unit test's four-state power-up run. Both pass.
   * - S5
     - The scheduler read the switch's B enable directly as ``plan_active``.
       On a switch back to ``osc_a`` that enable falls on the last ``osc_b``
       edge, which also clocks the core, and each mode holds the enable by
       case analysis, so no mode timed that edge.
     - moderate
     - The core reads ``on_osc_b``, a copy of the B enable on the same clock
       that no case analysis holds in func7. Its fall is then a timed path
       from ``osc_b`` into the core, with a delay chain for the same-edge
       hold, and the framer is still released on the first edge of the new
       clock (case R5).
     - Bench run ``switch``, the netlist switch test at the slow and fast
       corners and func7 setup and hold in sign-off.
   * - S6
     - The gate-level run ``scan`` hung after scan shift from three of four
       random starts. Shift left the B enable at 1 with ``osc_b`` stopped, so
       the A side never enabled and the core clock stood still.
     - serious
     - The B side's synchronizers, its enable and the enable's copy are
       reset with the selection.
     - Sign-off gate-level simulation of run ``scan`` from random starts and
       from all ones, on the synthesized and the final netlist.

Checked and found sound
-----------------------

The reviewers also worked through the transform's cycle count and in-word
addressing, buffer ownership at every guard, the SRAM read slack of about
1 ns, the 24-cycle adaptation loop at 12 and 48 taps, the transmit return of
about five stages, the 569, 1,705 and 853 counts, the PRBS start, the area and
strip size, the pin counts per edge, and the exported clocks staying low
through a switch, and found them sound.

Release 1.3 derivative
----------------------

The plan of the shorter strip (specification, section Release 1.3
floorplan) was reviewed the same way before its first full run, by a
reviewer who had only the requirements and the plan. Cases D1 to D5 are
its findings. Each was folded into the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The second gap's rows (x = 2,323.76 to 2,343.44 um) have no VDD
       strap. At the 50.4 um TopMetal1 pitch the VDD straps fall at
       2,315.4 um, over the halo, and 2,365.8 um, over column 3, and the
       Metal1 rails and Metal5 straps there are cut at both halos, so about
       190 row segments would float on VDD under repair buffers and decap.
     - serious
     - The plan relies on the grid tool's channel repair, which adds a VDD
       TopMetal1 strap at x = 2,330.44 um over those rows, and says so. The
       IR feed points are taken from the straps' real extents.
     - Grid connectivity check of the grid stage and sign-off's grid, IR and
       LVS items on the derivative.
   * - D2
     - The plan put the spare flops on the scan chains while saying the
       flow was release 1.1's, where spares go in after stitching with
       their scan inputs tied low. Both cannot hold.
     - moderate
     - The spares stage runs ahead of the scan stage in the derivative, each
       spare flop's scan enable goes to ``scan_en``, and the scan stage
       stitches it. A later change moves only its D input.
     - Scan shift simulation through every chain of the derivative's final
       netlist, which counts the chained spare flops.
   * - D3
     - The routing estimate shrank the resources by the core area (0.80),
       but Metal2 to Metal4 are blocked over the SRAMs, whose area does not
       change. Outside them the area falls by 0.68, so Metal2 use comes to
       about 62%, not 50%.
     - minor
     - Estimate restated. Each floorplan is judged at global route.
     - Global route congestion report of each derivative run.
   * - D4
     - ``tx_clk`` is 77.8 um from tap 15, not 81 um, and not nearer than in
       run 23 (76.4 um). The transmit port's last pin lies 25 um, not 20 um,
       short of the core's east edge.
     - minor
     - Figures corrected.
     - LEF pin check against the derivative's pin table.
   * - D5
     - The plan had logic move from the west region into the channel. The
       channel's units come to about 680,000 um2 with padding against
       480,000 um2 of channel rows at the target density, so about
       200,000 um2 moves the other way, into the west region.
     - minor
     - Text corrected. The estimator's and equalizer's SRAM paths are
       checked at placement.
     - Placement map and worst paths of each derivative run.

Found sound on the plan's own numbers: the outline (3,463,339 um2) and
region widths, the start at 66.6% and the final 58% of the rows, the west
and east regions' room, the horizontal tracks through the channel (about
2,055 across column 2 against about 250 east-west nets), the middle gap's
vertical tracks and the switch cells in its rows, insertion from an own
delay model scaled to run 23 (about 2.37 ns against 2.7 ns), the adaptation
loop (at most 548 um a hop, sample in the tap line after 12 cycles, the
error at the last tap in cycle 23), SRAM input hold with about two delay
cells a live input, IR drop (0.18% expected), the pins and the spare reach.

Short symbols and register resets
---------------------------------

The plan's changes for short symbols (specification, sections Symbol
timetable, Framer and Scheduler) and for the register handshake under a reset
of one domain (interface description, section Resets) were reviewed the same
way, by a reviewer who had only the requirements, the plan and the interface
description. Cases F1 to F6 are its findings. F7 was found while answering
F1.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A core reset from 2 to 22 ns while a STATUS request is up. The
       reviewer took the interface's "may or may not have taken effect" to
       mean that the core can serve the request after leaving reset, at
       about 58.7 ns, while the register file takes the response at 60 ns,
       so the read word and error would change at that edge.
     - moderate
     - None in the design. The core leaves reset with ``access_idle`` low
       and serves again only once its synchronized request has been low,
       so it cannot serve a request that was up through the reset. The
       sentence in the interface belonged to F7, which is fixed.
     - Register file unit bench, run with each reset alone at the serving
       and response edges.
   * - F2
     - A start with the current symbol's useful sample 1,536 and a guard of
       1/4 on the next symbol (*s* + *g* = 2,048). The current symbol is
       complete, finishes from the next symbol's guard and goes out with
       512 samples that are not its own.
     - moderate
     - None. The interface's rule (*s* + *g* < 2,048) decides what
       SHORT_SYMBOL reports and what is dropped. A symbol finished from the
       next guard goes out damaged as its own, as it always has.
     - Top-level bench, short-symbol runs.
   * - F3
     - Three or more short symbols in a row at guard 1/32 fill the playout
       queue. The start after them is ignored, the symbol in progress takes
       its samples, and the pilot phase is then expected one symbol short,
       so it is searched again and the history is cleared.
     - minor
     - None in the design, since only two or more short symbols in a row
       fill the queue. The interface states the outcome.
     - Not covered by a test.
   * - F4
     - A short symbol's store already in the framer's output registers in
       the cycle after a switch request sets SHORT_SYMBOL, but the
       scheduler, already switching, does not count it.
     - minor
     - The interface's outcome table states it.
     - Not covered by a test.
   * - F5
     - An access set up 1 ns after ``core_rst_n`` falls waits at least one
       cycle, since the register file sees the reset through its
       synchronizer, where the interface promised no wait state.
     - minor
     - The interface gives up to two wait states within three ``pclk``
       cycles of the fall.
     - Not covered by a test.
   * - F6
     - A short symbol dropped first after a switch delays the complete
       history to the fifth symbol, which the switch's muting text did not
       allow for.
     - minor
     - Plan text qualified.
     - Not covered by a test.
   * - F7
     - The register file sees the core idle before it sees the core out of
       reset. An access waiting in that cycle is refused and, in the same
       cycle, raises its request, which the core then serves, so a CANCELLER
       write takes effect although it completed with ``apb_pslverr`` high.
     - serious
     - No request rises while the register file sees the core in reset.
     - Not covered by a test.

Found sound on the plan's own numbers: receive buffer reuse (the
equalizer's last read 21,849 cycles after a store, the next write at least
24,588 cycles after it), transmit buffer reuse (about 2,500 cycles between
the last playout read and the next equalization write), the inverse
transform's end against the playout at guard 1/4 (2,083 cycles early), the
queue depth (at most six starts within 67,194 cycles with a complete symbol
after each short one), ``pilot_step`` over one to four dropped symbols, a
start on useful sample 0, a short symbol right after a reset or a switch or
before a symbol one sample short, and an APB reset at each step of an access.
