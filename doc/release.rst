Haboob-ECR releases
===================

Each release is named by the commit that holds it.

============ ============ ==================================================
Release      Commit       Layout
============ ============ ==================================================
1.6          2ba42f1      run 32, release 1.5 with antenna diodes at the
                          SRAMs
1.5          4b67924      run 30, release 1.4 with merged symbols dropped
                          and the clock's rise and fall within 40 ps
1.4          285627a      run 29, release 1.3's strip with short symbols
                          dropped whole and register accesses kept whole
                          under a reset of one domain
1.3          09037e8      run 28, release 1.2's function in a strip a fifth
                          shorter
1.2          61a04ce      run 24, run 23 with STATUS.SHORT_SYMBOL added by
                          a metal-only change
1.1          1fab7cf      run 23
1.0          d00bc3b      run 22
============ ============ ==================================================

Release 1.2 holds the whole design at 12 taps: the specification and its
review table, the bit-exact reference model and its cases, the RTL, the
self-checking top-level bench, a unit bench for every unit, the four-state
start-up simulation, and the constraints of func8, func7 and shift. The
bench passes all twelve runs and catches 29 of 30 mutants and 20 of 20
control mutants, with line and branch coverage above 90%, and ``make
proofs`` shows the mutant left to be equivalent. The flow runs from
synthesis through placement, scan, clock tree, shift hold, routing and the
fix-up stage to GDS. It places spare cells, with their report, and decap
ahead of the detailed route, with its report. The hand-off views carry
antenna figures on the LEF pins, which the LEF pin check holds, and timing
models with only the arcs that have a path. The scan shift simulation and
the netlist switch test run on the final netlist, the switch test at one
start offset in ``make signoff`` and at eight in ``make switch-sweep``.
The RTL was frozen at commit 8ca1666, and the four changes since are given
with their reasons in the record RTL freeze.

Release 1.6
-----------

Release 1.6 is release 1.5's netlist laid out anew as run 32, with an
antenna diode on every SRAM input and beside every cell input that an
SRAM output drives. The RTL, the constraints and the views' pins are
release 1.5's. It is built by ``make final`` and ``make views`` and signed
off by ``make signoff``. Release 1.5 (run 30) builds at commit 197efa3.

Changes since 1.5
~~~~~~~~~~~~~~~~~

* The route stage puts 1,716 diodes on the SRAM inputs, in the rows just
  outside the halo beside each pin, and 352 beside the read registers that
  the SRAMs drive, ahead of the global route. It then repairs slew and load
  again, since the diodes load the write mask nets (record Antenna diodes
  at the SRAMs).
* ``make antenna`` checks the GDS with the SRAMs' own metal and gates,
  counting a diode for a metal layer only when that layer or a lower one
  joins it, and ``make signoff`` runs it. Run 32 has no gate over the ratio
  of 200, while run 30, rebuilt, has four SRAM inputs over it on Metal3, at
  203 to 242.

============================== =====================================================
Item                           Run 32
============================== =====================================================
setup, slow corner             func8 +0.340 ns, func7 +1.439 ns, shift +12.92 ns
hold, every mode and corner    +0.019 ns at worst (fast corner)
core clock insertion and skew  2.328 ns and 0.436 ns (func8, slow corner)
rise minus fall at any sink    29.9 ps at worst (func8, slow corner)
port skew, shift               0.929 ns, limit 1.2
netlist switch test            five switches pass at the slow and fast corners,
                               shortest phase 4.530 ns, framing within 25,374
                               cycles
static IR drop                 0.382% (4.58 mV), on 39.21 mW
DRC and LVS                    clean, with the kit's extra DRC rules
strict antenna check           no gate over the ratio of 200
============================== =====================================================

Its complete sign-off run in ``make signoff`` gave ``SIGNOFF PASS
haboob_ecr: 30 passed`` on commit 2ba42f1, whose figures
``runs/signoff.csv`` holds, and every own script of ``make signoff``
passed (record Antenna diodes at the SRAMs, run 32). The switch test at
eight ``osc_b`` offsets was not run on it.

