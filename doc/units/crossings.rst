Clock-domain crossings
======================

Haboob-ECR has three asynchronous clocks, ``osc_a``, ``osc_b`` and ``pclk``,
and two asynchronous resets. Every crossing between them sits in the clock
switch, the register file with its core side ``ecr_config_sync``, or a reset
synchronizer. Each is either a level through a two-register ``ecr_sync`` or
held data that such a level qualifies. No data word crosses on its own.

Domains
-------

============ =================================== ===============================================================
Domain       Clock                               Registers
============ =================================== ===============================================================
core         ``u_clock_switch.u_root``, from     every datapath unit, ``ecr_config_sync``, ``u_core_reset``,
             ``osc_a`` or ``osc_b``              the switch's ``select_q``
A side       ``osc_a`` through ``u_clock_a_mux`` ``u_select_sync_a``, ``u_enable_b_sync``, ``enable_a_q``
B side       ``osc_b`` through ``u_clock_b_mux`` ``u_select_sync_b``, ``u_enable_a_sync``, ``enable_b_q``
pclk         ``pclk`` through ``u_pclk_mux``     ``ecr_apb_regs``, ``u_apb_reset``
============ =================================== ===============================================================

In func8 the core and the A side share ``osc_a``, and in func7 the core and the
B side share ``osc_b``. In scan shift every register runs on ``scan_clk`` and
nothing crosses.

Crossings
---------

============ ============ ===================================== ======================== ==================================================
From         To           Signals                               Scheme                   Why it is safe
============ ============ ===================================== ======================== ==================================================
pclk         core         ``access_request``,                   synchronizer             four-phase request levels, each into its own
                          ``switch_request``                    ``u_request_sync``       first register, which feeds only the second
core         pclk         ``access_idle``, ``switch_idle``,     synchronizer             idle levels of the same handshakes and the
                          released core reset                   ``u_core_sync``          released reset, each into its own first register
B side       pclk         ``on_osc_b``, copy of ``enable_b_q``  synchronizer             changes once per switch
                                                                ``u_core_sync``
core         A and B side ``select_q``                          synchronizers            changes once per switch, held by the scheduler
                                                                ``u_select_sync_a``,     until the switch is done
                                                                ``u_select_sync_b``
A side       B side       ``enable_a_q``                        synchronizer             the B side enables only after it has seen
                                                                ``u_enable_a_sync``      ``enable_a_q`` fall
B side       A side       ``enable_b_q``                        synchronizer             the A side enables only after it has seen
                                                                ``u_enable_b_sync``      ``enable_b_q`` fall
pclk         core         ``access_write``, ``access_status``,  qualified by             loaded only while the request is low, at least one
                          ``write_adapt``, ``write_step``       ``access_request``       pclk cycle before it rises, and held until it falls.
                                                                                         The core reads them only in the cycle that serves
                                                                                         its synchronized request.
pclk         core         ``switch_plan``                       qualified by             loaded with the request and held while it is high.
                                                                ``switch_request``       The core takes it when its synchronized request
                                                                                         starts the switch.
core         pclk         ``access_read_data``,                 qualified by             set in the core cycle that drops ``access_idle``
                          ``access_error``                      ``access_idle``          and held while it is low. The register file takes
                                                                                         them once its synchronized copy has fallen.
                                                                                         ``access_error`` also rises with a core reset and
                                                                                         enters ``apb_pslverr`` alone.
B side       core         ``on_osc_b`` as ``plan_active``       none                     changes while the core clock is stopped (to osc_b)
                                                                                         or on the osc_b edge that clocks the core for the
                                                                                         last time (to osc_a), a path that func7 times
============ ============ ===================================== ======================== ==================================================

The scheduler reads ``on_osc_b`` without a synchronizer so that the framer is
released for a symbol start on the first edge of the new clock (see the
clock switch part of the control unit). In func7 the core clock and
``on_osc_b`` share osc_b, so its fall on the last osc_b edge is timed for
setup and hold like any core path. In func8 it is held at 0.

The functional constraints bound every path between pclk and the core to one
period of the receiving clock with ``set_max_delay -ignore_clock_latency`` and
drop its hold check. The path from the core's ``select_q`` to the idle side's
synchronizer gets the idle oscillator's period.

Asynchronous inputs
-------------------

=============================== ===================================== ===========================================================
Input                           Reaches                               Release
=============================== ===================================== ===========================================================
``core_rst_n``                  ``u_core_reset``                      second rising core edge after the port rises
``apb_presetn``                 ``u_apb_reset``                       second rising pclk edge after the port rises
``core_rst_n | apb_presetn``    ``select_q``, ``switch_request``,     not synchronized. ``select_q`` loads only on ``plan_load``,
                                ``switch_plan``, ``access_request``,  which the scheduler holds low through its own reset. The
                                the access fields                     request and field registers change only on a BANDWIDTH
                                                                      write or an access to CANCELLER or STATUS, and the APB
                                                                      master, in the same reset, presents none then.
=============================== ===================================== ===========================================================

Each reset asserts at once. The functional constraints bound each reset's
assertion to one core period and drop the hold check on its release.

What sign-off sees
------------------

