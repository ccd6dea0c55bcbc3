# Grassland-RICH Cherenkov engine

`cherenkov_engine` is the Cherenkov-angle reconstruction engine of the RICH
trigger processor: one flat block on IHP SG13G2 at 120.24 MHz with ten SRAM
macros. For each track state it builds a 64 x 64 pixel angle map around the
ring center, looks up every hit of the event, fills a 128-bin angle histogram
and sends the peak's angle, photon count and quality to the result port. The
track finder's 144-bit result bus passes through in exactly two cycles.

<p>
<img src="runs/layout.png" width="49%" alt="Routed layout of run closure: map banks along the north and south edges, hit buffers on the west edge">
<img src="runs/placement_small.png" width="49%" alt="Placement of run closure: cells colored by RTL unit, SRAMs, pins and the clock trunk">
</p>

Run `closure` (commit `c2aee3e`): the routed layout on the left
(`make picture`), and on the right its placement with cells colored by RTL
unit, the pins, the clock trunk and the data flow (`make placement-picture`,
[larger](runs/placement.png)). Cells that synthesis left without a
hierarchical name take the unit of their neighbours in the netlist.

The plan and floorplan are in [doc/specification.rst](doc/specification.rst)
and [doc/floorplan.rst](doc/floorplan.rst), the ports, registers and results in
[doc/interface.rst](doc/interface.rst), the review table in
[doc/design_review.rst](doc/design_review.rst), what the chip's top level
needs to know in [doc/integration.rst](doc/integration.rst), and the release
notes in [doc/release.rst](doc/release.rst). The tools that run each step,
and their versions, are listed in [tools/README.rst](tools/README.rst).

**Status: signed off.** A clean checkout of commit `c2aee3e` built with
`make signoff THREADS=8 SIGNOFF_ARGS=--record` gave `SIGNOFF PASS` (30
checks passed, four not applicable) and passed every project check, with the
clock routing, cell spacing and Metal5 track rules at 0 violations each
(run `closure`, record in [runs/closure.rst](runs/closure.rst)).
`signoff/pending` is empty.

**Release 1.0** is commit `1ab5ddd`: the layout, views and figures of run
`closure`, with the documents and run records that describe them. A clean
checkout of it built with `make signoff` gave `SIGNOFF PASS` with every
project check passing and the figures below, and `signoff run --release`
passed (record in [runs/release.rst](runs/release.rst)).

**RTL freeze:** commit `98bb2ab`. Later RTL changes need a reason from a
report, a review or a failing test. One has been made since: in commit
`f0e630b` the register bridge waits 16 core cycles after a fabric reset, for
a failing bench run (record in [runs/bridge_tick.rst](runs/bridge_tick.rst)).
The outline was made 1.6:1 at the die after the freeze, at the frozen area:
die 2,362.08 x 1,476.30 um, core 2,316.48 x 1,455.30 um (commit `4f2eb48`,
derived in the floorplan document).

## Targets and results

Figures come from commit `c2aee3e`, run `closure` (record in
[runs/closure.rst](runs/closure.rst)), unless a row names another run.

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup | 8.3167 ns at slow, 1.08 V, 125 C, 5% OCV | worst slack +0.919 ns in `func`, +1.331 ns in `shift` | sign-off slack |
| hold | slow and fast | worst slack +0.084 ns (fast), +0.311 ns (slow) | sign-off slack |
| core clock insertion, skew | 3.5 ns, 0.6 ns | 1.621 ns, 0.439 ns at slow; 0.692 ns, 0.188 ns at fast | `make clock-tree-report` |
| SRAM clock lead | about 0.3 ns | 0.27 to 0.37 ns at slow | `make clock-tree-report` |
| fabric clock | 50 MHz, 8 ns port delays | met in every mode and corner | sign-off slack |
| scan shift | 25 MHz | setup +1.331 ns, hold +0.084 ns; nine chains shift on the final netlist | sign-off slack, `make scan-shift` |
| port delays | 3.3 ns south, 3.7 ns north, 4.2 ns west | met; port register skew at most 0.068 ns | sign-off slack, clocks |
| track interval | at most 2,048 cycles, `LANES` x interval at most 4,096 cycles | 2,048 cycles, `LANES` = 2 | bench `test=workload` |
| pass-through | exactly 2 cycles | 2 flops on every bit of the final netlist, 2 cycles in every bench run | `make pass-through-check`, bench |
| hit to bin | at most 8 cycles | 7 register stages on every path | `make hit-latency-check` |
| instances as placed | requirements' estimate about 33,000; planned size about 44,400 with two lanes, within 5% | 44,251 (-0.3% from the plan, +34.1% on the estimate) | `make instance-count` |
| outline | die 1.6:1 on the track grid at the frozen area, 52% utilization | die 2,362.08 x 1,476.30 um, 1.6000:1; 52.0% of the core | `make utilization-check`, floorplan check |
| die area | at most 3,490,000 um2 | 3,487,139 um2 | sign-off goals |
| static IR drop | 3% per rail | 0.100% VDD, 0.108% VSS | sign-off ir |
| antenna | kit's ratios | met | sign-off antenna |
| clock routing rule | 0 violations | 0 (and 0 on two more placement draws) | `make rule-clock-routing` |
| cell spacing rule | 0 violations | 0 | `make rule-cell-spacing` |
| Metal5 track rule | 0 violations | 0 | `make rule-metal5-tracks` |
| DRC, LVS | clean, no waiver | clean, with the SRAMs as the kit's black boxes and density not checked | sign-off drc, lvs |
| hand-off views | abstract and timing models match the block | abstract 12 of 12 items; model port slacks within 3.1 ps of the block's (10 ps allowed) | `make abstract-check`, `make view-compare`, sign-off rebuilt |

