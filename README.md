# Moonbow-SLR

Moonbow-SLR is the sidelink carrier-phase ranging engine of an NR V2X modem.
It takes the SL-PRS resource elements of two antennas from the OFDM
demodulator, correlates the channel estimates against up to 128 delay
hypotheses in eight lanes, finds the first path and its phase, and updates a
per-peer Kalman filter that resolves the carrier-cycle ambiguity and fuses the
phase with the round-trip delay. It is one flat ASAP7 block at 1.0 GHz with
about 49,700 placed cells and 15 SRAM macros, on a 4.5:1 strip.

![Final layout by unit, SRAMs labeled (release 1.3, run r20; drawn by make pictures)](doc/layout_small.png)

The block is signed off at release 1.3, a metal-only change on release 1.2's
layout: the eight drop and error status counters saturate at 0xFFFF, and
`ID` reads version 2. Every cell, tap and decap keeps its master and place;
19 spare gates and the wiring of 51 nets on M2 to M6 carry the change. `make
signoff` in a clean clone rebuilds release 1.2's layout from the RTL (and
checks it byte for byte against the released DEF), makes the change on it,
and gave SIGNOFF PASS in the machine's sign-off command at SS, TT and FF in
both modes, on the change's own configuration with its `[frozen]` table (no
cell added, removed, resized or moved, V7 to M9 unchanged), also with the
release bars, with `signoff/pending` empty, and every own check passed on
the same layout (release run r20). The own checks time the layout on
parasitics extracted as sign-off extracts them.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup | clk_core 1.0 ns at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | func SS +28.3 ps worst (clk_core), TT +290.6, FF +378.2; shift SS +4,197 ps; TNS 0 | r20 sign-off |
| Hold | SS and FF, both modes | func SS +14.8 ps, FF +6.0 ps; shift SS +9.6 ps, FF +4.6 ps | r20 sign-off |
| Shift hold per chain | met at FF on every chain | worst +6.0 ps over 16 chains | r20 own checks |
| Hold buffers | under 10% of cell area, per clock | 5.94% in all: clk_core 3.31%, clk_fab 0.53%, clk_ring 0.62%; SRAM inputs on clk_core 0.81%, clk_fab 0.32%, clk_smp 0.34% (of the cell area without spares; 5.85% with them) | r20 own checks |
| Clock trees | clk_core and clk_fab: skew 80 ps, insertion 350 ps | clk_core skew 73.4 ps at SS and 50.7 ps at FF over all sinks (registers 53.9 and 40.4, SRAM pins 18.1 and 13.7), latest sink 286.1 and 181.2 ps; clk_fab 50.8 and 33.8 ps, latest 282.9 and 176.4 ps | r20 own checks |
| Insertion held for the chip | mean within 10 ps of release 1.1's (specification) | clk_core 256.7 / 158.2 ps at SS / FF (+1.8 / +3.2), clk_fab 271.7 / 169.8 ps (-0.2 / -0.2), as in release 1.2 | r20 own checks |
| Metal-only change | every cell kept (the change's own targets) | 0 cells added, removed, resized or moved; 51 nets rerouted (+346 um of wire); layers changed M2 to M6 and V1 to V5, M1 and every cell layer unchanged; 19 of 714 spare gates used, no spare flop | r20 sign-off, GDS comparison |
| Footprint | release 1.1's outline, pins and pin order | 0 changes in ports, pins, pin order and outline; hand-off LEF pins and pin order equal to release 1.2's | r20 sign-off, hand-off |
| Throughput | occasion cycles x lanes at most 208,896 | 26,112 x 8 = 208,896 | r20 sign-off (bench workload) |
| Size | about 50,000 placed instances, 15 SRAMs | 54,741 placed with taps and macros (49,661 cells, 867 of them spares); 40,791 synthesized from release 1.3's RTL | r20 sign-off |
| Outline | 4.5:1, starting utilization 52%; die at most 35,700 um2 | die 392.85 x 90.72 um (35,639 um2), core 390.8 x 86.4 um, 51.9% at the floorplan (54.8% final) | r20 sign-off, own checks |
| Vt mix | SLVT at most 35% of instances | 13.0% (6,356 of 48,794, spares aside) | r20 own checks |
| Scan | 16 chains within 10% | 474 to 475 flops (0.2% apart), 28 lockup latches, all 16 shifted in simulation | r20 own checks |
| Static IR | 3% per rail, 3 mW per SRAM | VDD 2.21%, VSS 2.73% from the proposed bump array (estimate) | r20 sign-off |
| Layers | M1 to M7, power on M8 and M9 | signals M2 to M7, supplies to M9 | r20 sign-off |
| DRC, LVS | no class of error beyond a stock block's | 0 violations, LVS clean (SRAMs as LEF black boxes) | r20 sign-off |
| Power | | 99.2 mW at TT on the workload: SRAMs 85.0 mW (45.0 stated at 3 mW each, 40.0 from their views), combinational 8.5, sequential 3.4, clock 2.3 mW (estimate); idle, the logic draws 2.07 mW, as in release 1.2 | r20 sign-off, idle power |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 100%; 29 of 30 and 20 of 20 caught (26 of 30 by the design's own runs), and both idle-gate enables stuck at 1 caught by the activity runs | r20 sign-off, gate mutants |

The SRAM macros have typical-only timing views, so every figure that rests
on their paths carries the 10% derate and is an estimate, as are the power
and IR figures. Runs are described in [runs/](runs/table.rst), the
verification plan and its results in [doc/verification.rst](doc/verification.rst),
and the hand-off views in [doc/integration.rst](doc/integration.rst).

## Release 1.3

Release 1.3 is the commit whose message says so. The tree holds release
1.2, whose layout `make eco` rebuilds; release 1.3 is the tree with the
patches in `eco/` (`eco/release_1_3_rtl.patch` for the RTL, the
specification and the interface page, `eco/release_1_3_bench.patch` for the
model and the benches), which `make release-1.3-tree` applies to a copy in
`build/release_1_3`. They are folded into the tree at the next full-layer
release. The change itself is the metal-only stage (`make metal-eco`,
`eco/metal_eco.mk`), which:

- checks that the rebuilt base equals release 1.2's final DEF;
- confirms the eleven endpoints that the RTL change alters on directed
  patterns (random ones find none of them);
- plans each edit onto a free spare of the nearest island, built from nets
  the layout already has, and judges the plan by simulation;
- routes the changed nets with every other wire held, and runs no repair or
  clock round;
- compares the cells, the grid and the pins with the base, proves the final
  netlist equivalent to the patched RTL, and times the layout at SS, TT and
  FF in both modes.

Its sign-off configuration is `signoff/moonbow_slr_release_1_3.toml`, with
the same locked limits. The masks to remake are M2 to M6 and V1 to V5, from
the hand-off GDS of both releases compared layer by layer. The edits are
listed in `runs/release_1_3_edits.tsv` and drawn in
[doc/metal_eco.png](doc/metal_eco.png); the release note is in
[doc/release_notes.rst](doc/release_notes.rst). The tree's flow also ran
once from scratch on release 1.3's RTL at the footprint (run r19), neither
signed off nor released, and met every target that it judged.

Earlier releases stay reproducible from their commits: check out release
1.0's, 1.1's or 1.2's commit (named in `eco/eco.mk` and
`eco/metal_eco.mk`) and run `make signoff` there. `make release-1.1` does
that for release 1.1 in `build/release_1_1`, for the footprint check.

Open, with the reason: the SRAM views are typical only, so SRAM path slacks,
power and IR are estimates; one mutant (`fraction_setup`) survives, since it
changes no output that the specification fixes; only `RE_DROPPED` reaches
0xFFFF in a top-level run, so the other counters' saturation is covered by
the ring node's unit bench, which sign-off does not run; the spare flops are
clocked while idle; a spare buffer used for hold in a later metal-only change
would need the hold-buffer check extended first. The verification page lists
what the bench leaves out.

## Release 1.2

Release 1.2 kept release 1.1's function and rebuilt the layout from scratch
at release 1.1's footprint (`flow/footprint.def`): the same outline, rows,
pins and pin order, and the same mean insertion delay of clk_core and
clk_fab within 10 ps, with spare cells for a metal-only change (release run
r17). Its flow also ran on release 1.0's RTL (run r16).

## Building and testing

The test command, which CI runs on every landing, is

    make test

It runs on this tree the bench and its mutants under sign-off, the idle-gate
mutants (`make gate-mutants`), the flow through placement with its own checks
and the equivalence proof of the placed netlist against the RTL, the bad
inputs that each own check must reject, the unit benches and the early
sign-off of the placed design, and then on release 1.3's patched copy the
bench, coverage and mutants under the change's configuration and the unit
benches. It closes with a pass/fail count. Other targets: `make bench`,
`make unit` (unit benches), `make sim TEST=name`, `make place`, `make eco`
(release 1.2's layout to its final views), `make metal-eco` (release 1.3's
change on it), `make pictures` and `make metal-picture` (the layout by unit,
the clock trees and the change's region, from the final DEF), `make
own-checks` (the project's own checks, on the placed design or a layout given
by `DEF`, `NETLIST`, `SPEF` and `CHAINS`), `make handoff` (GDS, LEF, Liberty
and SPEF at the slow, typical and fast corners, netlist, stand-alone SDC, pin
order, hold report, each read back by a tool other than its writer, and the
LEF pins and pin order held to the footprint; `make handoff-cases` shows
each read-back failing on a damaged copy), `make idle-power` (idle power of
release 1.2's layout and release 1.3's), `make release-1.3-scratch` (the
tree's flow on release 1.3's RTL, for run r19), and `make signoff`, which
builds release 1.2's layout from scratch, checks it against the released
DEF, makes the metal-only change, rebuilds release 1.1's layout at its
commit for the footprint check, runs the whole sign-off on the change's
configuration and the own checks on the result, shows that the own checks
that need a routed layout and the stage's checks reject their bad cases,
compares the DEF and the GDS with release 1.2's and proves the final netlist
equal to the patched RTL.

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
| `scripts/` | table generators, test runners, the pictures and the GDS layer comparison |
| `eco/` | release 1.3's patches, the metal-only stage and the functional ECO stage for a change after tape-out |
| `signoff/` | sign-off configurations (the tree's block, release 1.3's change, and the idle power of a layout), locked limits and open items |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | bad inputs that the own checks, the hand-off read-backs and the metal-only stage's checks must reject, and the idle-gate mutants |
