# Moonbow-SLR

Moonbow-SLR is the sidelink carrier-phase ranging engine of an NR V2X modem.
It takes the SL-PRS resource elements of two antennas from the OFDM
demodulator, correlates the channel estimates against up to 128 delay
hypotheses in eight lanes, finds the first path and its phase, and updates a
per-peer Kalman filter that resolves the carrier-cycle ambiguity and fuses the
phase with the round-trip delay. It is one flat ASAP7 block with about 54,800
placed cells and 15 SRAM macros on a 4.5:1 strip. Release 1.4 is its speed
grade: clk_core at 1.202 GHz (0.832 ns) and clk_fab at 601 MHz, signed off
at 1.0 GHz and 500 MHz as well.

![Final layout by unit, SRAMs labeled (release 1.4, run r24; drawn by make pictures)](doc/layout_small.png)

The block is signed off at release 1.4. `make signoff` in a clean clone (release run r24) builds the layout from scratch and release 1.3's at its commit, and gave SIGNOFF PASS in the machine's sign-off command at SS, TT and FF in both modes, at the grade's clocks (`signoff/moonbow_slr.toml`, 30 passed) and at 1.0 ns and 2.0 ns (`signoff/moonbow_slr_1g.toml`, 30 passed), with `[frozen]` showing 0 changes in ports, pins, pin order and outline, `signoff/pending` empty, the final netlist EQUIVALENT to the RTL and every own check passed. With the release bars (`--release`) both configurations fail one check, mutants: the design's own runs catch 23 of 30 against a bar of 26, because six mutants change only when a clock gate opens, which no port shows and the locked bench may not look for (see "Release 1.4"). Release 1.4 is therefore not signed off at the release bars.

## Targets and results

The grade's targets are the requirements' with clk_core at 0.832 ns and
clk_fab at 1.664 ns; port budgets keep their values in nanoseconds.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup | clk_core 0.832 ns (grade) and 1.0 ns at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | grade: func SS +38.6 ps worst (clk_core), TT +214.8, FF +290.1; at 1.0 ns: SS +206.6, TT +338.5, FF +374.1; shift SS +4,114 ps; TNS 0 | r24 sign-off |
| Hold | SS and FF, both modes | func SS +19.5 ps, FF +5.0 ps; shift SS +19.5 ps, FF +5.0 ps (both configurations) | r24 sign-off |
| Shift hold per chain | met at FF on every chain | worst +5.1 ps over 16 chains | r24 own checks |
| Hold buffers | under 10% of cell area, per clock | 5.40% in all: clk_core 2.93%, clk_fab 0.43%, clk_ring 0.50%; SRAM inputs on clk_core 0.88%, clk_fab 0.31%, clk_smp 0.34% (of the cell area without spares; 5.32% with them) | r24 own checks |
| Clock trees | clk_core and clk_fab: skew 80 ps, insertion 350 ps | clk_core skew 43.9 ps at SS and 42.0 ps at FF over all sinks (registers 12.9 and 18.5, SRAM pins 5.6 and 37.0), latest sink 265.4 and 171.9 ps; clk_fab 39.1 and 25.1 ps, latest 276.1 and 173.2 ps | r24 own checks |
| Register spread | clk_core back to release 1.0's 32.9 ps at SS or better | 12.9 ps at SS, 18.5 ps at FF (53.9 and 40.4 in release 1.3) | r24 own checks |
| Insertion held for the chip | mean within 10 ps of release 1.1's (specification) | clk_core 258.2 / 161.2 ps at SS / FF (+3.3 / +6.2), clk_fab 270.7 / 167.8 ps (-1.2 / -2.2) | r24 own checks |
| Footprint | release 1.3's outline, pins and pin order | 0 changes in ports, pins, pin order and outline against release 1.3's layout rebuilt at its commit; hand-off LEF pins (611) and pin order equal to the footprint | r24 sign-off, hand-off |
| Throughput | occasion cycles x lanes at most 208,896 | 26,112 x 8 = 208,896; an occasion takes 21.72 us at 0.832 ns (26.11 us in release 1.3) | r24 sign-off (bench workload) |
| Fixed latencies | resolution within 2 clk_core cycles of `pred`, write-back within 32 of the context read | 2 and 27 cycles, as in release 1.3 (assertions on the literal 2 and 32 in every run) | r24 sign-off (bench) |
| Size | about 50,000 placed instances, 15 SRAMs | 59,855 placed with taps and macros (54,775 cells, 918 of them spares); 44,317 synthesized | r24 sign-off |
| Outline | 4.5:1; starting utilization 52%, the grade's budget 55%; die at most 35,700 um2 | die 392.85 x 90.72 um (35,639 um2), core 390.8 x 86.4 um, 54.1% at the floorplan (56.7% final) | r24 sign-off, own checks |
| Vt mix | SLVT at most 35% of instances | 2.9% (1,585 of 53,857, spares aside) | r24 own checks |
| Scan | 16 chains within 10% | 535 to 536 flops (0.2% apart), all 16 shifted in simulation | r24 own checks |
| Static IR | 3% per rail, 3 mW per SRAM | VDD 1.13%, VSS 1.39% from the proposed bump array (estimate; 1.10% and 1.35% at 1.0 GHz) | r24 sign-off |
| Layers | M1 to M7, power on M8 and M9 | signals M2 to M7, supplies to M9 | r24 sign-off |
| DRC, LVS | no class of error beyond a stock block's | 0 violations, LVS clean (SRAMs as LEF black boxes) | r24 sign-off |
| Power | | 69.0 mW at TT on the workload at 0.832 ns (65.7 mW at 1.0 ns; release 1.3: 99.2 mW at 1.0 ns): SRAMs 51.6 mW (45.0 stated at 3 mW each), combinational 9.7, sequential 4.5, clock 3.2 mW (estimate); idle, 49.8 mW against release 1.3's 87.0 mW, the logic without SRAMs 2.55 mW against 2.07 mW | r24 sign-off, idle power |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 100%; 29 of 30 and 18 of 20 caught with the activity runs; 23 of 30 by the design's own runs, under the release bar (see below) | r24 sign-off |

