# Grassland-RICH Cherenkov engine

`cherenkov_engine` is the Cherenkov-angle reconstruction engine of the RICH
trigger processor: one flat block on IHP SG13G2 at 120.24 MHz with ten SRAM
macros. For each track state it builds a 64 x 64 pixel angle map around the
ring center, looks up every hit of the event, fills a 128-bin angle histogram
and sends the peak's angle, photon count and quality to the result port. The
track finder's 144-bit result bus passes through in exactly two cycles.

Every grade is built from one RTL, the two-lane grade at 2,048 cycles per
track and the four-lane grades at 1,024. Release 2.3 mends four faults of the
RTL and the constraints that every earlier grade has (the table change under
traffic, the wait after a fabric reset at a 2:1 clock ratio, transfers made
in a fabric reset, and the release of the bridge's catch flop) and lays out
anew the four grades that the project offers: the two-lane and four-lane
grades in release 1.1's slot, and the low-power grade (release 2.1) and the
speed grade at 7.5 ns (release 2.2) in release 2.0's slot, 16% smaller. The
ECO grades of releases 1.2 and 1.3 and the compact grade of release 2.0 keep
the faults in their layouts and are withdrawn. Release 2.4 mends the speed
grade's layout alone: an antenna cure after its ECO moves one clock net,
which broke the antenna rule at map banks B0 and B1, onto Metal2 and Metal3.

<p>
<img src="runs/lanes4_fast/layout.png" width="49%" alt="Routed layout of the speed grade at release 2.4: map banks along the north and south edges, hit buffers on the west edge, in release 2.0's slot">
<img src="runs/lanes4_fast/placement_small.png" width="49%" alt="Placement of the speed grade at release 2.4: cells colored by RTL unit, the pass-through's two stages in the south and north gaps">
</p>

The speed grade's release 2.4 layout in run `release-2.4-layout`, whose
pictures equal release 2.3's at this scale: the routed layout (left, `make picture GRADE=lanes4_fast`) and the placement by RTL unit
with the clock trunk in black (right, `make placement-picture
GRADE=lanes4_fast`, [larger](runs/lanes4_fast/placement.png)). Stage 1 of the
pass-through stands in the south gap and stage 2 in the north gap, and the
histogram fills the band above hit buffer 0 and the middle. Cells that
synthesis left without a hierarchical name take the unit of their neighbours.
The other grades' pictures are in [runs/](runs/) (two lanes),
[runs/lanes4/](runs/lanes4/) and [runs/lanes4_lp/](runs/lanes4_lp/).

## Grades

Release 2.4 is commit `6c12f73`, which mends the speed grade's layout. The
other three grades are release 2.3's (commit `94b51bd`). Each offered grade
was laid out anew from release 2.3's RTL and constraints:

| grade | release of its function, of its layout | sign-off of its layout | die (um2, W x H in um) | power (mW, typical, workload) | setup (ns, slow, `func`, `shift`) | hold (ns, fast) | `ahb_hresetn` recovery, removal (ns, slow, fast) |
|---|---|---|---|---|---|---|---|
| `lanes2`, two lanes (`GRADE=lanes2`, the default) | 1.0, 2.3 | `SIGNOFF PASS`, and `--release` too, run `release-2.3` | 3,487,139, 2,362.08 x 1,476.30 | 40.90 | +0.869, +1.691 | +0.058 | +10.881, +0.094 |
| `lanes4`, four lanes (`GRADE=lanes4`) | 1.1, 2.3 | `SIGNOFF PASS`, and `--release` too, run `release-2.3` | 3,487,139, 2,362.08 x 1,476.30 | 55.98 | +0.831, +0.776 (the core reset's bound; shift setup +1.253) | +0.069 | +10.901, +0.091 |
| `lanes4_lp`, low power (`GRADE=lanes4_lp`) | 2.1 (release 1.3's function), 2.3 | `SIGNOFF PASS` (`--release` too), run `release-2.3` at commit `1b09c4f`; its DEF rebuilt equal at `94b51bd` | 2,922,613, 2,162.40 x 1,351.56 | 37.55 | +0.803, +1.293 | +0.076 | +10.840, +0.106 |
| `lanes4_fast`, 7.5 ns (`GRADE=lanes4_fast`) | 2.2 (release 2.1's engine), 2.4 | `SIGNOFF OPEN`: every check passes but `goals`, which stay open; `--release` fails on `goals` alone; run `release-2.4`; not signed off | 2,922,613, 2,162.40 x 1,351.56 | 41.05 | +0.159, +1.598 | +0.075 | +10.760, +0.140 |

Every figure comes from the sign-off run of the grade's layout: run
`release-2.3` for the first three grades (record:
[runs/release_2_3.rst](runs/release_2_3.rst)) and run `release-2.4` for the
speed grade (record: [Release 2.4 build](runs/release_2_4.rst)), whose
figures equal release 2.3's. Sign-off names the two-lane
grade `cherenkov_engine` and every other grade by appending its name
(`cherenkov_engine-lanes4_lp`).

Withdrawn grades. Their layouts keep the four faults that release 2.3 mends
(design review, section Release 2.3, rows N1 to N4). A layout, view,
sign-off or check target of these grades stops at this commit with the
commit to build them at. Their ECO scripts and patches stay in the tree,
outside CI; the patches still build the low-power and speed grades' sources.

| grade | releases | build its layout at | last sign-off |
|---|---|---|---|
| `lanes4_eco`, the segment by functional ECO | 1.2 (`a60fd4c`), 1.4 | `eb13505` | `release-1.4-lanes4_eco`: `SIGNOFF PASS` |
| `lanes4_metal`, stall causes by metal-only ECO | 1.3 (`0f993cd`), 1.4 | `eb13505` | `release-1.4-lanes4_metal`: `SIGNOFF PASS` |
| `lanes4_compact`, release 1.3 in a 16% smaller slot | 2.0 | `cdc3da2` | `release-2.0`: `SIGNOFF PASS` |

The earlier layouts of `lanes2` and `lanes4` (release 1.1, signed off again
at release 1.4 at `eb13505`), of `lanes4_lp` (release 2.1, `19f6968`) and of
`lanes4_fast` (release 2.2, `856fd39`) have the faults too and are replaced.
So is the speed grade's release 2.3 layout (`94b51bd`), which broke the
antenna rule. The [release notes](doc/release.rst) keep their figures.

## Status

Closed at release 2.3: the four faults of the RTL and the constraints (design
review, rows N1 to N4) are mended in every offered grade, each mend with a
test that failed before it and passes now (the locked bench's `registers`
run, `make bench-interface`, `make bench-clock-ratio` at fifteen periods and
`make reset-release-check`). The two-lane, four-lane and low-power grades are signed off: on a clean clone, `make signoff --record` and then `signoff run --release` each gave `SIGNOFF PASS` (the low-power grade at `1b09c4f`, whose DEF the release commit rebuilds byte for byte). Every project check of `make
signoff` passed on each of the four grades, and each grade's final DEF from
the release clone equals the checksum in `runs/release_2_3_def.sha256`.

Closed at release 2.4: the speed grade's layout passes sign-off's antenna
check, which its release 2.3 layout failed on one clock net at map bank B0's
clock pin (ratio 209.80, at most 200). On a clean clone of `6c12f73`, `make
signoff GRADE=lanes4_fast SIGNOFF_ARGS=--record` gave `SIGNOFF OPEN` with
every check passed but the goals and every project check passing, and its
final DEF equals the checksum in `runs/release_2_4_def.sha256`. `signoff run
--release`, which takes no pending row, gave `SIGNOFF FAIL` on the goals
alone.

Open:

- The speed grade is not signed off. Its goals stay open as at release 2.2:
  the workload reads 1,024.1 cycles a track at 7.5 ns (130.196 thousand
  tracks a second). The miss is listed in `tb/pending` with its figures, the
  one row that the list holds, and every other check of its sign-off passes.
- The antenna cure runs in the speed grade's flow alone. In the other
  grades a net that the router's repair leaves over an antenna ratio is
  found only by sign-off's antenna check.
- The fabric reset's removal margin is small at the fast corner
  (+0.091 to +0.140 ns): `ahb_hresetn` must never rise before the `ahb_hclk` edge at
  the pin, as the integration notes (Resets) require.
- The locked bench's `status` run and its workload figure depend on the phase
  of its transfers against the clocks. A first mend of the fabric-reset wait
  that shortened the wait at 8.3167 ns made the low-power grade's bench miss
  the `IDLE` lag read and read 1,024.1 cycles a track; the mend that stands
  keeps the wait's length at the rated clocks (record
  [runs/release_2_3.rst](runs/release_2_3.rst)).
- The port slacks of the integration notes are the two-lane grade's of run
  `release-2.3`; the other grades' port slacks are in their sign-off
  folders and were not tabled.
- The result latency in the interface document (about 1,260 core cycles with
  four lanes, 2,290 with two) rests on simulation figures from outside the
  project's runs (1,258 to 1,267 and 2,283 to 2,288); no run of the project
  measured it.
- `make check-cases` ran on the two-lane grade's release 2.3 layout alone
  (passed); CI runs the cases that it holds on every offered grade's
  placement.
- Each offered layout is one draw of the placer.

The RTL has been frozen since commit `98bb2ab`, and a later change needs a
reason from a report, a review or a failing test: four so far, the last
release 2.3's mends of four failing tests.

## Earlier releases

The figures below are of the replaced and withdrawn layouts, at their release
commits.

| release | grade | commit | sign-off run | die (um2, W x H in um) | power (mW, typical, workload) | setup (ns, slow, `func`, `shift`) | hold (ns, fast) |
|---|---|---|---|---|---|---|---|
| 1.0, 1.1 (new layout), 1.4 (signed off again) | `lanes2`, two lanes (`GRADE=lanes2`, the default) | `1ab5ddd` (1.0), `0144431` (1.1), `eb13505` (1.4) | `release-1.4-lanes2`, on release 1.1's layout | 3,487,139, 2,362.08 x 1,476.30 | 40.38 | +0.873, +1.951 | +0.091 |
| 1.1, 1.4 (signed off again) | `lanes4`, four lanes (`GRADE=lanes4`) | `0144431` (1.1), `eb13505` (1.4) | `release-1.4-lanes4`, on release 1.1's layout | 3,487,139, 2,362.08 x 1,476.30 | 55.74 | +0.942, +1.400 | +0.068 |
| 1.2, 1.4 (signed off again) | `lanes4_eco`, with the segment (`GRADE=lanes4_eco`) | `a60fd4c` (1.2), `eb13505` (1.4) | `release-1.4-lanes4_eco`, on release 1.2's layout | 3,487,139, 2,362.08 x 1,476.30 | 55.94 | +0.942, +1.353 | +0.068 |
| 1.3, 1.4 (signed off again) | `lanes4_metal`, metal fix (`GRADE=lanes4_metal`) | `0f993cd` (1.3), `eb13505` (1.4) | `release-1.4-lanes4_metal`, on release 1.3's layout | 3,487,139, 2,362.08 x 1,476.30 | 55.94 | +0.798, +0.798 | +0.069 |
| 2.0 | `lanes4_compact`, compact (`GRADE=lanes4_compact`) | `cdc3da2` | `release-2.0` | 2,922,613, 2,162.40 x 1,351.56 | 56.39 | +0.875, +1.846 | +0.037 |
| 2.1 | `lanes4_lp`, low power (`GRADE=lanes4_lp`) | `19f6968` | `release-2.1` | 2,922,613, 2,162.40 x 1,351.56 (release 2.0's slot) | 36.72 | +0.179, +1.711 | +0.069 |
| 2.2, not signed off | `lanes4_fast`, 7.5 ns (`GRADE=lanes4_fast`) | `856fd39` | `release-2.2` | 2,922,613, 2,162.40 x 1,351.56 (release 2.0's slot) | 41.23 | +0.205, +1.468 | +0.064 |
| 2.3, not signed off (antenna, goals) | `lanes4_fast`, 7.5 ns (`GRADE=lanes4_fast`) | `94b51bd` | `release-2.3` | 2,922,613, 2,162.40 x 1,351.56 (release 2.0's slot) | 41.05 | +0.159, +1.598 | +0.075 |

Every figure comes from the row's sign-off run but the shift setup, which run
`test-protocol` measured on the older layouts with release 1.4's constraints
and run `compact-closure` on release 2.0's. Release 2.1's shift setup is its
own sign-off run's, and so is release 2.2's. Before release 1.4 the older
grades were signed off in runs `release` (release 1.0's two-lane layout,
since replaced), `release-1.1-lanes2`, `release-1.1-lanes4`, `release-1.2`
and `release-1.3`. Sign-off names the two-lane grade `cherenkov_engine` and
every other grade by appending its name (`cherenkov_engine-lanes4_lp`).

Release 1.4 closed the protocol's cycle order, in which the clocks pulsed
before the forces until release 1.3. Release 2.0's grade fences the
pass-through's stage 1 in the south gap and stage 2 in the north gap, as the
specification plans. Its 65% outline is the grade's own target in place of
the specification's 52%, for this grade alone. It fills 66.4% of its core,
where the released grades fill 52.2% to 55.0% (runs `release-2.0`, and
`release-1.1-lanes2` to `release-1.3`).

These items of earlier releases are known and left as they are; those of the
withdrawn grades hold for their layouts at their release commits. The
[release notes](doc/release.rst) explain each under its release.

- At the release 2.0 commit `cdc3da2`, CI fails the compact grade's floorplan
  check and `make check-cases` fails two of its cases. Commits `1a5341b` and
  `edc15eb` mend them, and neither is part of `make signoff`.
- At the release 1.4 commit `eb13505`, `make check-cases` fails the swapped
  scan DEF case on a missing argument. Commit `795613b` mends it, and no check
  of `make signoff` uses that case.
- Release 2.0's layout is one draw of the placer. Its smallest margins are
  the fabric reset's removal (+0.456 ns) and the shift hold (+0.037 ns) at
  fast, and its VSS drop (0.344%) is over three times release 1.3's (runs
  `release-2.0` and `compact-closure`). Its other weaknesses are listed.
- The compact grade reuses release 1.2's spare check, with the project's own
  reach and spread, and every grade with spares recognises them by name.
- Release 1.3's metal fix was drawn once. Its new worst setup path crosses
  from the fabric clock and rests on the qualified crossing's written reason.
  Its new logic has no sign-off mutant and no coverage point of its own, and
  a later metal fix must add its spares to the list of spares in use.
- The clock wire check and the mask comparison would flag a change of form
  alone (a wire written as two segments, a change of hierarchy).
- Release 1.2's ECO was drawn once. Its new logic has no sign-off mutant, its
  timing models, like release 1.3's, were held to their own layout only, and
  its goals count nets that the router moved beside the changed ones.
- In release 1.1's four-lane layout, which the ECO grades keep, the lanes
  stand where the placer put them, and in every released grade both
  pass-through stages stand in the south half.
- A netlist change may find a clock antenna or routing case that the clock
  pass does not settle, as a second draw did before commit `01e820a`.
- The ECO repairs on the flow's own extraction with a margin of 0.05 ns, and
  nothing compares the flow's figures with sign-off's automatically.
- Three mutants survive sign-off's mutant check in each grade, each equivalent
  at the ports with an RTL assertion of its property ([Testbench](tb/README.rst)).
- Sign-off states what it leaves out: equivalence in scan mode, a proof of
  some RTL compare points, the crossings listed as `other`, glitch power,
  metal density and fill, and the SRAMs' insides.
- No pattern or ATPG tool has read the scan DEF or the STIL protocol, since
  none is installed.
- The large-event bench uses one bank pattern, covers neither back-pressure
  nor several tracks an event, and has run only in sign-off's simulator.

**Release 2.1** is commit `19f6968`, the grade `lanes4_lp`: release 1.3's
function with map writes combined in pixel pairs under a full mask, still
data pins at banks that are not written and 25 new clock gates, in release
2.0's slot. Sign-off gives 36.72 mW on the workload (goal 47.9 mW, release
2.0 56.39 mW). From a clean checkout of that commit, `make signoff
GRADE=lanes4_lp SIGNOFF_ARGS=--record` gave `SIGNOFF PASS` (30 checks) with
every project check passing, `signoff run --release` passed, and the five
released grades, built in the same clone, each passed `make
release-def-compare` (record: [runs/release_2_1.rst](runs/release_2_1.rst);
the breakdown and choice: [runs/power_breakdown_2_0.rst](runs/power_breakdown_2_0.rst);
closure: [runs/lp_closure.rst](runs/lp_closure.rst)). The locked bench and
patches are unchanged, and `make gate-edges` passes and fails on its bad
inputs.

| target | limit | release 2.0, `lanes4_compact` | release 2.1, `lanes4_lp` | source |
|---|---|---|---|---|
| power, typical, whole workload | at most 47.9 mW | 56.39 mW | 36.72 mW (SRAMs 9.06, clock network 7.73, sequential 16.01) | sign-off power |
| SRAM energy, access-counted | credited with the smaller saving | 23.28 mW, 14,336 writes a map bank | 11.35 mW, 7,168 writes a map bank | `make power-breakdown` |
| core clock, setup | 8.3167 ns at slow | +0.875 ns `func`, +1.846 ns `shift` | +0.179 ns `func`, +1.711 ns `shift` | sign-off slack |
| hold | fast | +0.037 ns | +0.069 ns | sign-off slack |
| die | release 2.0's | 2,922,613 um2 | 2,922,613 um2 (utilization 66.7%, reported) | sign-off goals |
| global route | no overflow | 1 edge one track over | none | global route log |
| static IR drop | 3% | 0.125% VDD, 0.344% VSS | 0.113% VDD, 0.666% VSS | sign-off ir |
| clock insertion, skew at slow | 3.5 ns, 0.6 ns | 1.609 ns, 0.445 ns | 1.776 ns, 0.475 ns (fast 0.748, 0.188 ns) | `make clock-tree-report` |
| reset and `scan_en` trees | at most 8 levels | 4 and 5 | 4 and 5 | `make tree-levels` |
| rules: clock routing, cell spacing, Metal5 tracks | 0 each | 0, 0, 0 | 0, 0, 0 | `make rule-checks` |
| DRC, LVS, antenna | clean | clean | clean | sign-off |
| pins | release 2.0's | | 9 of 9 items equal | `make abstract-pins` |
| track interval | 1,024 cycles | 1,024 | 1,024; large events 1,024.0 | bench, `make bench-large-events` |
| clock gates | each off when idle | 159 | 184; the 25 new ones closed over 2,239 idle cycles | `make gate-edges` |
| released DEFs | byte for byte | four equal | five equal, release 2.0's among them | `make release-def-compare` |

**Release 2.2** is commit `856fd39`, the grade `lanes4_fast`: release 2.1's
RTL, bench and layout settings at a core clock of 7.5 ns (133.33 MHz), with
an SRAM clock lead of 0.38 ns, in release 2.0's slot. It is **not signed
off**. From a clean checkout of that commit, `make signoff GRADE=lanes4_fast
SIGNOFF_ARGS=--record` and `signoff run --release` both gave `SIGNOFF FAIL`
on the goals alone, since sign-off's workload reads 1,024.1 cycles a track
(the locked bound of 4,096 lane cycles reads 4,096.4). Every other sign-off
check and every project check passed, and the six released grades, built in
the same clone, each passed `make release-def-compare` (record:
[runs/release_2_2.rst](runs/release_2_2.rst); trial:
[runs/fast_trial.rst](runs/fast_trial.rst); closure:
[runs/fast_closure.rst](runs/fast_closure.rst)). A patch that split the
builder lanes' and the ring setup's multiplies passed the bench but did not
route in three attempts, so the grade takes no RTL change.

| target | limit | release 2.1, `lanes4_lp` | release 2.2, `lanes4_fast` | source |
|---|---|---|---|---|
| core clock | at most 7.5 ns (2.2) | 8.3167 ns | 7.5 ns | sign-off `period_ns` |
| track interval | 1,024 cycles | 1,024 | **1,024.1: missed** (walks 1,024 apart; large events 1,024.0) | sign-off bench, `make bench-large-events` |
| tracks a second | at least 130.2 thousand (2.2) | 117.4 thousand | **130.196 thousand: missed** | sign-off goals |
| setup at slow | 0 | +0.179 ns `func`, +1.711 ns `shift` | +0.205 ns `func`, +1.468 ns `shift` | sign-off slack |
| hold at fast | 0 | +0.069 ns | +0.064 ns | sign-off slack |
| SRAM reads at slow | 0 | +0.921 ns (hit buffers) | +0.157 ns (hit buffer 0), +0.447 ns (banks) | `make path-classes` |
| SRAM clock lead | planned skew | 0.3 ns asked | 0.38 ns asked, 0.36 to 0.44 ns measured | `make clock-tree-report` |
| clock insertion, skew at slow | 3.5 ns, 0.6 ns | 1.776 ns, 0.475 ns | 1.952 ns, 0.548 ns (fast 0.814, 0.223 ns) | `make clock-tree-report` |
| power, typical, whole workload | at most 47.9 mW | 36.72 mW | 41.23 mW (SRAMs 10.04, clock network 9.14, sequential 17.69) | sign-off power |
| static IR drop | 3% | 0.113% VDD, 0.666% VSS | 0.138% VDD, 0.541% VSS | sign-off ir |
| die | release 2.0's | 2,922,613 um2 | 2,922,613 um2 (utilization 66.8%, reported) | sign-off goals |
| global route | no overflow | none | none | global route log |
| rules: clock routing, cell spacing, Metal5 tracks | 0 each | 0, 0, 0 | 0, 0, 0 | `make rule-checks` |
| DRC, LVS, antenna | clean | clean | clean | sign-off |
| reset and `scan_en` trees | at most 8 levels | 4 and 5 | 4 and 5 | `make tree-levels` |
| pins | release 2.0's | 9 of 9 items equal | 9 of 9 items equal | `make abstract-pins` |
| hit latency | at most 8 cycles | 7 | 7 | `make hit-latency-check` |
| released DEFs | byte for byte | five equal | six equal, release 2.1's among them | `make release-def-compare` |

Release 2.2's weaknesses and open items, in its [release notes](doc/release.rst):

- The rate goal is missed by the workload's measurement at 7.5 ns, not by
  the engine's walks. No change of this grade was found that moves it. The
  miss is listed in `tb/pending` with its figures, and the grade stays not
  signed off at 7.5 ns.
- The speed patch (`runs/lanes4_fast/speed_rtl_tried.patch`) is not
  applied: its placement stood channel logic just above hit buffer 0, and
  detailed routing failed on TopMetal1 over the buffer. The builder lanes
  (+0.274 ns) and the ring setup (+0.365 ns) keep their logic depth.
- The hit buffer reads have +0.157 ns at slow, the smallest margin, and the
  lead is capped by the skew target (0.548 ns of 0.6 ns).
- The layout is one placement draw. The sign-off bench sees the two clocks
  in three alignments only; `make bench-clock-ratio` runs periods just off
  7.5 ns.

Release 2.1's weaknesses, in its [release notes](doc/release.rst):

- Its worst setup path (+0.179 ns) ends at a hit input register placed in the
  channel above hit buffer 0, 648 um of wire around the buffer from its
  driver; one placement draw, with no bound on where the hit input stands.
- `VSS` drops 0.666%, from the north-west corner, which only an unfed VSS
  strap piece at x = 44.96 um serves (release 2.0's cause, with twice the
  current there).
- The equivalence checker proves the changed units, not that the combined
  writes leave the SRAM contents as release 1.3's; the locked bench stands for
  that. The gate edge count sees the workload's idle windows at its start and
  end only.
- CI takes 24.1 minutes, 4 more than at release 2.0: the low-power grade's
  bench and coverage (1.9 minutes) are new, and the other grades ran slower
  than at `1a5341b` by 1.2 minutes in all.
- At the release commit, `make check-cases` fails one abstract pin case on
  its expected pitch (mended in commit `0476a01`, not part of `make
  signoff`).

## Building and testing

You need the installed kit (`$PDK_ROOT/ihp-sg13g2`), OpenROAD-flow-scripts
(`$FLOW_HOME`), Verilator, KLayout's Python module, jq and the machine's
`signoff` command, which is the project's sign-off. The tools that run each
step, and their versions, are listed in [Tools](tools/README.rst).

Every target builds the two-lane grade unless `GRADE` names another:

| `GRADE` | release | design description and sources | build | views |
|---|---|---|---|---|
| `lanes2` (default) | 1.0, 1.1, 2.3 | `design.json` | `build` | `views` |
| `lanes4` | 1.1, 2.3 | `design_lanes4.json` | `build/lanes4` | `views/lanes4` |
| `lanes4_eco` | 1.2, withdrawn: layout at `eb13505` | `design_lanes4_eco.json`, a copy of the sources patched from `eco/` | `build/lanes4_eco` | `views/lanes4_eco` |
| `lanes4_metal` | 1.3, withdrawn: layout at `eb13505` | `design_lanes4_metal.json`, the copy with release 1.2's patches and the metal fix's | `build/lanes4_metal` | `views/lanes4_metal` |
| `lanes4_compact` | 2.0, withdrawn: layout at `cdc3da2` | `design_lanes4_compact.json`, the same twice-patched copy, with its own flow settings (`flow/compact/config.mk`, which includes `flow/config.mk`) | `build/lanes4_compact` | `views/lanes4_compact` |
| `lanes4_lp` | 2.1, 2.3 | `design_lanes4_lp.json`, the twice-patched copy with `eco/power_rtl.patch` last, with its own flow settings (`flow/lp/config.mk`, which includes the compact grade's) | `build/lanes4_lp` | `views/lanes4_lp` |
| `lanes4_fast` | 2.2, 2.3, 2.4 | `design_lanes4_fast.json` (core clock 7.5 ns), the low-power grade's patched copy, with its own flow settings (`flow/fast/config.mk`, which includes the low-power grade's) | `build/lanes4_fast` | `views/lanes4_fast` |

| command | what it does |
|---|---|
| `make synth`, `make flow` | synthesis only, and floorplan to detailed placement |
| `make cts`, `make grt`, `make route`, `make gds` | clock tree, global route, detailed route (the clock nets first), GDS |
| `make eco` | ECO on the routed design, in the speed grade then the antenna cure, then the widening of tapered clock wires; its results are the final layout |
| `make eco GRADE=lanes4_eco` (at `eb13505`; this commit stops it) | builds the four-lane base, computes the functional patch from the patched synthesis (`build/lanes4_eco/patch`), applies it with the spare islands on the base's routed layout and reroutes what changed |
| `make eco GRADE=lanes4_metal` (at `eb13505`; this commit stops it) | builds release 1.2's layout, maps the metal fix onto its spares (`build/lanes4_metal/patch`, checked against the committed `eco/metal_connections.txt` and `eco/metal_spares.txt`, which `make metal-lists` renews), rewires them on release 1.2's routed database with every clock net held and reroutes what changed |
| `make clock-wire-check`, `make mask-compare` (at `eb13505`) | the metal grade's clock nets' wires against release 1.2's final DEF, and its GDS layer by layer against release 1.2's, failing outside the metal and via layers |
| `make release-def-compare` | the grade's own final DEF against the current release's checksum in `runs/release_2_4_def.sha256` (the earlier files stay as records of the replaced and withdrawn layouts) |
| `make spare-check`, `make clock-trace` | the spare islands of the grades in release 2.0's slot (and at `eb13505` the ECO grades'), with the spares in use judged as logic for the metal grade, and the clock of each flop that release 1.2 added traced to `core_clk` |
| `make handoff` | GDS, netlist, LEF abstract, the `func`, `shift` and model SDC, Liberty and SPEF at slow, typical and fast, the scan DEF and STIL protocol, and the three rule reports, in `build/handoff` |
| `make views` | copies the abstract and the three Liberty views into the grade's views folder, where they are committed; sign-off checks that they equal the ones just built |
| `make signoff` | synthesis to the hand-off views from a clean checkout, then the whole sign-off and the project's own checks; `SIGNOFF_ARGS=--record` renews the grade's rows of `runs/signoff.csv` |
| `make checks`, `make check-cases` | the project's own checks, and each of them on a bad input |
| `make path-classes`, `make clock-violation-table` | the worst setup and hold path of each class of paths and what limits it, the bridge crossings included, and each clock routing violation explained by the shapes around it |
| `make path-classes-placed`, `make gate-latency` | the same at setup on the placed database, with estimated wires, ideal clocks, the grade's SRAM clock lead and the clock gates' latency; that latency measured on release 2.1's final layout |
| `make bench-large-events`, `make bench-clock-ratio` | the large-event rate run of the project's own bench, and the bench's fabric reset run at fifteen core clock periods from 7.4925 to 60 ns |
| `make bench-interface` | the interface bench's nine directed runs: `ENABLE` cleared while a track waits for its event, a fabric reset swept between two writes, and the first read after a fabric reset near a 2:1 clock ratio ([Testbench](tb/README.rst)) |
| `make reset-release-check` | recovery and removal from `ahb_hresetn` into the bridge's catch flop and the fabric reset synchronizer, met and not bounded by a maximum delay |
| `make bench-lanes2`, `make bench-lanes4` | the locked testbench at either lane count, outside sign-off |
| `make power-sources` | the sign-off feed points, written to `signoff/power_sources.toml` (the compact grade's to `signoff/power_sources_lanes4_compact.toml`) |
| `make tree-levels`, `make abstract-pins` | the compact slot's tree levels, and its abstract's pins against release 1.3's (the low-power and speed grades' against release 2.0's) |
| `make power-breakdown`, `make power-activity` | power by kind, by RTL unit, SRAM access and clock gate, from a sign-off folder (`POWER_SIGNOFF_DIR`) and the grade's workload run; the simulation's parts alone |
| `make gate-edges`, `make equiv-release` | the low-power grade's new clock gates counted over the workload's idle window, and its changed units proved against release 1.3's |
| `make picture`, `make placement-picture` | the routed layout picture, and the placement by RTL unit |

To sign a grade off, run `make signoff` with its `GRADE` on a clean checkout,
then `signoff run signoff/cherenkov_engine.toml -D grade=<grade> --release`
on that build. To rebuild the views after a change of the layout, run `make
handoff views` with the grade and commit them. `PLACE_SEED=N` places the
design with another seed, for a second draw of a change.

Each stage reruns when the content of its own sources changes, not their
dates (checksums in `build/stamps`), so a fresh checkout beside an earlier
build reruns nothing that is current. The layout does not depend on the
thread count: four and eight threads gave the same DEF, byte for byte. With
`THREADS=8`, synthesis to the hand-off views takes about three minutes.

`make ci` is the test command, and `.ci/run` installs the packages that it
uses and runs it. Every target runs on four threads unless `THREADS` says
otherwise. CI runs the offered grades alone. It builds no routed layout and
no hand-off, so the protocol and scan checks run in `make signoff` and `make
check-cases`, not in CI. Every grade's bench includes sign-off's lock and
design checks, and mutants run on the speed grade's sources, which apply every
patch in `eco/` and so hold every line of the offered grades' RTL. The
low-power grade's layout inputs are frozen, and `make release-def-compare`
holds its DEF outside CI, so its bench and the interface bench run there, and
the speed grade's layout through placement. The withdrawn grades' benches
left CI at release 2.3.

CI ran on a clean clone of commit `f457bb1` with an empty home folder, alone
on the machine, in 18.4 minutes (passed); earlier of `9db6f54` alone in 19.0
minutes and of `94b51bd` at the lowest priority beside the two-lane grade's
release sign-off in 19.4 minutes (both passed). Most of it is the four-lane grade's floorplan check on bad
copies (3.8 minutes) and the speed grade's bench, coverage and mutants
(5.1 minutes). `make
signoff THREADS=8` ran on a clean clone, most of it in sign-off's DRC.

| grade | what `make ci` runs | CI at `f457bb1` | `make signoff` of its layout |
|---|---|---|---|
| `lanes2` | the bench, synthesis, the flow through detailed placement, flow checks, equivalence, early sign-off, the floorplan check and the reset release check with its bad inputs; the interface bench and the fabric reset run at fifteen periods | 2.6 min | 36 min, run `release-2.3` |
| `lanes4` | the same with coverage, without the interface bench, and with the floorplan check on six bad copies of the placement and on one with a spare flop | 7.2 min | 38 min, run `release-2.3` |
| `lanes4_lp` | its bench at 8.3167 ns and the interface bench | 1.0 min | 41 min, run `release-2.3` at `1b09c4f`, beside CI |
| `lanes4_fast` | its bench with coverage and mutants at 7.5 ns, the large-event run, the gate edge count and its bad inputs, synthesis, the flow through detailed placement with its spare islands, trees and corner keep-out, flow checks and their spare cases, equivalence, early sign-off, the floorplan check and the reset release check | 7.3 min | 37 min, run `release-2.4` (its goals open) |
| all grades | | 18.4 min | |

## Documents

- [Specification](doc/specification.rst): the plan and its limits
- [Floorplan](doc/floorplan.rst)
- [Interface](doc/interface.rst): ports, registers and results
- [Design review](doc/design_review.rst): the review table
- [Integration notes](doc/integration.rst): what the chip's top level needs to know
- [Release notes](doc/release.rst): each release's targets, figures, changes and known weaknesses
- [Tools](tools/README.rst): the tools that run each step, and their versions
- [Runs](runs/runs.rst): every run, with its record in `runs/`
- [Testbench](tb/README.rst)
