# Grassland-RICH Cherenkov engine

`cherenkov_engine` is the Cherenkov-angle reconstruction engine of the RICH
trigger processor: one flat block on IHP SG13G2 at 120.24 MHz with ten SRAM
macros. For each track state it builds a 64 x 64 pixel angle map around the
ring center, looks up every hit of the event, fills a 128-bin angle histogram
and sends the peak's angle, photon count and quality to the result port. The
track finder's 144-bit result bus passes through in exactly two cycles.

<p>
<img src="runs/layout.png" width="49%" alt="Routed layout of run clock-wires: map banks along the north and south edges, hit buffers on the west edge">
<img src="runs/placement_small.png" width="49%" alt="Placement of run clock-wires: cells colored by RTL unit, SRAMs, pins and the clock trunk">
</p>

Run `clock-wires` (commit `6305302`): the routed layout on the left
(`make picture`), and on the right its placement with cells colored by RTL
unit, the pins, the clock trunk and the data flow (`make placement-picture`,
[larger](runs/placement.png)). Cells that synthesis left without a
hierarchical name take the unit of their neighbours in the netlist.

The plan and floorplan are in [doc/specification.rst](doc/specification.rst)
and [doc/floorplan.rst](doc/floorplan.rst), the ports, registers and results in
[doc/interface.rst](doc/interface.rst), the review table in
[doc/design_review.rst](doc/design_review.rst), and what the chip's top level
needs to know in [doc/integration.rst](doc/integration.rst). The tools that run each step,
and their versions, are listed in [tools/README.rst](tools/README.rst).

**Status: not signed off.** The whole sign-off command passes on the routed
block (`SIGNOFF PASS`, run `clock-wires`), but the project's own clock
routing check finds 65 violations, which stand in `signoff/pending`.

**RTL freeze:** commit `98bb2ab`. The outline is frozen with it: die
2,347.20 x 1,485.54 um, core 2,311.68 x 1,447.74 um. Later RTL changes need a
reason from a report, a review or a failing test. One has been made since: in
commit `f0e630b` the register bridge waits 16 core cycles after a fabric
reset, for a failing bench run (record in
[runs/bridge_tick.rst](runs/bridge_tick.rst)).

## Targets and results

Figures come from commit `6305302`, run `clock-wires` (record in
[runs/ties_and_clock_wires.rst](runs/ties_and_clock_wires.rst)), unless a row
names another run.

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup | 8.3167 ns at slow, 1.08 V, 125 C, 5% OCV | worst slack +0.88 ns in `func`, +1.66 ns in `shift` | sign-off slack |
| hold | slow and fast | worst slack +0.077 ns (fast), +0.243 ns (slow) | sign-off slack |
| core clock insertion, skew | 3.5 ns, 0.6 ns | 1.869 ns, 0.470 ns at slow; 0.784 ns, 0.184 ns at fast | `make clock-tree-report` |
| SRAM clock lead | about 0.3 ns | 0.33 to 0.39 ns at slow | `make clock-tree-report` |
| fabric clock | 50 MHz, 8 ns port delays | met in every mode and corner | sign-off slack |
| scan shift | 25 MHz | setup +1.66 ns, hold +0.077 ns; nine chains shift on the final netlist | sign-off slack, `make scan-shift` |
| port delays | 3.3 ns south, 3.7 ns north, 4.2 ns west | met; port register skew at most 0.059 ns in `func` and 0.071 ns in `shift` | sign-off slack, clocks |
| track interval | at most 2,048 cycles, `LANES` x interval at most 4,096 cycles | 2,048 cycles, `LANES` = 2 | bench `test=workload` |
| pass-through | exactly 2 cycles | 2 flops on every bit of the final netlist, 2 cycles in every bench run | `make pass-through-check`, bench |
| hit to bin | at most 8 cycles | 7 register stages on every path | `make hit-latency-check` |
| instances as placed | about 33,000 in the requirements' estimate; planned about 44,400 with two lanes, within 5% | 44,389 | `make instance-count` |
| utilization, outline | 52% at 1.6:1, frozen at RTL freeze | 52.4% routed; core 1.597:1 | `make utilization-check` |
| static IR drop | 3% per rail | 0.130% VDD, 0.127% VSS | sign-off ir |
| clock routing rule | 0 violations | 65 | `make rule-clock-routing`; open |
| cell spacing rule | 0 violations | 0 | `make rule-cell-spacing` |
| Metal5 track rule | 0 violations | 0 | `make rule-metal5-tracks` |
| DRC, LVS | clean, no waiver | clean, with the SRAMs as the kit's black boxes and density not checked | sign-off drc, lvs |

