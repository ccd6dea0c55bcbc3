# Grassland-RICH Cherenkov engine

`cherenkov_engine` is the Cherenkov-angle reconstruction engine of the RICH
trigger processor: one flat block on IHP SG13G2 at 120.24 MHz with ten SRAM
macros. For each track state it builds a 64 x 64 pixel angle map around the
ring center, looks up every hit of the event, fills a 128-bin angle histogram
and sends the peak's angle, photon count and quality to the result port. The
track finder's 144-bit result bus passes through in exactly two cycles.

The block comes in two grades from one RTL, which fill the same slot (die,
pins, supply straps, reserved Metal5 tracks and layout rules): the two-lane
grade of release 1.0 at 2,048 cycles per track, and the four-lane grade at
1,024 cycles per track. Release 1.2 changed the four-lane grade by a
functional ECO on its routed layout: each result carries the track's mirror
segment in `result_data[61:58]`, and 49 islands of spare cells stand ready for
metal-only changes (grade `lanes4_eco`). Release 1.3 is such a change: 30 of
those spares give `STATUS` three stall-cause bits and `CAPABILITY` a metal
revision, and only metal and via layers differ from release 1.2 (grade
`lanes4_metal`). Release 1.4 puts every grade's test protocol and shift
constraints in the tester's cycle order and moves no layout. Release 2.0
lays release 1.3's function out anew in a slot 16% smaller, at 66% core
utilization, with the pass-through's second stage at the north pins, planned
reset and scan enable trees and spare islands from the first placement
(grade `lanes4_compact`).

<p>
<img src="runs/lanes4_compact/layout.png" width="49%" alt="Routed layout of the release 2.0 grade: map banks along the north and south edges, hit buffers on the west edge, in the smaller slot">
<img src="runs/lanes4_compact/placement_small.png" width="49%" alt="Placement of the release 2.0 grade: cells colored by RTL unit, the pass-through's two stages in the south and north gaps">
</p>

The release 2.0 grade (run `compact-closure`): the routed layout on the left
(`make picture GRADE=lanes4_compact`), and on the right its placement with
cells colored by RTL unit and the clock trunk in black
(`make placement-picture GRADE=lanes4_compact`,
[larger](runs/lanes4_compact/placement.png)); the pass-through's stage 1
stands in the south gap and stage 2 in the north gap. The earlier grades'
pictures are in [runs/lanes4_metal/](runs/lanes4_metal/),
[runs/lanes4_eco/](runs/lanes4_eco/), [runs/lanes4/](runs/lanes4/) and
[runs/layout.png](runs/layout.png), [runs/placement.png](runs/placement.png).
Cells that synthesis left without a hierarchical name take the unit of their
neighbours in the netlist.

The plan and floorplan are in [doc/specification.rst](doc/specification.rst)
and [doc/floorplan.rst](doc/floorplan.rst), the ports, registers and results in
[doc/interface.rst](doc/interface.rst), the review table in
[doc/design_review.rst](doc/design_review.rst), what the chip's top level
needs to know in [doc/integration.rst](doc/integration.rst), and the release
notes in [doc/release.rst](doc/release.rst). The tools that run each step,
and their versions, are listed in [tools/README.rst](tools/README.rst).

## Status

**Release 2.0** is commit `cdc3da2`. It lays release 1.3's four-lane
function out anew in a slot 16% smaller, as the grade `lanes4_compact`: a die
of 2,162.40 x 1,351.56 um around a core that holds the first placement at
65%, both map rows 48 um west so that the track port fits east of bank B3,
the pass-through's stage 1 fenced in the south gap and stage 2 in the north
gap, planned reset and scan enable trees, and 40 spare islands placed before
global placement. This outline is the grade's own target and takes the place
of the specification's 52% for this grade alone; the released grades keep
the 52% outline, and the locked die-area goal binds the compact grade too.
Every mask is new. From a clean checkout of that commit, `make signoff
GRADE=lanes4_compact SIGNOFF_ARGS=--record` gave `SIGNOFF PASS` (30 checks)
with every project check passing, `signoff run --release` passed (31
checks), and the four released grades, built in the same clone, each passed
`make release-def-compare` (record: [runs/release_2_0.rst](runs/release_2_0.rst);
the outline's derivation: [runs/compact_first.rst](runs/compact_first.rst);
what failed on the way, its cause and fix:
[runs/compact_closure.rst](runs/compact_closure.rst)). Commits `1a5341b` and
`edc15eb` after it give CI's floorplan check and two bad-input cases the
grade's own inputs; no input of a layout, view or sign-off check changed.

