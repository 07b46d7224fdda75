Timing models from a clean build
================================

``make signoff`` on a clean clone of commit 228b899, with an empty build
folder, rebuilt run 22 from synthesis on. Its netlist and DEF were
identical to run 22's (same SHA-256), as were its LEF, SPEF and SDC, but
sign-off's ``rebuilt`` check failed on one committed timing model::

    FAIL  rebuilt      6 of 7 items passed, 0 s
            fail views/haboob_ecr_func7_slow.lib: 2 entries differ from build/views/haboob_ecr_func7_slow.lib: haboob_ecr/rx_clk/timing/cell_fall/values (2.63890 against -0.00046), haboob_ecr/tx_clk/timing/cell_fall/values (2.86995 against -0.00025)

Both entries are arcs of the forwarded clocks from the rising edge of the
oscillator to a falling ``rx_clk`` or ``tx_clk``. The clock reaches those
ports through non-inverting stages, so no such path exists in the block,
and the timer's model writer fills the arc from its generated clocks.

Cause
-----

We wrote the func7 slow model five more times from run 22's final database
and slow SPEF. Four sessions with eight threads gave -0.00046 ns, like the
clean build, and one with one thread gave 2.63890 ns, the committed figure,
which had come from an eight-thread session too. Two more rounds of all six models with one
thread each gave the same files twice. The model writer is therefore not
repeatable with several threads, and only in these cross-edge arcs: every
other entry of the six models agreed.

Fix
---

``make views`` now writes the timing models with one thread. The six
committed models are those of the one-thread sessions. Five of them
changed, each only in the rising-edge fall arcs of ``rx_clk`` and
``tx_clk`` (for example 2.63890 against -0.00046 ns in func8 at the slow
corner). The integration notes tell the chip to time the forwarded clocks
from the arcs of like edges.

=============================== =================== ===================
Model writer                    Eight threads       One thread
=============================== =================== ===================
sessions of func7 slow          6                   3
distinct rx_clk fall arcs       2                   1
six models written twice        not run             equal
=============================== =================== ===================

The clean run's other checks all passed, with the figures of run 22::

    SIGNOFF FAIL haboob_ecr (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, levels, faults, record

``make signoff`` on a clone of commit 9df5b9a, on a copy of that clean
build, wrote every view again, the models with one thread, and passed::

    PASS  rebuilt      7 of 7 items passed, 0 s
    SIGNOFF PASS haboob_ecr: 30 passed; not applicable: frozen, levels, faults, record

Its scripts of our own passed too, the five-switch test at both corners
included, and the figures it recorded equal those committed.
