# Moonbow-SLR

Moonbow-SLR is the sidelink carrier-phase ranging engine of an NR V2X modem.
It takes the SL-PRS resource elements of two antennas from the OFDM
demodulator, correlates the channel estimates against up to 128 delay
hypotheses in eight lanes, finds the first path and its phase, and updates a
per-peer Kalman filter that resolves the carrier-cycle ambiguity and fuses the
phase with the round-trip delay. It is one flat ASAP7 block at 1.0 GHz with
about 49,000 placed cells and 15 SRAM macros, on a 4.5:1 strip.

![Final layout by unit, SRAMs labeled (run r11, whose layout r12 rebuilt unchanged; drawn by make pictures)](doc/layout_small.png)

The block is signed off. The release run r12, `make signoff` in a clean
clone, gave SIGNOFF PASS in the machine's sign-off command at SS, TT and FF
in both modes, also with the release bars, with `signoff/pending` empty, and
every own check passed on the same layout. The own checks time the layout on
parasitics extracted as sign-off extracts them. The RTL is frozen at commit b690fe1 (see the specification,
"Status").

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup | clk_core 1.0 ns at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | func SS +44.2 ps worst (clk_core), TT +308.5, FF +375.0; shift SS +4,270 ps; TNS 0 | r12 sign-off |
| Hold | SS and FF, both modes | func SS +22.8 ps, FF +6.1 ps; shift SS +20.4 ps, FF +4.3 ps | r12 sign-off |
| Shift hold per chain | met at FF on every chain | worst +4.3 ps over 16 chains | r12 own checks |
| Hold buffers | under 10% of cell area, per clock | 5.22% in all: clk_core 3.44%, clk_fab 0.48%, clk_ring 0.41%; SRAM inputs on clk_core 0.31%, clk_fab 0.31%, clk_smp 0.27% | r12 own checks |
| Clock trees | clk_core and clk_fab: skew 80 ps, insertion 350 ps | clk_core skew 61.2 ps at SS and 47.7 ps at FF over all sinks (registers 32.9 and 25.0, SRAM pins 21.9 and 17.8), latest sink 272.8 and 168.4 ps; clk_fab 19.9 and 13.6 ps, latest 280.5 and 178.0 ps | r12 own checks |
| Throughput | occasion cycles x lanes at most 208,896 | 26,112 x 8 = 208,896 | r12 sign-off (bench workload) |
| Size | about 50,000 placed instances, 15 SRAMs | 54,282 placed with taps and macros (49,202 cells); 40,627 synthesized | r12 sign-off |
| Outline | 4.5:1, starting utilization 52%; die at most 35,700 um2 | die 392.85 x 90.72 um (35,639 um2), core 390.8 x 86.4 um, 52.0% at the floorplan (54.6% final) | r12 sign-off, own checks |
| Vt mix | SLVT at most 35% of instances | 15.1% (7,434 of 49,202) | r12 own checks |
| Scan | 16 chains within 10% | 474 to 475 flops (0.2% apart), 28 lockup latches, all 16 shifted in simulation | r12 own checks |
| Static IR | 3% per rail, 3 mW per SRAM | VDD 2.20%, VSS 2.73% from the proposed bump array (estimate) | r12 sign-off |
| Layers | M1 to M7, power on M8 and M9 | signals M2 to M7, supplies to M9 | r12 sign-off |
| DRC, LVS | no class of error beyond a stock block's | 0 violations, LVS clean (SRAMs as LEF black boxes) | r12 sign-off |
| Power | | 99.4 mW at TT on the workload: SRAMs 85.0 mW (45.0 stated at 3 mW each, 40.0 from their views), combinational 8.9, sequential 3.3, clock 2.3 mW (estimate) | r12 sign-off |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 100%; 29 of 30 and 20 of 20 caught (27 of 30 by the design's own runs) | r12 sign-off |

The SRAM macros have typical-only timing views, so every figure that rests
on their paths carries the 10% derate and is an estimate, as are the power
and IR figures. Runs are described in [runs/](runs/table.rst), the
verification plan and its results in [doc/verification.rst](doc/verification.rst),
and the hand-off views in [doc/integration.rst](doc/integration.rst).

## Release 1.0

Release 1.0 is the commit whose message says so. Its layout was built by the
release run r12 from a clean clone of commit 84b7120: `.ci/run`, then
`make signoff`, then `signoff run signoff/moonbow_slr.toml --release` and
`make handoff`, all passing ([runs/r12-release.rst](runs/r12-release.rst)).
The commits after 84b7120 change only documents and run records. The
figures above are that run's, and the release note is in
[doc/release_notes.rst](doc/release_notes.rst).

Closed in this release: every target of the specification, the clk_core
skew included (61.2 ps at SS where r09 had 98 ps, with SRAM clock trees of
their own), the outline goal, the activity rules of the clock gates
and SRAM enables, and hand-off views that are each read back by a tool other
than their writer.

Open, with the reason: the SRAM views are typical only, so SRAM path slacks,
power and IR are estimates; the SRAM clock leads are not set again after
routing (the skew keeps 19 ps of margin); the status snapshot runs while the
block is idle; one mutant (`fraction_setup`) survives, since it changes no
output that the specification fixes. The hand-off summary lists the checks
that no tool can make on its views.

## Building and testing

The test command, which CI runs on every landing, is

    make test

It runs the bench and its mutants under sign-off, the flow through
placement with its own checks and the equivalence proof of the placed netlist
against the RTL, the bad inputs that each own check must reject, and the
early sign-off of the placed design. It closes with a pass/fail count. Other
targets: `make bench`, `make unit` (unit benches), `make sim TEST=name`,
`make place`, `make eco` (routed layout with its ECO), `make pictures`
(the layout by unit and the clock trees, from the final DEF), `make own-checks`
(the project's own checks, on the placed design or a layout given by `DEF`,
`NETLIST`, `SPEF` and `CHAINS`), `make handoff` (GDS, LEF, Liberty and SPEF
at the slow, typical and fast corners, netlist, stand-alone SDC, pin order,
hold report, each read back by a tool other than its writer;
`make handoff-cases` shows each read-back failing on a damaged copy)
and `make signoff`, which rebuilds every result from a clean flow folder to the
ECO's GDS, runs the whole sign-off and the own checks on the result, and shows
that the own checks that need a routed layout reject their bad cases.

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
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | bad inputs that the own checks must reject |
