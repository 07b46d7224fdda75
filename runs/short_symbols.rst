Short symbols and register resets, run 29
=========================================

Run 29 is release 1.4: the compact strip of release 1.3 laid out from the
RTL with three faults mended. All three were in the design since release
1.2 or before, and run 28's layout carries them.

Faults and fixes
----------------

A short symbol (the next ``rx_sym_start`` comes with useful sample *s* and
*s* + *g* < 2,048) was stored with the first write of the next useful part,
up to 24,000 cycles before the timetable expected the next store. Its store
restarted the scheduler's one pass timeline, so the complete symbol before
it never got its inverse transform and went out as equalized bins. Its
equalization, in the transmit buffer given by the parity of its start, wrote
the buffer that the symbol two before was still playing, and the next
symbol filled the receive buffer that the symbol before was still being
equalized from. On the bench's stream with symbol 5 cut at its useful
sample 1,608, symbol 4 went out at -33.2 dB and symbol 3's guard differed
from its useful part in all 64 samples.

The framer now reports a short store as ``symbol_short`` and writes the next
symbol over the short one in the same receive buffer. The scheduler starts
no timeline for a short symbol and leaves its slot muted, transmit buffers
alternate over processed symbols, and ``pilot_step`` tells the pilot pass how
many symbols were dropped, so the phase tracking does not lose lock. The
playout queue holds eight symbols, and the framer ignores a start that finds
it full. Complete symbols are stored at least 24,576 cycles apart, which the
plan's timetable now derives.

The framer treated a start on the sample that begins the useful part as a
start inside the guard, since ``guard_pending`` clears only at that
sample's edge. It now takes it.

An APB reset alone cleared the access fields at once while the core could
still serve the request from its synchronizer, so a CANCELLER write could
load a mix of old, written and reset bits. A core reset raised
``access_error`` asynchronously, and the register file sampled it into
``apb_pslverr`` and into the enable of every ``apb_prdata`` flop, so a read
could complete with ``apb_pslverr`` low and some bits cleared. The request
and its fields now clear only with both resets, load a cycle ahead of the
request and only while it is low, and ``access_owned`` keeps a new access
from taking a cut access's response. The core's read word holds through a
core reset, the error enters ``apb_pslverr`` alone, and ``apb_prdata`` is the
read word forced to zero by it. The plan's review of these changes (case F7
of the design review) found that the register file could refuse an access
and raise its request in the same cycle, while it saw the core idle but not
yet out of reset. No request now rises while it sees the core in reset.

The bench tests and their failures on the old RTL are in the verification
notes, section SHORT_SYMBOL and short symbols.

Run
---

Synthesis gave 2,253,421 um2 of cells and SRAMs. The outline, settings and
flow are run 28's.

============================ ===================== =====================
Stage                        Setup, func8 (ns)     Hold (ns)
============================ ===================== =====================
placement                    +0.341                ..
clock tree                   +0.059                +0.097
shift hold                   ..                    +0.031
global route                 -0.573 (TNS -16.1)    +0.119
sign-off                     +0.284                +0.043
============================ ===================== =====================

Global route had no overflow, with Metal2 at 54.99%, Metal3 53.74%,
Metal4 12.54% and Metal5 18.61%. Detailed route ended with no violation.
The ECO stage put the switch registers' clock delay in again (``eco: 4
switch register clock nets delayed``, ``eco: 11 new or resized cells``,
``eco: 71 nets to route again``), with shift hold at +0.026 ns.

The complete sign-off run in ``make signoff`` ended in
``SIGNOFF PASS haboob_ecr`` on commit c81c05a, and its figures are recorded
in ``runs/signoff.csv`` at commit 285627a.
Setup is +0.284 ns in func8, +0.947 ns in func7 and +12.52 ns in shift at the
slow corner, hold +0.043 ns at worst at the fast corner, shift port skew
0.914 ns against 1.2, static IR drop 0.355% (4.26 mV) on 40.14 mW, and
DRC with the kit's extra rules and LVS are clean. The netlist
switch test passed its five switches at the slow and fast corners, with a
shortest phase of 4.531 ns (root, low, slow corner) and framing within 25,374
cycles. The scan flush passed 8 chains of 845 or 846 registers with no
error, every spare flop is on a chain, and the decap report counts 45,728
cells and 1,408 pF (estimate).

Our own clock report fails on one item:

.. code-block:: text

   func8 slow: rise minus fall 41.0 ps at u_fft.butterfly_real[14]_reg/CLK, sinks from -16.3 to 41.0 ps
   func8 slow: FAIL rise and fall differ by 41.0 ps, over 40

Run 28 gave 36.9 ps on the same tree structure. The difference gathered on
that sink's path grew with the new placement. It stands in
``signoff/pending``.

Before and after
----------------

============================== ================= =================
Item                           Run 28            Run 29
============================== ================= =================
setup func8, slow (ns)         +0.327            +0.284
hold, worst (ns)               +0.045            +0.043
shift port skew (ns)           0.808             0.914
insertion func8, slow (ns)     2.395             2.351
skew func8, slow (ns)          0.495             0.405
rise minus fall, worst (ps)    36.9              41.0
IR drop, worst                 0.384%            0.355%
power (mW)                     39.36             40.14
shortest switch phase (ns)     4.531             4.531
============================== ================= =================

What failed or went unchecked
-----------------------------

A first build of the same RTL without the last handshake fix was signed
off in a scratch copy of the project. Its crossing check failed on one
unlisted crossing, both resets reaching the test enable of the access
fields' clock gate, which the fields' reset by both resets brings. The
configuration now lists it with its reason. Its ``func7`` setup figure is
0 ns, a path from ``on_osc_b_reg`` into a scan lockup latch that borrows
time.

The eight-offset switch sweep (``make switch-sweep SWEEP_JOBS=5``) passed
at all eight ``osc_b`` offsets at the slow corner, each with a shortest
phase of 4.531 ns and framing within 25,373 cycles. Its fast-corner run at
the offset with the shortest phase had not finished when this record was
written. The model does not
frame short symbols, so the bench checks the symbols after them by timing,
guard and MER. ``make signoff`` ended with a failure, the clock report's.
