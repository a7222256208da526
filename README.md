# Moonbow-SLR

Moonbow-SLR is the sidelink carrier-phase ranging engine of an NR V2X modem.
It takes the SL-PRS resource elements of two antennas from the OFDM
demodulator, correlates the channel estimates against up to 128 delay
hypotheses in eight lanes, finds the first path and its phase, and updates a
per-peer Kalman filter that resolves the carrier-cycle ambiguity and fuses the
phase with the round-trip delay. It is one flat ASAP7 block at 1.0 GHz with
about 49,700 placed cells and 15 SRAM macros, on a 4.5:1 strip.

![Final layout by unit, SRAMs labeled (release 1.2, run r17; drawn by make pictures)](doc/layout_small.png)

The block is signed off at release 1.2. Release 1.2 keeps release 1.1's
function and rebuilds the layout from scratch at release 1.1's footprint:
the same outline, rows, pins and pin order, and the same mean insertion delay
of clk_core and clk_fab within 10 ps, so the chip can take it in release
1.1's place. It adds spare cells for a metal-only change. `make signoff` in
a clean clone builds it from the RTL to GDS and gave SIGNOFF PASS in the
machine's sign-off command at SS, TT and FF in both modes, with the
`[frozen]` footprint check against release 1.1's layout, also with the
release bars, with `signoff/pending` empty, and every own check passed on
the same layout (release run r17). The own checks time the layout on
parasitics extracted as sign-off extracts them.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup | clk_core 1.0 ns at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | func SS +28.3 ps worst (clk_core), TT +290.6, FF +378.2; shift SS +4,199 ps; TNS 0 | r17 sign-off |
| Hold | SS and FF, both modes | func SS +14.8 ps, FF +6.0 ps; shift SS +9.7 ps, FF +5.1 ps | r17 sign-off |
| Shift hold per chain | met at FF on every chain | worst +6.0 ps over 16 chains | r17 own checks |
| Hold buffers | under 10% of cell area, per clock | 5.94% in all: clk_core 3.31%, clk_fab 0.53%, clk_ring 0.62%; SRAM inputs on clk_core 0.81%, clk_fab 0.32%, clk_smp 0.34% (of the cell area without spares; 5.85% with them) | r17 own checks |
| Clock trees | clk_core and clk_fab: skew 80 ps, insertion 350 ps | clk_core skew 73.4 ps at SS and 50.7 ps at FF over all sinks (registers 53.9 and 40.4, SRAM pins 18.1 and 13.7), latest sink 286.1 and 181.2 ps; clk_fab 50.8 and 33.8 ps, latest 282.9 and 176.4 ps | r17 own checks |
| Insertion held for the chip | mean within 10 ps of release 1.1's (specification) | clk_core 256.7 / 158.2 ps at SS / FF (+1.8 / +3.2), clk_fab 271.7 / 169.8 ps (-0.2 / -0.2) | r17 own checks |
| Footprint | release 1.1's outline, pins and pin order | 0 changes in ports, pins, pin order and outline; hand-off LEF pins and pin order equal to the footprint | r17 sign-off, hand-off |
| Throughput | occasion cycles x lanes at most 208,896 | 26,112 x 8 = 208,896 | r17 sign-off (bench workload) |
| Size | about 50,000 placed instances, 15 SRAMs | 54,741 placed with taps and macros (49,661 cells, 867 of them spares); 40,109 synthesized | r17 sign-off |
| Outline | 4.5:1, starting utilization 52%; die at most 35,700 um2 | die 392.85 x 90.72 um (35,639 um2), core 390.8 x 86.4 um, 51.9% at the floorplan (54.8% final) | r17 sign-off, own checks |
| Vt mix | SLVT at most 35% of instances | 13.0% (6,356 of 48,794, spares aside) | r17 own checks |
| Scan | 16 chains within 10% | 474 to 475 flops (0.2% apart), 28 lockup latches, all 16 shifted in simulation | r17 own checks |
| Spare cells | for a metal-only change | 51 islands, 867 cells, 110.8 um2 (1.56% of cell area), 102 spare flops on the clock trees | r17 flow report |
| Static IR | 3% per rail, 3 mW per SRAM | VDD 2.21%, VSS 2.73% from the proposed bump array (estimate) | r17 sign-off |
| Layers | M1 to M7, power on M8 and M9 | signals M2 to M7, supplies to M9 | r17 sign-off |
| DRC, LVS | no class of error beyond a stock block's | 0 violations, LVS clean (SRAMs as LEF black boxes) | r17 sign-off |
| Power | | 99.2 mW at TT on the workload: SRAMs 85.0 mW (45.0 stated at 3 mW each, 40.0 from their views), combinational 8.5, sequential 3.4, clock 2.3 mW (estimate); idle, the logic draws 2.07 mW | r17 sign-off, idle power |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 100%; 29 of 30 and 20 of 20 caught (27 of 30 by the design's own runs), and both idle-gate enables stuck at 1 caught by the activity runs | r17 sign-off, gate mutants |

The SRAM macros have typical-only timing views, so every figure that rests
on their paths carries the 10% derate and is an estimate, as are the power
and IR figures. Runs are described in [runs/](runs/table.rst), the
verification plan and its results in [doc/verification.rst](doc/verification.rst),
and the hand-off views in [doc/integration.rst](doc/integration.rst).

## Release 1.2

Release 1.2 is the commit whose message says so. The tree holds release
1.1's RTL and bench (the two patches of release 1.1 folded in), and the
flow builds the block from them at the footprint in `flow/footprint.def`,
which holds release 1.1's die, rows and pins and which
`scripts/footprint_def.py` wrote from release 1.1's final layout. What
changed in the flow:

- The floorplan reads the footprint and no longer sizes the core from the
  synthesized area; the utilization must fall between 50% and 54%.
- A delay chain at the root of clk_core's and clk_fab's register trees holds
  their mean insertion on release 1.1's figures, and a clock round after
  routing sets it and the SRAM clock leads again on parasitics extracted as
  sign-off extracts them, and stops the flow on a miss.
- No scan chain ends on a flop that launches a crossing.
- Spare cells go in after the scan stitch, on no chain.

Two runs from scratch show the flow working on more than one netlist: the
release layout (runs r15 and r17) and the same flow on release 1.0's RTL
(run r16), both within every target. The release note is in
[doc/release_notes.rst](doc/release_notes.rst).

Earlier releases stay reproducible from their commits: check out release
1.0's or release 1.1's commit (named in `eco/eco.mk`) and run `make signoff`
there. `make release-1.1` does that for release 1.1 in `build/release_1_1`,
whose DEF is the start of sign-off's `[frozen]` check, because sign-off
refuses a start that holds no cell, such as the footprint DEF itself; `make
footprint-check` shows that the footprint is still the one written from it.
The functional ECO stage (`eco/`) stays as the means for a change after
tape-out, with its base commit and layout as variables (integration notes,
"Changes after tape-out").

Open, with the reason: the SRAM views are typical only, so SRAM path slacks,
power and IR are estimates; one mutant (`fraction_setup`) survives, since it
changes no output that the specification fixes; no ECO has used a spare cell
yet; the spare flops are clocked while idle (0.16 mW of logic power); the
chip must time the scan and ring ports again with release 1.2's views, since
clk_ring's insertion moved and the scan inputs' hold margin in shift mode is
a few picoseconds. The verification page lists what the bench leaves out.

## Building and testing

The test command, which CI runs on every landing, is

    make test

It runs on this tree the bench and its mutants under sign-off, the idle-gate
mutants (`make gate-mutants`), the flow through placement with its own checks
and the equivalence proof of the placed netlist against the RTL, the bad
inputs that each own check must reject, the unit benches, and the early
sign-off of the placed design. It closes with a pass/fail count. Other
targets: `make bench`, `make unit` (unit benches), `make sim TEST=name`,
`make place`, `make eco` (the layout to its final views), `make pictures`
(the layout by unit and the clock trees, from the final DEF), `make own-checks`
(the project's own checks, on the placed design or a layout given by `DEF`,
`NETLIST`, `SPEF` and `CHAINS`), `make handoff` (GDS, LEF, Liberty and SPEF
at the slow, typical and fast corners, netlist, stand-alone SDC, pin order,
hold report, each read back by a tool other than its writer, and the LEF
pins and pin order held to the footprint; `make handoff-cases` shows each
read-back failing on a damaged copy), `make idle-power` (idle power of
release 1.1's layout and this one), `make release-1.0-rtl-tree` (the tree
with release 1.0's RTL, for the flow run of r16), and `make signoff`, which
builds the layout from scratch, rebuilds release 1.1's layout at its commit
for the `[frozen]` check, runs the whole sign-off and the own checks on the
result, shows that the own checks that need a routed layout reject their bad
cases, checks the footprint and proves the final netlist equal to the RTL.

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
| `scripts/` | table generators and test runners |
| `eco/` | the functional ECO stage for a change after tape-out |
| `signoff/` | sign-off configurations (the block, and the idle power of a layout), locked limits and open items |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | bad inputs that the own checks must reject, and the idle-gate mutants |
