Switch test at eight oscillator offsets, runs 22 and 23
=======================================================

The full sweep ran on run 23, the release 1.1 layout, and passes at all
eight offsets at the slow corner and at the worst of them at the fast
corner. The mechanism was first tried on run 22 at three offsets.

Cause
-----

The netlist switch test started both oscillators at fixed times. On the
1 ps grid their periods are exactly 9.114 and 10.416 ns, in the ratio 7:8,
so the rising edges of one fall on only seven or eight points 1.302 ns
apart in the other's period, whatever the moment of the BANDWIDTH write.
Every run therefore met the same few relative phases of the two clocks at
the switch, and the test covered one start phase of the many a board can
give.

Change
------

``tests/switch/run`` now passes ``OSC_B_OFFSET`` to the bench, which
starts ``osc_b_clk`` that many ns later and prints the first rising edge
of each oscillator. Both keep exactly 50% duty. ``make switch-sweep`` runs
the test at eight offsets 0.163 ns apart and then at the fast corner at
the worst of them, as the verification plan describes under Oscillator
offsets. The bench now also prints the shortest phases of each oscillator
and the duty cycle error that the 4.5 ns limit leaves at its pad.

Trial on run 22
---------------

The trial runs are on commit 8c3e925 with run 22's final netlist and the SDFs
that ``make signoff`` wrote from it, in a build folder that held only its
``final``, ``switch`` and ``flow`` folders. Make would have rebuilt the
flow for the SDFs' dependency, so the sweep ran as::

    make switch-sweep -o build/switch/haboob_ecr_slow.sdf -o build/switch/haboob_ecr_fast.sdf \
        SWEEP_JOBS=2 SWEEP_OFFSETS=0.163,0.652

The bench's first lines show that the offset moves only ``osc_b_clk``::

    osc_b offset 0.000 ns: first rising edges osc_a_clk 5.357 ns, osc_b_clk 7.508 ns
    osc_b offset 0.163 ns: first rising edges osc_a_clk 5.357 ns, osc_b_clk 7.671 ns
    osc_b offset 0.652 ns: first rising edges osc_a_clk 5.357 ns, osc_b_clk 8.160 ns

The two offsets ran side by side at the slow corner, and both tied at
4.527 ns, so the fast corner ran at 0.163 ns. The sweep printed::

    Offset (ns) Corner  Root (ns)  rx_clk (ns)  tx_clk (ns)  Framing (cycles)  Time (min)  Result
    0.163       slow    4.527      4.542        4.551        25,373            19          pass
    0.652       slow    4.527      4.542        4.551        25,373            20          pass
    0.163       fast    4.548      4.552        4.553        25,374            17          pass

    Oscillator  Period (ns)  Shortest phase (ns)  Offset (ns)  Corner  Duty cycle at the pad
    osc_a_clk   9.114583     4.527                0.163        slow    50 +- 0.296%
    osc_b_clk   10.416667    5.174                0.163        slow    50 +- 6.470%

    3 simulations in 38 min
    SWITCH SWEEP PASS

``tests/switch/run slow`` without the new variables then ran offset 0 on
the same files. Its log equals the one that ``make signoff`` left for run
22 line by line, to the same end time of 1,279,374.700 ns, apart from the
new lines of the offset and of each oscillator's phases.

The clock stop at each switch moves with the offset, later on the way to
7 MHz and earlier on the way to 8 MHz, by the offset itself. The phases
and the framing do not change:

================================= ========== ========== ========== ==========
Figure                            0, slow    0.163,     0.652,     0.163,
                                             slow       slow       fast
