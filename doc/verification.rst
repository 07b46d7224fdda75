Top-level verification
======================

The top-level testbench ``tb/haboob_ecr_tb.sv`` drives ``haboob_ecr`` as its
neighbours do. It plays the receive front end on ``rx_clk``, the transmit
back end on ``tx_clk`` and the system controller on APB, and it closes the
loop from our own transmitted samples back into the receive port. It was
written from the design specification and the interface description, without
reference to the units' RTL, and it is the bench that sign-off runs on the
RTL and on every netlist.

One build serves every run. A run is chosen with ``+test=NAME``, and sign-off
adds ``+period_ns`` for the ``osc_a_clk`` period last. A run ends with the
line ``BENCH PASS``, or with ``BENCH FAIL`` and the reason.

How the bench works
-------------------

Clocks
~~~~~~

=============== ========================= =====================================================
Clock           Period                    Runs
=============== ========================= =====================================================
``osc_a_clk``   from ``+period_ns``       every run
``osc_b_clk``   10.416667 ns              every run
``pclk``        20 ns                     every run
``scan_clk``    40 ns                     ``scan`` only, held low elsewhere
=============== ========================= =====================================================

The three functional clocks start at unrelated phases. Every run starts with
both resets asserted for 200 ns and releases them together.

A run that never uses one of the oscillators stops it low once the core
clock runs on the other one. Each oscillator edge costs about as much
simulation time as a core edge, even when the switch has that side gated
off, and stopping the unused one saved a sixth to a third of the run time
in our measurements, depending on the cell models. Both
oscillators run throughout ``both_resets`` and ``switch``.

Receive port
~~~~~~~~~~~~

The bench counts rising edges of ``rx_clk`` and drives the rx inputs 1 ns
after each one. Input tick *m* of a case is presented at edge
*E*\ :sub:`0` + 12 *m*, with ``rx_valid`` high for exactly that edge. On
every other edge ``rx_valid`` is low and ``rx_sym_start``, ``rx_guard``,
``rx_i`` and ``rx_q`` carry pseudo-random values, because the design must
read them only with ``rx_valid``.

The sample presented is the case's main signal plus our own coupled output,
computed with exact integer arithmetic as the case format defines it. The
transmitted samples it uses are those the design actually sent, so the
canceller works in a closed loop exactly as in the system model.

Transmit port
~~~~~~~~~~~~~

The tx outputs are read at the falling edge of ``tx_clk`` ahead of each
rising edge, which is what the back end samples at that edge and avoids any
race with the design's own clock tree. Every run checks two rules on every
edge:

* ``tx_valid`` is high only 67,200 cycles after an edge at which the bench
  presented a sample, and ``tx_sym_start`` then equals the ``rx_sym_start``
  of that sample.
* ``tx_valid`` is low while ``core_rst_n`` is asserted.

Runs with a case also compare the tx port at each output tick *j* with line
*j* of ``expected.hex``, all 26 bits, and require ``tx_valid`` low between
ticks.

Delay measurement
~~~~~~~~~~~~~~~~~

The expected file fixes the output's timing, so the bench also measures the
delay without it. When an output symbol has sent 256 samples, the bench
correlates them with the first 256 main input samples of every input symbol
and pairs it with the best match. The delay is the cycle count between the
two symbol starts. It must be 67,200 cycles, and the workload prints the
largest delay over the run divided by the symbol period of the paired symbol
as ``FIGURE latency_symbols``.

``FIGURE cycles_per_sample`` is the number of core cycles from the first to
the last valid output sample of the workload, divided by the number of
intervals between them.

Exported clocks
~~~~~~~~~~~~~~~

Every high and low phase of ``rx_clk`` and of ``tx_clk`` is timed from reset
release to the end of the run and must be at least 4.5 ns. The shortest phase
seen is printed at the end of each run. Only the ``scan`` run pauses this
check, from entering scan shift until the functional reset after it, because
the tester stops the clocks around a test mode change.

APB
~~~

The APB master follows AMBA 3. Each transfer has a setup cycle, then an
access cycle that waits for ``apb_pready``. The response is read at the
falling edge of ``pclk`` before the completing edge. Accesses to ID,
BANDWIDTH and unused addresses must complete without a wait state, except
in the first cycle after a reset. A transfer that waits more than 1,000
cycles fails the run.

Watchdogs
~~~~~~~~~

A run fails if it has not finished after 6 ms of simulated time, or if
``rx_clk`` stops for 5 us once the design is out of reset. A run also stops
at its tenth error.

SRAM macros
~~~~~~~~~~~

Sign-off simulates every SRAM macro with ``tb/sram_macro.sv``, which is the
kit's behavioural core with two checks on how the design drives the macro.
The checks sit in the macro's model, not in ``ecr_sram_1024x64``, because
sign-off's mutant runs read the RTL through Yosys, which drops assertions,
and because only the macro is left in the netlists.

=========================================== ====================================================
Check, at every rising edge of ``A_CLK``    Why
=========================================== ====================================================
``A_REN`` and ``A_WEN`` are never both high  the macro would write through to ``A_DOUT``, which
with ``A_MEN``                              the wrapper's read register does not expect
``A_MEN`` low and ``A_ADDR`` zero while      no memory port acts in a core reset, and the reset
``core_rst_n`` is asserted after power-up    clears every driver's enable and address at once
=========================================== ====================================================

The bench passes the state of ``core_rst_n`` and the time of its last fall
to the model through ``tb/haboob_ecr_tb_pkg.sv``. The first edge after the
fall is checked, but not an edge in the same time step. The power-up reset is
left out, because a register behind an open clock gate takes its reset value
only at its first clock edge in a simulator that starts with the reset
already low.

Runs
----

Each run names the case it replays from ``tests/cases``. A case holds about
eight symbols, and the first transmitted symbol is the fourth after reset,
because the pilot history must fill first.

.. list-table::
   :header-rows: 1
   :widths: 12 10 50 28

   * - Run
     - Case
     - Checks
     - Covers
   * - ``workload``
     - workload
     - Register values after reset, CANCELLER write and read-back, an
       unmapped address, a write to ID and a BANDWIDTH write of the plan in
       use. The case sample for sample, STATUS
       before the first playout and after the last input symbol, and both
       figures. This run also gives the switching activity for power.
     - Throughput (one sample in 12 cycles) and delay (at most four symbol
       periods), coupling through our own transmitted signal
   * - ``saturation``
     - saturation
     - BANDWIDTH set to 7 MHz before traffic, ``rx_clk`` period on
       ``osc_b``, CANCELLER written with the case's STEP of 2, then the case
       sample for sample. Symbols stored after the canceller diverges are
       noise, so output symbols are not paired.
     - 7 MHz mode, the canceller's residual just under its upper bound
   * - ``guards``
     - guards
     - Every guard length, changing between symbols, compared sample for
       sample. Every output symbol is paired by content with its input symbol
       at 67,200 cycles.
     - R3
   * - ``echo``
     - echo
     - A -6 dB echo at 18.7 us at guard 1/8, compared sample for sample.
     - R6, R7
   * - ``echo_long``
     - echo_long
     - A -6 dB echo at 37.3 us at guard 1/4, compared sample for sample.
     - R6, R7
   * - ``drift``
     - drift
     - One symbol one sample short and one one sample long, compared sample
       for sample, with the delay and output rate unchanged.
     - S1
   * - ``muted``
     - muted
     - DC offset on the input from the first tick, before the first symbol
       start and while the output is muted, then transmission, compared
       sample for sample. The symbol number jumps in mid-case, so the output
       stops after two symbols and resumes four symbols later. STATUS reads
       TX_ACTIVE low in the middle of that stop.
     - S3, the tap line emptying when transmission stops
   * - ``core_reset``
     - func7
     - CANCELLER is written with a value other than its reset value, then
       ``core_rst_n`` is asserted alone on ``osc_b`` with the output running,
       across a symbol start. The reset falls 800 cycles into the weight reads
       of the equalization pass, in a cycle in which the weight macro is
       enabled, so the macro model sees whether the equalizer's requests clear
       at once. ``tx_valid`` stays low from then on. During the
       reset ID reads normally, CANCELLER and STATUS accesses end with
       ``apb_pslverr``, BANDWIDTH reads 7 MHz with BUSY set, a BANDWIDTH write
       ends with ``apb_pslverr`` and ``rx_clk`` keeps the ``osc_b`` period. A
       CANCELLER read in the first ``pclk`` cycle after release still ends
       with ``apb_pslverr``, as the interface description specifies, and a
       read a few cycles later returns the reset value. RX_FRAMED stays low until
       the next symbol start, which shows that the start during the reset was
       ignored, and is high after it, and SYMBOL_COUNT counts that symbol.
     - R4, reset of one domain alone
   * - ``apb_reset``
     - func7
     - The switch to 7 MHz is written and followed at once by an APB reset,
       and must still complete. Then, on ``osc_b`` with the output running,
       ``apb_presetn`` alone for 200 ns, with ``apb_pready`` low throughout. Reads in the first ``pclk``
       cycle after release and after it return the reset values and the
       7 MHz plan, ``rx_clk`` keeps the ``osc_b`` period, and the whole case
       still compares sample for sample. After the case, CANCELLER is written
       and must keep its value across a second APB reset. Last, with
       ``osc_a_clk`` running again, a BANDWIDTH write of 8 MHz whose setup
       phase falls in the first ``pclk`` cycle after another APB reset ends
       without ``apb_pslverr``, and BUSY clears with the 8 MHz plan and the
       ``osc_a`` period on ``rx_clk``.
     - R4, reset of one domain alone
   * - ``both_resets``
     - func7
     - On ``osc_b`` in traffic, both resets together for 1 us. No exported
       clock phase under 4.5 ns, BANDWIDTH reads 8 MHz from the first cycle
       after release and BUSY clears, ``rx_clk`` has the ``osc_a`` period,
       and the next symbol is framed and counted.
     - S4
   * - ``switch``
     - workload
     - From 8 MHz to 7 MHz and back, each in mid-symbol. BUSY reads high
       after the write, a write while BUSY ends with ``apb_pslverr`` and
       changes nothing, and no exported clock phase is under 4.5 ns. The
       core clock's low phase at each switch lasts more than two cycles of
       the new oscillator. The
       next symbol starts at the first edge of the new clock after the first
       switch and at the second after the second. RX_FRAMED is high after
       it and SYMBOL_COUNT counts it within 80,000 cycles of the new clock.
       After the return to 8 MHz the first output comes from the fourth
       symbol, exactly 67,200 cycles after its start, and the next 100
       output ticks all carry a sample.
     - R1 (at RTL with no delays), R5, the switch result
   * - ``scan``
     - workload
     - 200 shift cycles with ``scan_mode`` and ``scan_en`` high and random
       ``scan_in``, ``rx_clk`` at the ``scan_clk`` period. Then both resets
       in scan capture, released there: an ID read with its setup phase in
       the second ``pclk`` cycle after release has no wait state, and a symbol
       start on the first core edge after release sets RX_FRAMED. Then both
       resets again and functional mode. The registers read their reset
       values and the next symbol is framed and counted.
     - Scan shift, the reset bypass in scan capture, return to functional
       mode

