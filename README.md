# Moonbow-SLR

Moonbow-SLR is the sidelink carrier-phase ranging engine of an NR V2X modem.
It takes the SL-PRS resource elements of two antennas from the OFDM
demodulator, correlates the channel estimates against up to 128 delay
hypotheses in eight lanes, finds the first path and its phase, and updates a
per-peer Kalman filter that resolves the carrier-cycle ambiguity and fuses the
phase with the round-trip delay. It is one flat ASAP7 block at 1.0 GHz with
about 48,000 placed instances and 15 SRAM macros, on a 4.5:1 strip.

![Placed layout](doc/layout.png)

The block is **not signed off**. The design is built at full size through
placement; the clock trees, routing and the full sign-off are the next stage.
What is open stands in `signoff/pending` and `tb/pending`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | clk_core 1.0 ns at SS 0.63 V 100 C, 5% OCV | placed, scan in: clk_core WNS +47.0 ps, TNS 0 | r02 |
| Throughput | occasion cycles x lanes at most 208,896 | 26,112 x 8 = 208,896 | bench workload |
| Size | about 50,000 placed instances | 48,320 placed (40,554 synthesized cells) | r02, r01 |
| Outline | 4.5:1, starting utilization 52% | 4.52:1, 52.1% (core 390.6 x 86.4 um) | r02 |
| Vt mix | SLVT at most 35% of instances | 16.6% of logic cells | r02 |
| Scan | 16 chains within 10% | 474 to 475 flops (0.2% apart) | r02 |
| Hold | SS and FF, hold buffers under 10% of cell area per clock | not yet routed | |
| Clock trees | clk_core, clk_fab skew 80 ps, insertion 350 ps | not yet built | |
| Static IR | 3% per rail, 3 mW per SRAM | not yet run | |
| DRC, LVS | no class of error beyond a stock block's | not yet run | |

Runs are described in [runs/](runs/table.rst).

## Building and testing

The test command, which CI runs on every landing, is

    make test

It runs the bench and its mutants under sign-off, the flow through
placement with its own checks and the equivalence proof of the placed netlist
against the RTL, the bad inputs that each own check must reject, and the
early sign-off of the placed design. It closes with a pass/fail count. Other
targets: `make bench`, `make unit` (unit benches), `make sim TEST=name`,
`make place`, `make layout-picture`.

The project needs the machine's `signoff` command, which is its sign-off;
only SIGNOFF PASS counts as signed off. It also needs Verilator,
OpenROAD-flow-scripts with the ASAP7 platform, and the synthesis, layout,
simulation and equivalence tools listed in [tools/README.rst](tools/README.rst).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (the plan, with floorplan and clocking), interface, unit ports, design review |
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