================================= ========== ========== ========== ==========
clock stop, switch 1 (ns)         30.078     30.241     30.730     30.280
clock stop, switch 2 (ns)         23.921     23.758     23.269     23.739
clock stop, switch 3 (ns)         35.286     35.449     35.938     34.186
clock stop, switch 5 (ns)         36.588     36.751     37.240     36.790
shortest phase, root (ns)         4.527      4.527      4.527      4.548
shortest phase, ``rx_clk`` (ns)   4.542      4.542      4.542      4.552
shortest phase, ``tx_clk`` (ns)   4.551      4.551      4.551      4.553
shortest ``osc_b`` phase (ns)     5.174      5.174      5.174      5.195
most cycles to framing            25,373     25,373     25,373     25,374
simulation time (s)               1,014      1,162      1,215      991
================================= ========== ========== ========== ==========

Switch 4 stops the clock for as long as switch 2. Each simulation used one
core and about 0.74 GB once running, two at a time beside other work.

Failure checks
--------------

A trial with ``SWITCH_TIME_LIMIT=150`` at offsets 0 and 0.163 ns built the
bench and started both runs, then failed each on its time limit. With no
phases at either offset the fast corner was not run, and the sweep ended
in ``SWITCH SWEEP FAIL`` with make's exit status 2. ``tests/switch/sweep
--report`` on copies of the three logs above failed on a slow log without
switch 3's framing line, on a fast log without the ``osc_b_clk`` duty
figure, and on a slow run whose root phase was set to 4.412 ns and its
verdict to FAIL. That offset then became the worst, and its fast run,
which did not exist, failed as well.

Full sweep on run 23
--------------------

``make switch-sweep SWEEP_JOBS=8`` ran on a complete build folder of run
23 (``make final`` on commit c3ae42d), on commit cc2ad51. It wrote both
SDFs from the final database and ran the eight slow-corner simulations at
once, then the fast corner at offset 0, since all eight tied::

    Offset (ns) Corner  Root (ns)  rx_clk (ns)  tx_clk (ns)  Framing (cycles)  Time (min)  Result
    0.000       slow    4.527      4.547        4.524        25,373            25          pass
    0.163       slow    4.527      4.547        4.524        25,373            25          pass
    0.326       slow    4.527      4.547        4.524        25,373            25          pass
    0.489       slow    4.527      4.547        4.524        25,373            24          pass
    0.652       slow    4.527      4.547        4.524        25,373            26          pass
    0.815       slow    4.527      4.547        4.524        25,373            25          pass
    0.978       slow    4.527      4.547        4.524        25,373            25          pass
    1.141       slow    4.527      4.547        4.524        25,373            24          pass
    0.000       fast    4.548      4.553        4.547        25,374            22          pass

    Oscillator  Period (ns)  Shortest phase (ns)  Offset (ns)  Corner  Duty cycle at the pad
    osc_a_clk   9.114583     4.524                0.000        slow    50 +- 0.263%
    osc_b_clk   10.416667    5.171                0.000        slow    50 +- 6.442%

    9 simulations in 50 min
    SWITCH SWEEP PASS

The osc_b edges start 0.163 ns later at each step (7.508 to 8.649 ns) and
every clock stop moves with them, while the shortest phases stay where the
clock tree puts them. Each is a low phase. The shortest is now at
``tx_clk``, 4.524 ns against run 22's 4.551 ns. In run 23 the port's tap
buffer hangs on free tap 15's branch instead of tap 11's, because the east
region's spare flops gave that branch the leaf buffer nearest the pin, and
the way there passes four pairs of pad inverters where run 22's passed
one. Each pair slows the falling edge by 2 to 5 ps more than the rising one
at the slow corner.

=========================== ============ ============ ============
Offset (ns)                 Switch 1     Switch 3     Switch 5
                            stop (ns)    stop (ns)    stop (ns)
=========================== ============ ============ ============
0.000                       30.083       35.291       36.593
0.489                       30.572       35.780       37.082
1.141                       31.224       36.432       27.318
=========================== ============ ============ ============

Not run
-------

* The fast corner at any offset but 0 on run 23, and at any but 0.163 ns
  on run 22.
* The duty cycle ranges assume that a phase error at the pad reaches the
  root unchanged. The bench drives ideal edges, and the input buffer's
  response to a slow board edge is in the SDF only as far as the
  constraints' driving cell sets it.
