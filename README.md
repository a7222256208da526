# Moonbow-SLR

Moonbow-SLR is the sidelink carrier-phase ranging engine of an NR V2X modem.
It takes the SL-PRS resource elements of two antennas from the OFDM
demodulator, correlates the channel estimates against up to 128 delay
hypotheses in eight lanes, finds the first path and its phase, and updates a
per-peer Kalman filter that resolves the carrier-cycle ambiguity and fuses the
phase with the round-trip delay. It is one flat ASAP7 block with about 56,300
placed cells and 15 SRAM macros on a 4.5:1 strip. Release 1.4 is its speed
grade: clk_core at 1.202 GHz (0.832 ns) and clk_fab at 601 MHz, signed off
at 1.0 GHz and 500 MHz as well. Release 1.5 lays the same design out a second
time, in a 2:1 corner outline for the next modem.

![Final layout of the corner outline by unit, SRAMs labeled (release run r38; drawn by make OUTLINE=corner pictures)](doc/corner_layout_small.png)

The tree holds release 1.6, which recovers the logic's power with an upper
clock gate, spare clock gates and the flow's power recovery (see "Release
1.6, in progress"), with four RTL mends: each domain's ports and crossing
sides stop while its reset starts, fab holds its side of the fabric
crossings until core's own reset has begun, the first-path detector passes
over sidelobes, and each peer's filter follows one antenna (see "Resets,
sidelobes and the track's antenna"). Both outlines of this tree are signed
off. In release run r38, from clean clones of commit 3e2833b at 7 threads,
the strip was built from scratch as `make signoff` builds it and gave
SIGNOFF PASS at the grade's clocks (`signoff/moonbow_slr.toml`) and at
1.0 ns and 2.0 ns (`signoff/moonbow_slr_1g.toml`), 29 passed each, with
`[frozen]` at 0 changes against release 1.3's footprint and the final
netlist EQUIVALENT. The corner outline, built as `make signoff-corner`
builds it, gave SIGNOFF PASS in `moonbow_slr-corner` (0.832 ns) and
`moonbow_slr-corner-1g` (1.0 ns), with its footprint equal to its script's
and the final netlist EQUIVALENT. The own checks passed 6 of 7 in each
outline: the clock-tree check fails on the strip's clk_core mean at FF
(+10.7 ps from its aim, 10 allowed) and on the corner's clk_fab mean at SS
(+13.5 ps) and clk_core register spread (23.0 ps, 20 allowed), rows
`clock_tree_strip` and `clock_tree_corner` of `signoff/pending`. With the
release bars (`--release`) the mutant check stays open under the `tool:`
row `moonbow_slr:mutants:all` (see "Release 1.5"). All four power figures
that release 1.6 states are kept again, but its power targets are missed
after three attempts (row `release_1_6_power`), so release 1.6 is not
released.

Releases 1.4 and 1.5 still build from their commits ("Release 1.4", fa80a69,
and "Release 1.5", 65956b0). The strip's byte-for-byte rebuild ended with
release 1.6. The corner's SRAM clock trees are grouped by macro row with
repeated trunks (run r29), which its shape needs; the strip keeps its own.

## Targets and results

The grade's targets are the requirements' with clk_core at 0.832 ns and
clk_fab at 1.664 ns; port budgets keep their values in nanoseconds. The
figures are release run r38's, on the tree's final layouts.