Known limitations
~~~~~~~~~~~~~~~~~

* Release 1.5's layout breaks the antenna rule at four SRAM inputs, as
  above. Use release 1.6's.
* The known limitations of release 1.5 below still hold.

Release 1.5
-----------

Release 1.5 mends one more fault of the design and is laid out anew as run
30, in release 1.4's strip with one change to the clock tree stage. It is
built from ``rtl/`` and ``tb/`` by ``make final`` and ``make views`` and
signed off by ``make signoff``. Release 1.4 (run 29) builds at commit
faa2d9d, and releases 1.1 to 1.3 at commit b81b5be.

Changes since 1.4
~~~~~~~~~~~~~~~~~

* A symbol that takes the samples of a start ignored for a full playout
  queue is dropped like a short symbol, and the next complete symbol
  searches the pilot phase again, so it and the next two are muted
  (interface description, Receive port). In release 1.4 it went on air with
  the carriers of the symbols that it took in.
* The clock tree stage replaces the first buffer of a local tree whose
  registers rise late by a pair of inverters, which brings the worst rise
  and fall difference from 41.0 to 29.5 ps (clock tree chapter, Rise and
  fall).
* The interface and the integration notes bound the clock's low phase when
  both resets meet a switch (68.4 ns) or act on ``osc_b`` (41.7 ns).

============================== =====================================================
Item                           Run 30
============================== =====================================================
setup, slow corner             func8 +0.311 ns, func7 +1.375 ns, shift +14.91 ns
hold, every mode and corner    +0.018 ns at worst (fast corner)
core clock insertion and skew  2.361 ns and 0.393 ns (func8, slow corner)
rise minus fall at any sink    29.5 ps at worst (func8, slow corner)
port skew, shift               0.956 ns, limit 1.2
netlist switch test            five switches pass at the slow and fast corners,
                               and at eight offsets at the slow corner,
                               shortest phase 4.530 ns, framing within 25,374
                               cycles
static IR drop                 0.399% (4.78 mV), on 39.16 mW
DRC and LVS                    clean, with the kit's extra DRC rules
============================== =====================================================

