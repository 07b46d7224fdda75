Antenna figures and forwarded clock arcs in the hand-off views
==============================================================

Two changes to the hand-off views, tried on run 22's final database without
running the flow again. ``make views`` wrote the LEF, the three SPEF, the
three SDC and the six timing models afresh. The SPEF and SDC equal the
earlier ones apart from the SPEF date line.

Antenna figures on the LEF pins
-------------------------------

The LEF's pins carried no antenna figures, so the chip's antenna check
could not count the block's side of a net that crosses its edge.
``flow/abstract.tcl`` now calls ``scripts/pin_antenna.py``, which takes each
port net from the final database. The gate area of every cell input and the
diffusion of every driver and diode on the net come from the kit's cell LEF,
read when the script runs. The metal of the net in the block is measured
layer by layer as the union of its wire segments, via boxes, patches and the
pin shape, and its vias give the cut area. odb's wire path iterator leaves
the RECT patches out, so the script reads them from the wire's data, and
all 47 patches on the port nets matched the final DEF. OpenROAD read the new
LEF back without a warning and wrote the same figures out again.

A few pins of the new LEF::

    PIN osc_a_clk
      DIRECTION INPUT ;
      USE SIGNAL ;
      ANTENNAPARTIALMETALAREA 0.1218 LAYER Metal1 ;
      ANTENNAPARTIALCUTAREA 0.0722 LAYER Via1 ;
      ANTENNAPARTIALMETALAREA 0.9107 LAYER Metal2 ;
      ANTENNAPARTIALCUTAREA 0.1083 LAYER Via2 ;
      ANTENNAPARTIALMETALAREA 2.1378 LAYER Metal3 ;
      ANTENNAPARTIALCUTAREA 0.0722 LAYER Via3 ;
      ANTENNAPARTIALMETALAREA 66.0820 LAYER Metal4 ;
      ANTENNADIFFAREA 2.0154 ;
      ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.3146 ;

    PIN tx_clk
      DIRECTION OUTPUT ;
      USE SIGNAL ;
      ANTENNAPARTIALMETALAREA 0.0609 LAYER Metal1 ;
      ...
      ANTENNAPARTIALMETALAREA 3.0820 LAYER Metal4 ;
      ANTENNADIFFAREA 2.8272 ;

``scripts/check_lef_pins.py`` now fails an input without a gate area, an
output without a diffusion area, a pin without a metal area on its own
layer and an antenna line it cannot read. On a copy of the LEF with the
antenna lines of ``rx_valid`` removed it failed::

    FAIL rx_valid: input without one ANTENNAGATEAREA
    FAIL rx_valid: no ANTENNAPARTIALMETALAREA on its pin layer Metal2

Arcs of the forwarded clocks
----------------------------

In every model, ``rx_clk`` and ``tx_clk`` had a ``rising_edge`` and a
``falling_edge`` arc from the running oscillator's port, each with
``cell_rise``, ``rise_transition``, ``cell_fall`` and ``fall_transition``
tables and no ``timing_sense``. The model writer makes both output
transitions for every clock edge that reaches an output, and fills a
transition that no path makes from an arrival that does not exist. That is
why the ``cell_fall`` after a rising edge changed with the thread count
(record Timing models from a clean build), and why the ``cell_rise`` after a
falling edge was negative (-4.55778 ns in func8 at the slow corner, half a
period before the edge). The transition tables of these arcs were copies of
the real ones.

The timer's arrivals at ``rx_clk``, in a scratch session whose port budgets
had no reference pins (``::clock_tree_built`` 0) and whose generated clocks
were deleted as in the model session, show one transition for each edge::

    (osc_a ^) r 1.82:2.26 f ---:---
    (osc_a v) r ---:--- f 6.41:6.86

The model session cannot ask for arrivals, because once the generated clocks
are deleted an arrival search stops on the reference pins of the port
budgets (ORD-2018, or a crash). ``flow/views.tcl`` therefore walks the
timing arcs from each output in the clock network back to the oscillator
ports and removes every table of a transition that the walk does not reach.
The model's header names them. Both ports have rise after rise and fall
after fall only, in both modes.

========================================== ================= =================
Model, func8 at the slow corner            Before            After
========================================== ================= =================
``rx_clk`` arcs from ``osc_a_clk``         4 delay tables    2 delay tables
``rx_clk`` fall after a rising edge        2.63890 ns        no arc
``rx_clk`` rise after a falling edge       -4.55778 ns       no arc
earliest ``rx_clk`` fall in a chip         2.639 ns, from    6.747 ns, from
timing run, ``osc_a`` at 109.714 MHz       the rising edge   the falling edge
func7 slow, four threads against one       2 tables differ   equal
========================================== ================= =================

Every other line of the six models equals the committed one, so the models
are still written with one thread and repeat exactly. OpenSTA and Yosys read
all six without a warning.

Sign-off
--------

``signoff run signoff/haboob_ecr.toml --only rebuilt`` is the check that
judges the LEF and the models. On the build it failed, as it must until the
committed views are replaced::

    FAIL  rebuilt      0 of 7 items passed, 0 s
            fail views/haboob_ecr.lef: differs from build/views/haboob_ecr.lef
            fail views/haboob_ecr_func8_slow.lib: 4 entries differ from build/views/haboob_ecr_func8_slow.lib: haboob_ecr/rx_clk/timing/(its groups), ...

The same check on a scratch copy with the new views in ``views/`` passed
7 of 7. No other check was run, and the chip's own antenna check has not
seen the new LEF.

The scratch session's own model gave clock-to-output values about 13 ps
below the committed ones (2.14758 against 2.15390 ns for the ``rx_clk`` rise
in func8 at the slow corner). The model therefore depends on whether the
port budgets measured the mean clock arrival before it was written. We have
not found which of the two is right.
