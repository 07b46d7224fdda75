Framing, scheduling, equalization and playout
=============================================

These four units carry each symbol from the rx port to the tx port and fix
the time it takes. ``ecr_rx_framer`` registers the rx port, hands every sample
to the canceller and writes the 2,048 useful residuals of each symbol into a
receive buffer. ``ecr_scheduler`` starts the passes of each complete symbol at
fixed cycles, decides whether it is transmitted and starts its playout exactly
67,200 cycles after its input. ``ecr_equalizer`` is the equalization pass, and
``ecr_remod`` plays each symbol out with its guard through the tx port
register. The bit-exact reference of the equalizer is ``equalize`` in
``model/ecr_model/equalizer.py``. The other three units move samples without
arithmetic except the final rounding, which the benches check directly.

Cycle numbers below count rising edges of the core clock. A register loaded
at edge *n* holds its value in cycle *n*, until edge *n* + 1. Every unit also
has ``clock``, ``reset_n`` (asynchronous, active low) and ``test_enable``,
which are left out of the port tables.

Receive framer
--------------

Operation
~~~~~~~~~

The rx port registers load at every edge. ``rx_i`` and ``rx_q`` sit behind a
clock gate enabled by ``rx_valid``, so ``sample_i`` and ``sample_q`` hold
between samples. ``sample_valid`` is the registered ``rx_valid``.
``rx_sym_start`` and ``rx_guard`` are read only together with it.

Each sample is classified in the cycle after its capture. A start begins the
guard count of 64, 128, 256 or 512 samples. The sample after the guard is
useful sample 0. The symbol takes the next receive buffer, or the buffer of
the symbol before when that one is short. The framer stores the classification
of the sample (write or not, index *t*, buffer, last sample) in one tag
register, and writes the residual that comes back ``CANCEL_LATENCY`` cycles
later with that tag. The tag is single because the next sample comes 12 cycles
later, so ``CANCEL_LATENCY`` must be 1 to 11.

A sample presented at rx port edge *n* goes through the framer as follows
(``CANCEL_LATENCY`` = 4):

============== ================================================================
Cycle          Event
============== ================================================================
*n*            ``sample_valid``, port registers hold the sample
*n* + 1        ``symbol_start`` and ``symbol_guard`` if the sample opened a symbol
*n* + 4        ``residual_valid`` from the canceller
*n* + 5        write request on ``rx_*``, with ``symbol_stored`` for useful sample 2,047, or
               ``symbol_short`` for a useful sample 0 that ends a short symbol
============== ================================================================

