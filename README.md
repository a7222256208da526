# Moonbow-SLR

Moonbow-SLR is the sidelink carrier-phase ranging engine of an NR V2X modem.
It takes the SL-PRS resource elements of two antennas from the OFDM
demodulator, correlates the channel estimates against up to 128 delay
hypotheses in eight lanes, finds the first path and its phase, and updates a
per-peer Kalman filter that resolves the carrier-cycle ambiguity and fuses the
phase with the round-trip delay. It is one flat ASAP7 block at 1.0 GHz with
about 48,000 placed cells and 15 SRAM macros, on a 4.5:1 strip.

![Routed layout after the ECO (run r09, drawn by make routed-picture)](doc/layout.png)

The routed, full-size layout passes the machine's sign-off command: runs r09 and r10
gave SIGNOFF PASS on every check in both modes at SS, TT and FF (the first
whole run failed only for want of a recorded figure row; the second, with
`--record`, passed). One target of the specification that sign-off does not
measure is still missed and stands in `signoff/pending`: clk_core's skew at
SS is 98 ps when the SRAM clock pins, hung on the register tree as early
sinks, are counted (50.5 ps between registers alone). The block is therefore
not fully signed off against the specification.

The RTL is frozen at commit b690fe1 (see the specification, "Status"). After
freeze an RTL change needs a reason from a report, a review or a failing
test, written in its commit.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup | clk_core 1.0 ns at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | +44.2 ps worst (clk_core); clk_fab +381, clk_smp +3,594, clk_ring +487 ps; TNS 0 | r09 sign-off |
| Hold | SS and FF, both modes | func FF +3.8 ps, func SS +18.8 ps, shift FF +3.8 ps | r09 sign-off |
| Shift hold per chain | met at FF on every chain | worst +5.8 ps over 16 chains | own checks on r09 |
| Hold buffers | under 10% of cell area, per clock | 4.97% in all: clk_core 3.26%, clk_fab 0.62%, clk_ring 0.44%, clk_smp 0.00%; SRAM inputs 0.23%, 0.23%, 0.19% | own checks on r09 |
| Clock trees | clk_core, clk_fab skew 80 ps, insertion 350 ps | clk_core 282.5 ps, skew 98.0 ps with SRAM sinks (50.5 ps registers) at SS: **missed**; clk_fab 275.5 ps, 44.8 ps | own checks on r09 |
| Throughput | occasion cycles x lanes at most 208,896 | 26,112 x 8 = 208,896 | r09 bench workload |
| Size | about 50,000 placed instances | 53,416 placed with taps and macros (48,404 cells); 40,627 synthesized | r09 |
| Outline | 4.5:1, starting utilization 52% | die 392.9 x 90.7 um, core 390.8 x 86.4 um, 52.0% at floorplan (54.4% final) | r09 |
| Vt mix | SLVT at most 35% of instances | 15.3% | own checks on r09 |
| Scan | 16 chains within 10% | 474 to 475 flops (0.2% apart), all 16 shifted in simulation | own checks on r09 |
| Static IR | 3% per rail, 3 mW per SRAM | VDD 2.20%, VSS 2.73% from the proposed bump array | r10 sign-off |
| Layers | M1 to M7, power on M8 and M9 | signals M2 to M7, supplies to M9 | r09 sign-off |
| DRC, LVS | no class of error beyond a stock block's | 0 violations, LVS clean (SRAMs as LEF black boxes) | r09 sign-off |
| Power | | 99.2 mW at TT on the workload, 85.0 mW of it the SRAMs at 3 mW each (estimate: typical-only SRAM views) | r09 sign-off |
| Coverage, mutants | 90% lines and branches; mutant bars | 100% and 100%; 27 of 30 and 20 of 20 caught | r09 sign-off |

The SRAM macros have typical-only timing views, so every figure that rests
on their paths carries the 10% derate and is an estimate. Runs are described
in [runs/](runs/table.rst); the verification plan and its results are in
[doc/verification.rst](doc/verification.rst).

## Building and testing

The test command, which CI runs on every landing, is

    make test

It runs the bench and its mutants under sign-off, the flow through
placement with its own checks and the equivalence proof of the placed netlist
against the RTL, the bad inputs that each own check must reject, and the
early sign-off of the placed design. It closes with a pass/fail count. Other
targets: `make bench`, `make unit` (unit benches), `make sim TEST=name`,
`make place`, `make eco` (routed layout with its ECO), `make own-checks`
(the project's own checks, on the placed design or a layout given by `DEF`,
`NETLIST`, `SPEF` and `CHAINS`), `make handoff` (GDS, LEF, Liberty, netlist,
SPEF, SDC, pin order, hold report) and `make signoff`, which rebuilds every
result from a clean flow folder to the ECO's GDS and runs the whole sign-off.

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
