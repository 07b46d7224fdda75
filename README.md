# Haboob-ECR

Haboob-ECR is the echo-cancelling equalization core of a DVB-T gap filler.
It repeats one 2K-mode channel. A sign-data LMS canceller subtracts a
replica of our own transmitted signal from every received sample, a
memory-based 2048-point FFT transforms each symbol, every one of the 1,705
carriers is equalized with a zero-forcing weight estimated from the
scattered pilots, and the symbol is transformed back and sent with its guard
interval exactly 67,200 core cycles after it arrived. The block is one flat
hard macro in IHP SG13G2 with six 1024x64 single-port SRAMs, clocked at
109.714 MHz (8 MHz channels) or 96 MHz (7 MHz channels) from two board
oscillators through a glitch-free switch, with full scan.

**SIGNOFF PASS on release 1.2 (run 24) and on release 1.1 (run 23).**
Run 24 is run 23 with one new register field, STATUS.SHORT_SYMBOL, added
by a metal-only change on two of run 23's spare clusters: no cell added,
removed or moved, 19 nets routed again on Metal1 to Metal3, and every base
layer and every layer from Via3 up as run 23 has it. `make signoff` on a
clean clone of commit c71e114, built from an empty build folder, rebuilt
run 23 with the frozen flow, made the change from it, and ended in
`SIGNOFF PASS haboob_ecr_short_symbol: 31 passed` for run 24 and `SIGNOFF
PASS haboob_ecr: 31 passed` for run 23, in func8, func7 and shift, and our
own scripts pass on both layouts. Release 1.2 rests on run 24: `signoff
run signoff/haboob_ecr_short_symbol.toml --release` on commit 61a04ce,
which holds its record, ended in `SIGNOFF PASS haboob_ecr_short_symbol: 32
passed`, its record check included, with nothing pending, and the same
release run of `signoff/haboob_ecr.toml` on run 23 ended in `SIGNOFF PASS
haboob_ecr: 31 passed`. Each release is
named by its commit in `doc/release.rst`: 1.2 is 61a04ce, 1.1 is 1fab7cf
and 1.0 is d00bc3b.

![Routed layout, run 24](runs/layout_short_symbol.png)

Routed layout of run 24 (4,116 x 1,024 um core): three SRAM columns, north
in R0 and south mirrored, with their pin edges facing the central channel
where the logic and the clock trunk sit. At this scale it cannot be told
from run 23 (`runs/layout.png`).

![Changed area, run 24](runs/short_symbol_close_up.png)

The change's 770 um wide area: added wiring red, removed blue, over run
23's Metal2, Metal3 and cell outlines. The register handshake's spare
cluster is on the left, the framer's on the right.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Cells | about 42,000, first estimated at 31,000 | 42,224 after synthesis at 12 taps (42,102 for the patched RTL), and 1,125 spare cells (17,010 um2, 1.8% of the cell area), 8 of them now in use | runs 23, 24 |
| Canceller span | 12 to 48 taps | 12 taps, 1.3 us | run 5 |
| Throughput | at most 12 cycles per sample | 12.0 | bench `workload`, run 24 |
| Input-to-output delay | at most 4 symbol periods, constant | 67,200 cycles, 2.652 symbol periods at guard 1/32, every guard | bench `workload`, `guards`, `drift`, run 24 |
| Equalized MER, one -6 dB echo up to 56 us | 30 dB (plan) | at least 34.5 dB (model estimate) | `model/mer_study.py` |
| Starting utilization | 52% | 52% at floorplan, 57.2% placed, 60.4% of the core at sign-off with the SRAMs, tree and spares | run 23, unchanged in run 24 |
| Setup, slow corner | no negative slack in func8, func7, shift | func8 +0.214 ns, func7 +1.105 ns, shift +12.38 ns | run 24 |
| Hold, slow, typical and fast corners | no negative slack in every mode | +0.021 ns at worst, fast corner, in func8, func7 and shift | run 24 |
| Core clock insertion | at most 2.7 ns, slow corner with OCV | 2.405 ns in func8, 2.353 ns in func7 | run 24 |
| Core clock skew | at most 0.6 ns | 0.378 ns at the slow corner, SRAM pins' 0.2 ns lead included | run 24 |
| Rise and fall difference (plan) | at most 40 ps at every corner | slow 35.2 ps in func8 and 33.2 ps in func7, typical 27.7 and 29.6 ps, fast 16.7 and 19.1 ps | run 24 |
| Switch test on the netlist | no core pulse under 4.5 ns, framing regained within 80,000 cycles | five switches pass at the slow and fast corners, in mid-symbol both ways, after a core reset alone, after an APB reset alone and on a symbol start: shortest phase 4.524 ns (low, `tx_clk`, slow corner), framing regained within 25,374 cycles | run 24; run 23 at eight offsets, `runs/switch_sweep.rst` |
| Global route overflow | none | none | runs 23, 24 |
| Detailed route violations | none | 0, no antenna net | runs 23, 24 |
| DRC, kit deck | no violation | none, with the extra rules and the SRAMs as the kit's black boxes; density not checked | run 24 |
| Static IR drop | 3% per rail | 0.14% on VDD and 0.12% on VSS at the typical corner, on 40.3 mW of workload power, fed at the assumed strap crossings | run 24 |
| Grid layers | Metal1 rails, Metal5 and TopMetal1 | Metal1 rails, Metal5 straps over rails of their own net, TopMetal1 straps | run 24 |
| Decap | in the free sites | 114,632 cells, 3,806 pF at the typical corner (estimate) | run 23, unchanged in run 24 |

