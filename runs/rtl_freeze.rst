RTL freeze
==========

The RTL is frozen as it stands at commit 8ca1666, the last commit that
changed ``rtl/`` or ``tb/``. Runs 11 and later are built from it. A later
change to the RTL needs a reason from a report, a review or a failing test,
named in its commit and in a run record.

What run 11's sign-off (see :doc:`signoff_2`) showed on this RTL:

============================ ==================================================
Check                        Result
============================ ==================================================
bench                        18 of 18 items, all twelve runs pass
coverage                     pass, lines and branches over 90%
mutants                      27 of 30 and 17 of 20 control mutants caught,
                             survivors 4, 5, 28, 95 and 106 as argued in the
                             verification notes
gatesim                      every run passes on the synthesized and the final
                             netlist
equiv                        the final netlist equals the synthesized one
rtl                          open: 1,091 of 6,487 registers' next states
                             differ, 655 registers unmatched
============================ ==================================================

Coverage joins CI with this freeze: ``make ci`` now runs sign-off's lock,
design, bench, coverage and mutants checks.

Known weaknesses carried into the freeze:

- The scheduler reads the switch's B-side enable directly as
  ``plan_active``. On the switch back to osc_a that enable falls on the last
  osc_b edge, which also clocks the core through the longer tree. No
  sign-off mode times this edge, since each holds the enable constant. The
  netlist switch test passes through it at the slow and fast corners.
- The ``rtl`` check fails on every layout so far. Yosys merges registers
  whose next states are equal (``u_scheduler.switching`` into ``mute``,
  ``load_pending`` into ``abort``, the equalizer's 64 ``tx_write_mask``
  bits into one) and packs small register arrays into wide words, and the
  check cannot pair either with the RTL, so everything they feed reads as
  different. A synthesis that keeps registers apart until they are mapped
  (``setattr -set keep 1`` on them after ``proc``) and runs
  ``memory -nowiden -nordff`` passed the check on its synthesized netlist,
  7 of 7 items, for 95 more flops and 0.27% more area. It is not in the
  flow yet, since it needs a new layout and a new sign-off run.

The synthesis experiments ran ``signoff run --only rtl`` on databases
linked straight from each synthesized netlist, with no layout. The
unchanged synthesis reproduced run 15's figures exactly, which rules out
the layout:

=============================================== ======= ================ =========== ======== =======
Synthesis                                       Verdict Registers differ SRAM inputs  Cells   Flops
=============================================== ======= ================ =========== ======== =======
as in the flow                                  fail    1,091 of 6,487   204 differ  41,757   6,474
registers named in their own module             fail    1,068 of 6,502   204 differ  42,177   6,526
no FSM recoding                                 fail    1,132 of 6,496   204 differ  41,857   6,469
registers kept apart until mapped               fail    226 of 6,546     pass        42,122   6,561
kept apart, and ``memory -nowiden -nordff``     pass    0                pass        41,956   6,569
=============================================== ======= ================ =========== ======== =======

Changes after the freeze
------------------------

Four RTL changes went in after the freeze, each with its reason. The first
three are in ``ecr_clock_switch`` and the top, and run 20 is their first
layout. The fourth is in ``ecr_apb_regs``, and run 21 is its first layout.

================================================ ===================================================
Change                                           Reason
================================================ ===================================================
B side's synchronizers, ``enable_b_q`` and       gate-level run ``scan`` hung after the shift from
``on_osc_b`` reset with the selection            three of four random starts on run 17 (review S6)
``on_osc_b`` a register of its own, a copy of    the B enable's fall on the last osc_b edge was
``enable_b_q`` that func7 times                  timed by no mode (review S5)
osc_b on the combiner's input C, scan_clk on B   func7's root read 8 ps less rise minus fall than
                                                 func8's on run 17, against the clock budget
``switch_request`` loads only once the           the netlist switch test on run 20 saw a BANDWIDTH
synchronized APB reset has released              write in the first ``pclk`` cycle after an APB
                                                 reset alone complete with ``apb_pslverr`` high
                                                 although the switch took place
================================================ ===================================================

The synthesis that keeps registers apart is in the flow from run 19 on, and
the ``rtl`` check passes on run 20.
