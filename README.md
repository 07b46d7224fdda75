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

**SIGNOFF PASS on release 1.6 (run 32)** in func8, func7 and shift, from
`make signoff` on commit 2ba42f1, whose figures `runs/signoff.csv` holds,
and every own script of `make signoff` passes on it. Run 32 is release
1.5's netlist laid out anew with an antenna diode on every SRAM input and
beside every gate that an SRAM output drives, so that the GDS, with the
SRAMs' own metal and gates, has no gate over the antenna ratio of 200 in
`make antenna`. The release notes name each release by its commit and give
its runs.

![Routed layout, run 32](runs/layout.png)

Routed layout of run 32 (3,307.68 x 1,047.06 um die): three SRAM columns,
north in R0 and south mirrored, with their pin edges facing the central
channel where the logic and the clock trunk sit.

## Targets and results

| Target | Specification | Release 1.6, run 32 |
|---|---|---|
| Cells | about 42,000, first estimated at 31,000 | 42,373 after synthesis, 900 spare cells with every spare flop on a chain |
| Canceller span | 12 to 48 taps | 12 taps, 1.3 us |
| Throughput | at most 12 cycles per sample | 12.0 (bench `workload`) |
| Input-to-output delay | at most 4 symbol periods, constant | 67,200 cycles in every guard, 2.652 symbol periods at guard 1/32 (bench `workload`, `guards`, `drift`), also around dropped short and merged symbols (`both_resets`) |
| Equalized MER, one -6 dB echo up to 56 us | 30 dB (plan) | at least 34.5 dB with CANCELLER's ADAPT 0 (model estimate, `model/mer_study.py`). At CANCELLER's reset value tap noise limits it to about 27 dB at 12 taps and about 6 dB less at 48 |
| Utilization | 52% at the start | 66.6% at floorplan on the compact strip's 3,288 x 1,024 um core, 71.8% placed, 76.1% at sign-off with the SRAMs, tree, spares and diodes |
| Setup, slow corner | no negative slack in func8, func7, shift | func8 +0.340 ns, func7 +1.439 ns, shift +12.92 ns |
| Hold, slow, typical and fast corners | no negative slack in every mode | +0.019 ns at worst, fast corner |
| Core clock insertion, slow corner with OCV | at most 2.7 ns | 2.328 ns in func8, 2.278 ns in func7 |
| Core clock skew, slow corner | at most 0.6 ns | 0.436 ns, and shift port skew 0.929 ns against 1.2 |
| Rise and fall difference, func8 and func7 | at most 40 ps at every corner (plan) | slow 29.9 ps in func8 and 27.7 ps in func7, typical 24.5 and 26.1 ps, fast 13.7 and 15.9 ps |
| Netlist switch test | no core pulse under 4.5 ns, framing within 80,000 cycles | five switches pass at the slow and fast corners, shortest phase 4.530 ns, framing within 25,374 cycles. The sweep at eight `osc_b` offsets last ran on run 30 |
| Global route overflow | none | none |
| Detailed route violations | none | 0, no antenna net |
| Antennas in the GDS, SRAM metal and gates included | kit's ratio of 200 | no gate over it (`make antenna`), with 2,068 diodes at the SRAMs |
| DRC, kit deck with its extra rules | no violation | none, and LVS clean |
| Static IR drop, typical corner | 3% per rail | 0.382% at worst (4.58 mV on VDD), on 39.21 mW |
| Grid layers | Metal1 rails, Metal5 and TopMetal1 | Metal1 rails, Metal5 straps over rails of their own net, TopMetal1 straps |
| Decap | in the free sites | 45,114 cells, 1,390 pF (estimate) |

The skew includes the SRAM clock pins' 0.2 ns lead. DRC holds the SRAMs as
the kit's black boxes and leaves density to the chip. The IR drop rests on
the workload's power, fed at the assumed strap crossings.

The MER figure assumes an input level of 400 LSB rms. On a flat channel the
MER scales as about 46 dB + 20 log10(level / 400 LSB rms), 30 dB at 60 and
48 dB at 700 LSB rms, because the transforms' rounding is a fixed floor.
Below about 45 LSB rms the weights, at most 32, cannot reach 1,024 / |Y|, and
the output level falls (21.6 dB at 40 LSB rms). After a symbol one sample
short, whose pilots take one sample from the next guard, the next three
symbols fall to 29 to 39 dB, and to 28.7 dB at worst with such a slip every
five symbols on a flat channel, against 42 to 48 dB otherwise, until their
pilot positions are estimated again. On a channel that turns by 0.5 degree
and changes by 0.2% per symbol, the first four symbols sent after a clear
reach 34 to 35.5 dB and the later ones 41 to 45 dB. At 1 degree per symbol
the first four reach 28 to 30 dB. These figures come from simulations of
the RTL at the ports, with `pclk` at 50 MHz and both oscillators at their
rated frequencies, which are not among the bench's runs.