The ``crossings`` check reads the final netlist with each mode's case
analysis. In func8 and func7 the constraints hold ``enable_a_q`` and
``enable_b_q`` at their mode's values, so the enable synchronizers,
``on_osc_b`` into ``u_core_sync`` and ``plan_active`` carry constants and
appear in no mode. An entry for them would match no crossing and fail, so the
configuration lists none. With gated clocks counted as their master, the
check finds 117 crossings in each functional mode of the run 10 netlist.

================================================ ============ ==========
Entry (first source)                             Scheme       Per mode
================================================ ============ ==========
``access_request_reg``                           synchroniser 2
``access_idle_reg``                              synchroniser 3
``u_clock_switch.select_q_reg``                  synchroniser 1
``access_write_reg``                             qualified    45
``switch_plan_reg``                              qualified    1
``access_read_data*``                            qualified    55
``core_rst_n`` into ``u_core_reset``             reset        2
``apb_presetn`` into ``u_apb_reset``             reset        2
both resets into ``select_q``                    other        2
both resets into the switch and access requests  other        4
``core_rst_n``, ``apb_presetn`` in shift         other        shift only
================================================ ============ ==========

The counts are those of the run 10 netlist. Three entries have since been
widened with the register changes: the access fields also reach
``short_symbol``, the read word and ``access_error`` now enter the register
file's ``read_data`` and ``apb_pslverr``, and both resets also reach
``access_request`` and the access fields. Their counts on the current RTL
have not been taken.

In scan shift ``scan_mode`` makes each ``ecr_reset_sync`` pass its port
straight to the registers, so ATPG controls every reset, and the tester holds
both resets inactive while shifting. The reset entries are therefore limited
to func8 and func7, and shift has an entry of scheme other. Once the scan
chains are stitched, the check takes shift as chain shifting and does not
search it.

The ``structure`` check finds these intended items, listed under
``[[allow]]``:

================ ================================================ =========================================================
Kind             Names                                            Reason
================ ================================================ =========================================================
constant output  ``apb_prdata`` bits 6, 7, 13 and 15              zero in every register, ID included
unread input     ``apb_penable``                                  a transfer is followed from ``apb_psel`` and the
                                                                  register file's own state
unread input     ``apb_pwdata`` bits 1 to 7 and 13 to 31          reserved, only PLAN, ADAPT and STEP are written
================ ================================================ =========================================================

Before the scan stage ``scan_in`` is unread and ``scan_out`` constant. The
stitched netlist uses both.

Resets during a handshake
-------------------------

A core reset forces ``access_idle`` low and ``access_error`` high at once, so
it can change ``access_error`` at the pclk edge that takes it. The error
therefore enters one register alone, ``apb_pslverr``, which forces
``apb_prdata`` to zero. The core's read word ``access_read_data`` holds
through the reset, since it has no reset and its clock gate stays closed in
reset. A read cut by a core reset thus completes with its whole word and
``apb_pslverr`` low, or with ``apb_pslverr`` high and data 0.

An APB reset alone leaves ``access_request`` and the access fields as they
are. The fields change only while the request is low, so the core sees a
request with whole fields or none. This holds through the register file's
own APB reset, in which the fields load whenever ``apb_psel`` is high and no
request is up. A request left by the reset is served once
and then falls, and a new access waits for it. So a CANCELLER write cut by an
APB reset takes effect whole if its request had been raised, or not at all,
and a cut STATUS read whose request had been raised clears SHORT_SYMBOL
without delivering it.

The crossing check does not judge reset-domain crossings. The register
file's unit bench covers an access cut by a core reset and an APB reset in
mid-switch with zero-delay models only.

Verification
------------

The entries were checked with ``signoff run CONFIG --only crossings,structure``
on a scratch copy of the sign-off configuration that points at each database.

================================ ======================== ==========================================
Database                         crossings                structure
================================ ======================== ==========================================
run 10, synthesized netlist      pass, 17 of 17 items     fail, only the 8 ``scan_in`` and 8
                                                          ``scan_out`` ports before scan
run 10, scan stage               pass, 15 of 15 items     pass
run 10, routed layout            pass, 15 of 15 items     pass
earlier synthesis, scan stage    fail, 13 of 14 items     pass
run 7, routed layout             fail, 13 of 14 items     pass
================================ ======================== ==========================================

The one failure on the two older databases is the entry for both resets into
the switch request, since their netlists still reset ``switch_request`` and
``switch_plan`` with the APB reset alone. Two broken copies of the entries
were seen to fail. Without the request synchronizer's entry, the access fields
and the plan had no listed qualifier, and with ``select_q`` added to the core
reset's entry, the reset scheme failed on it.

When the clock returns to osc_a, ``plan_active`` falls on the osc_b edge that
clocks the core for the last time, and the core's branch of the tree is the
later one. With the case analysis on ``on_osc_b_reg`` lifted, its hold slack to the
scheduler's ``switch_done_reg`` at the fast corner is 0.06 ns on the run 10
layout and -0.05 ns on the run 7 layout, both with the 0.05 ns hold
uncertainty. On run 10 the clock reaches ``on_osc_b_reg`` 0.47 ns and
``switch_done_reg`` 1.02 ns after ``osc_b_clk``. No sign-off mode times this
path.