Useful sample *t* goes to word *t* mod 1024. Half 0 (bits 31:0) takes *t* up to
1,023 and half 1 the rest. The write data carries ``{4'b0, q, i}`` in both
halves and the mask selects one whole half, so bits 31:28 and 63:60 are
written as zero. ``fill_buffer`` is the buffer of the write on ``rx_*`` and
holds between writes. ``stored_buffer`` is the buffer of the last stored
symbol, short or complete. Complete symbols alternate between the buffers,
starting with buffer 0 after reset or hold.

Short and long symbols
~~~~~~~~~~~~~~~~~~~~~~

When the next start comes while a symbol still writes (one sample short,
for example), the symbol takes its remaining samples from the next symbol's
guard. The new symbol's guard is counted from its own start meanwhile, so
both run in parallel. Samples after the 2,048th of a long symbol are dropped.

A symbol that still writes when the next one's useful part begins is short.
It is stored as it stands at that sample and reported with ``symbol_short``
instead of ``symbol_stored``, so every start taken gets exactly one of the
two. The scheduler drops a short symbol, so its buffer is free and the next
symbol is written into it.

A start is taken from useful sample 0 of the current symbol on. On useful
sample 0 itself the guard has been counted, so that sample is the current
symbol's useful sample 0 and the new symbol's first guard sample, and the
current symbol becomes short. A start is ignored while a guard is still being
counted, and while ``playout_full`` is high.

A start ignored for ``playout_full`` brings another symbol's samples, which
the symbol in progress takes as its own from that sample on. That symbol is
merged if it takes a sample after the start's own. If it is cut short it is
reported short as usual, and if it reaches 2,047 it is reported with
``symbol_short`` as well, never with ``symbol_stored``. Either way
``symbol_merged`` pulses with ``symbol_short``, and the next symbol is
written into its buffer. A symbol for which the start's sample is useful
sample 2,047 is complete and reported with ``symbol_stored``, and the
ignored symbol's later samples are not written. A start ignored in a guard
brings no samples of its own, and the symbol carries on.

Hold and reset
~~~~~~~~~~~~~~

While ``framer_hold`` is high the framer writes nothing, drops the tag of a
sample still in the canceller, drops ``framed`` and forgets the symbol in
progress. The next
buffer becomes 0 and ``fill_buffer`` returns to 0. A start captured in the
first cycle with ``framer_hold`` low is taken. A write request already in the
output registers when hold rises still completes at the next edge.

During reset ``sample_valid`` is low, so ``rx_valid`` is ignored. After reset
the framer waits for the next start, exactly as after a hold. ``framed`` is
low until a start is taken.

Ports
~~~~~

=================== ===== ===== ==============================================================
Port                Dir   Width Meaning
=================== ===== ===== ==============================================================
rx_valid            in    1     rx port, registered here
rx_sym_start        in    1     rx port, read with ``rx_valid``
rx_guard            in    2     rx port, read with ``rx_sym_start``
rx_i, rx_q          in    12    rx port
framer_hold         in    1     from the scheduler, holds the framer waiting for a start
playout_full        in    1     from the scheduler, eight symbols wait for playout, starts are ignored
sample_valid        out   1     a sample for the canceller
sample_i, sample_q  out   12    that sample, held until the next
residual_valid      in    1     residual from the canceller, ``CANCEL_LATENCY`` after ``sample_valid``
residual_i          in    14    that residual, with ``residual_q``
symbol_start        out   1     pulse, a symbol start was taken
symbol_guard        out   2     guard of the last symbol taken
symbol_stored       out   1     pulse, with the write of the last useful sample
symbol_short        out   1     pulse, a short or merged symbol stored, with the write that begins the next useful part or of useful sample 2,047
symbol_merged       out   1     pulse with ``symbol_short``, the symbol took samples after a start ignored for ``playout_full``
stored_buffer       out   1     buffer of the symbol just stored, short or complete
fill_buffer         out   1     buffer of the write on ``rx_*``
framed              out   1     STATUS.RX_FRAMED
rx_enable, rx_write out   1     write request, both high together
rx_address          out   10    word *t* mod 1024
rx_write_data       out   64    residual in both halves
rx_write_mask       out   64    all ones on half *t* div 1024
=================== ===== ===== ==============================================================

Scheduler
---------

Playout timing
~~~~~~~~~~~~~~

A free-running 17-bit cycle count gives each ``symbol_start`` a due cycle
67,193 cycles after the start's cycle. The symbol waits in an eight-entry
queue with its guard, its transmit flag and, once its passes start, its
transmit buffer. When the count reaches the due cycle of the queue's head,
``playout_start`` is raised in the next cycle with the entry's fields. Eight
entries cover every stream with a complete symbol after each short one, which
has at most six starts within 67,193 cycles. ``playout_full`` is high while
all eight entries wait, and the framer then ignores starts.

The whole path from the rx port edge *n* of a symbol's first sample:

============== ================================================================
Cycle          Event
============== ================================================================
*n* + 1        ``symbol_start``
*n* + 2        entry in the queue
*n* + 67,195   ``playout_start``
*n* + 67,196   read of the first guard sample
*n* + 67,198   read data, ``launch_valid``
*n* + 67,199   tx port registers hold the sample, ``tx_sym_start``
============== ================================================================

The back end samples it at edge *n* + 67,200, and sample *k* of the symbol
follows 12 *k* cycles later, as its input did. Transmit buffers alternate over
the symbols whose passes start, from buffer 0 at reset and after each switch.

Passes
~~~~~~

``symbol_stored`` hands the stored symbol to the timeline, which takes the
oldest queue entry not yet stored. ``symbol_short`` only moves past that
entry, so a short symbol starts no passes and its transmit flag stays 0.
After a merged symbol the starts ignored for it have not been counted, so
the next ``symbol_stored`` raises ``history_clear`` for one cycle, and the
pilot pass of that symbol searches the phase afresh. The
starts follow in these cycles after ``symbol_stored`` in cycle *S*:

==================== ============ =========================================================
Start                Cycle        Also
==================== ============ =========================================================
``fft_start``        *S* + 1      ``process_rx_buffer`` takes ``stored_buffer``, the entry takes the
                                  next transmit buffer, ``pilot_step`` takes 1 plus the short symbols
                                  dropped since the last ``symbol_stored``, modulo 4
``pilots_start``     *S* + 12,501
``weights_start``    *S* + 13,801 the entry's transmit flag takes ``history_complete``
``equalize_start``   *S* + 19,801 ``process_tx_buffer`` takes the entry's transmit buffer
``ifft_start``       *S* + 21,901
==================== ============ =========================================================

The gaps are the specification's timetable. ``process_tx_buffer`` changes only
at the next equalization, because the inverse transform of the symbol before
may still work in the old buffer for about 9,800 cycles after the next symbol
is stored. ``process_rx_buffer`` changes at the next ``fft_start``, at least
2,700 cycles after the equalizer's last read.

A symbol is transmitted if ``history_complete`` is high in the cycle of its
``weights_start``. The entry's flag starts at 0, so a symbol that is never
stored, or is short, is played out with ``playout_transmit`` low, like one
whose history was incomplete. ``symbol_count`` counts ``symbol_stored`` and
``symbol_short`` pulses and wraps.

The ``*_done`` inputs and ``pilot_locked`` are not used. The timetable does not
wait for a pass, and the scheduler has no status output that could carry a
missing done.

Clock switch
~~~~~~~~~~~~

``plan_request`` is taken only when no switch is running. The sequence, from a
request in cycle *r*:

============== ================================================================
Cycle          Event
============== ================================================================
*r* + 1        ``abort``, ``history_clear``, ``mute`` high, ``framer_hold`` high,
               ``plan_select`` takes ``plan_requested``. The queue, the timeline
               and the pass starts are cleared.
*r* + 2        ``plan_load``
later          the clock switch stops the core clock and resumes on the new oscillator
*a*            first cycle with ``plan_active`` = ``plan_select``, ``framer_hold`` low
*a* + 1        ``switch_done``, ``mute`` low
============== ================================================================

``framer_hold`` is ``switching and plan_active /= plan_select``, without a
register, so the framer takes a start in the same cycle that ``plan_active``
matches. For the framer to be ready from the first edge of the new clock,
``plan_active`` must already show the new plan at that edge. The switch's
``on_osc_b`` does, since it changes on the old clock's last edge or while
the clock is stopped, at least one oscillator period before the first new
pulse. Through a two-register synchronizer on the core clock it shows the
new plan only after the second new edge, and a start captured at the first
new edge is lost.

While ``mute`` is high the remodulator sends nothing. Starts, stored symbols and
``plan_request`` are ignored until ``switch_done``.

After reset the scheduler pulses ``history_clear`` once, in the first cycle,
so the history starts empty whatever the estimator's own reset does. Nothing
is held. The framer waits for its first start on its own.

Ports
~~~~~

=================== ===== ===== ==============================================================
Port                Dir   Width Meaning
=================== ===== ===== ==============================================================
symbol_start        in    1     from the framer
symbol_guard        in    2     from the framer, with ``symbol_start``
symbol_stored       in    1     from the framer
symbol_short        in    1     from the framer, a short symbol to drop
symbol_merged       in    1     from the framer with ``symbol_short``, the next stored symbol clears the pilot history
stored_buffer       in    1     from the framer, with ``symbol_stored``
history_complete    in    1     from the estimator, read at ``weights_start``
pilot_locked        in    1     not used
\*_done             in    1     not used
plan_request        in    1     pulse from the register file, a new plan
plan_requested      in    1     the new plan (0 = osc_a, 1 = osc_b)
plan_active         in    1     the plan the clock switch runs on
plan_select         out   1     ``select_next`` of the clock switch
plan_load           out   1     ``select_load`` of the clock switch, one cycle
switch_done         out   1     pulse, the framer is ready on the new clock
fft_start ...       out   1     pass starts, one cycle each
abort               out   1     pulse, every pass returns to idle
playout_full        out   1     all eight queue entries wait, to the framer
pilot_step          out   2     to the estimator, 1 plus the short symbols dropped before this symbol, modulo 4
history_clear       out   1     pulse, after reset, at each switch and with the first symbol stored after a merged one
process_rx_buffer   out   1     receive buffer of the forward transform, estimator and equalizer
process_tx_buffer   out   1     transmit buffer of the equalizer and inverse transform
playout_start       out   1     pulse to the remodulator
playout_buffer      out   1     transmit buffer of that playout
playout_transmit    out   1     the playout is sent
playout_guard       out   2     guard of that playout
mute                out   1     the remodulator stops at once
framer_hold         out   1     to the framer
symbol_count        out   16    STATUS.SYMBOL_COUNT
=================== ===== ===== ==============================================================

Equalizer
---------

Operation
~~~~~~~~~

The pass takes one bin a cycle through a single complex multiplier, 2,048
cycles in all. Cycle *k* of the pass belongs to step *s* = *k*\ [10:1], which
works on the bin pair 2 *a* and 2 *a* + 1 with *a* = {*s*\ [0], *s*\ [9:1]},
so even steps take bins below 1,024 and odd steps their partners 1,024
higher. The pair sits in receive word rev4(*a*), and since bin 2 *a* carries
carrier 2 *a* + 852 mod 2048, its two weights sit in weight word *a* + 426
mod 1024. Both words are read once, in the even cycle of the step, and stay on
the read data while the low bin and then the high bin (*k*\ [0]) are
multiplied. Words 853 to 1,023 hold no carrier and the high half of word 852
is carrier 1,705. These bins are written as zero, their words are not read,
and the multiplier's operand registers hold still under their own clock gate.

``ecr_equalizer_multiplier`` forms ``Wi (Yi + Yq) - Yq (Wi + Wq)`` and
``Wi (Yi + Yq) + Yi (Wq - Wi)`` with three real products. The three operand
sums are registered first. The products are then built as radix-4 Booth rows
(*Wi* recoded in eight digits, *Yq* and *Yi* in seven) and reduced in carry-save
form to a sum and a carry vector for each output, taken modulo 2^30, with the
common product reduced once for both. Of bits 9:0 only their carry is kept.
In the next cycle a 20-bit add, the rounding and the saturation give exactly
``sat14((Y * W + 2^9) >> 10)`` into the result register, which feeds the
pairing logic.

Steps 2 *m* and 2 *m* + 1 give bins 2 *m*, 2 *m* + 1, 2 *m* + 1,024 and
2 *m* + 1,025 in that order, the halves of transmit words 2 *m* and 2 *m* + 1.
The first two results wait in a two-stage delay line. The third is written
with the first at once and the fourth with the second two cycles later, so the
transmit buffer is written in address order, one word every two cycles.

With ``start`` in cycle *c*:

================== ============================================================
Cycle              Event
================== ============================================================
*c* + 2 + *k*      reads of step *k*\ [10:1], for even *k*
*c* + 4 + *k*      read data, half *k*\ [0] selected
*c* + 5 + *k*      sums of the operands
*c* + 6 + *k*      carry-save vectors
*c* + 7 + *k*      equalized bin
*c* + 10 + 2 *w*   write of transmit word *w*
*c* + 2,057        ``done``
================== ============================================================

The pass needs 2,057 of its 2,100 cycles. ``abort`` clears the pipeline at the
next edge. Outside a pass every request output is zero.

Ports
~~~~~

=================== ===== ===== ==============================================================
Port                Dir   Width Meaning
=================== ===== ===== ==============================================================
start               in    1     pulse, starts the pass
abort               in    1     pulse, back to idle at the next edge
done                out   1     pulse, the last word has been written
rx_enable           out   1     read of the receive buffer ``process_rx_buffer``
rx_address          out   10    receive word
rx_read_data        in    64    receive word, two cycles after the read
weight_enable       out   1     read of the weight memory
weight_address      out   10    weight word
weight_read_data    in    64    weight word, two cycles after the read
tx_enable, tx_write out   1     write of the transmit buffer ``process_tx_buffer``
tx_address          out   10    transmit word
tx_write_data       out   64    bins *w* and *w* + 1,024, upper four bits of each half zero
tx_write_mask       out   64    all ones with ``tx_write``
=================== ===== ===== ==============================================================

Remodulator
-----------

Operation
~~~~~~~~~

A playout sends the last G time samples of the symbol and then all 2,048, one
every 12 cycles. Time sample *t* is in half *t* mod 2 of transmit word
rev4(*t* div 2). It is read at phase 0 of its 12-cycle slot, the data arrive at
phase 2, and the tx port registers load ``sat12((t + 1) >> 1)`` of I and Q at
the end of that phase. ``tx_sym_start`` marks the first guard sample.
``tx_valid`` is high for one cycle per sample, and ``tx_i``, ``tx_q`` and
``tx_sym_start`` are zero whenever ``tx_valid`` is low.

``launch_valid``, ``launch_i`` and ``launch_q`` are the inputs of the tx port
registers, so the transmit return's first stage loads each sample at the same
edge as the tx port. ``play_buffer`` changes only at a playout start and holds
from each read to its data.

A new ``playout_start`` always ends the current playout and begins the next
at its slot boundary, which cuts a symbol one sample short. When no start
comes after the nominal 2,048 + G samples, the playout goes on cyclically with
useful samples 0, 1 and so on, which extends a long symbol, for at most G more
samples. A start with ``playout_transmit`` low ends the current playout and
sends nothing until the next start.

``mute`` stops the playout at the next edge and the remodulator ignores starts
while it is high. ``tx_active`` is high from the cycle of a sent sample to the
end of its 12-cycle slot, so it stays high over a sent symbol and falls 12
cycles after its last sample, or at once with ``mute``.

Ports
~~~~~

=================== ===== ===== ==============================================================
Port                Dir   Width Meaning
=================== ===== ===== ==============================================================
playout_start       in    1     pulse from the scheduler
playout_buffer      in    1     transmit buffer to play
playout_transmit    in    1     the playout is sent
playout_guard       in    2     guard of the playout
mute                in    1     stop at once, ignore starts
play_enable         out   1     read of transmit buffer ``play_buffer``
play_address        out   10    transmit word
play_buffer         out   1     buffer being played
play_read_data      in    64    transmit word, two cycles after the read
tx_valid            out   1     tx port
tx_sym_start        out   1     tx port
tx_i, tx_q          out   12    tx port
launch_valid        out   1     to the transmit return, with the tx port's next value
launch_i, launch_q  out   12    to the transmit return
tx_active           out   1     samples are being sent, for the canceller and STATUS.TX_ACTIVE
=================== ===== ===== ==============================================================

Clock gates
-----------

============================ ============================== ====================================================
Unit and instance            Registers                      Enable
============================ ============================== ====================================================
framer ``u_sample_gate``     ``sample_i``, ``sample_q``     ``rx_valid``
framer ``u_frame_gate``      framing state and tag          ``sample_valid``, ``residual_valid`` or ``framer_hold``
framer ``u_write_gate``      write request, buffers         ``residual_valid``, a write pending or ``framer_hold``
scheduler ``u_entry_gate``   queue entries                  ``symbol_start`` or ``symbol_stored`` taken, or ``weights_start``
equalizer ``u_gate``         the whole pass                 ``start`` or any stage busy
equalizer ``u_operand_gate`` multiplier operand sums        a used bin at the operands
remodulator ``u_gate``       playout state, read requests   ``playout_start`` or a playout running
============================ ============================== ====================================================

The rx and tx port registers, the scheduler's counters and pulses, and
``tx_active`` run on the ungated clock. Every gate's ``test_enable`` is the
unit's ``test_enable``.

Verification
------------

``tests/unit/control/run`` builds each bench with Verilator (Icarus for the
four-state check) in ``build/unit/control``, or in ``$CONTROL_BUILD`` when it
is set, and exits non-zero on a failure.
The benches use behavioural stand-ins for the SRAM wrapper and the clock gate.
``run --bad`` gives each bench a corrupted input, and every bench must then
fail.

=============== ===================================================================================
Bench           What it checks
=============== ===================================================================================
equalizer       transmit image word for word against the model (random bins and weights, a
                quarter of them at full scale to saturate, and field extremes such as -8,192
                and -32,768), 2,057 cycles against the budget of 2,100, no read or write in
                consecutive cycles, no read of an unused weight word, writes in address order,
                an abort after 500 cycles and a clean pass after it, no request outside a pass
framer          every guard, symbols one sample short and long, a hold with a start under it and
                a start in the first cycle after it, a reset in mid-symbol, ``symbol_start`` and
                ``symbol_stored`` cycles, buffer order, ``framed``, each stored buffer against the
                samples after its guard, starts ignored for ``playout_full`` in mid-symbol, on
                useful samples 0 and 2,047 and in a guard
scheduler       every pass start and playout at its exact cycle with guard, buffer and transmit
                flag, ``history_complete`` rising one cycle after and exactly at a weights
                start, two switches through a model that stops the clock while it changes the
                selection, the cycles of every switch output, ``symbol_count``
remod           every tx sample and ``tx_active`` against a cycle reference, each guard, a cut and
                an extended symbol, a silent slot, mute in mid-symbol and a start under mute, a
                playout left to run out, a reset in mid-symbol, launch against the tx port
chain           framer, scheduler and remodulator with a canceller returning the sample and
                passes copying each symbol into its transmit buffer: every output sample leaves
                exactly 67,200 cycles after its input with ``(x + 1) >> 1``, over guard changes
                and symbols one sample short and long, and nothing else is sent
reset           no control output of the four units unknown during and after reset with unknown
                data inputs, and starts in the first cycle after reset are taken (Icarus)
=============== ===================================================================================

=============== ================= ======================================================
Bench           Result            Bad input and result
=============== ================= ======================================================
equalizer       pass              one expected word changed: fail, word 517
framer          pass              last symbol two samples short: fail, 21 of 22 stored
scheduler       pass              history completes late: fail, 4 of 8 transmitted
remod           pass              one buffer word inverted: fail at that sample
chain           pass              one guard sample not a copy of its useful sample: fail
reset           pass              no reset: fail, unknown control outputs
=============== ================= ======================================================

The framer's case with the start ignored on useful sample 2,047 was also run
on a copy of the RTL in which the start's own sample merges the symbol, and
failed with ``symbol_stored 0 symbol_short 1 for a complete symbol``.

Not covered here: the real SRAM wrapper and clock gate, the units' timing
against the canceller, transforms and estimator in the top, and a clock
switch with the top's own ``plan_active``.

Synthesis
---------

Each unit was synthesized alone with Yosys (``synth -flatten -booth``,
``dfflibmap`` and ``abc`` against the slow 1.08 V, 125 C library) and timed
with OpenSTA without wires, with 3% clock uncertainty and inputs arriving 1 ns
after the clock, so the figures are estimates. The worst path is the latest
arrival at a register, clock-to-output included.

=============== ====== ========= =================
Unit            Cells  Registers Worst path (ns)
=============== ====== ========= =================
ecr_rx_framer   307    114       3.2
ecr_scheduler   674    164       3.9
ecr_remod       394    73        3.4
ecr_equalizer   4,925  382       5.7
=============== ====== ========= =================

The equalizer row was measured again after the result register was added,
with the block's delay-mapping ABC script and Yosys's default carry mapping,
so its cell count does not compare with the other rows. The same script gave
4,893 cells and 351 registers before the change.

The equalizer's worst path runs from the half select through the operand sums.
Its multiplier alone is 3,646 cells. The earlier equalizer, with two complex
products a cycle to finish in 1,100 cycles, was 11,438 cells. The equalizer is
still above the 2,500 cells of the plan's estimate, because three real
products of about 15 by 17 bits are needed every cycle. Written with Yosys's
own Booth multipliers and separate adds, the multiplier came to 3,891 cells
with an 8.6 ns path, so the Booth rows and their carry-save reduction are
written out by hand.

In the placed block the path from the multiplier's final add into the
pairing registers missed by 6 ps. The result is now registered at the multiplier, which costs
one cycle of the pass and 31 registers. Timed alone at the slow corner with
ideal clocks, no wires, 3% setup uncertainty, a 5% late derate and ports at
30% of the period, after repair_design on a quick placement:

========================================== ========= ========
Path                                       Before    After
========================================== ========= ========
``imaginary_saved`` to ``delayed_result``  3.78 ns   removed
``imaginary_saved`` to ``result``                    3.93 ns
``result`` to ``delayed_result``                     8.37 ns
worst register to register                 3.24 ns   3.67 ns
========================================== ========= ========

The worst register paths are the carry-save trees into ``real_saved`` and
``imaginary_saved`` in both cases. The two worst figures differ only by the
placement of the fanout buffers, since that logic did not change.