This is the only level of the design, so no flat timing across a hierarchy is
needed, and its IR-drop share is the whole 3%.

## Building

You need the installed kit (`$PDK_ROOT/ihp-sg13g2`), OpenROAD-flow-scripts
(`$FLOW_HOME`), Verilator, KLayout's Python module, jq and the machine's
`signoff` command, which is the project's sign-off.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off of the sources, the bench, coverage and mutants, synthesis, the flow through detailed placement, flow checks, equivalence, early sign-off, and the floorplan check on the placed design and on four bad copies of it |
| `make synth` | synthesis only |
| `make flow` | floorplan to detailed placement |
| `make cts`, `make grt`, `make route`, `make gds` | clock tree, global route, detailed route, GDS |
| `make eco` | ECO on the routed design, then the widening of tapered clock wires; its results are the final layout |
| `make handoff` | GDS, netlist, LEF abstract, SDC, and Liberty and SPEF at slow, typical and fast, in `build/handoff` |
| `make signoff` | synthesis to the hand-off views from a clean checkout, then the whole sign-off and the project's own checks; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make checks`, `make check-cases` | the project's own checks, and each of them on a bad input |
| `make bench-lanes2`, `make bench-lanes4` | the testbench at either lane count, outside sign-off |
| `make bench-clock-ratio` | the bench's fabric reset run at eight core clock periods from 8.3167 to 60 ns |
| `make power-sources` | the sign-off feed points, written to `signoff/power_sources.toml` |
| `make picture` | the layout picture |

`make signoff THREADS=8` on a clean clone of commit `deac534` reproduced run
`clock-wires`, recorded figures and all (sign-off's record check passed), in
31.5 minutes. It exits with an error because the clock routing check fails,
as listed below.

Each stage reruns when the content of its own sources changes, not their
dates (checksums in `build/stamps`), so a fresh checkout beside an earlier
build reruns nothing that is current.

`.ci/run` installs the packages that `make ci` uses and runs it. Every target
runs on four threads unless `THREADS` says otherwise. With `THREADS=8`, synthesis
to the hand-off views takes about two minutes. The whole sign-off takes about 30
minutes, most of it DRC.

## Open items

- Clock routing rule: 65 violations. The router enters cell pins through
  via stacks that step sideways on Metal2 and Metal3 (51, of them 18 at the
  histogram's bin clock gates under the pass-through bus), and leaves one
  short clock shape on TopMetal1. It also narrows ruled clock wires where
  they cross a pin's cell. The ECO stage widens those again, but 13 have no
  room. Detailed-route variants, more free sites beside clock cells and
  keep-outs beside clock pins did not remove the steps (runs
  `clock-routing-trials`, `clock-padding`, `padding-8` and `pin-keepouts`),
  and the count moves by up to a third from one netlist draw to the next.
- Three mutants survive sign-off's mutant check. Each is equivalent at the
  ports, and an assertion in the RTL states the property that it rests on
  (see [tb/README.rst](tb/README.rst)).
- The ECO stage repairs on the flow's own extraction. On run `clock-wires`
  sign-off's worst setup slack was 42 ps and its worst hold slack 19 ps lower
  than the flow's (on run `bridge-tick` setup was 24 ps higher and hold
  11 ps lower). Nothing checks that gap automatically.
- The router keeps only the kit's spacing from the reserved Metal5 tracks,
  not the clock's doubled spacing. Run `tie-share` had a clock via 0.30 um
  from a reserved track, which only the project's Metal5 track check found.
  The final layout has none.
- Sign-off states what it left out: equivalence was proved with `scan_en` at
  0 only, and 62 of 24,165 compare points of the RTL check rest on 20,000
  random cycles rather than a proof. The crossings listed as `other` (the
  resets in test mode, and the fabric reset into the bridge's catch flop) rest
  on their written reasons and are not verified. Power leaves out glitches. Its
  routing check holds the clock nets to the kit's spacing, and only the
  project's clock routing check measures double spacing.

Runs and their records are in [runs/](runs/).