The ``scan`` run does not replay the case to its output, because every run
already starts from random register and memory contents at gate level.
The ``core_reset`` and ``switch`` runs check what follows a reset or a switch
by timing and by the registers, not against the case, because the system
model covers neither.

Reading the output
------------------

Each run prints the case it loaded, the clock periods it measured, the
register checks that failed and, for every output symbol paired with its
input symbol, the delay in cycles and in symbol periods. A failed comparison
gives the output tick, which is also the line of ``expected.hex``, and both
values. The
closing line before the verdict gives the core cycles, the ticks presented,
the output ticks compared, the valid output samples and the shortest
exported clock phase. ``+max_errors=N`` raises the limit of ten errors, and
``+trace_status`` prints STATUS at every input symbol start.

Running the bench
-----------------

Sign-off builds the bench with Verilator and runs it as the design
description lists. By hand, from the repository root::

  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -DFUNCTIONAL \
    --top-module haboob_ecr_tb -o simv tb/haboob_ecr_tb_pkg.sv tb/haboob_ecr_tb.sv \
    rtl/*.sv tb/sram_macro.sv <kit cell models and the SRAM's behavioural core>
  obj_dir/simv +test=workload +period_ns=9.114583

Results
-------

All twelve runs pass on the RTL at ``NUM_TAPS`` = 12 with the cases written
for 12 taps, built and run by sign-off's bench check with Verilator 5.046.
Together they took 25 to 29 s of simulation on the project machine before
the ``muted`` case grew to eleven symbols, and 32.8 s after it, with the
machine also building other benches. With ``saturation`` in place of
``func7`` they took 30.2 to 32.0 s in two sign-off runs, and coverage
reached 98.96% of lines and 99.35% of branches. With the kit's own cell models, which describe the
clock gates through user primitives, the same runs take about 43 s, so the
runs are sized for the simpler cell models that sign-off uses.

=============== ============= ================ ============== ==================================
Run             Core cycles   Ticks compared   Valid outputs  Notes
=============== ============= ================ ============== ==================================
workload        203,006       16,896           4,965          12.000 cycles per sample, 2.652 symbol periods
saturation      202,890       16,896           4,961          ``rx_clk`` period 10.416 ns
guards          245,093       20,416           7,973          2.188 to 2.652 symbol periods
echo            193,633       16,128           3,621
echo_long       215,141       17,920           4,645
drift           202,852       16,896           4,965
muted           284,884       23,732           4,965          output stops at tick 16,660 and resumes at 22,996
core_reset      202,898       12,277           341            next symbol stored 47,113 cycles after release
apb_reset       202,902       16,896           4,965
both_resets     61,610        none             none           ``rx_clk`` period 9.114 ns after release
switch          193,825       none             101            pause of 28.8 and 29.1 ns, symbol stored about 25,370 cycles into the new clock
scan            31,828        none             none
=============== ============= ================ ============== ==================================

The shortest phase of ``rx_clk`` and ``tx_clk`` was 4.557 ns in every run,
which is half the ``osc_a`` period. These are RTL results with no cell
delays, so they say nothing yet about the duty cycle of the built clock
tree.

The checks were seen to fail on bad inputs. A flipped bit in one line of
``expected.hex`` failed the comparison at that tick. A copy of the RTL whose
playout offset was one cycle longer failed ``workload`` on the first output
sample and ``switch`` on the 67,200-cycle rule and on the resumption time.
A behavioural stand-in of the design failed the phase check when it put a
2 ns pulse on the core clock at a switch, the wait-state check when its
register file waited, the reset check when ``apb_pready`` was high in an
APB reset, and the BUSY check when it accepted a write during a switch.
Earlier versions of the RTL failed every case run on the first transmitted
symbol, at the carriers estimated from the first stored symbol, and failed
``echo`` by never locking to the pilot phase. Both went away with the RTL
change that lets the clock gates run during reset, which had left the first
forward transform after reset wrong.

The checks added for the surviving mutants were seen to fail as well. A
copy of the bench that leaves scan capture before releasing the resets,
so that both synchronizers act, failed the ID read with one wait state and
the RX_FRAMED check. A copy that expects TX_ACTIVE high in the stop of
``muted`` failed there. Mutant 94 failed ``muted`` from output tick 22,996,
the first sample of symbol 8, which is the tick at which the system model
with the same fault first differs, and mutant 14 failed the RX_FRAMED check
of ``scan``.

Sign-off's gate-level check runs every bench run on the synthesized and the
final netlist, with no cell delays. On run 11's layout every run passed on
both netlists.

Netlist switch test
-------------------

``tests/switch/run`` switches the routed netlist between 8 MHz and 7 MHz
five times under traffic, with the cell and wire delays of one corner, and
``make switch-test`` runs it at the slow and the fast corner side by side.
Both take the netlist and the SDF from the build folder that ``BUILD``
names. ``scripts/write_sdf.tcl`` writes each corner's SDF in a session of
its own. Icarus's ``$sdf_annotate`` would need over an hour a corner to look
up the 120,000 wires of this netlist, so ``tests/switch/prepare.py`` builds
the delays into a copy of the netlist and of the kit's cell models under
``build/`` instead: each cell gets its path delays as parameters, and each
load pin a delayed assign for its wire. At the slow corner it takes the
SDF's maximum delays and at the fast corner its minimum ones.

The bench drives ``osc_a_clk`` at 9.114583 ns and ``osc_b_clk`` at
10.416667 ns, with both duty cycles at 50%, and feeds the workload case,
whose eight symbols it repeats as often as the run needs. It measures every
high and low phase at the root (the output of ``u_clock_switch.u_root``)
and at ``rx_clk`` and ``tx_clk``, over the whole run and for each
oscillator. After each switch it presents the next
symbol start on the first or second edge of the new clock and reads STATUS
over APB. Every switch is held to the same checks:

* BANDWIDTH reads BUSY set after the write and then clear with the new
  PLAN, and ``rx_clk`` runs at the new oscillator's period within 0.5%.
* No phase at the three points is shorter than 4.5 ns or unknown, from the
  end of the previous switch's checks to the end of this one's.
* RX_FRAMED is set at the first symbol start on the new clock, and
  SYMBOL_COUNT steps by one over that symbol, within 80,000 cycles of the
  new clock's first edge.
* The BANDWIDTH write that starts the switch completes without
  ``apb_pslverr``.

====== ============ =============================================== ================================================
Switch Change       Request                                         Also checked
====== ============ =============================================== ================================================
1      8 to 7 MHz   100 samples into the first symbol
2      7 to 8 MHz   100 samples into the symbol after switch 1's
3      8 to 7 MHz   first write that the register file accepts      writes refused with ``apb_pslverr`` while the
                    after a core reset alone                        register file sees the core in reset
4      7 to 8 MHz   ``plan_request`` in the cycle of a              the request within one cycle of the start, and
                    ``symbol_start``                                switch 3's symbol still stored
5      8 to 7 MHz   write with its setup phase in the first         accepted at once, with wait states
                    ``pclk`` cycle after an APB reset alone
====== ============ =============================================== ================================================

Each reset lasts four ``pclk`` cycles. It starts once the previous switch's
symbol is stored, while the next symbol arrives, and ends 1 ns after a
``pclk`` edge. After the core reset the bench writes BANDWIDTH back to back
until a write is accepted. After the APB reset it writes once, because the
interface description has the register file accept that write.

Switch 4 races the request against a symbol start in the scheduler, where
``plan_request`` from ``ecr_config_sync`` and ``symbol_start`` from the
framer meet. The bench cannot move a sample, so it places the write
instead. It predicts the core edge at which the request register
(``u_config_sync.u_request_sync``) takes ``switch_request``, from that
register's clock and the delay from the ``pclk`` port to its D pin, both
measured at the earlier switches. A ``pclk`` period is about two cycles of
``osc_b``, so a request can land one cycle off, and the check allows that.
The start that switch 4 meets ends the symbol that switch 3 stores, so
switch 3's second STATUS read follows switch 4's write. The framer writes
that symbol's last sample about seven cycles after the sample arrives. In
a trial of the bench a request 8 cycles before the start cut that write,
and SYMBOL_COUNT stayed where it was.

A switch that misses the new clock or shortens a phase leaves the core in
no known state, so the run stops there and says which switches it left
out. Any other failure is reported and the run goes on.

A phase counts for the oscillator that the last BANDWIDTH write requested
from the end of the first low phase longer than 7 ns at that point, which
only a switch gives, and that long phase counts for neither. The bench
prints each oscillator's shortest phases and the duty cycle error at its
pad that the 4.5 ns limit leaves, as the integration notes explain under
Oscillator duty cycle.

Oscillator offsets
~~~~~~~~~~~~~~~~~~

On the 1 ps simulation grid the half periods round to 4.557 and 5.208 ns,
so the two oscillators run at exactly 9.114 and 10.416 ns, in the ratio
7:8. Their edges repeat together every 72.912 ns, and within that time the
rising edges of each fall on points 1.302 ns apart in the other's period.
A switch can therefore only meet the few relative phases that the start
of the two clocks allows. ``osc_a_clk`` first rises at 5.357 ns and
``osc_b_clk`` at 7.508 ns, later by ``OSC_B_OFFSET`` ns when
``tests/switch/run`` is given that variable, and the bench prints both
edges. ``SWITCH_WORK`` gives the run its own work folder. Without them the
test is the one that ``make switch-test`` and ``make signoff`` run.

``make switch-sweep`` runs the five switches at eight offsets 0.163 ns
apart, 0 to 1.141 ns, which sample that 1.302 ns step. The slow corner's
runs go side by side in ``build/switch/sweep_slow_OFFSET``, then the fast
corner runs at the offset with the shortest phase at any of the three
points, the smallest such offset on a tie. The sweep prints one table with
the shortest phase at each point, the most cycles to framing and the
result of every run, and the duty cycle error each oscillator may have. A
run that fails, crashes, reaches its time limit or leaves out one of these
figures stays in the table as a failure and fails the sweep.
``SWEEP_JOBS`` sets how many runs go at once (8) and ``SWEEP_OFFSETS`` a
list of other offsets, and ``tests/switch/sweep --report`` prints the table
again from the work folders. The sweep is not part of sign-off.

Two checks show that the delays are real. The simulated rise and fall of
the root inverter and of its heaviest wire match the SDF within 0.4 ps, and
the simulated delay from ``osc_a_clk`` to ``rx_clk`` matches static timing
within 2 ps at both corners.

The first version of the test ran switches 1 and 2 alone, each 1,000
samples into its symbol, in 74,770 cycles. Its pulse check was seen to fail
on run 11's layout, whose clock tree stretches the falling edge:

=============================== =============== ===============
Run 11 layout                   Slow corner     Fast corner
=============================== =============== ===============
framing after switch to 7 MHz   25,371 cycles   25,371 cycles
framing after switch to 8 MHz   25,374 cycles   25,374 cycles
shortest low phase, root        4.429 ns, fail  4.514 ns
shortest low phase, ``rx_clk``  4.403 ns, fail  4.497 ns, fail
shortest low phase, ``tx_clk``  4.415 ns, fail  4.501 ns
=============================== =============== ===============

On run 15's layout, with our own clock trunk, the test passes at both
corners:

=============================== =============== ===============
Run 15 layout                   Slow corner     Fast corner
=============================== =============== ===============
framing after switch to 7 MHz   25,371 cycles   25,371 cycles
framing after switch to 8 MHz   25,374 cycles   25,374 cycles
shortest low phase, root        4.524 ns        4.549 ns
shortest low phase, ``rx_clk``  4.508 ns        4.545 ns
shortest low phase, ``tx_clk``  4.543 ns        4.559 ns
shortest high phase, any point  4.571 ns        4.555 ns
simulation time                 2,722 s         2,737 s
=============================== =============== ===============

The switch's handshake was cut to see the test fail.
``tests/switch/cut_handshake.py NETLIST COPY`` writes a copy of the netlist
whose ``u_clock_switch.u_gate_a`` has its GATE pin tied high, so the
``osc_a`` gate stays open after the B side has enabled ``osc_b`` and the
root carries both oscillators. ``tests/switch/run slow COPY SDF`` runs the
copy with the layout's own SDF. On run 19 it failed switch 1 and
stopped there:

=================================== =====================================
Handshake cut, run 19               Slow corner
=================================== =====================================
switch 1                            fail, ``rx_clk`` period 9.1140 ns
shortest low phase, root            0.173 ns, 2,235 phases under 4.5 ns
shortest low phase, ``rx_clk``      0.175 ns, 2,234 phases under 4.5 ns
shortest low phase, ``tx_clk``      0.454 ns, 1,956 phases under 4.5 ns
switches 2 to 5                     not run
core cycles and simulation time     3,488 cycles, 85 s
=================================== =====================================

All five switches were run on run 19, whose clock switch resets
its B side with both resets. Switches 1 to 4 pass at both corners, and
switch 5 fails on its write:

=================================== ========================= =========================
Run 19                              Slow corner               Fast corner
=================================== ========================= =========================
framing after switch 1              25,369 cycles             25,369 cycles
framing after switch 2              25,373 cycles             25,374 cycles
framing after switch 3              25,366 cycles             25,365 cycles
framing after switch 4              25,372 cycles             25,372 cycles
framing after switch 5              25,371 cycles             25,371 cycles
writes refused after the core reset 2, accepted 6 ``pclk``    2, accepted 6 ``pclk``
                                    cycles after the release  cycles after the release
switch 4, request against start     1 cycle before the start  same cycle as the start
switch 5, write after the APB reset ``apb_pslverr`` high,     ``apb_pslverr`` high,
                                    fail                      fail
shortest low phase, root            4.525 ns                  4.546 ns
shortest low phase, ``rx_clk``      4.527 ns                  4.544 ns
shortest low phase, ``tx_clk``      4.557 ns                  4.557 ns
shortest high phase, any point      4.557 ns (``tx_clk``)     4.557 ns (``tx_clk``)
core cycles                         129,319                   129,319
simulation time                     2,883 s                   2,844 s
=================================== ========================= =========================

The shortest phases were the same after every switch, because they are
set by the tree's duty cycle and no pulse at a switch came close. The runs
ended on ``osc_b``, so their annotation line gave the ``osc_a_clk`` to
``rx_clk`` delay from the last ``osc_a`` edge, which no longer clocked the
core. The bench now keeps that delay from before switch 1.

Switch 5 showed a fault of ``ecr_apb_regs``. While its synchronized reset
was low, ``engaged`` was held at 0, so a transfer already in its setup
phase counted as started in every cycle, and ``switch_request``, which is
reset only when both resets are asserted, took the write on the first
``pclk`` edge after ``apb_presetn`` rose. When the reset ended, the
transfer was answered with BUSY already set and ``apb_pslverr`` high,
although the switch went ahead. The register file now loads
``switch_request`` only once its own reset has released, and the
top-level bench's ``apb_reset`` run ends with such a write, which failed
on the earlier RTL with ``pslverr 1``.

On run 22, which has that fix, all five switches pass at both corners:

=================================== ========================= =========================
Run 22                              Slow corner               Fast corner
=================================== ========================= =========================
framing after switch 1              25,369 cycles             25,369 cycles
framing after switch 2              25,373 cycles             25,374 cycles
framing after switch 3              25,366 cycles             25,365 cycles
framing after switch 4              25,372 cycles             25,372 cycles
framing after switch 5              25,370 cycles             25,371 cycles
writes refused after the core reset 2, accepted 6 ``pclk``    2, accepted 6 ``pclk``
                                    cycles after the release  cycles after the release
switch 4, request against start     1 cycle before the start  same cycle as the start
switch 5, write after the APB reset ``apb_pslverr`` low, 4    ``apb_pslverr`` low, 4
                                    ``pclk`` cycles after the ``pclk`` cycles after the
                                    release                   release
shortest low phase, root            4.527 ns                  4.548 ns
shortest low phase, ``rx_clk``      4.542 ns                  4.552 ns
shortest low phase, ``tx_clk``      4.551 ns                  4.561 ns
shortest high phase, any point      4.563 ns (``tx_clk``)     4.553 ns (``tx_clk``)
core cycles                         129,322                   129,323
simulation time                     1,722 s                   1,705 s
=================================== ========================= =========================

Icarus runs no timing checks, and the transmitter stays muted through the
test, so a setup or hold race in the datapath would not show here. Static
timing covers those. ``make signoff`` runs one relative phase of the two
oscillators and ``make switch-sweep`` eight. Each reset is placed at one
point of a symbol, and switch 4 may meet its
start one cycle off, depending on the phase of ``pclk``.

Mutants
-------

Sign-off draws its mutants from the RTL as Yosys reads it. The first draw
left eight survivors, and tests were added for mutants 14, 94 and 107. The
five that survived those tests are now answered too, four by checks that
catch them and one by a proof. Sign-off's mutant check now catches 29 of the
30 mutants drawn over all modules and all 20 in control logic, on its first
draw, against 27 and 18 before. The one left, mutant 28, is equivalent, as
``make proofs`` shows. No other draw was run.

=========== ====================================================== ==========================================
Mutant      Change                                                 Outcome
=========== ====================================================== ==========================================
4           canceller residual bound 8,191 read as 8,175 (I only)  caught by ``saturation``
5, 95       equalizer ``weight_address``, ``weight_enable`` with   caught by ``core_reset``, in the SRAM
            no reset                                               macro model
14          core reset bypass lost in scan mode                    caught by ``scan``
25          B side's copy of the ``osc_a`` enable stuck at 0       caught by ``switch``
28          transform rounding bound -8,192 read as -8,191         equivalent, proved by ``make proofs``
94          first transmit return stage gated by its input alone   caught by ``muted``
106         ``u_txbuf1`` read enable high during writes            caught by every run that writes
                                                                   ``u_txbuf1``, in the SRAM macro model
107         ``switch_plan`` with no reset                          found an RTL fault, now fixed, and the
                                                                   check in ``apb_reset`` covers the window
=========== ====================================================== ==========================================

Mutant 94 keeps the first stage of the transmit return valid after the last
launch, so the canceller's tap line is filled with our last transmitted
sample instead of zeros once the output stops, and the residual carries that
sample times the taps as an offset. No run stopped the output in mid-traffic
before. In ``muted`` the symbol number now skips two ahead at symbol 4, the
pilot phase is lost on two symbols running, the history restarts and
symbols 5 to 7 are not sent. Symbol 8 is received entirely during the stop,
so its carrier 852 (bin 0) shows the offset when it is sent.

Mutant 14 removes the bypass by which ``core_rst_n`` drives the core's reset
directly in scan mode, for ATPG. The interface description does not state
this bypass, so the ``scan`` run checks the RTL's intent: in scan capture a
symbol start on the first core edge after release is taken, where the
synchronizer would still hold the core in reset for two edges. The same run
checks the APB bypass by an ID read with no wait state.

Mutant 25 lets the B side of the clock switch enable ``osc_b`` without
waiting for the A side's enable to fall, so the core clock's pause at the
switch to 7 MHz shrinks from 28.8 ns to 8.0 ns. No pulse is shortened at the
oscillators' phase in the bench, so the phase check passes, but the
interface description gives the pause as three to four cycles of the new
oscillator, and ``switch`` now requires more than two. The first draw
counted this mutant as caught by ``core_reset``, through a core reset at a
fixed ``pclk`` time that met an output sample shifted by the shorter pause.
Placing that reset by core edges lost the catch, and the pause check is the
test that shows the fault itself.

Mutant 4 changes only I residuals from 8,176 to 8,190, which it gives as
8,191. A 12-bit sample minus a replica reaches that range only with a
replica below -6,128, three times the largest sample, and a canceller that
has converged on its coupling never gets there, because the receive port
clips the coupled signal first. No earlier case came close. The
``saturation`` case sets STEP to 2, so the taps overshoot as soon as the
output starts and the replica swings over several times the input's range.
Its generator then steers four input samples: at the first four ticks in
transmission whose replica lies between -10,231 and -6,136, it sets the I
sample so that sample minus replica is 8,183 (ticks 12,279, 12,409, 12,410
and 12,411). With the mutant, the error of those ticks differs, so every tap
and every later residual differs. The model with the same change first
differs at output tick 16,160, the first sample of symbol 5, and the mutant
fails the run there. Because symbols 5 to 7 are noise, the run compares them
sample for sample but pairs no output symbol by content.

Mutant 28 is equivalent. The bound selects between -8,192 and
``rounded[13:0]``, and the two bounds differ only at ``rounded`` = -8,192,
where both give -8,192. Sign-off's own proof did not finish within its time
on the whole block, so ``make proofs`` (``tests/proofs/run``) proves it on
``ecr_fft_round`` alone: Yosys builds a miter of the module and a copy with
the bound -8,191, and SAT finds no input for which they differ. The same
script shows that the proof can fail: with the bound -8,190 it finds the
value -67,103,744, which rounds to -8,191, and passes only when both
outcomes are as expected.

Mutants 5 and 95 remove the reset of two registers whose next value is zero
whenever the equalizer is idle. The equalizer's clock gate is open while its
reset is asserted, so the first core edge in the reset loads the zero that
the reset would give, and no output can change. What the mutants do change
is the weight macro's pins in that first edge: it sees a read at the address
of the interrupted pass. The ``core_reset`` run asserts its reset 800 cycles
into the weight reads of an equalization pass, in a cycle that holds the
macro's enable high, and the macro model's reset check fails at the next
edge with the enable (mutant 95) or the address (mutant 5) still set.

Mutant 106 lets the macro of ``u_txbuf1`` write through to its read data.
Every user of a transmit buffer takes ``read_data`` exactly two cycles after
its own read, and the timetable never gives a transmit buffer to two units
at once, so no captured word and no output changes. The macro model's check
that read and write are never enabled together fails on the first write to
``u_txbuf1``.

Mutant 107 leaves ``switch_plan`` at the written plan across an APB reset.
The plan is only used when the core takes a switch request, and it is
written in the same cycle as the request. The two designs differ only if an
APB reset clears both after the core's synchronizer has seen the request
but before the core has latched the plan, that is, an APB reset on the
``pclk`` edge after a BANDWIDTH write completes. The interface description
says that an APB reset in the middle of a switch does not stop it. A probe
run on ``osc_a`` that writes PLAN 1 and asserts ``apb_presetn`` on the next
edge finds the RTL still on ``osc_a``, with PLAN 0 and BUSY clear, while the
mutant switches to ``osc_b`` as specified. The switch request and its plan now clear only while both resets are
asserted, like the switch's selection, and ``apb_reset`` starts with exactly
this sequence: a PLAN 1 write followed at once by an APB reset, after which
the run waits for BUSY to clear and measures the ``osc_b`` period.

Clock gates in scan shift
-------------------------

In scan shift every integrated clock gate (``sg13g2_slgcp_1`` behind
``ecr_clock_gate``) must pass its clock, because its test enable is high.
A timing exception of the shift mode on the gates' enable pins rests on this.
Sign-off's bench may not reach inside the design, so ``make shift-gates``
(``tests/shift_gates/run``) builds the same bench with a checker bound to
every ``sg13g2_slgcp_1`` and runs ``scan``. The checker is active while
``scan_mode`` and ``scan_en`` are both high.

====================================================== =====================================
Check                                                  Result
====================================================== =====================================
``SCE`` high and ``GCLK`` equal to ``CLK``, 10 ps      holds at every edge of every gate
after every edge of ``CLK``
every gate sees at least one clock edge in shift       47 of 47 gates
the run itself                                         ``BENCH PASS``
====================================================== =====================================

A throwaway copy that forced the ``SCE`` input of ``u_equalizer.u_gate``
low once shift began failed at the first clock edge after it, with ``SCE 0
and GCLK 0 with CLK 0 in scan shift``.

SHORT_SYMBOL and short symbols
------------------------------

The bench checks STATUS.SHORT_SYMBOL, dropped short symbols and the
register handshake under a reset of one domain. These checks were written
from the interface description's sections Receive port, SHORT_SYMBOL and
Resets, and do not reach inside the design. Every STATUS check of a run
with complete symbols only expects bit 8 low, and the twelve runs keep
their names.

================ ===============================================================
Run              What it adds
================ ===============================================================
``workload``     reads STATUS every 1,500 ticks and fails if one read sees the
                 flag, since every symbol of the case is complete
``guards``       after its case, a symbol whose successor begins its useful
                 part exactly 2,048 samples after its own (no flag), a symbol
                 start inside a guard (ignored), a short symbol returned across
                 a STATUS write and CANCELLER accesses, and two short symbols in
                 a row returned by one read, each read followed by one that
                 must return 0
``drift``        sweeps one STATUS read across a short symbol's store in steps
                 of one core cycle; exactly one of the two reads at each point
                 returns the flag, and the point whose read is served in the
                 store's own cycle leaves it set for the second read
``core_reset``   a short symbol, then a core reset in mid-symbol: the read in
                 the first ``pclk`` cycle after the reset gets ``apb_pslverr``
                 with data 0, later reads return 0, and the symbol after the
                 reset, whose useful part begins 1,000 samples after the cut
                 one's, does not set the flag
``apb_reset``    a short symbol returned across an APB reset by a read in the
                 first cycle after it, with one or two more wait states than
                 the interface's four to five, and a second short symbol whose
                 read an APB reset cuts; the flag then reads 1 or 0 and the
                 read after it 0
``both_resets``  a short symbol before both resets, after which the flag reads
                 0, and then the short-symbol streams below
``switch``       a symbol cut short by the traffic, then a third switch 1,750
                 samples into the next symbol's useful part; the flag survives
                 the switch, reads 1 then 0, and the symbol cut by the switch
                 does not set it
================ ===============================================================

After both resets ``both_resets`` writes CANCELLER with ADAPT 0, turns the
bench's coupling off and plays the ``func7`` case again with symbols cut
short or started early:

* symbol 5 with the next start on its useful sample 1,608, the case that
  once corrupted symbols 3 and 4,
* a short symbol at guard 1/16 stored 400 samples early and one at guard
  1/8 stored 700 samples early,
* a start on the first useful sample of a symbol at guard 1/8 (its 257th
  sample) and again at guard 1/4 (its 513th),
* starts 64 samples apart until one finds eight symbols waiting. That start
  and the next are ignored, the first bringing a symbol that is only a guard
  and the second a whole symbol. The symbol in progress takes their samples,
  and its slot must stay silent. SHORT_SYMBOL must read 0 2,000 samples into
  it and 1 after its store, with SYMBOL_COUNT one higher. The complete symbol
  after the ignored ones must read HISTORY_COMPLETE 0 after its pilot pass,
  it and the next two must be muted, and the fourth must be played.
* five short symbols 64 samples apart after the last two of those, so that
  seven wait at the start of a complete symbol X and eight while it is
  written. No start comes until the first of them is played, so X must read
  SHORT_SYMBOL 0 after its store and must be played.

Symbols 3 and 4 are compared bit for bit with the case's expected output.
They are received before anything is sent, so ADAPT and the coupling cannot
change them. Every symbol that is played must start exactly 67,200 cycles
after its own start, send all its samples, carry a guard equal to the end
of its useful part and reach 25 dB of MER against its input. Clean symbols
reach 33.7 to 36.5 dB, and corrupted ones 10.2 dB or less. The slot of every
dropped symbol must have no ``tx_valid`` and no ``tx_sym_start``, and STATUS
is read after every short store for SHORT_SYMBOL and SYMBOL_COUNT. The run
takes about 3.3 s instead of 0.7 s.

On the RTL before the short-symbol change, this phase failed with lines
such as ``symbol 3 after both resets: 64 of 64 guard samples differ from
the end of its useful part``, ``symbol 4 after both resets: MER -33.2 dB
against its input``, ``short symbol 5, next start at its sample 1,608: its
slot has tx_valid high in 1672 and tx_sym_start in 1 of 1672 output ticks``,
``STATUS.SHORT_SYMBOL 0 once the useful part after symbol P at guard 1/8
begins, expected 1`` and ``symbol Q, started on the first useful sample of P
at guard 1/8: no tx_sym_start at output tick 35028``. On the RTL before
the merged-symbol change it failed with ``STATUS.SHORT_SYMBOL 0 after the
store of the merged symbol, expected 1`` and ``symbol merged with the two
ignored ones: its slot has tx_valid high in 2176 and tx_sym_start in 1 of
2240 output ticks``.

Resets at the serving edge
~~~~~~~~~~~~~~~~~~~~~~~~~~

A zero-delay run cannot show a reset that falls inside a register's setup
and hold window, so ``tests/unit/clocking/tb_access_reset.sv`` runs three
copies of the register file and the core's register handshake side by side
in Icarus. One reset falls or rises 1 ps before the edge in question in the
first copy, in the same time step in the second and 1 ps after it in the
third. A flop that the copies load differently at that edge may take any
copy's value, and every mix must be an allowed outcome.

================================= ============================================================================
Trials                            Reset and edge
================================= ============================================================================
CANCELLER write cut               APB reset at the edge that takes the setup phase, and at core edges 1 to 5
                                  after ``access_request``
STATUS read answered              core reset at ``pclk`` edges 1 to 9 after the setup phase
STATUS read cut                   APB reset at ``pclk`` edges 1 to 7 after the setup phase, SHORT_SYMBOL set
STATUS read served                core reset at core edges 1 to 5 after ``access_request``, SHORT_SYMBOL set,
                                  ending while the request is still up
STATUS read refused               core reset ending at a core edge, read set up in one of the five ``pclk``
                                  cycles from the one in which it ends, at three phases against ``pclk``
CANCELLER write caught            core reset one core cycle long at core edges 1 to 4 after ``access_request``
CANCELLER write raised            core reset at the ``pclk`` edge that raises ``access_request``, ending at
                                  core edge 1, 2 or 3 after it
CANCELLER write, minimum reset    core reset of 100 ns falling 10 ns before to 20 ns after the edge that takes
                                  the setup phase, in steps of 5 ns
Access cut by a short APB reset   APB reset of 1 ns at the edge that takes the setup phase or raises
                                  ``access_request``, at core edge 1 or 3 after the request, or at the ``pclk``
                                  edge that raises ``apb_pready``, for a CANCELLER write and for a STATUS read
                                  with SHORT_SYMBOL set
Idle bus after a cut access       APB reset of one ``pclk`` period at the edge that takes a CANCELLER write's
                                  setup phase, then 20 idle ``pclk`` cycles with the write's address and data
================================= ============================================================================

A cut CANCELLER write must leave 0x0000_1001 or 0x0000_0801, and a read
caught by a core reset must complete whole with ``apb_pslverr`` low, or
with ``apb_pslverr`` high and data 0.

The mix is taken over the register file's response flops, ``apb_pready``,
``apb_pslverr`` and the read word register, since ``apb_prdata`` is that
register forced to zero by ``apb_pslverr`` and has no flops of its own. The
first version of the bench mixed the port's bits instead. It failed on the
mended RTL with a mix of one copy's ``apb_pslverr`` and another copy's
forced data, which no circuit can produce, and was corrected to the flops.

In the served trials, core edge 3 is the one that serves the read. A
CANCELLER read first leaves 0x0000_1001 in the core's read word, and right
after the reset edge the word must still hold it or hold the served
0xB6DB_013F. It must then keep that value at every core edge through the
reset and the response, as the chapter Clock-domain crossings has it in
section Resets during a handshake. A trace showed every copy's core leaving
its reset with ``access_request`` still high, so a second serve shows as a
read completing with ``apb_pslverr`` low and SHORT_SYMBOL 0. It did so on a
copy whose idle level resets high, which earlier trials catch as well. On
the RTL every read completed with ``apb_pslverr`` high, and at edge 3 the
first copy kept 0x0000_1001 while the other two took the served word.

The caught and raised trials write 0x0000_0801 over the reset value
0x0000_1001 with a core reset that ends at a core edge, so the copies'
cores leave it one cycle apart. In the raised trials the first copy's
request rises 1 ps after the fall. Every copy's core must leave its reset
with the request still up, and the write must complete with
``apb_pslverr`` high. The core may load the written value once at most,
and CANCELLER must hold one of the two values at every core edge and when
read back. On the RTL every write completed with ``apb_pslverr`` high after
3 to 5 wait states and left 0x0000_1001. The core served it before the
reset at edges 3 and 4, and never after the reset. A serve is counted at
the falling core edge, where its one-cycle pulse is stable. A scratch copy of the bench ran these trials at twelve
starting phases of the core clock, 1.77 ns apart, and they passed at all of
them, with the serve counted at the rising edge as it was then. There a reset at core edge 5 after the request, or one ending at core
edge 4 after the raising edge, could end after the request had fallen, so
the trials stop short of those edges.

The refused trials follow the interface description's section Resets. A
read set up before the core reset ends or in the first ``pclk`` cycle after
it must be refused with ``apb_pslverr`` high, data 0 and no wait state, and
one set up three ``pclk`` cycles after the core's second edge or later must
be served with 4 or 5 wait states. Between the two either outcome is
allowed. A short symbol is stored once every copy's core runs, and the next
read must return SHORT_SYMBOL 1 after a refused read and 0 after a served
one, so a refused read must never be served. On the RTL every copy refused
the reads set up as late as 26.3 ns after the end and served those set up
from 39.7 ns on. In two trials, at 34.7 ns and 35.2 ns, the first two copies
served the read and the third, whose core had left its reset one cycle
later, refused it.

On the RTL before the change the bench failed with ``APB reset at core edge
3 after access_request: the core can load CANCELLER 0x00001801`` and ``core
reset at pclk edge 4 after the STATUS setup phase: the read can complete
with pslverr 0 and data other than 0xb6db013f``. The corrected bench fails
in the same way on a copy of the mended RTL whose read word register again
takes the error level per bit.

Two more broken copies were run through the unit run script with
``RTL_DIR``. In the first, ``u_response_gate`` takes the core reset on its
``reset_n`` again and so opens in reset. In the second, the register file
keeps an access that it has refused, and raises its request once it sees
the core out of reset. In this bench each failed only the new trials.

=============== ============================================================================================
Copy            First failing line
=============== ============================================================================================
response gate   ``core reset at core edge 1 after the STATUS access_request: copy 0's core read word is
                0xb6db003f after the reset edge, not 0x00001001 or the served 0xb6db013f``
refused access  ``STATUS read set up 8.591 ns before the core reset ends: copy 0 read 0xb6db003f pslverr 0
                after the refused read``
=============== ============================================================================================

The first copy failed all five served trials with 15 errors, and the
second ten of the fifteen refused trials with 28 errors, the late serve
having cleared the short symbol. These two runs came before the write
trials. The second copy also fails the register file's bench, whose ID and
BANDWIDTH reads in core reset take the refused access's error response. A
copy whose response gate is enabled by ``access_request_seen`` instead of
``serve`` already failed the answered trials at ``pclk`` edges 4 to 7,
since it reloads the word after the serve as well.

Two more copies were run through the unit run script for the write
trials. In the first, the core's idle level rises after its reset while
``access_error`` is still high, so the core serves a request that is still
up once more. In the second, the core reset loads STEP bit 3 from the write
field instead of 0. Besides the three Icarus switch runs, each failed only
this bench, and there all seven caught and raised trials. The first did so
with 24 errors, every write completing with ``apb_pslverr`` low and the core
serving it twice at edges 3 and 4, and failed the five served trials with
21 more. The second failed only the write trials, with 63 errors, the
minimum-width trials included.

=============== ============================================================================================
Copy            First failing line of the write trials
=============== ============================================================================================
serve again     ``core reset at core edge 1 after the CANCELLER access_request, one core cycle long: copy 0
                completed the write with pslverr 0 after 4 wait states``
reset field     ``core reset at core edge 1 after the CANCELLER access_request, one core cycle long: copy 0's
                core holds CANCELLER 0x00001801, neither the old nor the written value``
=============== ============================================================================================

The trials' own conditions were seen to fail on the RTL in a scratch copy
of the bench. Run to core edge 5, the caught trials failed with ``copy 2's
core left its reset with access_request 0``. Moved to the edge that takes
the setup phase, the raised trials failed with ``copy 0 did not raise
access_request at the edge of the fall``, and two of them served the write
after the reset with ``apb_pslverr`` low.

The served trials check the core's read word rather than a wrong APB
response. In these trials every response that the register file takes
after a core reset falls carries ``access_error`` high, so a word reloaded
in reset could only reach ``apb_prdata`` if a core edge fell within the
window of the ``pclk`` edge that takes the response, and no trial places
one there.

The interface description requires ``core_rst_n`` low for at least 100 ns
(section Resets). The minimum-width trials hold it low for exactly that,
with the fall from 10 ns before to 20 ns after the edge that takes a
CANCELLER write's setup phase in steps of 5 ns, so at the latest on the edge
that raises the request and before the core can serve it. Every write must
complete with ``apb_pslverr`` high, every core must leave its reset with the
request down, no core may serve the write, and CANCELLER must then read
back its reset value. On the RTL every write completed with ``apb_pslverr``
high after 2 to 4 wait states. Run alone in a scratch copy of the bench,
which otherwise stops printing at its 40th error, these trials failed on the
copy whose idle level resets high with ``core reset of 100 ns from -10 ns
after the CANCELLER setup edge: copy 0 completed the write with pslverr 0
after 8 wait states``, and on the reset field copy with ``copy 0 read
CANCELLER 0x00001801 pslverr 0 after the reset, not the reset value``. The
serve again copy passes them, since after a reset of this width the request
has fallen before the core leaves its reset.

The run script runs the bench twice, with the core at the ``osc_a`` period
and at the ``osc_b`` period, and every trial above passes at both. At the
``osc_b`` period a raised trial ending at core edge 3 would end after the
request had fallen, so that run stops at edge 2. The minimum also follows
from a count. The register file can raise a request up to three
``pclk`` edges after the fall, 60 ns when its synchronizer resolves late, and
the core's request synchronizer shows it within three core edges, 31.3 ns at
96 MHz. That is 91.3 ns, and the core leaves its reset no earlier than one
core period after ``core_rst_n`` rises, so after 100 ns of reset the core
always sees the request first.

The caught and raised trials use resets of one to three core cycles, below
that minimum, where the outcome still holds because the request was up when
the reset fell. Shorter pulses that fall before the request rises are not
in the trials, because there the design does not keep to the interface
description's outcome, which is why it sets the minimum. The register file
sees the reset two ``pclk`` cycles late and raises the request anyway. If
the core leaves its reset before its request synchronizer shows the
request, it serves the write once after the reset, and the transfer
completes with ``apb_pslverr`` high if the reset's low idle level reaches
the register file first and low if the serve does. A sweep in a scratch
copy of the bench placed the fall in steps of about 1.3 ns from 80 ns
before to 69 ns after the edge that takes the setup phase, with fourteen
widths from 0.3 to 80 ns at six core phases, 9,744 trials of three copies
each. Another 960 put the fall on one of the five ``pclk`` edges or ten
core edges from that edge on, and the rise on a core edge or after one of
the same widths. Their writes gave:

========================= ===================================================================================
``core_rst_n`` falls      Write
========================= ===================================================================================
before the setup phase    refused with ``apb_pslverr`` high after 0 or 1 wait states, or served as usual once
                          the register file had seen the core leave its reset. A pulse of up to 9 ns could go
                          unseen, and the write was then served as usual with ``apb_pslverr`` low after 4 to 6
                          wait states.
in the setup phase        served after the reset when a core edge came between the rise and the end of the
                          first access cycle, seen with widths up to 30 ns, with ``apb_pslverr`` high after 2
                          wait states, or low at about one phase in five. Otherwise not served, with
                          ``apb_pslverr`` high after 2 wait states.
in the first access cycle served after the reset on the same condition, seen with widths up to 16 ns, with
                          ``apb_pslverr`` low after 3 wait states, or once after 5 where the register file
                          missed the reset altogether. Otherwise not served, with ``apb_pslverr`` high after 3
                          wait states.
once the request is up    not served after the reset, ``apb_pslverr`` high after 3 to 5 wait states. A write
                          served before the reset was undone, and one whose reset fell at the ``pclk`` edge
                          that raises ``apb_pready`` could complete with ``apb_pslverr`` low.
========================= ===================================================================================

Every write completed, none hung or was served twice, and each left
0x0000_1001 or 0x0000_0801. No write was served after a reset of 40 ns or
more. The same sweep with STATUS reads gave the same responses, and a read
answered with ``apb_pslverr`` high was still served by the core, which
clears SHORT_SYMBOL. A response came as little as 15 ps after the core edge
that served it, or 3 ps before it, so with such a pulse the read word and
``access_error`` can change at the ``pclk`` edge that takes them. The sweep
ran in a scratch copy and is not part of the unit run.

The interface description asks for ``apb_presetn`` low for at least one
``pclk`` period, with the APB master reset by it as well (section Resets),
and the cut trials above hold it low for several ``pclk`` cycles. The
short-pulse trials hold it low for 1 ns, below that minimum, which is the
hardest case for the register file, whose own reset needs far less. The register file then leaves its reset within
two ``pclk`` cycles of the fall, while a request that was already up may
still wait for the core or for the handshake to return to idle, so the next
access meets that request. The master drops the cut transfer at the fall, as
one with an asynchronous reset does, and sets up the next access in the
first ``pclk`` cycle after the pulse, a CANCELLER read after the write and a
STATUS read after the read. The other trials still drop a cut transfer at
the next falling ``pclk`` edge, since the outcomes recorded here for them
rest on that timing. Each short-pulse trial starts at a ``pclk`` edge that
puts the first core edge after the request 2 to 7 ns behind it, so that the
core serves a request raised at the fall after the edge that takes the next
setup phase.

A request that had risen by the fall must be served once and one that had
not must not be served, and a fall on the edge that takes the setup phase
must find no request risen. ``apb_pready`` must stay low from the fall to
the next setup phase. CANCELLER must then hold 0x0000_0801 if the write's
request had risen and 0x0000_1001 if not, and the next access must complete
with ``apb_pslverr`` low and the matching word, SHORT_SYMBOL 0 after a read
that the core served and 1 after one that it did not. Its request must rise
within eight ``pclk`` cycles of the fall, or within three cycles of its
setup phase if that is later, and it must complete 4 or 5 ``pclk`` cycles
after its request, as usual. On the RTL no copy served an access cut at the
setup edge, and every copy served once an access cut at a core edge or at
the edge that raises ``apb_pready``. At the edge that raises the request the
first copy, whose reset falls 1 ps before it, did not raise the request, and
the other two raised and served it. The next access took 7 wait states where
no cut request was left and 8 to 11 where it waited for one.

Four broken copies of the register file were run through the unit run script
with ``RTL_DIR``. In the first the access fields load while a request is up,
in the second ``access_owned`` clears only with both resets, in the third
the request rises with the fields at the start of the transfer, and in the
fourth ``apb_pready`` clears only with both resets. Besides the three Icarus
switch runs, the first two failed only the short-pulse trials. The first
failed the write cut at the edge that raises the request, with 6 errors,
where the next read's fields reach the core before it serves the write. The
second failed the write and the read cut at that edge and at core edges 1
and 3, with 40 errors, the next access taking the cut access's response. The
third failed the two trials cut at the setup edge with 9 errors, and the
minimum-width and refused trials with 6 more. The fourth failed the two
trials cut at the edge that raises ``apb_pready`` with 4 errors, and the
register file's bench in both simulators. Every check of the short-pulse
trials failed on at least one copy.

=============== ============================================================================================
Copy            First failing line of the short-pulse trials
=============== ============================================================================================
fields loading  ``APB reset of 1 ns at the pclk edge that raises access_request of a CANCELLER write: copy 1's
                core served 0 CANCELLER writes, the request had risen by the fall``
access owned    ``APB reset of 1 ns at the pclk edge that raises access_request of a CANCELLER write: copy 1's
                next access read 0x00001001 pslverr 0, expected 0x00000801``
early request   ``APB reset of 1 ns at the pclk edge that takes the setup phase of a CANCELLER write: copy 0's
                core served 1 CANCELLER writes, the request had not risen by the fall``
ready kept      ``APB reset of 1 ns at the pclk edge that raises apb_pready of a CANCELLER write: copy 1 had
                apb_pready high after the fall, before the next setup phase``
=============== ============================================================================================

The fields copy fails only through the starting phase. A scratch copy of the
bench that ran the short-pulse trials alone without it passed this copy,
since there the core served the write before the next read's fields arrived,
and the probe below caught it at four of its five core phases.

A copy whose ``core_wait`` survives an APB reset passes all the trials
above, since each cut is followed by an access whose fields replace those of
the cut one. The idle bus trial leaves the bus idle after the cut instead,
with the write's address and data still driven. In it no request may rise,
``apb_pready`` must stay low, the core must serve nothing and CANCELLER must
read back 0x0000_1001. It passes on the RTL. On that copy it failed with
``APB reset of one pclk period at the setup edge of a CANCELLER write, with
the bus idle after it: copy 1 raised access_request``, with 8 errors in the
second and third copies, whose register files had taken the setup phase,
and nothing else in the bench failed.

A probe in a scratch copy of the bench pulsed ``apb_presetn`` low for 0.3,
1, 5, 10, 15, 20, 30, 40, 60 and 100 ns across the same write and read. The
fall moved in steps of 1.3 ns from 30 ns before to 169 ns after the edge
that takes the setup phase, past the response, with the core phase in each
of five bins 1.8 ns wide. More trials put the fall on each ``pclk`` edge and
core edge of that span, or the rise on the first or second ``pclk`` edge
after the fall. The master dropped the cut transfer at the fall or at the
next falling ``pclk`` edge, and set up the next access at its first chance
after the pulse or one ``pclk`` cycle later, 89,680 trials of three copies
in all. They gave:

==================================== ======================================================================
``apb_presetn`` falls                Transfer and core
==================================== ======================================================================
before the setup phase               completed as usual after 5 to 7 wait states and served once if the
                                     pulse had ended when the master set up the transfer, and not set up if
                                     it had not
in the setup or first access cycle   cut without a response and not served. CANCELLER kept 0x0000_1001 and
                                     the next read returned SHORT_SYMBOL 1.
from the request to the response     cut without a response and served once and whole, a response already
                                     raised being withdrawn. CANCELLER held 0x0000_0801 and the next read
                                     returned SHORT_SYMBOL 0.
after the response                   completed as usual after 4 or 5 wait states
==================================== ======================================================================

Every next access completed with ``apb_pslverr`` low and the whole word,
after 4 to 7 wait states, or up to 11 where it waited for a cut request. Its
request rose at most 160 ns after the fall when it waited, and every next
access completed 4 or 5 ``pclk`` cycles after its request. Nothing hung, no
access was served twice and CANCELLER never held another value. So at every
width the outcomes are those the interface description allows, so the
minimum is there for the master and for the reset flops' own pulse width,
not for the register file's logic.

Two cases outside the trials break the description's outcomes, and the
minimum with the master's reset excludes both. A master that keeps its
transfer through the pulse gets an answer, since the register file
takes the transfer, still selected, as one that starts in its access phase.
In 15,400 probe trials of that kind every transfer met by the pulse
completed with ``apb_pslverr`` low. Most of those whose request had been up
were served twice, and 3,309 of 3,696 such reads returned SHORT_SYMBOL 0
after the first serve had cleared it. A pulse that the register file misses
while the master drops its transfer leaves the register file waiting for the
cut access, and the next access takes its response without being served. In
15,400 probe trials of that kind 7,388 went wrong, a CANCELLER read
returning the write's response 0x0000_1001 while the core held 0x0000_0801.
For the register file to see a pulse, its reset synchronizer's scan flops
need 0.08 to 0.18 ns at a sharp input edge in the fast, typical and slow
libraries, and up to 4.14 ns at the slowest transition that they list. The
probe ran at the ``osc_a`` period only and is not part of the unit run.

SHORT_SYMBOL mutants
~~~~~~~~~~~~~~~~~~~~

Sign-off's mutant draw takes few or no mutants from the few lines of the
SHORT_SYMBOL logic and the merged symbol, so ``make short-symbol-mutants``
(``tests/short_symbol/run``) builds fourteen of our own into copies of the RTL
and runs the seven runs that read STATUS on each. A framer mutant that
survives them also runs the framer's unit bench.

======== ============================================================ ==============================
Mutant   Change                                                       Caught by
======== ============================================================ ==============================
1        every store sets the flag                                    every run
2        the flag on a complete store instead of a short one          every run
3        the flag's store pulse without its write qualifier           the framer's unit bench
4        a STATUS write clears the flag                               ``guards``
5        a CANCELLER read clears the flag                             ``guards``
6        a read clears the flag before the core serves it             ``drift``
7        the clear wins over a store in the same cycle                ``drift``
8        never cleared                                                ``guards`` and three more
9        never set                                                    ``guards`` and three more
10       no core reset                                                ``core_reset``, ``both_resets``
11       flag at bit 9                                                ``guards`` and three more
12       a start ignored on useful sample 0 does not merge the symbol the framer's unit bench
13       the pilot history cleared at the next short store instead    ``both_resets``
         of the next complete one
14       every symbol written while eight wait is merged, which       ``both_resets``
         sign-off's draw of run 30 left alive
======== ============================================================ ==============================

Mutant 3 differs from the RTL only when ``framer_hold`` rises in the four
cycles between the sample that begins the next useful part and its write,
which no top-level run can time. The framer's unit bench has that case and
fails on it with ``stored without a symbol``. In ``both_resets`` the second
ignored start comes in mid-symbol and merges the symbol anyway, so mutant
12 is caught only by the framer's unit bench, whose case with the start on
useful sample 0 and the next start sent whole fails on it.

Checks and proofs beside the runs
---------------------------------

============================== ================================== ===========================================
Check                          Where                              Seen to fail on
============================== ================================== ===========================================
read and write enabled         ``tb/sram_macro.sv``, every run    mutant 106, first write to ``u_txbuf1``
together
macro enabled or addressed     ``tb/sram_macro.sv``, every run    mutants 5 and 95, first edge in the reset
in a core reset                with a core reset                  of ``core_reset``
gates open in scan shift       ``make shift-gates``               ``SCE`` of one gate forced low
mutant 28 equivalent           ``make proofs``                    bound -8,190, which differs
phases and framing at a clock  ``make switch-test``               handshake cut by
switch on the routed netlist                                      ``tests/switch/cut_handshake.py``, switch 1
every offset of the sweep      ``make switch-sweep``              a 150 s time limit, and logs without
                                                                  one framing line or one duty figure
spares tied, clocked, reset    ``scripts/spare_report.tcl`` in    a copy with one NAND input cut and one
and kept from repair           ``make signoff``                   flop clocked from the reset net, and run
                                                                  22's database, which has no spares
spare cells a change used      ``scripts/spare_report.tcl`` with  run 24 with ``spare_west_02_flop`` left off
drive loads, the rest stay     release 1.2's list of used cells   the list, and the list on run 23, where no
ready                                                             listed cell drives a load
spare flops on the scan chains ``scripts/spare_report.tcl`` with  a copy of run 23's spare stage with three
with ``D`` tied, for a         ``spare_flops_on_chains`` set      spare flops put on chains, run without the
derivative                                                        setting, and with it once one flop's ``D``
                                                                  was left untied and once its ``Q`` drove a
                                                                  logic pin
every logic cell within        ``flow/spares.tcl``, spare stage   a trial placement measured at the flop
105 um of a spare cluster                                         instead of the cluster centre, 119.0 um
decap present and counted      ``scripts/decap_report.tcl`` in    run 22's database, which has no decap
                               ``make signoff``
GDS stage stopped by an empty  ``scripts/stream_gds.py``, GDS     run 23's DEF streamed without the SRAM's
or orphan cell                 stage of ``make final`` and        GDS and with no GDS at all, each with exit
                               ``make short-symbol``              status 1 where run 23's script gave 0
antenna figures on every       ``scripts/check_lef_pins.py``,     a copy of the LEF without ``rx_valid``'s
signal pin of the LEF          ``make views``                     antenna lines
SHORT_SYMBOL mutants caught    ``tests/short_symbol/run``,        the unpatched RTL as mutant 0
and the patched RTL passing    ``make ci``
change found by register       ``eco/short_symbol/connect.tcl``,  the changed database, whose new nets
names on free spares           release 1.2 change stage           exist already
every other net held, no       ``eco/short_symbol/route.py``,     a list of changed nets without
unlisted net left unrouted     release 1.2 change stage           ``fill_buffer``
every changed net routed       ``eco/short_symbol/splice.py``,    the connected database given as the
before it is copied            release 1.2 change stage           scratch one, whose nets have no wire
the two layouts differ         ``eco/short_symbol/close_up.py``   run 23's GDS given as both layouts
the compact outline, gaps,     ``scripts/check_floorplan.py``,    run 23's placement checked against the
middle gap and utilization     ``make ci`` and ``make signoff``   compact settings (outline, gaps,
                                                                  middle gap and utilization fail)
the compact pin places         ``scripts/check_lef_pins.py`` with run 23's LEF held to the compact
                               its section of the notes           table, ``rx_clk`` 40.32 um off
GDS equal but for its dates    ``scripts/gds_digest.py``          a stream cut after 1,000 bytes
no gate over the antenna       ``scripts/antenna_strict`` in      ``tests/antenna/run``'s gate on 100 um of
ratio in the GDS, the SRAMs'   ``make antenna`` and               Metal3 (314), and the same gate with a
own metal and gates included   ``make signoff``, held by          diode that only Metal4 joins (316), which
                               ``tests/antenna/run`` in           the kit's deck passes. Run 30 rebuilt,
                               ``make ci``                        whose four SRAM inputs reach 203 to 242
============================== ================================== ===========================================

Weaknesses
----------

* KLayout's Python ends a script that calls ``sys.exit`` or raises
  ``SystemExit`` with a message with status 0 and prints nothing. The GDS
  stage's ``scripts/stream_gds.py`` now prints its reason and exits with 1.
  KLayout also stamps every GDS it writes with the date, so a GDS is never
  rebuilt byte for byte. Rebuilt layouts are compared by the DEF and by
  ``scripts/gds_digest.py``, which hashes the GDS with its dates cleared.

* The strict antenna check gives each gate over the limit by its place
  and the cell that holds it, not by pin or net. It runs on the whole GDS
  only in ``make antenna`` and ``make signoff``, about 10 minutes on one
  core, and ``make ci`` runs it on the three small layouts alone. Its
  deck is the kit's, edited at run time by three substitutions, and it
  stops when any of them no longer matches.
* The spare cell report traces each spare flop's clock and reset pins up
  through buffers, inverters and clock gates to the core clock's root and
  ``core_reset_n``. It compares the chained spare flops' scan connections
  with the previous and next chain elements, not with the chains file,
  which the scan flush test reads.
* The reset of ``core_reset`` is placed by the equalizer's timing as
  measured on the RTL, 19,808 cycles from the edge of a symbol's last useful
  sample to the first weight read, with one read every fourth cycle. A
  change of that timing by other than a multiple of four cycles leaves the
  reset in a cycle without a read. The run still passes, but no longer
  catches mutants 5 and 95, and only the mutant check would show it.
* The macro model's reset check covers ``core_rst_n`` only. An APB reset
  reaches no macro, and the power-up reset is left out.
* The shift gate check runs on the RTL with zero-delay models of the gates.
  It shows that every gate's test enable follows ``scan_en``, not that the
  built clock tree keeps the gates open, which the netlist scan test and
  static timing cover.
* The ``saturation`` case steers four samples with the model's own replica.
  Any change to the canceller's arithmetic moves the replica, so the case
  must be written again with ``make cases`` whenever the model changes, or
  its samples no longer land just under the bound.
* Sign-off's own count still lists mutant 28 as a survivor, because its
  prover does not finish on the whole block. The proof of ``make proofs``
  stands beside it.
* Dropping the ``func7`` run leaves the func7 case to ``core_reset``,
  ``apb_reset`` and ``both_resets``. ``apb_reset`` still compares it sample
  for sample on ``osc_b``, with an APB reset in the middle.