This is the only level of the design, so no flat timing across a hierarchy is
needed, and its IR-drop share is the whole 3%.

## Building

You need the installed kit (`$PDK_ROOT/ihp-sg13g2`), OpenROAD-flow-scripts
(`$FLOW_HOME`), Verilator, KLayout's Python module, jq and the machine's
`signoff` command, which is the project's sign-off.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off of the sources, the bench, coverage and mutants, synthesis, the flow through detailed placement, flow checks, equivalence, early sign-off, and the floorplan check on the placed design and on five bad copies of it |
| `make synth` | synthesis only |
| `make flow` | floorplan to detailed placement |
| `make cts`, `make grt`, `make route`, `make gds` | clock tree, global route, detailed route (the clock nets first), GDS |
| `make eco` | ECO on the routed design, then the widening of tapered clock wires; its results are the final layout |
| `make handoff` | GDS, netlist, LEF abstract, the `func`, `shift` and model SDC, Liberty and SPEF at slow, typical and fast, the scan DEF and STIL test protocol, and the three rule reports, in `build/handoff` |
| `make views` | copies the abstract and the three Liberty views into `views/`, where they are committed; sign-off checks that they equal the ones just built |
| `make signoff` | synthesis to the hand-off views from a clean checkout, then the whole sign-off and the project's own checks; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make checks`, `make check-cases` | the project's own checks, and each of them on a bad input |
| `make clock-violation-table` | each clock routing violation explained by the shapes around it |
| `make bench-lanes2`, `make bench-lanes4` | the testbench at either lane count, outside sign-off |
| `make bench-clock-ratio` | the bench's fabric reset run at eight core clock periods from 8.3167 to 60 ns |
| `make power-sources` | the sign-off feed points, written to `signoff/power_sources.toml` |
| `make picture`, `make placement-picture` | the routed layout picture, and the placement by RTL unit |

To rebuild the views after a change of the layout, run `make handoff views`
and commit `views/`. `PLACE_SEED=N` on the make command line places the
design with another seed, for a second draw of a change.

`make signoff THREADS=8` on a clean clone of commit `c2aee3e` built run
`closure` in 38 minutes, most of it sign-off's DRC.

Each stage reruns when the content of its own sources changes, not their
dates (checksums in `build/stamps`), so a fresh checkout beside an earlier
build reruns nothing that is current. The layout does not depend on the thread
count: four and eight threads gave the same DEF, byte for byte.

`.ci/run` installs the packages that `make ci` uses and runs it. Every target
runs on four threads unless `THREADS` says otherwise. With `THREADS=8`,
synthesis to the hand-off views takes about three minutes.

## Open items

Nothing stands in `signoff/pending`. These are known and left as they are:

- The pass-through's two flop stages both stand in the southern half of the
  block, while the plan puts stage 2 at the north pins. Holding each stage in
  its gap (run `pass-regions`) left 47 overflowed global-route edges, so it
  was not kept. The long wire lies after stage 2, inside the output budget.
- The clock routing rule was measured at 0 on three placement draws of the
  final change set. The clock pass routes a net that still steps aside again
  three times at most and prints what it leaves; another netlist may find a
  case that it does not settle, which the rule check then fails.
- The ECO repairs on the flow's own extraction, with a margin of 0.05 ns on
  setup and hold. On run `closure` sign-off read setup 45 ps higher and hold
  8 ps lower than the flow.
- Three mutants survive sign-off's mutant check. Each is equivalent at the
  ports, and an assertion in the RTL states the property that it rests on
  (see [tb/README.rst](tb/README.rst)).
- Sign-off states what it left out: equivalence was proved with `scan_en` at
  0 only, and 61 of 24,165 compare points of the RTL check rest on 20,000
  random cycles rather than a proof. The crossings listed as `other` (the resets in test
  mode, and the fabric reset into the bridge's catch flop) rest on their
  written reasons and are not verified. Power leaves out glitches. Metal
  density and fill are not checked, and DRC and LVS see the SRAMs as the
  kit's black boxes.

Runs and their records are in [runs/](runs/).