| target | limit | release 1.3, `lanes4_metal` | release 2.0, `lanes4_compact` | source |
|---|---|---|---|---|
| die area | at most 2,964,000 um2 (the grade's goal), 3,490,000 um2 (locked) | 3,487,139 um2 | 2,922,613 um2 (2,162.40 x 1,351.56 um, 1.5999:1) | sign-off goals |
| core utilization | at least 64.5%, planned 65% | 55.0% | 66.4% (64.9% as first placed) | sign-off goals, `make utilization-check` |
| core clock, setup | 8.3167 ns at slow | +0.798 ns `func` and `shift` | +0.875 ns `func`, +1.846 ns `shift` | sign-off slack |
| hold | fast | +0.069 ns | +0.037 ns in both modes | sign-off slack |
| reset recovery, removal | met | met | core reset recovery +4.799 ns slow, +6.652 ns fast; fabric reset removal +1.226 ns slow, +0.456 ns fast | sign-off slack |
| pass-through | exactly 2 cycles; stage 1 south, stage 2 north | 2 flops, both in the south half | 2 flops; 144 stage 1 flops in the south half, 144 stage 2 flops in the north half; stage 1 to 2 +5.569 ns over 1,168 um | `make pass-through-check`, `make path-classes` |
| reset and `scan_en` trees | at most 8 levels | 19 and 18 | 4 and 5 (fabric reset 1) | `make tree-levels` |
| clock insertion, skew at slow | 3.5 ns, 0.6 ns | 1.916 ns, 0.482 ns | 1.609 ns, 0.445 ns (fast 0.690, 0.191 ns) | `make clock-tree-report` |
| static IR drop | 3% | 0.089% VDD, 0.101% VSS | 0.125% VDD, 0.344% VSS | sign-off ir |
| power, typical, workload | not limited | 55.94 mW | 56.39 mW | sign-off power |
| global route | no overflow | 1 edge at capacity (release 1.1's layout) | 1 edge one track over its adjusted capacity, with free tracks, at hit buffer 0's corner; none in the corridor or gaps | global route report |
| rules: clock routing, cell spacing, Metal5 tracks | 0 each | 0, 0, 0 | 0, 0, 0 | `make rule-checks` |
| DRC, LVS, antenna | clean | clean | clean | sign-off drc, lvs, antenna |
| spares | islands of release 1.2's kinds within 300 um of logic | 49 islands | 40 islands, logic within 215 um | `make spare-check` |
| pins | release 1.3's by name, edge, layer and order | | 9 of 9 items equal | `make abstract-pins` |
| instances | planned 50,000 within 5% | 49,992 | 49,468 | `make instance-count` |
| track interval | 1,024 cycles | 1,024 | 1,024; large events 1,024.0 | bench, `make bench-large-events` |
| released DEFs | byte for byte | | all four equal | `make release-def-compare` |

**Release 1.4** is commit `eb13505`. It corrects the hand-off's STIL test
protocol and the shift constraints together, for all four grades: every
tester cycle now forces every input at 0 ns, strobes every output at 15 ns
and pulses the clocks from 20 to 30 ns (until release 1.3 the clocks rose
first, so the first shift of every load took an input not yet forced), the
shift constraints give every input 20 ns and every output 10 ns
(`-waveform {20 30}`), and capture has one procedure for each clock, with the
other held at 0. No layout moved: every grade's final DEF equals its
release's, byte for byte (`make release-def-compare`, which now holds each
grade's own DEF too), and the abstracts and timing models equal the
committed views. From a clean checkout of that commit, `make signoff
SIGNOFF_ARGS=--record` and then `signoff run --release` ran for each grade,
one whole sign-off at a time (record: [runs/release_1_4.rst](runs/release_1_4.rst);
the change, its checks and the shift figures before and after:
[runs/test_protocol.rst](runs/test_protocol.rst)). The commits after it add
documents and run records, and `795613b` mends one bad-input case's command
line (the swapped scan DEF case lacked the protocol argument that the scan
shift check now needs); no input of any layout, hand-off view or sign-off
check changed.

| grade | build | final DEF | shift setup at slow, before and after | shift hold at fast, before and after | release 1.4 sign-off |
|---|---|---|---|---|---|
| two-lane | `make signoff` | release 1.1's | +1.951 ns, +1.951 ns | +0.091 ns, +0.091 ns | `SIGNOFF PASS`, run `release-1.4-lanes2`; `--release` passed |
| four-lane | `make signoff GRADE=lanes4` | release 1.1's | +1.400 ns, +1.400 ns | +0.068 ns, +0.068 ns | `SIGNOFF PASS`, run `release-1.4-lanes4`; `--release` passed |
| four-lane with the segment | `make signoff GRADE=lanes4_eco` | release 1.2's | +1.353 ns, +1.353 ns | +0.068 ns, +0.068 ns | `SIGNOFF PASS`, run `release-1.4-lanes4_eco`; `--release` passed |
| metal fix | `make signoff GRADE=lanes4_metal` | release 1.3's | +0.798 ns, +0.798 ns | +0.069 ns, +0.069 ns | `SIGNOFF PASS`, run `release-1.4-lanes4_metal`; `--release` passed |

The worst shift paths rest on bounds that the waveform does not move: the
bridge's one-core-period maximum delay between the clocks (and on the ECO
grade the reset's bound from its pin) for setup, and a pass-through input or
a register pair with 0 ns minimum for hold (run `test-protocol`, sign-off's
slack check on the same layouts with release 1.3's and release 1.4's
constraints). The input port paths lost the 10 ns that their budget grew:
the worst listed one, `scan_en` into a register, went from +25.8 to
+15.8 ns on the two-lane grade and from +25.4 to +15.4 ns on the metal grade.
`make protocol-timing` (every table and cycle, each capture one clock) and
`make scan-shift` (the protocol's cycle, a capture for each clock) pass on
every grade, and each of their new bad inputs fails, the cycle of release 1.3
among them. No pattern tool is installed, so none has read the protocol; its
timing rests on sign-off's shift-mode analysis of the same waveform.

**Release 1.3** is commit `0f993cd`. It adds the stall causes to `STATUS`
(`TRACK_PENDING`, `RESULT_WAITING`, `HIT_EVENT_HELD`) and `REVISION` = 1 to
`CAPABILITY` bits 7:4, by a metal-only ECO on release 1.2's spare cells, as
the grade `lanes4_metal`. Only that grade carries the new bits; the release
1.1 grades and release 1.2's grade stay as they were, and `make
release-def-compare` shows release 1.2's grade building to release 1.2's
final DEF and its base to release 1.1's, byte for byte (the two-lane grade's
build on the main line was current and equals release 1.1's too). A clean
checkout of the release commit built with `make signoff GRADE=lanes4_metal`
gave `SIGNOFF PASS` (32 checks) with every project check passing, and
`signoff run --release` passed on it (record:
[runs/release_1_3.rst](runs/release_1_3.rst)). Its final DEF equals run
`metal-first`'s. The commits after it add documents and run records; no input
of any layout changed.

| grade | build | sign-off name | cycles per track | `result_data[61:58]` | `STATUS` bits 3:1, `CAPABILITY` bits 7:4 | sign-off |
|---|---|---|---|---|---|---|
| two-lane (release 1.1) | `make signoff` | `cherenkov_engine` | 2,048 | 0 | 0, 0 | `SIGNOFF PASS`, run `release-1.1-lanes2` |
| four-lane (release 1.1) | `make signoff GRADE=lanes4` | `cherenkov_engine-lanes4` | 1,024 | 0 | 0, 0 | `SIGNOFF PASS`, run `release-1.1-lanes4` |
| four-lane with the segment (release 1.2) | `make signoff GRADE=lanes4_eco` | `cherenkov_engine-lanes4_eco` | 1,024 | segment | 0, 0 | `SIGNOFF PASS`, run `release-1.2` |
| metal fix (release 1.3) | `make signoff GRADE=lanes4_metal` | `cherenkov_engine-lanes4_metal` | 1,024 | segment | stall causes, 1 | `SIGNOFF PASS`, run `release-1.3` |

The metal fix's own targets, beside release 1.2's figures (runs `release-1.2`
and `metal-first`; record [runs/metal_first.rst](runs/metal_first.rst), the
bench patch's [runs/metal_fix_bench.rst](runs/metal_fix_bench.rst)):

| target | limit | release 1.2 | release 1.3, metal grade | source |
|---|---|---|---|---|
| core clock, setup | 8.3167 ns at slow | +0.942 ns `func`, +1.353 ns `shift` | +0.798 ns `func` and `shift` (word address to `bridge_read_data[3]` through the spares) | sign-off slack |
| hold | fast | +0.068 ns | +0.069 ns; at the four changed flops +0.409 ns or more | sign-off slack |
| cells added, removed, resized, moved | 0 each | | 0, 0, 0, 0 | sign-off goals, frozen |
| nets rerouted less the cut tie nets | at most 96, twice the 48 mapped nets | | 51 (78 less 27) | sign-off goals |
| frozen: ports, pins, pin order, outline, placement, base layers, clock tree | unchanged, no exception | | unchanged | sign-off frozen |
| clock nets' wires | equal to release 1.2's | | 1,879 nets equal | `make clock-wire-check` |
| masks | metal and via layers only | | 11 layers: Metal1 to TopMetal1, Via1 to TopVia1 | `make mask-compare` |
| spares | listed spares judged as logic, the rest as spares | 490 spares and 147 ties | 30 in use from 11 islands, no flop; 49 islands hold | `make spare-check` |
| release DEFs | checksums of releases 1.1 and 1.2 | | lanes4_eco and its base lanes4 equal | `make release-def-compare` |
| instances, utilization | planned 50,000 and 55% | 49,992, 55.0% | 49,992, 55.0% | `make instance-count`, `make utilization-check` |
| clock insertion, skew at slow | 3.5 ns, 0.6 ns | 1.916 ns, 0.483 ns | 1.916 ns, 0.482 ns | `make clock-tree-report` |
| static IR drop | 3% | 0.089% VDD, 0.101% VSS | 0.089% VDD, 0.101% VSS | sign-off ir |
| power, typical, workload | not limited | 55.94 mW | 55.94 mW | sign-off power |
| rules: clock routing, cell spacing, Metal5 tracks | 0 each | 0, 0, 0 | 0, 0, 0 | `make rule-checks` |
| scan | every chain shifts, lengths as release 1.2 | 9 chains, 8,233 flops | 9 chains, 8,233 flops, 49 spare flops skipped | `make scan-shift` |
| abstract | release 1.2's | | equal byte for byte | `make abstract-compare`, sign-off rebuilt |
| track interval | 1,024 cycles | 1,024 | 1,024; large events 1,024.0 | bench, `make bench-large-events` |

**Release 1.2** is commit `a60fd4c`. It added the result's segment field to
the four-lane grade by a functional ECO on release 1.1's routed four-lane
layout, with spare cells, as the grade `lanes4_eco`. A clean checkout of the
release commit built with `make signoff GRADE=lanes4_eco` gave `SIGNOFF PASS`
with every project check passing, and `signoff run --release` passed on it
(record: [runs/release_1_2.rst](runs/release_1_2.rst); the ECO's figures and
what failed on the way: [runs/eco_first.rst](runs/eco_first.rst)).

The ECO grade's own targets, against release 1.1's four-lane figures (runs
`release-1.1-lanes4` and `release-1.2`):

| target | limit | release 1.1, four-lane | release 1.2, ECO grade | source |
|---|---|---|---|---|
| core clock, setup | 8.3167 ns at slow | +0.942 ns `func`, +1.400 ns `shift` | +0.942 ns `func`, +1.353 ns `shift` | sign-off slack |
| hold | fast | +0.068 ns | +0.068 ns | sign-off slack |
| patch cells added | at most 284, twice the estimate of 142 | | 142 (106 gates, 32 flops, 4 leaf buffers) | sign-off goals |
| patch nets rerouted | at most 594, twice the estimate of 297 | | 497 | sign-off goals |
| spare cells and ties | 49 islands of 10 and 3, logic within 300 um | | 490 and 147, logic within 196 um | `make spare-check` |
| frozen: ports, pins, pin order, outline, placement, clock tree | unchanged but the listed ECO cells | | unchanged; 10 cells removed, 4 leaf buffers and 32 flops added, as listed | sign-off frozen |
| new flops' clocks | `core_clk` through buffers (and the root's inverter pair) | | 32 flops on 4 new leaves | `make clock-trace` |
| instances, utilization | planned 50,000 and 55% | 49,223, 54.7% | 49,992, 55.0% | `make instance-count`, `make utilization-check` |
| clock insertion, skew at slow | 3.5 ns, 0.6 ns | 1.873 ns, 0.443 ns | 1.916 ns, 0.483 ns | `make clock-tree-report` |
| static IR drop | 3% | 0.089% VDD, 0.101% VSS | 0.089% VDD, 0.101% VSS | sign-off ir |
| power, typical, workload | not limited | 55.74 mW | 55.94 mW | sign-off power |
| rules: clock routing, cell spacing, Metal5 tracks | 0 each | 0, 0, 0 | 0, 0, 0 | `make rule-checks` |
| scan | every chain shifts | 9 chains, 8,201 flops | 9 chains, 8,233 flops, 49 spare flops skipped | `make scan-shift` |
| abstract | release 1.1's slot | equal | equal (the four-lane abstract byte for byte) | `make abstract-compare` |

**Release 1.1** is commit `0144431`. It added the four-lane grade and
keeps the two-lane grade buildable and signed off. The commits after it add
these documents and the run records that describe it, and one change of the
clock pass (`01e820a`) for a case that neither release layout meets: rebuilt
at that commit, both grades' final DEFs equal the release builds'. Both grades were built
from a clean checkout of that commit with `make signoff`, and each gave
`SIGNOFF PASS` with every project check passing; `signoff run --release`
passed on each. Record: [runs/release_1_1.rst](runs/release_1_1.rst).
`tb/pending`, the one list of open items, is empty.

| grade | build | sign-off name | cycles per track | sign-off |
|---|---|---|---|---|
| two-lane | `make signoff` | `cherenkov_engine` | 2,048 | `SIGNOFF PASS`, run `release-1.1-lanes2` |
| four-lane | `make signoff GRADE=lanes4` | `cherenkov_engine-lanes4` | 1,024 | `SIGNOFF PASS`, run `release-1.1-lanes4` |

**What changed in the two-lane grade since release 1.0.** Its RTL now starts
a track's setup and walk before the track is paired with its hits (the
four-lane grade's rate needs it, and both grades share the RTL), and the clock
pass no longer bridges antennas over TopMetal1. Its layout is therefore new:
the final DEF differs from run `closure`'s, and it was signed off again. Its
abstract declares both clock pins `USE CLOCK`; size, pins, straps and Metal5
openings are those of release 1.0's abstract (`make abstract-compare` against
it finds only the two `USE` changes). The hand-off also carries the scan
chains as a scan DEF and a STIL protocol.

**Release 1.0** is commit `1ab5ddd`, the layout of run `closure`
(record in [runs/release.rst](runs/release.rst)).

**RTL freeze:** commit `98bb2ab`. Later RTL changes need a reason from a
report, a review or a failing test. Three have been made since: in commit
`f0e630b` the register bridge waits 16 core cycles after a fabric reset, for
a failing bench run ([runs/bridge_tick.rst](runs/bridge_tick.rst)); in commit
`cb678ed` the top's lane count comes from the define `CHERENKOV_LANES`; and in
commit `c4ea401` the setup and walk start on the track alone, for the failing
large-event run at four lanes ([runs/lanes4_first.rst](runs/lanes4_first.rst)).

## Targets and results

Figures come from the clean-checkout builds of commit `0144431` (runs
`release-1.1-lanes2` and `release-1.1-lanes4`, record in
[runs/release_1_1.rst](runs/release_1_1.rst)) unless a row names another run.
The limits are the specification's and apply to both grades; the four-lane
grade's own rate target stands in its sign-off variant.

| target | limit | two-lane grade | four-lane grade | source |
|---|---|---|---|---|
| core clock, setup | 8.3167 ns at slow, 1.08 V, 125 C, 5% OCV | +0.873 ns in `func`, +1.951 ns in `shift` | +0.942 ns in `func`, +1.400 ns in `shift` | sign-off slack |
| hold | slow and fast | +0.091 ns (fast) | +0.068 ns (fast) | sign-off slack |
| core clock insertion, skew | 3.5 ns, 0.6 ns | 1.689 ns, 0.448 ns at slow; 0.717 ns, 0.191 ns at fast | 1.873 ns, 0.443 ns at slow; 0.796 ns, 0.192 ns at fast | `make clock-tree-report` |
| SRAM clock lead | about 0.3 ns | 0.29 to 0.36 ns at slow | 0.32 to 0.39 ns at slow | `make clock-tree-report` |
| fabric clock, port delays | 50 MHz; 3.3, 3.7, 4.2 and 8 ns budgets in `func`; since release 1.4, 20 ns in and 10 ns out in `shift` | met in every mode and corner | met in every mode and corner | sign-off slack, clocks |
| track interval, locked bench | at most 2,048 cycles, `LANES` x interval at most 4,096; four-lane grade at most 1,024 | 2,048, `LANES` = 2 | 1,024, `LANES` = 4 | bench `test=workload` |
| track interval, 2,048-hit events at one beat a cycle | 4,096 / `LANES` | 2,048.0 | 1,024.0 | `make bench-large-events` |
| pass-through | exactly 2 cycles | 2 flops on every bit | 2 flops on every bit | `make pass-through-check`, bench |
| hit to bin | at most 8 cycles | 7 register stages | 7 register stages | `make hit-latency-check` |
| instances as placed | planned 44,400 (two lanes), 49,200 (four lanes), within 5% | 44,605 | 49,223 | `make instance-count` |
| utilization | planned 52% and 55%, within 4 points | 52.2% | 54.7% | `make utilization-check` |
| outline | die 2,362.08 x 1,476.30 um, 1.6:1, at most 3,490,000 um2 | 3,487,139 um2, 1.6000:1 | the same, abstract equal to release 1.0's slot | sign-off goals, `make abstract-compare` |
| static IR drop | 3% per rail | 0.120% VDD, 0.137% VSS | 0.089% VDD, 0.101% VSS | sign-off ir |
| power, typical, workload | not limited | 40.38 mW | 55.74 mW | sign-off power |
| antenna | kit's ratios | met (and on the second draw after commit `01e820a`, see Open items) | met | sign-off antenna |
| clock routing rule | 0 violations | 0 (and 0 on a second draw, `PLACE_SEED=2`) | 0 (and 0 on a second draw, `PLACE_SEED=2`) | `make rule-clock-routing` |
| cell spacing rule | 0 violations | 0 (and on the second draw) | 0 (and on the second draw) | `make rule-cell-spacing` |
| Metal5 track rule | 0 violations | 0 (and on the second draw) | 0 (and on the second draw) | `make rule-metal5-tracks` |
| DRC, LVS | clean, no waiver | clean | clean | sign-off drc, lvs |
| scan | every chain shifts; chains in the hand-off | 9 chains, 7,470 flops, scan DEF checked | 9 chains, 8,201 flops, scan DEF checked | `make scan-shift` |
| hand-off views | abstract and timing models match the block | abstract 13 of 13 items, the slot of release 1.0; model port slacks within 3.7 ps of the block's (10 ps allowed) | abstract 13 of 13 items, the same slot as the two-lane grade; model port slacks within 4.4 ps of the block's (10 ps allowed) | `make abstract-check`, `make view-compare`, sign-off rebuilt |

DRC and LVS see the SRAMs as the kit's black boxes, and density is not
checked. This is the only level of the design, so no flat timing across a
hierarchy is needed, and its IR-drop share is the whole 3%.

## Building

You need the installed kit (`$PDK_ROOT/ihp-sg13g2`), OpenROAD-flow-scripts
(`$FLOW_HOME`), Verilator, KLayout's Python module, jq and the machine's
`signoff` command, which is the project's sign-off.

Every target builds the two-lane grade in `build/`; add `GRADE=lanes4` for
the four-lane grade, which builds in `build/lanes4` from
`design_lanes4.json` and keeps its views in `views/lanes4`, or
`GRADE=lanes4_eco` for release 1.2, which builds in `build/lanes4_eco` from
the patched copy of the sources (`design_lanes4_eco.json`, patches in
`eco/`) and keeps its views in `views/lanes4_eco`, or `GRADE=lanes4_metal`
for release 1.3, which builds in `build/lanes4_metal` from the copy with
release 1.2's patches and the metal fix's (`design_lanes4_metal.json`) and
keeps its views in `views/lanes4_metal`, or `GRADE=lanes4_compact` for release
2.0, which builds in `build/lanes4_compact` from the same twice-patched copy
(`design_lanes4_compact.json`) with its own flow settings
(`flow/compact/config.mk`, which includes `flow/config.mk`) and keeps its
views in `views/lanes4_compact`.

| command | what it does |
|---|---|
| `make ci` | the test command. Two-lane grade: the bench, synthesis, the flow through detailed placement, flow checks, equivalence, early sign-off and the floorplan check. Four-lane grade: the same with coverage, and the floorplan check on six bad copies of the placement and on one with a spare flop. Release 1.2 grade: the bench with coverage, the large-event run and the patched synthesis. Release 1.3 grade: the bench with coverage and mutants, the large-event run and the twice-patched synthesis. Compact grade (release 2.0): sign-off's lock and design checks, its own synthesis, the flow through detailed placement with its spare islands and trees, flow checks and their spare cases, equivalence, early sign-off and the floorplan check. Every grade's bench includes sign-off's lock and design checks. Mutants run on the twice-patched sources alone, which hold every line of the other grades' RTL. |
| `make synth` | synthesis only |
| `make flow` | floorplan to detailed placement |
| `make cts`, `make grt`, `make route`, `make gds` | clock tree, global route, detailed route (the clock nets first), GDS |
| `make eco` | ECO on the routed design, then the widening of tapered clock wires; its results are the final layout |
| `make eco GRADE=lanes4_eco` | builds the four-lane base, computes the functional patch from the patched synthesis (`build/lanes4_eco/patch`), applies it with the spare islands on the base's routed layout and reroutes what changed |
| `make eco GRADE=lanes4_metal` | builds release 1.2's layout, maps the metal fix onto its spares (`build/lanes4_metal/patch`, checked against the committed `eco/metal_connections.txt` and `eco/metal_spares.txt`; `make metal-lists` renews them), rewires them on release 1.2's routed database with every clock net held and reroutes what changed |
| `make clock-wire-check`, `make mask-compare` | the metal grade's clock nets' wires against release 1.2's final DEF, and its GDS layer by layer against release 1.2's, failing outside the metal and via layers |
| `make release-def-compare` | the grade's own final DEF and, for an ECO grade, that of each grade that it rests on, against its release's checksum in `runs/release_1_1_def.sha256`, `runs/release_1_2_def.sha256` or `runs/release_1_3_def.sha256` |
| `make spare-check`, `make clock-trace` | the ECO grades' spare islands, with the spares in use judged as logic for the metal grade, and the clock of each flop that release 1.2 added traced to `core_clk` |
| `make handoff` | GDS, netlist, LEF abstract, the `func`, `shift` and model SDC, Liberty and SPEF at slow, typical and fast, the scan DEF and STIL protocol, and the three rule reports, in `build/handoff` |
| `make views` | copies the abstract and the three Liberty views into `views/` (or `views/lanes4`), where they are committed; sign-off checks that they equal the ones just built |
| `make signoff` | synthesis to the hand-off views from a clean checkout, then the whole sign-off and the project's own checks; `SIGNOFF_ARGS=--record` renews the grade's rows of `runs/signoff.csv` |
| `make checks`, `make check-cases` | the project's own checks, and each of them on a bad input |
| `make path-classes` | the worst setup and hold path of each class of paths, and what limits it |
| `make bench-large-events` | the large-event rate run of the project's own bench |
| `make clock-violation-table` | each clock routing violation explained by the shapes around it |
| `make bench-lanes2`, `make bench-lanes4` | the locked testbench at either lane count, outside sign-off |
| `make bench-clock-ratio` | the bench's fabric reset run at eight core clock periods from 8.3167 to 60 ns |
| `make power-sources` | the sign-off feed points, written to `signoff/power_sources.toml` (the compact grade's to `signoff/power_sources_lanes4_compact.toml`) |
| `make tree-levels`, `make abstract-pins` | the compact grade's tree levels, and its abstract's pins against release 1.3's |
| `make picture`, `make placement-picture` | the routed layout picture, and the placement by RTL unit |

To rebuild the views after a change of the layout, run `make handoff views`
(with the grade) and commit them. `PLACE_SEED=N` on the make command line
places the design with another seed, for a second draw of a change.

`make signoff THREADS=8` on a clean clone took 34 minutes for the
two-lane grade, 35 for the four-lane grade, 38 for the ECO grade and 41 for
the metal grade (35 for the compact grade, run `release-2.0`, its whole flow
included), most of it sign-off's DRC, with the layouts already built in
that clone (release 1.4's runs; at release 1.3 the metal grade took 43 minutes
with both of its bases built in the same run). With `THREADS=8`, synthesis to the hand-off views takes about three
minutes.

Each stage reruns when the content of its own sources changes, not their
dates (checksums in `build/stamps`), so a fresh checkout beside an earlier
build reruns nothing that is current. The layout does not depend on the thread
count: four and eight threads gave the same DEF, byte for byte.

`.ci/run` installs the packages that `make ci` uses and runs it. Every target
runs on four threads unless `THREADS` says otherwise. On a clean clone of
commit `1a5341b`, with an empty home folder, CI took 20.1 minutes: 3.0 for
the two-lane grade, 7.3 for the four-lane grade, 1.9 for release 1.2's grade,
5.8 for the metal grade and 2.2 for the compact grade (run beside other
checks). It builds no routed layout and no hand-off, so the protocol and
scan checks run in `make signoff` and `make check-cases`, not in CI.

## Open items

Nothing stands in `tb/pending`. These are known and left as they are:

- At the release 2.0 commit `cdc3da2`, CI fails the compact grade's
  floorplan check, which read the two-lane grade's feed points, and
  `make check-cases` fails its changed-outline case on the 52% target as
  well and its changed-slot case against release 1.0's slot; commits
  `1a5341b` and `edc15eb` give them the grade's own inputs. Neither is part
  of `make signoff`.

- Release 2.0's layout is one draw of the placer, and its outline was
  derived from the first placement of that draw. Its trees' buffers and nets
  are kept from every repair, so a slew or load miss on a tree would stand
  until the tree script sizes it (sign-off's electrical check found none).
  The fabric reset's removal at fast (+0.456 ns) and the shift hold at fast
  (+0.037 ns, on a chain link) are the grade's smallest margins. The VSS
  drop (0.344%) is over three times release 1.3's, from the smaller grid,
  still far under 3%. The grid's channel repair adds a VSS strap in two
  pieces beside banks A0 and B0; the views script opens the abstract over
  both. One gcell edge stays one track over its adjusted capacity after global
  route, with free tracks, at hit buffer 0's north-east corner; none is in
  the pass-through corridor or a gap. The grade's global routes keep to the
  track grid, since the router's last resort for an overfull die, closer
  tracks off the grid, broke the clock rule in one layout of the grade. TopMetal1 is not derated in this grade's global route, so signal
  wires cross the hit buffers there. The track port stands 10.56 um from
  the core's east edge, since the pin script keeps it inside the core, so
  the rows moved 48 um west rather than the 15 um that counts the die's
  margin.
- The compact grade reuses release 1.2's spare check, whose reach of 300 um
  and spread of 50 um are the project's own figures. Spares are recognised
  by name, as in the earlier grades.
- Release 1.3's metal fix was drawn once. Its map is checked by random
  simulation before the layout and proved by sign-off's equivalence after
  it. The new worst setup path (+0.798 ns) runs from the fabric clock's word
  address register into the core clock's read-data register, as the read
  path always did; it rests on the qualified crossing's written reason like
  the rest of that path. Sign-off's mutant draw put no mutant into the new
  logic; hand-made mutants of it, which the status run catches, stand in
  ([runs/metal_fix_bench.rst](runs/metal_fix_bench.rst)), and some of that
  run's reads meet their single-cycle states with a small margin. The three
  new assigns of the engine control have no coverage point of their own. The
  timing models were held to their own layout, not compared arc by arc with
  release 1.2's. Spares are still recognised by name, and a later metal fix
  must add its spares to the list of spares in use.
- The clock wire check compares wire elements, so a flow that wrote an
  unchanged clock wire in another form (one segment as two) would fail it.
  The mask comparison works cell by cell, so it would report a change of
  hierarchy that leaves the flat masks the same.
- Release 1.2's ECO was drawn once. The new flops' clock trace passes the
  two inverters at the root of `core_clk`, which every flop of that clock
  has; below the root only buffers stand. Sign-off's mutant draw put no
  mutant into the new logic, so wrong copies of the field that the patched
  bench fails stand in for it ([tb/README.rst](tb/README.rst)). The ECO's
  timing models were held to its own layout, not compared arc by arc with
  release 1.1's. The ECO's goals count nets that the router moved beside the
  changed ones.

- The lanes of the four-lane grade stand where the placer put them, around
  the south end of the pass-through corridor: lanes 0 and 1 east of the hit
  buffers as planned, lanes 2 and 3 not in their own columns. The writes meet
  timing with 2.8 ns or more to spare, so no guide was added.
- In the released grades the pass-through's two flop stages both stand in
  the southern half of the block, while the plan puts stage 2 at the north
  pins. Holding each stage in its gap (run `pass-regions`) left 47
  overflowed global-route edges, so it was not kept there. The long wire
  lies after stage 2, inside the output budget. Release 2.0's grade fences
  each stage in its gap at half fill and closes this
  ([runs/compact_closure.rst](runs/compact_closure.rst)).
- The clock routing rule was measured at 0 on the final layout of each grade
  and on a second placement draw of each. On the two-lane grade's second draw
  (`PLACE_SEED=2`), sign-off's antenna check first failed on one clock net
  (ratio 262.94 against 200 at `clkbuf_6_2__f_core_clk/A`), because the clock
  pass's hand diode found no Metal4 trunk over the pin's stack. Commit
  `01e820a`, after the release, takes a trunk one track beside it; the draw
  then passed antenna, slack and electrical, and both release layouts rebuilt
  at that commit are byte for byte the same
  ([runs/release_1_1.rst](runs/release_1_1.rst)). The clock pass routes a net that still steps
  aside again three times at most and prints what it leaves; another netlist
  may find a case that it does not settle, which the rule check then fails.
- The ECO repairs on the flow's own extraction, with a margin of 0.05 ns on
  setup and hold, and nothing compares the flow's figures with sign-off's
  automatically.
- Three mutants survive sign-off's mutant check in each grade. Each is
  equivalent at the ports, and an assertion in the RTL states the property
  that it rests on (see [tb/README.rst](tb/README.rst)).
- Sign-off states what it left out: equivalence was proved with `scan_en` at
  0 only, and some compare points of the RTL check rest on random cycles
  rather than a proof. The crossings listed as `other` (the resets in test
  mode, and the fabric reset into the bridge's catch flop) rest on their
  written reasons and are not verified. Power leaves out glitches. Metal
  density and fill are not checked, and DRC and LVS see the SRAMs as the
  kit's black boxes.
- No pattern or ATPG tool has read the scan DEF or the STIL protocol: none
  is installed. The protocol's timing rests on sign-off's shift-mode
  analysis of the same waveform, and its order on the scan simulation, which
  models no delays. The cycle order itself (clocks before the forces until
  release 1.3) is closed in release 1.4. The scan simulation's captures
  follow one input bit of each clock (`pass_in[0]`, `ahb_haddr[2]`); the
  fabric capture rests on the bridge taking an address phase in its idle
  state after a reset, and its path's polarity is judged by the flop
  following 0 then 1, not by a computed parity.
- `make check-cases` at the release 1.4 commit fails the swapped scan DEF
  case on a missing argument, not on the swap; commit `795613b` mends the
  case's command line, and at that commit `make check-cases` passed on the
  metal and two-lane grades. Neither the sign-off nor the project checks that
  `make signoff` runs use that case.
- The large-event bench uses one bank pattern for every event, covers neither
  back-pressure nor several tracks an event, and has run only in the
  simulator that sign-off uses.

Runs and their records are in [runs/](runs/).
