Netlist switch test, runs 20 and 22
===================================

The netlist switch test ran on run 20's final netlist with its extracted
delays at the slow and fast corners, with the five switches of the
verification plan's switch test section. Each corner took about 55 minutes
for 129,319 core cycles, beside the closing sign-off run.

Four switches pass at both corners: to 7 MHz and back in mid-symbol under
traffic, one in the first cycles after a core reset alone, and one whose
request reaches the scheduler as a symbol start arrives. The fifth, a
BANDWIDTH write in the first ``pclk`` cycle after an APB reset alone, is
carried out, but the write completes with ``apb_pslverr`` high::

    FAIL switch 5 to 7 MHz after an APB reset: 0 writes refused, the last completed with apb_pslverr 1 4 pclk cycles after the release
    PASS switch 5 to 7 MHz after an APB reset: BUSY 1 then 0, PLAN 1, clock stopped 31.366 ns, rx_clk period 10.4160 ns

The register file's synchronized reset is still low when that write's
setup phase arrives. ``switch_request`` is reset only with both resets, so
it loads at that edge, and once the reset ends the same write is answered
as a write while busy. The fix is in ``ecr_apb_regs`` and needs a new
layout, so the miss is listed in ``signoff/pending``.

================================= ========================= =========================
Switch                            Slow corner               Fast corner
================================= ========================= =========================
1, to 7 MHz in mid-symbol         framing in 25,369 cycles  framing in 25,369 cycles
2, to 8 MHz in mid-symbol         framing in 25,373 cycles  framing in 25,374 cycles
3, to 7 MHz after a core reset    framing in 25,366 cycles  framing in 25,365 cycles
4, to 8 MHz on a symbol start     framing in 25,372 cycles  framing in 25,372 cycles
5, to 7 MHz after an APB reset    fail on the write's       fail on the write's
                                  response, framing in      response, framing in
                                  25,371 cycles             25,371 cycles
shortest low phase, root          4.527 ns                  4.548 ns
shortest low phase, ``rx_clk``    4.528 ns                  4.545 ns
shortest low phase, ``tx_clk``    4.549 ns                  4.557 ns
shortest high phase, root         4.587 ns                  4.566 ns
================================= ========================= =========================

The shortest phases are the same after every switch. They are set by the
tree's rise and fall difference, and no pulse at a switch comes near the
4.5 ns limit. Framing is regained well within the 80,000 cycles that the
requirements allow.

The make signoff run on commit 9d84ba1 still ran the earlier two-switch
test, which passed at both corners with the same phases and framing
figures for switches 1 and 2.

Run 22
------

Run 22 has the register file fix: ``switch_request`` loads only once the
synchronized APB reset has released. ``make signoff`` on commit 82e7e01
ran the five-switch test on its final netlist at both corners, in about
29 minutes a corner, and every switch passes::

    PASS switch 5 to 7 MHz after an APB reset: 0 writes refused, the last completed with apb_pslverr 0 4 pclk cycles after the release
    PASS switch 5 to 7 MHz after an APB reset: BUSY 1 then 0, PLAN 1, clock stopped 36.588 ns, rx_clk period 10.4160 ns
    SWITCH TEST PASS (slow corner)

================================= ========================= =========================
Switch                            Slow corner               Fast corner
================================= ========================= =========================
1, to 7 MHz in mid-symbol         framing in 25,369 cycles  framing in 25,369 cycles
2, to 8 MHz in mid-symbol         framing in 25,373 cycles  framing in 25,374 cycles
3, to 7 MHz after a core reset    framing in 25,366 cycles  framing in 25,365 cycles
4, to 8 MHz on a symbol start     framing in 25,372 cycles  framing in 25,372 cycles
5, to 7 MHz after an APB reset    framing in 25,370 cycles  framing in 25,371 cycles
longest clock stop at a switch    36.588 ns                 36.627 ns
shortest low phase, root          4.527 ns                  4.548 ns
shortest low phase, ``rx_clk``    4.542 ns                  4.552 ns
shortest low phase, ``tx_clk``    4.551 ns                  4.561 ns
shortest high phase, any point    4.563 ns (``tx_clk``)     4.553 ns (``tx_clk``)
core cycles                       129,322                   129,323
================================= ========================= =========================

The write after the APB reset completes with two wait states, as the
interface description allows. The root's low phase is the same as on run
20, since the root's rise and fall difference did not change. The tree
change of run 22 raised the shortest low phase at ``rx_clk`` from 4.528 to
4.542 ns at the slow corner.