Release 1.2's own targets, set in its sign-off configuration before the
change was made:

| Target of the change | Set | Result | Run |
|---|---|---|---|
| Cells added, removed, moved | 0 each | 0, 0, 0, and none resized | run 24 |
| Nets rerouted | at most 19, the plan's count | 19 | run 24 |
| Masks held | ports, pins, outline, placement, base layers, clock tree, Via3 to TopMetal2 | all held (frozen check 15 of 15); Metal1 to Metal3, Via1 and Via2 changed | run 24 |
| Wire added | no target | 1,220 um in sign-off's total, 574 um of it on `symbol_short` | run 24 |

Figures named run 24 come from `make signoff` on a clean clone of commit
c71e114, started from an empty build folder. It rebuilt run 23 from
synthesis with the frozen flow, made the change (`make short-symbol`),
wrote both layouts' views, and then ran our clock reports on both, the
four-state start-up, the proofs, the shift gate check, the floorplan
check, the spare cell report on run 23, the scan shift simulation of both
final netlists (8 chains of 821 or 822 registers, no errors), the
five-switch netlist test on both, and both sign-off runs, the change's with
`--record`, which wrote its rows of `runs/signoff.csv`. The run 23 rows
there stay from release 1.1's recorded run, since its layout is frozen,
and this run's record check found them again. After commit c71e114,
`eco/short_symbol/route.py` changed in form only (commit d28b138): on the
same connected database it wrote the same scratch and routed DEF
(SHA-256). No other input of a flow stage or of the change has changed. Runs are described in
`runs/`, this round in `runs/short_symbol.rst`. Figures named run 23 come
from release 1.1's runs, described in `runs/spare_cells.rst`,
`runs/decap.rst`, `runs/hand_off_views.rst` and `runs/switch_sweep.rst`.

## Status

Closed: the specification and its review table, the bit-exact reference
model and its cases, the full RTL at 12 taps, the self-checking top-level
bench (twelve runs, all passing, 29 of 30 mutants and 20 of 20 control
mutants caught, the one left proved equivalent by `make proofs`, line and
branch coverage above 90%), unit benches for every unit, the four-state
start-up simulation, the constraints for func8, func7 and shift, the flow
from synthesis through placement, scan, clock tree, shift hold, routing,
the fix-up stage and GDS, spare cells with their report, decap ahead of
the detailed route with its report, the hand-off views with antenna figures
on the LEF pins and the LEF pin check, timing models with only the arcs
that have a path, the scan shift simulation of the final netlist, and the
netlist switch test at one start offset in `make signoff` and at eight in
`make switch-sweep`.

Release 1.2 adds STATUS.SHORT_SYMBOL at bit 8, which tells the system
controller that the framer has stored a short symbol since STATUS was last
read. Run 23's RTL, bench, flow and constraints are frozen, so the RTL and
bench changes are patches in `eco/short_symbol` that make applies to
copies, and the change is a scripted stage on run 23's final database. It
connects eight spare cells of two clusters, chosen by distance from the
registers they join, routes the 19 changed nets with every other wire
held, and copies their wiring back. The first version lost the router's
minimum-area patches, which sign-off's routing check found. The patched
bench checks the flag in seven runs, and eleven mutants of the new logic
are all caught (`runs/short_symbol.rst`, `doc/verification.rst`).

Run 23 adds to run 22's design 125 clusters of spare cells, every logic
cell within 101.4 um of one, and 3,806 pF of decap in the free sites
placed ahead of the detailed route, where release 1.0 left decap out after
a Metal1 spacing fault. That fault comes from decap placed after routing,
on wires the router had laid through fill (`runs/decap.rst`). Every margin
that shrank against run 22 is explained in `runs/spare_cells.rst`.

Run 22 closed the two misses that run 20 left. A BANDWIDTH write whose
setup phase fell in the first `pclk` cycle after an APB reset alone
completed with `apb_pslverr` high. The register file now loads its switch
request only once its own synchronized reset has released, and the bench's
`apb_reset` run checks that write. The clock's rise and fall difference
missed the plan's 40 ps by up to 1.7 ps. The clock tree stage no longer
hangs SRAM and port tap buffers on a free tap's own net, and its delay pads
use `sg13g2_inv_4` ahead of the `sg13g2_inv_8`, which brought the spread of
the sinks from 74 to 56 ps (`runs/clock_duty.rst`).

