# Moonbow-SLR

Moonbow-SLR is the sidelink carrier-phase ranging engine of an NR V2X modem.
It takes the SL-PRS resource elements of two antennas from the OFDM
demodulator, correlates the channel estimates against up to 128 delay
hypotheses in eight lanes, finds the first path and its phase, and updates a
per-peer Kalman filter that resolves the carrier-cycle ambiguity and fuses the
phase with the round-trip delay. It is one flat ASAP7 block at 1.0 GHz with
about 49,000 placed cells and 15 SRAM macros, on a 4.5:1 strip.

![Final layout by unit, SRAMs labeled (release 1.1, run r13; drawn by make pictures)](doc/layout_small.png)

The block is signed off at release 1.1. Release 1.1 is a functional ECO on
the signed-off layout of release 1.0: the status snapshot is taken only after
a counter changes, and the first-path detector's work gate is closed while a
result waits, so that every clock gate is closed and every SRAM enable low
while the block is idle. `make signoff` in a clean clone rebuilds release
1.0's layout from its commit, puts the change into it, and gave SIGNOFF PASS
in the machine's sign-off command at SS, TT and FF in both modes, also with
the release bars, with `signoff/pending` empty, and every own check passed
on the same layout (runs r13 and r14). The own checks time the layout on
parasitics extracted as sign-off extracts them.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup | clk_core 1.0 ns at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | func SS +44.0 ps worst (clk_core), TT +308.5, FF +375.0; shift SS +4,270 ps; TNS 0 | r13 sign-off |
| Hold | SS and FF, both modes | func SS +22.8 ps, FF +6.2 ps; shift SS +20.4 ps, FF +5.9 ps | r13 sign-off |
| Shift hold per chain | met at FF on every chain | worst +5.4 ps over 16 chains | r13 own checks |
| Hold buffers | under 10% of cell area, per clock | 5.22% in all: clk_core 3.44%, clk_fab 0.48%, clk_ring 0.41%; SRAM inputs on clk_core 0.31%, clk_fab 0.31%, clk_smp 0.27% | r13 own checks |
| Clock trees | clk_core and clk_fab: skew 80 ps, insertion 350 ps | clk_core skew 61.2 ps at SS and 47.7 ps at FF over all sinks (registers 32.9 and 25.0, SRAM pins 21.9 and 17.8), latest sink 272.8 and 168.4 ps; clk_fab 19.9 and 13.6 ps, latest 280.5 and 178.0 ps | r13 own checks |
| Throughput | occasion cycles x lanes at most 208,896 | 26,112 x 8 = 208,896 | r13 sign-off (bench workload) |
| Size | about 50,000 placed instances, 15 SRAMs | 54,306 placed with taps and macros (49,226 cells); 40,109 synthesized from the release 1.1 RTL | r13 sign-off |
| Outline | 4.5:1, starting utilization 52%; die at most 35,700 um2 | die 392.85 x 90.72 um (35,639 um2), core 390.8 x 86.4 um, 52.0% at the floorplan (54.6% final) | r13 sign-off, own checks |
| Vt mix | SLVT at most 35% of instances | 15.1% (7,439 of 49,226) | r13 own checks |
| Scan | 16 chains within 10% | 474 to 475 flops (0.2% apart), 28 lockup latches, all 16 shifted in simulation | r13 own checks |
| Static IR | 3% per rail, 3 mW per SRAM | VDD 2.20%, VSS 2.73% from the proposed bump array (estimate) | r13 sign-off |
| Layers | M1 to M7, power on M8 and M9 | signals M2 to M7, supplies to M9 | r13 sign-off |
| DRC, LVS | no class of error beyond a stock block's | 0 violations, LVS clean (SRAMs as LEF black boxes) | r13 sign-off |
| Power | | 99.4 mW at TT on the workload: SRAMs 85.0 mW (45.0 stated at 3 mW each, 40.0 from their views), combinational 8.9, sequential 3.2, clock 2.3 mW (estimate); idle, the logic draws 1.91 mW | r13 sign-off |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 100%; 29 of 30 and 20 of 20 caught (27 of 30 by the design's own runs), and both idle-gate enables stuck at 1 caught by the activity runs | r13 sign-off, gate mutants |

The SRAM macros have typical-only timing views, so every figure that rests
on their paths carries the 10% derate and is an estimate, as are the power
and IR figures. Runs are described in [runs/](runs/table.rst), the
verification plan and its results in [doc/verification.rst](doc/verification.rst),
and the hand-off views in [doc/integration.rst](doc/integration.rst).

## Release 1.1

Release 1.1 is the commit whose message says so. It changes the RTL in two
places and nothing else, for idle power: the status snapshot to the ring
runs only after a status counter changes (a read is at most 98 ns old, and
exact once nothing has changed for that long), and the first-path detector's
working registers are not clocked while a result waits for the Kalman unit.
The specification's idle rule now has no exception, and the activity runs
hold it in full.

The change was made as an ECO on release 1.0's routed layout, so every
figure of release 1.0 stays. The frozen RTL, bench and scripts stay in the
tree as they were, and the change is two patches in `eco/`. `make signoff`
builds the released layout in three steps:

1. `make release-1.0` takes release 1.0's sources from its commit (named in
   `eco/eco.mk`) into `build/release_1_0` and runs its own flow there to
   its final layout.