## Status

Closed:
- the specification and its review tables, the bit-exact reference model and its cases, the full RTL at 12 taps
- the self-checking top-level bench (twelve runs, all passing, with short symbols, starts on the first useful sample, a full playout queue and merged symbols), sign-off's mutant draw (29 of 30 and 20 of 20 control mutants caught), and unit benches
- the constraints of func8, func7 and shift, and the flow from synthesis to GDS, spare cells and decap included
- the hand-off views, the scan shift simulation and the netlist switch test on the final netlist
- release 1.5's RTL mend and its bench tests, and the clock's rise and fall difference within the plan's 40 ps
- release 1.6's antenna diodes at the SRAMs, the strict antenna check of the GDS with its test layouts, and run 32 signed off

Open in sign-off: nothing.

Open, with no sign-off item behind them (see [Haboob-ECR releases](doc/release.rst), Known limitations):
- `osc_a_clk` must keep its duty cycle within 49.67% to 50.33% at its pad, against the 45% to 55% that board oscillators commonly specify.
- The reference model does not frame short or merged symbols or starts that the framer ignores, so the bench checks those symbols by their timing, their guard and their MER, and the symbols before them bit for bit.
- With no symbol in progress, a start ignored for a full playout queue loses its symbol's samples, and nothing is stored or counted.
- `core_rst_n` must stay low for at least 100 ns. After a shorter pulse an APB access to CANCELLER or STATUS made as it falls can be served after the reset, while the transfer completes with `apb_pslverr` high or low. `apb_presetn` must stay low for one `pclk` period and reset the APB master too (interface description, section Resets).
- The SHORT_SYMBOL mutant script's mutants 3 and 12 are caught only by the framer's unit bench, and `both_resets` ends at 5.86 ms of its 6 ms simulated-time limit.
- The clocking unit benches' run script reports its three Icarus switch runs as failed, since it still expects both switch enables unknown at power-up.
- The bench's two oscillator processes repeat each other.
- The strict antenna check names each gate over the limit by its place and cell, not by pin or net, and checks the whole GDS only in `make antenna` and `make signoff`.

The documents are in `doc/`: the design specification with its design
review, the interface, the integration notes, the release notes, the
top-level verification and the system model. The run table and the record
of each run that decided something are in `runs/`.

Release 1.5 (run 30) builds at commit 197efa3, release 1.4 (run 29) at
commit faa2d9d, and releases 1.1 to 1.3
build and sign off with `make signoff` at commit b81b5be. Release 1.2's metal-only change, its patches and its scripts stay
in `eco/short_symbol`, outside the build and CI, and run at that commit.

## Building and testing

The project needs Yosys 0.69 with `read_slang`, OpenROAD and OpenSTA,
Verilator 5, Icarus Verilog 13, KLayout, Python 3 with NumPy, the IHP
SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`, and the `signoff` command (read
`signoff help`). `signoff` is the project's sign-off: only its SIGNOFF PASS
counts as signed off. The test command is `.ci/run`, which installs what is
missing (make, gawk and NumPy among them) and runs `make ci`.

| Command | What it does |
|---|---|
| `make ci` | in three lines side by side: the flow through placement, `signoff run --early` on the placed database and the floorplan check; the four-state start-up, the proofs, the shift gate check, the antenna check's test layouts and the SHORT_SYMBOL mutants; and sign-off's lock, design, bench, coverage and mutant checks. On a clean clone of 67a5428 with an empty `HOME`, `.ci/run` passed all 9 parts in about 19 minutes, the SHORT_SYMBOL mutants taking 18 |
| `make place` | synthesis, floorplan, power grid, placement |
| `make final` | spare cells, scan, clock tree, shift hold, routing, the fix-up stage, GDS and the final database |
| `make views`, `make views-update` | the hand-off views in `build/views` (GDS, LEF, Liberty, netlist, SPEF, SDC), and the copy of the built LEF and Liberty over those in `views/` |
| `make signoff` | builds the layout and its views, runs our own scripts, the netlist switch test and the strict antenna check on it, and the complete sign-off run with `--record` |
| `make antenna`, `make antenna-cases` | the strict antenna check on the final GDS, SRAM metal and gates included (about 10 minutes on one core), and the same check held to three small generated layouts |
| `make switch-test`, `make switch-sweep` | the netlist switch test at the slow and fast corners, and at eight `osc_b` offsets (the sweep is not part of `make signoff`) |
| `make short-symbol-mutants` | the fourteen SHORT_SYMBOL and merged-symbol mutants through the bench |
| `make unit`, `make proofs`, `make shift-gates` | the unit benches under `tests/unit/`, the proof that mutant 28 is equivalent, and the bench's scan run with every clock gate checked open |
| `make cases` | regenerates `tests/cases/` from the reference model |

`build/` is a scratch folder and may be a link to a cache. A stage reruns
only when the content of its inputs changes.
