Antenna diodes at the SRAMs, runs 31 and 32
===========================================

Runs 31 and 32 are release 1.5's netlist laid out again with a diode on
every SRAM input and beside every gate that an SRAM output drives. Run 32
is release 1.6.

Cause
-----

The SRAM's LEF gives each input pin a gate area of 0.20085 um2 and a
partial metal area for the wire behind it, such as 7.774 um2 of Metal2 for
``A_ADDR[1]``. The route stage's ``check_antennas`` and sign-off's antenna
check both read the LEF, and both passed run 30. A check of the GDS counts
the SRAM's metal and gates as drawn instead, and there the same nets come
out higher.

The kit's antenna deck marks a gate as protected when any diffusion lies
on its net, even where only a higher metal joins that diffusion to the
gate, and then holds it to the protected limit of 20,000.
``scripts/antenna_strict`` makes a copy of the deck at run time in which a
diffusion protects a gate at one metal layer only if that layer or a lower
one joins them, since the higher layers are not yet built while the lower
one is etched. It lists every gate over 200 and fails on any. On three
small generated layouts (``tests/antenna/run``) it fails a gate on 100 um
of Metal3 (ratio 314) and the same gate with a diode that only Metal4
joins (316), and passes the gate with a diode on its Metal1. The kit's own
deck passes the second layout. We did not run the kit's deck on a full
layout.

We rebuilt run 30 from commit 197efa3 and ran the check on its GDS. Four
SRAM inputs break the rule on Metal3, each at two gates inside the macro:

.. code-block:: text

   antenna: Ant.b_Metal3 ratio 242 at gate (1039.19, 306.82) in RM_IHPSG13_1P_1024x64_c2_bm_bist
   antenna: Ant.b_Metal3 ratio 229 at gate (1050.92, 726.08) in RM_IHPSG13_1P_1024x64_c2_bm_bist
   antenna: Ant.b_Metal3 ratio 207 at gate (2753.33, 742.88) in RM_IHPSG13_1P_1024x64_c2_bm_bist
   antenna: Ant.b_Metal3 ratio 203 at gate (2727.83, 742.88) in RM_IHPSG13_1P_1024x64_c2_bm_bist
   antenna: 8 gates break the rule

By their places these gates lie in ``u_rxbuf1`` (242), ``u_rxbuf0`` (229)
and ``u_txbuf0`` (207 and 203). The check gives places, not pin names, and
we did not trace the four nets.

Fix
---

The route stage now puts an ``sg13g2_antennanp`` on every SRAM input,
clock pins and tied pins included, ahead of the global route. Each stands
in the rows just outside the halo on the pin side, within 6 um of its pin
in x, so that the router can join it on Metal2 or Metal3 below the pin. The
diodes are packed by pin order into the four nearest rows and fixed, and
the legalizer moves the logic around them. Each gate that an SRAM output
drives, the read register's ``D`` pin, gets a diode beside its cell.

============================== ======================
Diodes                         Count
============================== ======================
at SRAM inputs                 1,716, 286 an SRAM
beside gates of SRAM outputs   352, one for each used read bit
============================== ======================

On the hold database they cost no slack at placement (func8 setup +0.132
ns and hold -0.118 ns at the slow corner, with and without them), and the
legalizer moved cells by 0.5 um on average and 59.6 um at most.

Run 31
------

Run 31 had the diodes and nothing else new. Global route read -0.676 ns
of setup (TNS -28.95) and +0.024 ns of hold, against run 30's -0.675 and
+0.021, with no overflow. Detailed routing ended with no violation, and
the strict check found no gate over the limit (``antenna: no violation``).
Sign-off failed two checks:

.. code-block:: text

   FAIL  electrical   25 of 28 items passed
         fail slew/func8/slow_1p08V_125C: 8 pins over; worst u_weights.u_macro/A_BM[63] 0.6054 ns (at most 0.5952)
   FAIL  rebuilt      0 of 7 items passed

The write mask of ``u_weights`` reaches its 64 ``A_BM`` pins through nets
that each serve two to five pins, and their diodes doubled the pins on
those nets. The clock tree stage had repaired slew and load with 50%
margins before the diodes were there. The route stage now runs
``repair_design`` again with the same margins after the diodes are placed.
``rebuilt`` fails because the committed views are run 30's.

Run 32
------

Run 32 is run 31 with that repair. It found 86 slew, 32 fanout and 4 load
violations at the margins, and inserted 134 buffers on 121 nets. The
fanout count takes each diode as a load, which sign-off does not. Global
route read -0.676 ns (TNS -29.31) with no overflow, and -0.015 ns of hold
at the slow corner, the only one that the route stage loads. Detailed
routing ended with no violation. The ECO stage found shift hold at -0.001
ns and no antenna net, and put 21 cells in or resized them
(``eco: 21 new or resized cells``, ``eco: 203 nets to route again``).

``make signoff`` on commit 2ba42f1 gave ``SIGNOFF PASS haboob_ecr: 30
passed``, and its figures are in ``runs/signoff.csv``. Setup is +0.340 ns
in func8, +1.439 ns in func7 and +12.92 ns in shift at the slow corner.
Hold is +0.019 ns at worst, at the fast corner from
``store_write_data[21]_reg`` to ``u_rxbuf0.u_macro/A_DIN[53]``, and the
electrical check passed all 28 items. Shift port skew is 0.929 ns against 1.2, static IR drop 0.382%
(4.58 mV) on 39.21 mW, and DRC with the kit's extra rules and LVS are
clean. The strict antenna check found no violation, and every own script
of ``make signoff`` passed. The clock reports give insertion 2.328 ns and
skew 0.436 ns in func8 at the slow corner, and the rise and fall
difference at most 29.9 ps (func8) and 27.7 ps (func7) there, 24.5 and
26.1 ps typical, 13.7 and 15.9 ps fast. The netlist switch test passed
at both corners with a shortest phase of 4.530 ns (root, low, slow corner)
and framing within 25,374 cycles. The scan flush passed 8 chains of 846
or 847 registers with no error, and the decap report counts 45,114 cells
and 1,390 pF (estimate).

Before and after
----------------

Run 30's antenna figures are from its rebuild at commit 197efa3, and its
other figures from its release. Run 31's are from its sign-off run.

============================== ============== ============== ==============
Item                           Run 30         Run 31         Run 32
============================== ============== ============== ==============
strict antenna check           8 gates over,  no violation   no violation
                               203 to 242
SRAM diodes                    0              2,068          2,068
sign-off                       PASS           FAIL           PASS
slew over the limit            0              8 pins         0
setup func8, slow (ns)         +0.311         +0.226         +0.340
hold, worst (ns)               +0.018         +0.039         +0.019
skew func8, slow (ns)          0.393          0.466          0.436
rise minus fall, worst (ps)    29.5           30.7           29.9
cell area (um2)                968,193        979,480        980,680
IR drop, worst                 0.399%         ..             0.382%
power (mW)                     39.16          39.2           39.21
============================== ============== ============== ==============

Not run
-------

The strict check names no pin or net, so run 30's four inputs are given
by their SRAM alone. Run 31's IR figure was not kept. The switch sweep at
eight offsets was not run on run 32.