The SRAM macros have typical-only timing views, so every figure that rests
on their paths carries the 10% derate and is an estimate, as are the power
and IR figures. Runs are described in [runs/](runs/table.rst), the
verification plan and its results in [doc/verification.rst](doc/verification.rst),
and the hand-off views in [doc/integration.rst](doc/integration.rst).

## Release 1.4

Release 1.4 is the commit whose message says so. The tree holds release
1.3's function, folded in from release 1.3's patches, with the paths that
failed at 0.832 ns retimed in their own units (correlator lanes, first-path
detector and CORDIC, Kalman unit, descrambler), a clock gate for every SRAM
and for the register file's read side, the gated clock branches balanced,
and M5 straps over the SRAMs and M7 straps under every M9 pair for the
static drop. Run r21 found the failing paths on release 1.3's RTL, r22
judged each RTL change at placement, and r23 was the first full pass. The
unit latencies that changed are in the specification ("Main budgets"); the
two that the requirements fix did not. The top-level bench is release 1.3's,
locked and unchanged.

Sign-off has two configurations of the same layout:
`signoff/moonbow_slr.toml` at the grade's clocks, with a goal of
`period_ns` at most 0.832, and `signoff/moonbow_slr_1g.toml` at 1.0 ns and
2.0 ns (name `moonbow_slr-1g`, design description from `make design-1g`).
Both include the locked limits, the settings that every outline shares
(`signoff/moonbow_slr_shared.toml`) and the strip's own
(`signoff/outline_strip.toml`), whose `[frozen]` table holds ports, pins, pin
order and outline against release 1.3's layout, rebuilt at its commit by
`make release-1.3`.