2. `make release-1.1-tree` applies the patches to a copy of this tree in
   `build/release_1_1`, which is synthesized; `eco/changed_points.py` finds
   the endpoints whose logic differs by simulating both synthesized netlists.
3. `make release-1.1` copies the changed cones into the routed layout, makes
   the new flop a scan flop on its neighbour's chain, places and routes the
   edit, and runs release 1.0's repair rounds and final views
   (`eco/functional_eco.tcl`).

Sign-off then runs with a `[frozen]` table against release 1.0's layout, the
own checks run on the result, and `make eco-equivalence` proves its netlist
equal to the new RTL. The ECO added 27 cells, removed 3, moved one by
0.27 um and routed 65 of 55,179 nets again. While idle, the logic draws
1.910 mW against 1.918 mW in release 1.0 (sign-off's power check on the
`idle` run of both layouts, `make idle-power`; the SRAMs add 84.9 mW by
their stated and typical power, an estimate). The flow run from scratch on
the new RTL moved the outline and pins and missed the skew target, so the ECO
is released ([runs/r13-functional-eco.rst](runs/r13-functional-eco.rst)).
The release run r14 repeated all of it from a clean clone
([runs/r14-release.rst](runs/r14-release.rst)), and the release note is in
[doc/release_notes.rst](doc/release_notes.rst).

The hand-off SDCs now stand alone, with the port budgets' reference
registers written out, and the hand-off has typical views beside the slow
and fast ones.

Open, with the reason: the SRAM views are typical only, so SRAM path slacks,
power and IR are estimates; the SRAM clock leads are not set again after
routing (the skew keeps 19 ps of margin); one mutant (`fraction_setup`)
survives, since it changes no output that the specification fixes; the
bench's parameter SRAM count would misjudge a reset that cuts off a store
after its SRAM read, which no run does. The hand-off summary lists the checks
that no tool can make on its views.

## Building and testing

The test command, which CI runs on every landing, is

    make test

It builds release 1.1's sources (this tree with the patches of `eco/`) and
runs on them the bench and its mutants under sign-off, the idle-gate mutants
(`make gate-mutants`), the flow through placement with its own checks and the
equivalence proof of the placed netlist against the RTL, the bad inputs that
each own check must reject, the unit benches, and the early sign-off of the
placed design. It closes with a pass/fail count. Other
targets: `make bench`, `make unit` (unit benches), `make sim TEST=name`,
`make place`, `make eco` (release 1.0's flow to its routed layout on this tree), `make pictures`
(the layout by unit and the clock trees, from the final DEF), `make own-checks`
(the project's own checks, on the placed design or a layout given by `DEF`,
`NETLIST`, `SPEF` and `CHAINS`), `make handoff` (GDS, LEF, Liberty and SPEF
at the slow, typical and fast corners, netlist, stand-alone SDC, pin order,
hold report, each read back by a tool other than its writer;
`make handoff-cases` shows each read-back failing on a damaged copy),
`make idle-power` (idle power of both releases' layouts), and `make signoff`,
which rebuilds release 1.1's layout as described above, runs the whole
sign-off and the own checks on the result, shows that the own checks that need
a routed layout reject their bad cases, and proves the ECO's netlist equal to
the new RTL.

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
| `flow/` | floorplan, power grid, scan, placement and check scripts |
| `tools/` | tool bindings, the synthesis script and tool notes |
| `scripts/` | table generators and test runners |
| `eco/` | release 1.1's RTL and bench patches and the functional ECO's scripts |
| `signoff/` | sign-off configurations (release 1.1, and the idle power of a layout), locked limits and open items |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | bad inputs that the own checks must reject, and the idle-gate mutants |
