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

**SIGNOFF PASS on run 23, release 1.1.** Run 23 is the closing layout,
release 1.0's design with spare cells for metal-only changes and decap in
the free sites. `make signoff` on a clean clone of commit cc2ad51, built
from an empty build folder, ended in `SIGNOFF PASS haboob_ecr: 30 passed`
in func8, func7 and shift, and our own scripts pass on it: the clock
reports at every corner, the four-state start-up, the proofs, the shift
gate check, the floorplan check, the spare cell report, the scan shift
simulation of the final netlist and the five-switch netlist test at the
slow and fast corners. The switch test also passes at eight start offsets
of the two oscillators (`make switch-sweep`). Release 1.1 rests on run 23:
`signoff run signoff/haboob_ecr.toml --release` on commit 1885c4a ended in
`SIGNOFF PASS haboob_ecr: 31 passed`, its record check included, with
nothing pending (`doc/release.rst`). Release 1.0, on run 22, is tagged `release-1.0`.

![Routed layout, run 23](runs/layout.png)

Routed layout of run 23 (4,116 x 1,024 um core): three SRAM columns, north
in R0 and south mirrored, with their pin edges facing the central channel
where the logic and the clock trunk sit.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Cells | about 42,000, first estimated at 31,000 | 42,224 after synthesis at 12 taps, and 1,125 spare cells (17,010 um2, 1.8% of the cell area) | run 23 |
| Canceller span | 12 to 48 taps | 12 taps, 1.3 us | run 5 |
| Throughput | at most 12 cycles per sample | 12.0 | bench `workload`, run 23 |
| Input-to-output delay | at most 4 symbol periods, constant | 67,200 cycles, 2.652 symbol periods at guard 1/32, every guard | bench `workload`, `guards`, `drift`, run 23 |
| Equalized MER, one -6 dB echo up to 56 us | 30 dB (plan) | at least 34.5 dB (model estimate) | `model/mer_study.py` |
| Starting utilization | 52% | 52% at floorplan, 57.2% placed, 60.4% of the core at sign-off with the SRAMs, tree and spares | run 23 |
| Setup, slow corner | no negative slack in func8, func7, shift | func8 +0.214 ns, func7 +1.105 ns, shift +12.39 ns | run 23 |
| Hold, slow, typical and fast corners | no negative slack in every mode | +0.021 ns at worst, fast corner, in func8, func7 and shift | run 23 |
| Core clock insertion | at most 2.7 ns, slow corner with OCV | 2.405 ns in func8, 2.353 ns in func7 | run 23 |
| Core clock skew | at most 0.6 ns | 0.378 ns at the slow corner, SRAM pins' 0.2 ns lead included | run 23 |
| Rise and fall difference (plan) | at most 40 ps at every corner | slow 35.2 ps in func8 and 33.2 ps in func7, typical 27.7 and 29.6 ps, fast 16.7 and 19.1 ps | run 23 |
| Switch test on the netlist | no core pulse under 4.5 ns, framing regained within 80,000 cycles | five switches pass at the slow and fast corners, in mid-symbol both ways, after a core reset alone, after an APB reset alone and on a symbol start, and at eight `osc_b` start offsets: shortest phase 4.524 ns (low, `tx_clk`, slow corner), framing regained within 25,374 cycles | run 23, `runs/switch_sweep.rst` |
| Global route overflow | none | none | run 23 |
| Detailed route violations | none | 0, no antenna net | run 23 |
| DRC, kit deck | no violation | none, with the extra rules and the SRAMs as the kit's black boxes; density not checked (64 min) | run 23 |
| Static IR drop | 3% per rail | 0.14% on VDD and 0.12% on VSS at the typical corner, on 40.3 mW of workload power, fed at the assumed strap crossings | run 23 |
| Grid layers | Metal1 rails, Metal5 and TopMetal1 | Metal1 rails, Metal5 straps over rails of their own net, TopMetal1 straps | run 23 |
| Decap | in the free sites | 114,632 cells, 3,806 pF at the typical corner (estimate) | run 23 |

Figures named run 23 come from `make final` on a clean clone of commit
e143465, started from an empty build folder, and from `make signoff` on
that clone pulled to commit cc2ad51, whose flow stages are e143465's and
whose committed views are run 23's, so the layout was not rebuilt: our
clock reports, the four-state start-up, the proofs, the shift gate check,
the floorplan check, the spare cell report, the scan shift simulation of
the final netlist (8 chains of 821 or 822 registers, no errors), the
five-switch netlist test and the complete sign-off run with `--record`,
which wrote `runs/signoff.csv`. `make final` on commit c3ae42d from run
22's scan database wrote the same netlist and DEF (same SHA-256), and
`make switch-sweep` ran on that build. Later commits change no input of a
flow stage. Runs are described in `runs/`, this round in
`runs/spare_cells.rst`, `runs/decap.rst`, `runs/hand_off_views.rst` and
`runs/switch_sweep.rst`.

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
  since run 23's shortest phase of 4.524 ns is all the margin above the
  4.5 ns limit (`doc/integration.rst`, Oscillator duty cycle). Board
  oscillators commonly specify 45% to 55%.
- The spare cells have not yet served a metal-only change.
- The bench's two oscillator processes repeat each other.

`signoff/pending` is empty.

## Documents

| Document | Contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | the specification: clocking, ports, memories, timetable and each unit |
| [doc/interface.rst](doc/interface.rst) | ports, registers and resets as seen from outside |
| [doc/integration.rst](doc/integration.rst) | outline, pin order, clocks, constraints, power feed and scan for the chip team |
| [doc/release.rst](doc/release.rst) | releases 1.1 and 1.0: the run each rests on, its views and its known limitations |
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
`make ci`. On a clean clone of commit 1885c4a with an empty `HOME` it
passed in about 9 minutes (bench 18 of 18, coverage, mutants, four-state
start-up, proofs, shift gate check, placement at +0.432 ns in func8, the
early sign-off run and the floorplan check).

| Command | What it does |
|---|---|
| `make ci` | sign-off's lock, design, bench, coverage and mutant checks, the four-state start-up simulation, the proofs, the shift gate check, the flow through placement with its checks, `signoff run --early` on the placed database, and the floorplan check |
| `make place` | synthesis, floorplan, power grid and placement |
| `make final` | scan, clock tree, shift hold, routing, the fix-up stage, GDS and the final database |
| `make views` | the hand-off views in `build/views`: GDS, LEF with antenna figures, Liberty for func8 and func7 at each corner, netlist, SPEF at each corner and SDC of each mode, with the LEF checked against the pin table |
| `make views-update` | copies the built LEF and Liberty over the committed ones in `views/` |
| `make signoff` | everything above, then our clock reports, the four-state simulation, the proofs, the shift gate check, the floorplan check, the scan shift simulation of the final netlist, the netlist switch test and the complete sign-off run with `--record` |
| `make switch-test` | the netlist switch test at the slow and fast corners |
| `make switch-sweep` | the netlist switch test at eight `osc_b` offsets at the slow corner, and at the fast corner at the offset with the shortest phase, not part of `make signoff` |
| `make unit` | the unit benches under `tests/unit/` |
| `make proofs` | the proof that mutant 28 of the transform rounding is equivalent |
| `make shift-gates` | the bench's scan run with a check that every clock gate is open in scan shift |
| `make cases` | regenerates `tests/cases/` from the reference model |

`build/` is a scratch folder and may be a link to a cache. A stage reruns
only when the content of its inputs changes.