The release run r24 took clean clones with an empty HOME. `make signoff` (32 min 32 s) gave SIGNOFF PASS in both configurations and passed its own checks, footprint check and equivalence. `--release` failed on mutants alone in both (19 min 25 s and 19 min 2 s). `make handoff` passed (11 min 54 s), with the LEF pins and the pin order equal to the footprint's. `.ci/run` on the run's commit failed one step (a bad case whose damage found a lockup latch where it expected a flop), which the next commit fixed; `.ci/run` on that commit passed, 8 of 8, in 21 min 58 s under the load of the run. Its final DEF equals byte for byte that of run r23.

Release 1.3's own commit still rebuilds its layout (`make release-1.3` does
so for the `[frozen]` start), but its sign-off run there now fails the lock
item, because that commit's tree holds release 1.2's bench and the lock holds
release 1.3's. Earlier releases stay reproducible from their commits, named
in `eco/eco.mk` and `eco/release_1_3.mk`.

Open, with the reason: the SRAM views are typical only, so SRAM path slacks,
power and IR are estimates; six mutants that change only when a clock gate
opens, and `fraction_setup`, survive the design's own runs (above); only
`RE_DROPPED` reaches 0xFFFF in a top-level run, so the other counters'
saturation is covered by the ring node's unit bench, which sign-off does not
run; the spare flops are clocked while idle; a spare buffer used for hold in
a later metal-only change would need the hold-buffer check extended first.

## Building and testing

The test command, which CI runs on every landing, is

    make test

It runs the bench, coverage and mutants under sign-off at the grade's
clocks, the idle-gate mutants (`make gate-mutants`), the flow through
placement with its own checks and the equivalence proof of the placed
netlist against the RTL, the bad inputs that each own check must reject, the
unit benches, the early sign-off of the placed design, and the bench at
1.0 ns under the second configuration. It closes with a pass/fail count.
Other targets: `make bench`, `make unit` (unit benches), `make sim
TEST=name`, `make place`, `make eco` (the layout to its final views), `make
pictures` (the layout by unit and the clock trees, from the final DEF),
`make own-checks` (the project's own checks, on the placed design or a
layout given by `DEF`, `NETLIST`, `SPEF` and `CHAINS`), `make handoff` (GDS,
LEF, Liberty and SPEF at the slow, typical and fast corners, netlist,
stand-alone SDCs at both clock sets, pin order, hold report, each read back
by a tool other than its writer, and the LEF pins and pin order held to the
footprint; `make handoff-cases` shows each read-back failing on a damaged
copy), `make idle-power` (release 1.3's layout against this tree's),
`make release-1.3` (release 1.3's layout at its commit), and `make signoff`,
which builds the layout from scratch and release 1.3's beside it, runs the
whole sign-off in both configurations and the own checks on the result,
shows that the own checks that need a routed layout reject their bad cases,
checks the footprint and proves the final netlist equal to the RTL.

The project needs the machine's `signoff` command, which is its sign-off;
only SIGNOFF PASS counts as signed off. It also needs Verilator,
OpenROAD-flow-scripts with the ASAP7 platform, and the synthesis, layout,
simulation and equivalence tools listed in [tools/README.rst](tools/README.rst).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (the plan, with floorplan and clocking), interface, unit ports, design review, verification, integration notes, release note |
| `rtl/` | the RTL, one module per file |
| `models/` | simulation models of the SRAM macros and the clock-gate cell |
| `tb/` | the top-level bench and reference model; `tb/unit/` unit benches |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | the footprint, floorplan, power grid, scan, spare-cell, placement, clock-tree, routing, ECO and check scripts |
| `tools/` | tool bindings, the synthesis script and tool notes |
| `scripts/` | table generators, test runners, path families and the pictures |
| `eco/` | release 1.3's rebuild at its commit, and the functional ECO stage for a change after tape-out |
| `signoff/` | sign-off configurations (the grade, the same layout at 1.0 ns, their shared settings, and the idle power of a layout), locked limits and open items |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | bad inputs that the own checks and the hand-off read-backs must reject, and the clock-gate mutants |