Its complete sign-off run gave ``SIGNOFF PASS haboob_ecr: 30 passed`` on
commit 4b67924, whose figures ``runs/signoff.csv`` holds (record Merged
symbols and the clock's rise and fall, run 30). ``make signoff`` on commit
d380c57, whose RTL differs only in comments, synthesized the same netlist,
kept every later stage and gave the same verdict and figures.

Known limitations
~~~~~~~~~~~~~~~~~

* Two or more short symbols in a row can fill the playout queue. A start
  that finds it full is ignored, and the symbol that takes its samples is
  dropped, with the transmitter muted for the next three complete symbols.
  With no symbol in progress the ignored symbol's samples are lost, and
  nothing is stored or counted.
* The reference model does not frame short or merged symbols, so the bench
  checks the symbols after one by their timing, guard and MER, not bit for
  bit.
* A dropped symbol's quarter of the pilot positions keeps older estimates,
  whose time extrapolation then assumes an age one period too small, which
  a changing channel shows in the next three symbols.
* SHORT_SYMBOL mutants 3 and 12 are caught only by the framer's unit bench.
* ``core_rst_n`` must stay low for at least 100 ns (interface description,
  section Resets). After a shorter pulse an APB access to CANCELLER or
  STATUS made as it falls can be served after the reset, while the transfer
  completes with ``apb_pslverr`` high or low, and a read's word can change
  in the ``pclk`` cycle that takes it. ``apb_presetn`` must stay low for a
  ``pclk`` period and reset the APB master too, or a transfer that the
  master keeps through it is answered and can be served twice.
* ``osc_a_clk`` must keep its duty cycle within the window given in the
  integration notes, section Oscillator duty cycle.
* The limitations of release 1.1 below still hold where they concern the
  flow and the models: the decap estimate, the fill, the IR feed, the
  activity, the switch test's models, the MER figure and mutant 28.

Release 1.4
-----------

Release 1.4 mends three faults of the design and is laid out anew as run
29, in release 1.3's strip with release 1.3's flow and settings. It is
built from ``rtl/`` and ``tb/``, which now hold release 1.2's SHORT_SYMBOL
change in place, by ``make final`` and ``make views``, and signed off by
``signoff/haboob_ecr.toml``. Releases 1.1 to 1.3 build and sign off with
``make signoff`` at commit b81b5be. Release 1.2's metal-only change, its
patches and its scripts stay in ``eco/short_symbol``, outside the build and
CI.

Changes since 1.3
~~~~~~~~~~~~~~~~~

* A short symbol is dropped whole: it is counted and flagged in STATUS, its
  playout slot leaves ``tx_valid`` low, and every complete symbol before
  and after it goes out as received, 67,200 cycles after its own start
  (interface description, Receive port). In release 1.3 it corrupted the
  one or two symbols played before it.
* A start on the first useful sample of the current symbol is taken, and
  that symbol is then short. Release 1.3 ignored it and lost a symbol.
* Up to eight symbols wait for playout, and a start that finds eight is
  ignored.
* A CANCELLER write cut by an APB reset takes effect whole or not at all,
  and a read that meets a core reset completes whole or with
  ``apb_pslverr`` high and data 0 (interface description, Resets).
* The interface corrects the wait states of back-to-back accesses, the
  response to an access near the fall of ``core_rst_n``, PLAN after an APB
  reset alone, and the bounds of a switch's mute, clock stop and BUSY.

============================== =====================================================
Item                           Run 29
============================== =====================================================
setup, slow corner             func8 +0.284 ns, func7 +0.947 ns, shift +12.52 ns
hold, every mode and corner    +0.043 ns at worst (fast corner)
core clock insertion and skew  2.351 ns and 0.405 ns (func8, slow corner)
rise minus fall at any sink    41.0 ps at worst (func8, slow corner), over the
                               plan's 40 ps
port skew, shift               0.914 ns, limit 1.2
netlist switch test            five switches pass at the slow and fast corners,
                               and at eight offsets at the slow corner,
                               shortest phase 4.531 ns, framing within 25,374
                               cycles
static IR drop                 0.355% (4.26 mV), on 40.14 mW
DRC and LVS                    clean, with the kit's extra DRC rules
============================== =====================================================

Known limitations
~~~~~~~~~~~~~~~~~

* The reference model does not frame short symbols, so the bench checks the
  symbols after one by their timing, guard and MER, not bit for bit.
* A dropped symbol's quarter of the pilot positions keeps older estimates,
  whose time extrapolation then assumes an age one period too small, which
  a changing channel shows in the next three symbols.
* Two or more short symbols in a row can fill the playout queue. The
  symbol in progress then takes the ignored start's samples and is played
  like a complete symbol, with the carriers of the symbols that it took in.
  Release 1.5 drops it.
* The register handshake's unit bench does not cover the core's read word
  register opening its clock gate in reset, or a request raised while the
  register file sees the core in reset.
* ``osc_a_clk`` must keep its duty cycle within the window given in the
  integration notes, section Oscillator duty cycle.
* The limitations of release 1.1 below still hold where they concern the
  flow and the models: the decap estimate, the fill, the IR feed, the
  activity, the switch test's models, the MER figure and mutant 28.

Release 1.3
-----------

Release 1.3 is release 1.2's function laid out anew from its netlist in a
strip a fifth shorter, 3,307.68 x 1,047.06 um (3,463,339 um2 against the
goal of 3,463,800), for a chip that needs room at the east end of our strip
(plan, Release 1.3 floorplan). Its settings are ``flow/compact/settings.tcl``,
its build ``build/compact`` (``make compact-final``, ``make
compact-views``), its configuration ``signoff/haboob_ecr_compact.toml`` and
its views ``views/compact``. Releases 1.1 and 1.2 are unchanged and still
build from the same checkout. Every spare flop is on a scan chain, and
SHORT_SYMBOL is an ordinary register on a chain.

Its layout is run 28 (record Release 1.3 in the shorter strip, runs 25 to
28). Run 28 is run 27 with a delay cell and a buffer ahead of the clock
pins of the eleven registers beside the switch, put in by the ECO stage,
which brought the port skew of mode shift from 1.244 ns to 0.808 ns against
1.2. Its complete sign-off run gave ``SIGNOFF PASS haboob_ecr_compact: 30
passed`` and recorded its figures in ``runs/signoff.csv`` at commit 09037e8,
and ``signoff run --release`` passed on that commit for releases 1.3, 1.2
and 1.1. A release run of this size leaves the kit's extra DRC rules out,
and the recorded run ran them clean. The five-switch netlist test passed at the slow and fast corners,
and at eight ``osc_b`` offsets.

The last ``make signoff``, on commit bce6b40 from an empty build folder,
signed off runs 23 and 24 again but found 19 open nets in the first build
of run 28, from the ECO stage's incremental global route. The stage was
fixed at commit 6aa46f2, and the rebuilt run 28 was signed off and checked
by our own scripts (clock, spare and decap reports, scan flush, floorplan
check, switch test and sweep). ``make signoff`` on commit 02402a2, with the
build folder of that machine rebuilt by content, then gave SIGNOFF PASS
for all three layouts, passed every script of our own on each, and wrote
release 1.3's recorded figures again unchanged.

``make ci`` now runs its parts in three lines side by side, and also
places release 1.3 and runs its early sign-off and floorplan check. On a
clean clone of the branch that brought that in, with an empty ``HOME``,
``.ci/run`` passed in 14 minutes 18 seconds.

============================== =====================================================
Item                           Run 28
============================== =====================================================
setup, slow corner             func8 +0.327 ns, func7 +1.166 ns, shift +13.11 ns
hold, every mode and corner    +0.045 ns at worst (fast corner)
core clock insertion and skew  2.395 ns and 0.495 ns (func8, slow corner)
rise minus fall at any sink    36.9 ps at worst (func8, slow corner), limit 40
port skew, shift               0.808 ns, limit 1.2
netlist switch test            five switches pass at the slow and fast corners and
                               at eight offsets, shortest phase 4.531 ns, framing
                               within 25,374 cycles
static IR drop                 0.384% (4.61 mV), on 39.4 mW
DRC and LVS                    clean, with the kit's extra DRC rules
============================== =====================================================

Release 1.2
-----------

Release 1.2 adds one register field, STATUS.SHORT_SYMBOL at bit 8
(interface description, SHORT_SYMBOL), the way a block is changed once its
base masks exist: by a metal-only change on run 23's routed database, with
spare cells that release 1.1 placed for it. Run 23's RTL, bench, flow and
constraints are unchanged, and ``make final`` still builds run 23. The
change's RTL and bench are patches in ``eco/short_symbol`` applied to
copies, and the change itself is the stage ``make short-symbol``. It is
signed off by its own configuration, ``signoff/haboob_ecr_short_symbol.toml``,
with the specification's limits, a table of what it must leave as run 23
has it, and its own targets.

Changes since 1.1
~~~~~~~~~~~~~~~~~

* STATUS bit 8, SHORT_SYMBOL, tells the system controller that the framer
  has stored a short symbol since STATUS was last read. It is read-only and
  cleared by a STATUS read that the core serves, and it is set when the
  framer stores a symbol whose successor began its useful part before all
  2,048 useful samples arrived. A core reset clears it and an APB reset
  leaves it. Bit 8 read 0 in release 1.1.
* The flag is built from two of the 125 spare clusters, ``spare_west_30``
  by the framer and ``spare_west_02`` by the register handshake, eight
  cells in all, each cluster chosen by its distance from the registers it
  joins. No cell was added, removed or moved. The 19 changed nets were
  routed again on Metal1 to Metal3 with every other wire held, and their
  wiring was copied back into the connected database. The change stage
  (``make short-symbol``) connects, routes, splices, finishes and writes
  GDS in ``build/short_symbol``.
* The first version of the change lost the router's minimum-area patches,
  which sign-off's routing check found. The stage now keeps them.
* The bench copy checks the flag in seven of its twelve runs, and eleven
  mutants of the new logic are all caught (``make short-symbol-mutants``,
  verification notes, Release 1.2 bench).

Masks changed from 1.1
~~~~~~~~~~~~~~~~~~~~~~

Metal1, Via1, Metal2, Via2 and Metal3 change. Metal1 changes only by the
router's pin access patches (0.75 um2 added, 0.27 um2 removed). Every base
layer and every layer from Via3 to TopMetal2 is as in release 1.1, which
sign-off's frozen check and a layer-by-layer comparison of the two GDS
files both show (record SHORT_SYMBOL by metal-only change, run 24). The
record draws the changed area, 770 um wide.

Run
~~~

``make signoff`` on a clean clone of commit c71e114, from an empty build
folder, rebuilt run 23 from synthesis with the frozen flow, made the
change from it (``make short-symbol``) and wrote both layouts' views. It
ended in ``SIGNOFF PASS haboob_ecr_short_symbol: 31 passed`` for run 24,
with ``--record``, and ``SIGNOFF PASS haboob_ecr: 31 passed`` for run 23,
in func8, func7 and shift, with the kit's DRC deck and its extra rules on
both. Every script of our own passed beside them on both layouts: the
clock reports, the four-state start-up, the proofs, the shift gate check,
the floorplan check, the spare cell and decap reports on run 23, the scan
shift simulation of both final netlists (8 chains of 821 or 822
registers, no errors) and the five-switch netlist test. Its figures are in
``runs/signoff.csv`` under ``haboob_ecr_short_symbol``. The run 23 rows
there stay from release 1.1's recorded run, since that layout is frozen,
and this run's record check found them again. After commit c71e114,
``eco/short_symbol/route.py`` changed in form only (commit d28b138), and
on the same connected database it wrote the same scratch and routed DEF
(SHA-256). No other input of a flow stage or of the change has changed.
``signoff run signoff/haboob_ecr_short_symbol.toml --release`` on commit
61a04ce, which holds that record and an empty pending list, ended in
``SIGNOFF PASS haboob_ecr_short_symbol: 32 passed``. Its record check
found the same figures as the record. ``signoff run
signoff/haboob_ecr.toml --release`` on the same commit and build, on run
23, ended in ``SIGNOFF PASS haboob_ecr: 31 passed``. At a release the
kit's extra DRC rules are left out, and they passed in the ``make
signoff`` run.

CI (``.ci/run``, which runs ``make ci``) passed in 24 minutes on a clean
clone of commit 61a04ce with an empty ``HOME``: the bench 18 of 18,
coverage and mutants for both releases, the eleven SHORT_SYMBOL mutants
caught, the four-state start-up, the proofs, the shift gate check,
placement at +0.432 ns in func8, the early sign-off run and the floorplan
check.

The change's own targets were set in its sign-off configuration before the
change was made.

================================ ====================================================
Item                             Run 24
================================ ====================================================
setup, slow corner               func8 +0.214 ns, func7 +1.105 ns, shift +12.38 ns
hold, every mode and corner      +0.021 ns at worst (fast corner)
core clock insertion and skew    2.405 ns and 0.378 ns (func8, slow corner)
rise minus fall at any sink      35.2 ps at worst (func8, slow corner), limit 40
netlist switch test              five switches pass at the slow and fast corners,
                                 in mid-symbol both ways, after a core reset alone,
                                 after an APB reset alone and on a symbol start,
                                 shortest phase 4.524 ns (low, ``tx_clk``, slow
                                 corner), framing within 25,374 cycles
static IR drop                   0.137% (1.65 mV), on 40.3 mW
DRC with the kit's deck          no violation, with the extra rules
cells added, removed, moved      none, and none resized (target 0)
nets rerouted                    19 (target at most 19, the plan's count)
masks held                       ports, pins, outline, placement, base layers,
                                 clock tree and Via3 to TopMetal2 all held, frozen
                                 check 15 of 15 (target all held)
wire added                       1,220 um in sign-off's total, 574 um of it on
                                 ``symbol_short`` (no target)
================================ ====================================================

Views
~~~~~

The change has its own LEF and six timing models in ``views/short_symbol``.
The LEF equals release 1.1's. The models differ from release 1.1's by 9 ps
at most, in the setup time of ``apb_pwdata[0]`` at the slow corner, and
list two pairs of removed tables in another order. Release 1.1's views in
``views/`` stay as they were.

Known limitations
~~~~~~~~~~~~~~~~~

* The flop that holds SHORT_SYMBOL is a spare on no scan chain. Its logic
  adds 52 stuck-at faults that scan does not test, and a stuck-at-0 on the
  read multiplexer's flag input is not tested either (integration notes,
  SHORT_SYMBOL flag). A functional test over APB covers them.
* A STATUS read cut by an APB reset may clear the flag without delivering
  it (interface description, SHORT_SYMBOL).
* 123 spare clusters remain free. The spare cell report of release 1.1
  fails by design on the two used clusters and is not part of this
  release's sign-off. Run by hand on run 24, it reports exactly the 25 pins
  that the change connected.
* KLayout's Python returns status 0 when a script exits with a message, so
  the frozen GDS stage would not stop make on empty or orphan cells
  (verification notes, Weaknesses).
* The bench's two oscillator processes repeat each other.
* The limitations of release 1.1 below still hold: the ``osc_a_clk`` duty
  cycle window, the decap estimate, the fill, the IR feed, the activity,
  the switch test's models, the MER figure, mutant 28, and the random part
  of the ``rtl`` check, now 310 of 21,495 points.

Release 1.1
-----------

Release 1.1 adds to release 1.0 what a block carries to tape-out: spare
cells for metal-only changes, decap in the free sites, and antenna figures
in the abstract. The RTL and the constraints are release 1.0's. It rests on
run 23, the closing layout, which is signed off in func8, func7 and scan
shift.

Changes since 1.0
~~~~~~~~~~~~~~~~~

* A spare cell stage after scan stitching puts 125 clusters of NAND, NOR,
  inverter, buffer, multiplexer, AND-OR and scan flop cells over the west
  region, the central channel and the east region, 17,010 um2 in all
  (specification, Floorplan, Spare cells). Every logic cell has a cluster
  within 101.4 um.
* Decap takes every free site where it fits, ahead of the detailed route,
  3,806 pF in all at the typical corner (an estimate). Release 1.0 left it
  out after a Metal1 spacing fault, because decap placed after routing
  lands on Metal1 wires that the router had laid through fill (record
  Decap cells and Metal1 spacing).
* The clock tree and shift hold stages write their delay chains with one
  procedure.
* The LEF's signal pins carry gate, diffusion, partial metal and cut areas
  for the chip's antenna check, and the LEF pin check fails a pin without
  them (record Antenna figures and forwarded clock arcs in the hand-off
  views).
* The timing models keep only the forwarded clocks' arcs that have a path,
  rise after rise and fall after fall, and each header names the tables
  removed.
* The netlist switch test takes the start offset of ``osc_b_clk`` as a
  parameter, and ``make switch-sweep`` runs it at eight offsets at the slow
  corner, and at the fast corner at the offset with the shortest phase. The
  integration notes give the duty cycle error that the 4.5 ns limit leaves
  at each oscillator pad.

Run
~~~

``make final`` on a clean clone of commit e143465, from an empty build
folder, built run 23. ``make signoff`` on that clone pulled to commit
cc2ad51, whose flow stages are e143465's and whose committed views are run
23's, ended in ``SIGNOFF PASS haboob_ecr: 30 passed``, with the kit's DRC
deck and its extra rules, and with every script of our own passing beside
it. Its figures are in ``runs/signoff.csv``. The same flow run from run
22's scan database gave the same netlist and DEF. ``make switch-sweep``
passed at all eight offsets (record Switch test at eight oscillator
offsets).
``signoff run signoff/haboob_ecr.toml --release`` on commit 1885c4a, which
holds those figures and an empty pending list, ended in ``SIGNOFF PASS
haboob_ecr: 31 passed``. Its record check found the same figures as the
record. At a release the kit's extra DRC rules are left out, and they
passed in the ``make signoff`` run.

================================ ====================================================
Item                             Run 23
================================ ====================================================
setup, slow corner               func8 +0.214 ns, func7 +1.105 ns, shift +12.39 ns
hold, every mode and corner      +0.021 ns at worst (fast corner)
core clock insertion and skew    2.405 ns and 0.378 ns (func8, slow corner)
rise minus fall at any sink      35.2 ps at worst (func8, slow corner), limit 40
netlist switch test              five switches pass at the slow and fast corners and
                                 at eight osc_b offsets, shortest phase 4.524 ns,
                                 framing within 25,374 cycles
static IR drop                   0.14% on VDD, 0.12% on VSS, on 40.3 mW
DRC with the kit's deck          no violation, with the extra rules
================================ ====================================================

The record Spare cells and decap, run 23 compares these with run 22 and
gives the cause of every margin that shrank.

Views
~~~~~

The views are those of release 1.0, written from run 23. The LEF and the
six timing models in ``views/`` are run 23's.

Known limitations
~~~~~~~~~~~~~~~~~

* ``osc_a_clk`` must keep its duty cycle within 49.74% to 50.26% at its
  pad, since the shortest phase of 4.524 ns in the switch test is all the
  margin above the 4.5 ns limit (integration notes, Oscillator duty
  cycle). Board oscillators commonly specify 45% to 55%.
* The decap capacitance rests on the typical device model alone.
* The spare cells have not yet served a metal-only change.
* The block has no fill shapes. Activ and Metal1 now meet the kit's global
  density minimum over the die, the other layers do not. Fill and the
  density checks are left to the chip.
* The IR drop was computed with the block fed at the assumed TopMetal2
  crossings every 201.6 um. A coarser feed needs a new analysis.
* Power and IR rest on the bench's workload activity at the typical corner.
* The netlist switch test runs in Icarus without timing checks, with the
  transmitter muted, and with ideal oscillator edges. Static timing covers
  the datapath.
* The equalized MER figure comes from the reference model, not from the
  netlist.
* Sign-off's ``rtl`` check settles 312 of its 21,677 compare points,
  registers of the canceller's tap lines, on 20,000 random cycles rather
  than by proof.
* Mutant 28 of the transform's rounding survives the bench. ``make proofs``
  shows it equivalent.

Release 1.0
-----------

Release 1.0 hands Haboob-ECR to chip integration. It rests on run 22, the
closing layout, which is signed off in func8, func7 and scan shift.

Changes since run 20
~~~~~~~~~~~~~~~~~~~~

Run 22 closed the two misses that run 20 left.

* A BANDWIDTH write whose setup phase fell in the first ``pclk`` cycle
  after an APB reset alone completed with ``apb_pslverr`` high. The
  register file now loads its switch request only once its own
  synchronized reset has released, and the bench's ``apb_reset`` run
  checks that write.
* The clock's rise and fall difference missed the plan's 40 ps by up to
  1.7 ps. The clock tree stage no longer hangs SRAM and port tap buffers on
  a free tap's own net, and its delay pads use ``sg13g2_inv_4`` ahead of
  the ``sg13g2_inv_8``, which brought the spread of the sinks from 74 to
  56 ps (record Clock rise and fall, runs 21 and 22).

Run
~~~

Run 22 was built by ``make final`` on the flow of commit 35bb00e. ``make
signoff`` on commit 82e7e01, whose flow stages are those of 35bb00e, reused
that layout and ended in ``SIGNOFF PASS haboob_ecr``, with every script of
our own passing beside it. Its figures are in ``runs/signoff.csv``.
``signoff run signoff/haboob_ecr.toml --release`` on commit 32815f4, which
holds those figures and an empty pending list, ended in ``SIGNOFF PASS
haboob_ecr: 31 passed``. Its record check found the same figures as the
record. The same release run on commit 9df5b9a, whose timing models were
written again with one thread, passed as well. At a release the kit's extra DRC rules are left out, and
they passed in the ``make signoff`` run.

================================ ====================================================
Item                             Run 22
================================ ====================================================
setup, slow corner               func8 +0.234 ns, func7 +1.097 ns, shift +13.52 ns
hold, every mode and corner      +0.031 ns at worst (fast corner)
core clock insertion and skew    2.429 ns and 0.373 ns (func8, slow corner)
rise minus fall at any sink      34.6 ps at worst (func8, slow corner), limit 40
netlist switch test              five switches pass at the slow and fast corners,
                                 shortest phase 4.527 ns, framing within 25,374
                                 cycles
static IR drop                   0.14% on VDD, 0.13% on VSS, on 38.8 mW
DRC with the kit's deck          no violation, with the extra rules
================================ ====================================================

Contents
~~~~~~~~

``make views`` builds every view from the final database into
``build/views``. The LEF and the timing models are committed in ``views/``
and sign-off checks that they equal the ones built.

============================================ ============================================ =========
View                                         Use                                          Committed
============================================ ============================================ =========
``haboob_ecr.gds``                           layout for the chip's stream-out             no
``haboob_ecr.lef``                           abstract, pins in the integration notes'     yes
                                             order
``haboob_ecr_func8_{slow,typ,fast}.lib``     timing models in func8, one corner each      yes
``haboob_ecr_func7_{slow,typ,fast}.lib``     timing models in func7, one corner each      yes
``haboob_ecr.v``, ``haboob_ecr.pg.v``        final netlist, without and with supply pins  no
``haboob_ecr_{slow,typ,fast}.spef``          parasitics at each extraction corner         no
``haboob_ecr.{func8,func7,shift}.sdc``       constraints of each mode, as the timer wrote no
                                             them
============================================ ============================================ =========

The integration notes give the outline, pin table, supply feed, IR share,
densities, clock arrivals, port budgets, scan protocol and the switch
procedure with its measured result. The interface description specifies
the ports, registers and resets, and the specification the design.

Known limitations
~~~~~~~~~~~~~~~~~

* The timing models' arcs of ``rx_clk`` and ``tx_clk`` from one
  oscillator edge to the other output edge have no path in the block, and
  the model writer gave them different values from run to run with several
  threads. ``make views`` writes the models with one thread since (record
  Timing models from a clean build), and the chip should use the arcs of
  like edges.
* The LEF's pins carry no antenna figures. Every input drives at most one
  buffer or multiplexer, and ``osc_a_clk`` also a diode.
* The block has no fill, and every layer but GatPoly is under the kit's
  global density minimum over the die. Fill and the density checks are
  left to the chip.
* The IR drop was computed with the block fed at the assumed TopMetal2
  crossings every 201.6 um. A coarser feed needs a new analysis.
* Power and IR rest on the bench's workload activity at the typical corner.
* The netlist switch test runs one relative phase of the two oscillators,
  in Icarus without timing checks, with the transmitter muted. Static
  timing covers the datapath.
* The equalized MER figure comes from the reference model, not from the
  netlist.
* Sign-off's ``rtl`` check settles 312 of its 21,677 compare points,
  registers of the canceller's tap lines, on 20,000 random cycles rather
  than by proof.
* Mutant 28 of the transform's rounding survives the bench. ``make proofs``
  shows it equivalent.
* A comment in the clock tree section of the settings changed after the
  sign-off commit, so ``make`` on the release commit runs the flow again
  from the clock tree stage. ``make final`` on commit 626c792 did that
  from run 22's scan database and wrote a netlist and DEF identical to run
  22's. ``make signoff`` on a clean clone of commit 228b899 rebuilt the
  same netlist and DEF from synthesis on, and on commit 9df5b9a, with the
  views written again, ended in ``SIGNOFF PASS haboob_ecr: 30 passed``
  with run 22's figures (record Timing models from a clean build).