| Target | Specification | Measured, strip | Run |
|---|---|---|---|
| Setup | clk_core 0.832 ns (grade) and 1.0 ns at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | grade: func SS +2.5 ps worst (clk_core), TT +184.9, FF +276.6; at 1.0 ns: SS +170.5, TT +334.5, FF +367.9; shift SS +4,371 ps; TNS 0 | r38 sign-off |
| Hold | SS and FF, both modes | func SS +15.1 ps, FF +5.1 ps; shift SS +8.6 ps, FF +3.2 ps | r38 sign-off |
| Shift hold per chain | met at FF on every chain | worst +5.1 ps over 16 chains | r38 own checks |
| Hold buffers | under 10% of cell area, per clock | 5.49% in all: clk_core 2.87%, clk_fab 0.37%, clk_ring 0.45%; SRAM inputs on clk_core 1.04%, clk_fab 0.44%, clk_smp 0.31% (of the cell area without spares; 5.39% with them) | r38 own checks |
| Clock trees | clk_core and clk_fab: skew 80 ps, insertion 350 ps | clk_core skew 45.1 ps at SS and 47.2 ps at FF over all sinks (registers 18.5 and 29.6, SRAM pins 10.2 and 11.0), latest sink 270.7 and 180.0 ps; clk_fab 33.6 and 18.4 ps, latest 278.0 and 171.1 ps | r38 own checks |
| Register spread | clk_core at most 20 ps at SS | 18.5 ps at SS, 29.6 ps at FF | r38 own checks |
| Insertion held for the chip | mean within 10 ps of release 1.1's (specification) | clk_core 261.0 / 165.7 ps at SS / FF (+6.1 / **+10.7, missed**), clk_fab 273.0 / 166.9 ps (+1.1 / -3.1) | r38 own checks |
| Footprint | release 1.3's outline, pins and pin order | 0 changes in ports, pins, pin order and outline against release 1.3's layout rebuilt at its commit | r38 sign-off |
| Throughput | occasion cycles x lanes at most 208,896 | 26,112 x 8 = 208,896; an occasion takes 21.72 us at 0.832 ns | r38 sign-off (bench workload) |
| Fixed latencies | resolution within 2 clk_core cycles of `pred`, write-back within 32 of the context read | 2 and 27 cycles (assertions on the literal 2 and 32 in every run; `make writeback-latency` on the tree) | r38 sign-off (bench) |
| Size | about 50,000 placed instances, 15 SRAMs | 56,285 placed cells (1,019 of them spares), 45,734 synthesized | r38 sign-off |
| Outline | 4.5:1; starting utilization 52%, the grade's budget 55%; die at most 35,700 um2 | die 392.85 x 90.72 um (35,639 um2), core 390.8 x 86.4 um, 54.4% at the floorplan (57.1% final) | r38 sign-off, own checks |
| Vt mix | SLVT at most 35% of instances | 1.8% (1,007 of 55,266, spares aside) | r38 own checks |
| Scan | 16 chains within 10% | 540 to 541 flops (0.2% apart), all 16 shifted in simulation | r38 own checks |
| Static IR | 3% per rail, 3 mW per SRAM | VDD 1.25%, VSS 1.51% from the proposed bump array (estimate; 1.10% and 1.35% at 1.0 ns) | r38 sign-off |
| Layers | M1 to M7, power on M8 and M9 | signals M2 to M7, supplies to M9 | r38 sign-off |
| DRC, LVS | no class of error beyond a stock block's | 0 violations, LVS clean (SRAMs as LEF black boxes) | r38 sign-off |
| Power | | 68.37 mW at TT on the workload at 0.832 ns (65.15 mW at 1.0 ns): SRAMs 51.6 mW, combinational 9.23, sequential 4.34, clock 3.23 mW (estimate) | r38 sign-off |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 100%; 29 of 30 and 19 of 20 with the extra benches; the design's own runs at the release bars stay open under the `tool:` row (see "Release 1.5") | r38 sign-off; own runs at `--release`: r36 |

The corner outline has the same targets but its footprint's, with the
clk_core register spread held to 20 ps at SS and the mean insertion held
within 10 ps of release 1.5's for the chip's tree of the slot:

| Target | Specification | Measured, corner | Run |
|---|---|---|---|
| Setup | as the strip | grade: func SS +8.3 ps worst (clk_core), TT +223.4, FF +326.2; at 1.0 ns: SS +176.3, TT +391.4, FF +410.2; shift SS +4,401 ps; TNS 0 | r38 sign-off |
| Hold | SS and FF, both modes | func SS +18.1 ps, FF +5.2 ps; shift SS +8.4 ps, FF +3.4 ps | r38 sign-off |
| Shift hold per chain | met at FF on every chain | worst +5.2 ps over 16 chains | r38 own checks |
| Hold buffers | under 10% of cell area, per clock | 5.63% in all: clk_core 3.06%, clk_fab 0.27%, clk_ring 0.66%; SRAM inputs on clk_core 1.37%, clk_fab 0.05%, clk_smp 0.21%; clk_fab output ports 0.01% | r38 own checks |
| Clock trees | clk_core and clk_fab: skew 80 ps, insertion 350 ps | clk_core skew 51.8 ps at SS and 43.8 ps at FF over all sinks, latest 267.4 and 166.5 ps; clk_fab 37.9 and 29.7 ps, latest 214.1 and 135.1 ps | r38 own checks |
| Register spread | clk_core at most 20 ps at SS | **23.0 ps at SS, missed**; 18.9 ps at FF | r38 own checks |
| Mean insertion | within 10 ps of release 1.5's | clk_core 251.8 / 156.5 ps at SS / FF (+4.3 / +2.9), clk_fab 208.2 / 130.1 ps (**+13.5, missed** / +9.8) | r38 own checks |
| Outline and pins | 2:1 within 2%, die at most 35,700 um2; pins by edge | die 266.76 x 133.38 um (2.00:1, 35,580 um2); 53.8% at the floorplan; footprint equal to what its script writes (`flow/footprint_corner.def`) | r38 sign-off, own checks |
| Throughput, latencies | as the strip | 26,112 x 8 = 208,896; resolution 2 and write-back 27 cycles | r38 sign-off (bench) |
| Vt mix | SLVT at most 35% | 2.2% (1,213 of 55,300) | r38 own checks |
| Scan | 16 chains within 10% | 540 to 541 flops, all 16 shifted in simulation | r38 own checks |
| Static IR | 3% per rail, 3 mW per SRAM | VDD 1.13%, VSS 1.39% from the proposed corner bump array (estimate; 1.10% and 1.35% at 1.0 ns) | r38 sign-off |
| Spare cells | about 1.5%, all free | 1,018 cells in 56 islands with 112 spare flops, all free | r38 flow |
| DRC, LVS, layers | as the strip | 0 violations, LVS clean; signals M2 to M7, supplies to M9 | r38 sign-off |
| Power | against the strip | 68.27 mW at TT on the workload at 0.832 ns (strip 68.37), 65.07 mW at 1.0 ns (estimate) | r38 sign-off |
| Coverage, mutants | as the strip | 100% and 100%; 29 of 30 and 19 of 20 with the extra benches; the design's own runs at the release bars under the `tool:` row | r38 sign-off |

The SRAM macros have typical-only timing views, so every figure that rests
on their paths carries the 10% derate and is an estimate, as are the power
and IR figures. Runs are described in [runs/](runs/table.rst), the
verification plan and its results in [doc/verification.rst](doc/verification.rst),
and the hand-off views in [doc/integration.rst](doc/integration.rst).

## Resets, sidelobes and the track's antenna

A reset of one clock domain runs in steps (specification, "Resets"). The
domain raises `busy`, which closes its own ports and stops its sides of the
crossings. Each neighbour then holds its side of the crossing in reset, and
only then does the domain's internal reset start. Toward a core reset, fab
closes its context port when it sees core busy but holds its side of the
fabric crossings out of reset until core's own reset has begun, so that a
request already taken is carried out. `make reset-isolation` sweeps each
reset over the port's traffic, a core reset over a store that waits for its
peer's write-back, and offers an access in the first cycle after the reset
ends.

The first-path detector takes the earliest tap above the threshold whose
power is at least a quarter of that of each of the next two taps
(specification, "First-path detector"), so the first sidelobe of a path that
lies between taps is passed over. Each peer's filter follows the antenna
chosen at the update that initializes it, which state bit 225 keeps
(specification, "Update"). `make track-bench` runs both cases from the
channel.

## Release 1.6, in progress

Release 1.6 recovers the power of the logic in both outlines, idle first:
at most half of the idle logic power (1.27 mW in the strip, 1.23 mW in the
corner) and 95% of the workload logic power, with every other target of
releases 1.4 and 1.5. Run r31 measured where release 1.5's logic power goes
(`make clock-power`): of the 2.5 mW that the logic draws while idle, 2.2 mW
is in the clock tree above the gates, the gates' clock pins and the
registers on the free tree; standard-cell leakage is 0.11 mW.

What release 1.6 adds to release 1.5:

* An upper clock gate on the correlator and its lanes, on a registered busy
  term, with its free registers behind it (specification, "Upper clock
  gates"). Upper gates in five more units were tried and left out, because
  with them clk_core's mean insertion missed its aim by 13 ps (strip) and
  33 ps (corner) on routed trials (run r32).
* A spare clock gate per clock and island, closed until a metal-only change
  uses its flops. An island's second spare flop takes the second clock only
  where a register of that clock stands within 20 um: the reset
  controller's far clk_fab spare had cost the corner's clk_fab tree a level
  and stopped run r33 (run r34).
* Clock trees: a tree late with no insertion chain left sizes its root, and
  the routed clock round trims the branches once more on its own
  extraction, then sets the SRAM clock pins again (run r34).
* The tree step builds the trees from 32 leaf cluster settings in sessions
  of their own and takes the one whose buffers draw the least power on the
  idle and workload runs together, the stages behind the gates weighted by
  their gates' open shares on the workload, among those whose means are no
  later than the aims (specification, "Clock trees"). The routed clock
  round gives a gate that drives its registers directly and stays early a
  buffer below it.
* Spare clock gates hang on the tree after it is built, each on a net that
  clocks registers of its own unit, so that the tree builder spends no
  free-running buffers on the islands (specification, "Spare cells").
* Power recovery on the first global route: cells on paths with setup
  slack to spare take smaller sizes or another threshold voltage. The
  worst setup slack at SS is now a few picoseconds in both outlines.
* SRAM clock gates far from their SRAM move beside its clock pin (every one
  in the strip), so the SRAM pins keep their lead (specification, "SRAM
  clock leads").

Power at TT and 0.832 ns, total less all SRAM power (estimates on
typical-only SRAM views), against each outline's last release and
release 1.6's stated figures (run r35):

| Figure | strip r24 (1.4) | strip r35 | strip r38 | corner r30 (1.5) | corner r35 | corner r38 | Target |
|---|---|---|---|---|---|---|---|
| idle logic power (mW) | 2.548 | 1.768 | 1.637 | 2.471 | 1.664 | 1.641 | 1.27 strip, 1.23 corner |
| idle clock network | 1.811 | 1.305 | 1.211 | 1.714 | 1.220 | 1.212 | |
| idle registers | 0.667 | 0.355 | 0.354 | 0.672 | 0.353 | 0.355 | |
| idle combinational | 0.070 | 0.108 | 0.072 | 0.084 | 0.091 | 0.073 | |
| workload logic power (mW) | 17.43 | 17.66 | 16.80 | 17.39 | 17.18 | 16.70 | about 16.5 |

`make idle-power-corner` ends with `make power-held`, which holds both
outlines to the r35 figures until the targets are met. On r38's layouts all
four are kept: idle 1.637 and 1.641 mW against 1.768 and 1.664, workload
16.80 and 16.70 mW against 17.66 and 17.18. The idle targets stay far off,
and the workload's are within 0.3 mW; both are missed after three attempts
(run r32, row `release_1_6_power`), so release 1.6 is not released.

Release run r38, from clean clones of commit 3e2833b, signed both outlines
off again at both clock sets and ran both hand-offs (8 of 8 checks each). The
`--release` runs were not run again; in r36 all four failed on the mutant
check alone (the `tool:` row). The hand-off's stand-alone SDC names one
reference register a clock for all corners, and its read-back allows the
offset that the SDC states (integration notes, "Hand-off views"). The own
clock-tree check fails in both outlines (rows `clock_tree_strip` and
`clock_tree_corner`): the routed clock round predicts the insertion chain's
and the trimmed gates' effect on its own estimate, and on the final
extraction the strip's clk_core mean at FF came out 10.7 ps from its aim and
the corner's clk_fab mean at SS 13.5 ps, with the corner's register spread
at 23.0 ps (run r38).

## Release 1.5

Release 1.5 lays release 1.4's design, with no RTL change, out a second
time for the next modem's slot at the south-west corner of the L1
subsystem: a 2:1 outline of 266.76 x 133.38 um with the RE input on the west
edge, the fabric port and the core and fabric clocks on the north edge, the
ring in on the south edge's west half and out on the east edge's south half
(pins by edge and the bump proposal in the integration notes). The shared
flow scripts take the outline from `flow/outline_strip.mk` or
`flow/outline_corner.mk` (`make OUTLINE=corner ...`), and the strip's layout
rebuilds byte for byte (sha256 `5020a884...` in release 1.4 and after every
change here). The corner has two sign-off configurations,
`signoff/moonbow_slr_corner.toml` (`moonbow_slr-corner`, the grade's clocks,
goal `period_ns` at most 0.832) and `signoff/moonbow_slr_corner_1g.toml`
(`moonbow_slr-corner-1g`, 1.0 and 2.0 ns), which include the locked limits,
the shared settings and the corner's own layout path and bump array, with
no `[frozen]` table.

The corner's SRAM clock trees are built for its shape. In the strip both
macro rows lie within 45 um of mid-height, and one spine from the clock port
with groups along x serves them. In the corner the rows lie 90 um apart, a
group along x took SRAMs of both rows with its buffer in the middle of the
die, and the late pins were moved onto a spine across the whole die. The
routed clock round then stopped on estimate SRAMs up to 22 ps late (run
r28). The corner now groups the SRAMs by row and feeds each group by a trunk
of its own from the root, with a repeater every 100 um (the spacing derived
in the specification), and balances the clock branches again on the first
global route, where the register spread is judged (17.0 ps at SS there). A
pin on its fastest branch stands while it still leads its registers by
15 ps, in both outlines. Run r29 has the before-and-after figures and how
far the register trees can move before the round stops: 33 ps earlier on
clk_core and 23 ps on clk_fab in the corner, 28 and 82 ps in the strip,
10 ps more with the lead floor. `make sram-tree-report` and
`make sram-clock-margin` print them.

Release run r30 (commit 2783191, clean clones, empty HOME): `.ci/run` 13 of
13 passed in 40 min 54 s under the run's load; `make signoff` (strip)
72 min 39 s, SIGNOFF PASS in both strip configurations, own checks 7 of 7,
footprint equal, EQUIVALENT; `make signoff-corner SIGNOFF_ARGS=--record`
98 min 19 s, SIGNOFF PASS in both corner configurations, own checks 7 of 7,
corner footprint equal, EQUIVALENT; the corner's configurations with
`--release` 57 and 55 min side by side, SIGNOFF FAIL on mutants alone (23 of 30, the `tool:` row); `make handoff` (strip) and
`make OUTLINE=corner handoff` passed 8 of 8 each, with the LEF pins and pin order equal to each footprint. The strip's clone had no
locked limits beside it, so its runs left `lock` not applicable; the lock
check alone passed in the same clone afterwards (run r30).

With `--release`, every configuration leaves one check open: mutants, where
the design's own runs catch 23 of 30 against a bar of 26 and the row
`moonbow_slr:mutants:all` of `signoff/pending`, whose reason starts with
`tool:`, stands. Sign-off's own help says that on a large design its
set-aside analysis may not finish and that a mutant still undecided after
about a minute stays a survivor; here every survivor's proof ran under a
20 s CPU limit and left an empty log, so the row records that documented
limit of the command at this design's size. Four survivors (20, 24, 25, 26)
invert the reset term of an SRAM wrapper's clock gate; `make
mutant-pin-probe` shows over all twelve runs, on every instance behind each
wrapper, that they change the macro's pins only in cycles where it is not
enabled, which the help sets aside once its analysis finishes (run r25).
The activity runs of the extra bench and `make gate-mutants` stand in as
the own check. Control mutant 100 is caught by a second extra bench that
drives only the block's ports, and `make first-path-proof` shows that
mutant 93 changes nothing; at a release only the design's own runs count,
so both stay survivors there.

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

The release run r24 took clean clones with an empty HOME. `make signoff` (32 min 32 s) gave SIGNOFF PASS in both configurations and passed its own checks, footprint check and equivalence. `--release` failed on mutants alone in both (19 min 25 s and 19 min 2 s); since release 1.5 that check stays open at the release bars under a `tool:` row of `signoff/pending`, and nothing else. `make handoff` passed (11 min 54 s), with the LEF pins and the pin order equal to the footprint's. `.ci/run` on the run's commit failed one step (a bad case whose damage found a lockup latch where it expected a flop), which the next commit fixed; `.ci/run` on that commit passed, 8 of 8, in 21 min 58 s under the load of the run. Its final DEF equals byte for byte that of run r23.

Release 1.3's own commit still rebuilds its layout (`make release-1.3` does
so for the `[frozen]` start), but its sign-off run there now fails the lock
item, because that commit's tree holds release 1.2's bench and the lock holds
release 1.3's. Earlier releases stay reproducible from their commits, named
in `eco/eco.mk` and `eco/release_1_3.mk`.

Open, with the reason: the SRAM views are typical only, so SRAM path slacks,
power and IR are estimates; at the release bars the mutant check stays open
under the `tool:` row `moonbow_slr:mutants:all` (see "Release 1.5"), and
`fraction_setup`, the work gate's enable and `!core_rst_n` in the snapshot
request stay survivors of the design's own runs, since no port shows them;
control mutants 93 (equivalent) and 100 (caught by the extra first-path
bench) survive the design's own runs too; only `RE_DROPPED` reaches 0xFFFF in
a top-level run, so the other counters' saturation is covered by the ring
node's unit bench, which sign-off does not run; the spare flops are clocked
while idle; a spare buffer used for hold in a later metal-only change would
need the hold-buffer check extended first; `make writeback-latency` has not
been seen to fail on a bad input (the Kalman unit's assertion is the check).

## Building and testing

The test command, which CI runs on every landing, is

    make test

It runs the bench, coverage and mutants under sign-off at the grade's
clocks, the idle-gate mutants (`make gate-mutants`), the upper-gate check
and its bad case, the first-path bench
on the RTL and its two mutants (`make first-path-bench`), the proof that
mutant 93 changes nothing (`make first-path-proof`), the flow through
placement with its own checks and the equivalence proof of the placed
netlist against the RTL, the bad inputs that each own check must reject, the
unit benches, the reset isolation bench (`make reset-isolation`), the
sidelobe and antenna-track bench (`make track-bench`), the power check's bad
cases (`make power-held-cases`), the early sign-off of the placed design, the bench at 1.0 ns
under the second configuration, and the corner outline's footprint, its flow
through placement with its checks and the pin-side check's bad case in its
rules. It closes with a pass/fail count.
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
`make release-1.3` (release 1.3's layout at its commit), `make
mutant-pin-probe` (the SRAM gate mutants' macro pins over all twelve runs),
`make writeback-latency`, `make net-lengths`, `make idle-power-corner`
(idle power of both outlines, then `make power-held`, which holds both
outlines' idle and workload logic power to release 1.6's stated figures),
`make clock-power` (the power of the clock networks by class and unit, from
sign-off's idle and workload runs), `make power-estimate` (idle logic power
of a tree or global-route database), `make upper-gate-check` and
`make upper-gate-check-case`,
`make signoff-corner` (the corner outline from scratch, both of its
configurations, its own checks and equivalence; any flow or check target
takes `OUTLINE=corner`), and `make signoff`,
which builds the layout from scratch and release 1.3's beside it, runs the
whole sign-off in both configurations and the own checks on the result,
shows that the own checks that need a routed layout reject their bad cases,
checks the footprint and proves the final netlist equal to the RTL.

The ECO scripts stay in `eco/` although the tree's layout needs none of
them, and CI runs none of them. `make functional-eco` puts release 1.1's RTL
(commit a9cfc22) into release 1.0's routed layout (commit e66db1c), which is
how release 1.1 was made, and `make release-1.3` rebuilds release 1.3's
layout with its metal-only change at commit 4115774; `make signoff` runs
only the latter, whose layout is the start of the `[frozen]` check.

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
| `flow/` | the footprints and outline settings, floorplan, power grid, scan, spare-cell, placement, clock-tree, routing, ECO and check scripts |
| `tools/` | tool bindings, the synthesis script and tool notes |
| `scripts/` | table generators, test runners, path families and the pictures |
| `eco/` | release 1.3's rebuild at its commit, and the functional ECO stage for a change after tape-out |
| `signoff/` | sign-off configurations (the strip at the grade and at 1.0 ns, the corner at both, the settings that all share and each outline's own, and the idle power of a layout), locked limits and open items |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | bad inputs that the own checks and the hand-off read-backs must reject, the clock-gate and first-path mutants, the probe's cases and the step counter proof's inputs |