The RTL was frozen at commit 8ca1666. The four changes since, each with its
reason, are listed in `runs/rtl_freeze.rst`.

Open, with no sign-off item behind them:
- `osc_a_clk` must hold its duty cycle within 49.74% to 50.26% at its pad,
  since the shortest phase of 4.524 ns, in runs 23 and 24, is all the margin above the
  4.5 ns limit (`doc/integration.rst`, Oscillator duty cycle). Board
  oscillators commonly specify 45% to 55%.
- The SHORT_SYMBOL flag sits in a spare flop on no scan chain, so 52
  stuck-at faults of its logic, and one on its read multiplexer, are left
  to a functional test over APB (`doc/integration.rst`, SHORT_SYMBOL flag).
- The spare cell report is not part of release 1.2's sign-off, since it
  fails by design on the two used clusters. Run by hand on run 24, it
  reports exactly the 25 pins that the change connected.
- KLayout's Python returns status 0 when a script exits with a message, so
  the frozen GDS stage would not stop make on empty or orphan cells
  (`doc/verification.rst`, Weaknesses).
- The bench's two oscillator processes repeat each other.

`signoff/pending` is empty.

## Documents

| Document | Contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | the specification: clocking, ports, memories, timetable and each unit |
| [doc/interface.rst](doc/interface.rst) | ports, registers and resets as seen from outside |
| [doc/integration.rst](doc/integration.rst) | outline, pin order, clocks, constraints, power feed and scan for the chip team |
| [doc/release.rst](doc/release.rst) | releases 1.2, 1.1 and 1.0: the commit and run each rests on, its views, the masks 1.2 changed and the known limitations |
| [doc/design_review.rst](doc/design_review.rst) | faults found in the plan, their fixes and the tests that cover them |
| [doc/verification.rst](doc/verification.rst) | the top-level testbench, its runs and the surviving mutants |
| [doc/model.rst](doc/model.rst) | the bit-exact reference model and the cases it writes |
| [runs/README.rst](runs/README.rst) | the table of flow runs, with a record of each run that decided something |

## Building and testing

The project needs Yosys 0.69 with `read_slang`, OpenROAD and OpenSTA,
Verilator 5, Icarus Verilog 13, KLayout, Python 3 with NumPy, the IHP
SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`, and the `signoff` command. `signoff`
is the project's sign-off: only its SIGNOFF PASS counts as signed off.

The test command is `.ci/run`, which installs what is missing and runs
`make ci`. On a clean clone of commit 61a04ce with an empty `HOME` it
passed in 24 minutes: bench 18 of 18, coverage and mutants for both
releases, the eleven SHORT_SYMBOL mutants caught, the four-state start-up,
the proofs, the shift gate check, placement at +0.432 ns in func8, the
early sign-off run and the floorplan check.

| Command | What it does |
|---|---|
| `make ci` | sign-off's lock, design, bench, coverage and mutant checks for release 1.1 and, on the patched copy, for release 1.2, the SHORT_SYMBOL mutants, the four-state start-up simulation, the proofs, the shift gate check, the flow through placement with its checks, `signoff run --early` on the placed database, and the floorplan check |
| `make place` | synthesis, floorplan, power grid and placement |
| `make final` | scan, clock tree, shift hold, routing, the fix-up stage, GDS and the final database |
| `make views` | the hand-off views in `build/views`: GDS, LEF with antenna figures, Liberty for func8 and func7 at each corner, netlist, SPEF at each corner and SDC of each mode, with the LEF checked against the pin table |
| `make views-update` | copies the built LEF and Liberty over the committed ones in `views/` |
| `make short-symbol` | release 1.2: patches copies of the RTL and bench, resynthesises, and makes the change on run 23's final database (connect, route, splice, finish, GDS) in `build/short_symbol` |
| `make short-symbol-views`, `make short-symbol-views-update` | release 1.2's LEF and Liberty, and their copy into `views/short_symbol/` |
| `make short-symbol-mutants` | the eleven SHORT_SYMBOL mutants through the patched bench |
| `make signoff` | everything above for both releases, then our clock reports on both layouts, the four-state simulation, the proofs, the shift gate check, the floorplan check, the spare and decap reports on run 23, the scan shift simulation and the netlist switch test on both final netlists, and both complete sign-off runs side by side, release 1.2's with `--record` |
| `make switch-test` | the netlist switch test at the slow and fast corners |
| `make switch-sweep` | the netlist switch test at eight `osc_b` offsets at the slow corner, and at the fast corner at the offset with the shortest phase, not part of `make signoff` |
| `make unit` | the unit benches under `tests/unit/` |
| `make proofs` | the proof that mutant 28 of the transform rounding is equivalent |
| `make shift-gates` | the bench's scan run with a check that every clock gate is open in scan shift |
| `make cases` | regenerates `tests/cases/` from the reference model |

`build/` is a scratch folder and may be a link to a cache. A stage reruns
only when the content of its inputs changes.
