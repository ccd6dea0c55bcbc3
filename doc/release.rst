Release notes
=============

Release 2.4
-----------

Release 2.4 is commit ``6c12f73``. It mends the speed grade's layout, in
which one clock net broke the antenna rule at release 2.3. The RTL, the
constraints and the other three grades do not change: ``lanes2``, ``lanes4``
and ``lanes4_lp`` are release 2.3's layouts, and their DEFs stand unchanged
in ``runs/release_2_4_def.sha256``.

The net, ``clknet_leaf_22_core_clk``, carries the last clock level from one
leaf buffer to the clock pins of map banks B0 and B1. The router ran it as a
420 um Metal3 trunk along the banks' top edge, in their halo, joined to the
buffer only through Metal4, so the trunk and both pins were charged alone
while Metal3 was etched (ratio 209.80, at most 200). No row lies near the
trunk for a diode, and the router's repair left the net as it was. An
antenna cure now follows the speed grade's routed-design ECO
(``flow/scripts/antenna_eco.tcl``). It routes each net that is still over a
ratio again with the layer that broke the rule as its top layer, and stops
the flow if any net is still over a ratio. Here the net now reaches the
trunk from its buffer on Metal2. No other wire moved, and the grade's views
are unchanged byte for byte.

From a clean checkout of ``6c12f73``, ``make signoff GRADE=lanes4_fast
SIGNOFF_ARGS=--record`` gave ``SIGNOFF OPEN`` (29 passed, the goals open)
with every project check passing, and ``signoff run --release``, which takes
no pending row, gave ``SIGNOFF FAIL`` on the goals alone (30 passed). The
record `Release 2.4 build <../runs/release_2_4.rst>`__ gives the net before
and after the cure, and the runs (run ``release-2.4``).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure of ``lanes4_fast``
     - release 2.3 (run ``release-2.3``)
     - release 2.4 (run ``release-2.4``)
   * - sign-off
     - ``SIGNOFF FAIL``: ``antenna`` failed, ``goals`` open
     - ``SIGNOFF OPEN``: ``goals`` open
   * - nets over an antenna ratio
     - 1 (Metal3, 209.80 of 200)
     - 0
   * - setup at slow, ``func``, ``shift``
     - +0.159, +1.598 ns
     - +0.159, +1.598 ns
   * - hold at fast
     - +0.075 ns
     - +0.075 ns
   * - power, typical, workload
     - 41.05 mW
     - 41.05 mW
   * - IR drop VDD, VSS
     - 0.124%, 0.315%
     - 0.124%, 0.315%
   * - ``ahb_hresetn`` recovery at slow, removal at fast
     - +10.760, +0.140 ns
     - +10.760, +0.140 ns
   * - clock insertion and skew at slow
     - 1.671, 0.549 ns
     - 1.671, 0.549 ns
   * - final DEF (SHA-256)
     - ``3ebc535b...``
     - ``1184a8e0...``

Known weaknesses:

- The speed grade's goal miss of release 2.2 stands (1,024.1 cycles a
  track, 130.196 thousand tracks a second), and its miss is listed in
  ``tb/pending``.
- The cure runs in the speed grade alone. In the other grades' flows a net
  that the router's repair leaves over a ratio is still found only by
  sign-off's antenna check.
- The weaknesses of release 2.3 below stand: the fabric reset's removal
  margin, the locked bench's phase sensitivity, one placement draw for each
  layout, port slacks from the two-lane grade alone, and the result latency
  unmeasured by the project.

Release 2.3
-----------

Release 2.3 is commit ``94b51bd``. It mends four faults of the RTL and the
constraints that every earlier grade has, and lays out anew each grade that
the project still offers: ``lanes2``, ``lanes4``, ``lanes4_lp`` and
``lanes4_fast``. The design review's section Release 2.3 (rows N1 to N4)
lists the faults, and the interface document, the specification and the
integration notes give the behaviour that replaces them.

- Table change under traffic (N1): ``ENABLE`` gates the track port alone.
  The hit port opens when ``ENABLE`` is first set after a core reset and stays
  open, and beats are discarded only after a core reset and between events.
  Before, clearing ``ENABLE`` closed the hit port, so an accepted track's
  event never arrived, ``IDLE`` never came, and once ``ENABLE`` was set again
  the rest of an event in arrival was discarded and its track dropped.
- Fabric reset at a 2:1 clock ratio (N2): after a fabric reset the bridge
  counts 16 changes of the core's tick, as before, or 16 changes of an echo
  that the core returns on request, whichever come first. With the core
  clock at exactly twice the fabric's rate the tick's samples never changed,
  and the first access after the reset hung the bus.
- Transfers made in a fabric reset (N3): the bridge takes the address phase
  into registers of its own, and the address, direction and write data
  towards the core load only in the cycle that raises the request. A
  transfer made while ``ahb_hresetn`` was low could before change the address
  of a write that the core had already caught.
- Release of the catch flop (N4): ``ahb_hresetn`` must rise synchronously to
  ``ahb_hclk`` within the AHB-Lite inputs' 8.0 ns, and the functional
  constraints time its release with recovery and removal into the catch
  flop and the fabric reset synchronizer, where a one-period bound checked
  no recovery before.

Ports, register map, rates and the shift constraints do not change. The
locked bench, reference model, large-event bench and pending list were taken
as they now stand: the bench's monitor requires ``hit_ready`` low only from a
core reset until ``ENABLE`` is set, and its model starts a discard of beats
only at a core reset.

The grades ``lanes4_eco`` (release 1.2), ``lanes4_metal`` (release 1.3) and
``lanes4_compact`` (release 2.0) keep the four faults in their layouts and are
withdrawn. Their ECO scripts and patches stay in the tree. The patches still
build the low-power and speed grades' sources, but no target of this commit
builds their layouts, views or sign-off: build those at their release commits
(``eb13505`` for the ECO grades, ``cdc3da2`` for the compact grade). Their
benches leave CI.

New checks: ``make bench-interface`` runs a directed bench beside the locked
one (``tb/interface_tb.sv``), with ``ENABLE`` cleared while a track waits for
its event, a fabric reset swept over 128 offsets between two writes at three
core periods, and the first read after a fabric reset at 9, 9.99, 10 and
10.02 ns; eight of its nine runs fail on release 2.2's RTL. ``make
bench-clock-ratio`` runs fifteen core periods. ``make reset-release-check``
requires recovery and removal checks from ``ahb_hresetn`` into the catch flop
and the fabric reset synchronizer, and fails on the earlier constraints.
``make release-def-compare`` holds the four new DEFs. CI runs the offered
grades alone, with mutants on the speed grade's sources.

From a clean checkout of ``94b51bd``, ``make signoff GRADE=<grade>
SIGNOFF_ARGS=--record`` and then ``signoff run --release`` ran for the
two-lane and four-lane grades, one whole sign-off at a time, and ``make
signoff`` alone for the speed grade. The low-power grade was signed off the
same way at commit ``1b09c4f``, whose only later change of a layout input is
the clock wire widening's, which rebuilt its DEF byte for byte at ``94b51bd``
(``make release-def-compare``). The record `Release 2.3 build
<../runs/release_2_3.rst>`__ gives these runs (run ``release-2.3``), the
faults' tests before and after the mends, the first mend of the fabric-reset
wait that was replaced, and the two faults that the release runs found on
the way.

The offered grades' figures at release 2.3 beside their previous layouts
(runs ``release-1.4-lanes2``, ``release-1.4-lanes4``, ``release-2.1`` and
``release-2.2``):

.. list-table::
   :header-rows: 1
   :widths: 14 14 20 20 16 16

   * - grade
     - sign-off
     - setup at slow, ``func``, ``shift`` (ns)
     - hold at fast (ns)
     - power (mW)
     - IR drop VDD, VSS
   * - ``lanes2``
     - ``SIGNOFF PASS``, ``--release`` too
     - +0.869, +1.691 (was +0.873, +1.951)
     - +0.058 (was +0.091)
     - 40.90 (was 40.38)
     - 0.110%, 0.131%
   * - ``lanes4``
     - ``SIGNOFF PASS``, ``--release`` too
     - +0.831, +0.776 ns (the shift figure is the core reset's bound; shift setup +1.253) (was +0.942, +1.400)
     - +0.069 ns (was +0.068)
     - 55.98 (was 55.74)
     - 0.077%, 0.083%
   * - ``lanes4_lp``
     - ``SIGNOFF PASS``, ``--release`` too
     - +0.803, +1.293 (was +0.179, +1.711)
     - +0.076 (was +0.069)
     - 37.55 (was 36.72)
     - 0.116%, 0.185%
   * - ``lanes4_fast``
     - ``SIGNOFF FAIL``: ``antenna`` failed, ``goals`` open
     - +0.159, +1.598 ns (was +0.205, +1.468)
     - +0.075 ns (was +0.064)
     - 41.05 (was 41.23)
     - 0.124%, 0.315%

The fabric reset's release is timed in every grade: recovery +10.76 to
+10.90 ns at slow and removal +0.091 to +0.140 ns at fast.

Known weaknesses:

- The fabric reset's removal margin at the fast corner is +0.091 to
  +0.140 ns: ``ahb_hresetn`` must not lead the fabric clock edge at the pin.
- The speed grade's layout breaks the antenna rule on one clock net at map
  bank B0's clock pin (ratio 209.80 of 200), which the ECO stage's repair
  reported and could not cure; it is listed in ``tb/pending``.
- The locked bench's ``status`` run and workload figure depend on the phase
  of its transfers; a mend that shortens the wait after a fabric reset at the
  rated clocks moves them (see the release record).
- The speed grade's goal miss of release 2.2 stands (1,024.1 cycles a track, 130.196 thousand tracks a second), and its
  miss is listed in ``tb/pending``.
- Each layout is one placement draw. The port slacks in the integration notes
  are the two-lane grade's.
- The result latency in the interface document comes from a simulation
  outside the project's runs; no run of the project measured it.

Release 2.2
-----------

Release 2.2 is commit ``856fd39``. It runs release 2.1's four-lane engine at
a core clock of 7.5 ns (133.33 MHz) in place of 8.3167 ns, as the grade
``lanes4_fast`` in release 2.0's slot, so that it drops into release 2.1's
place on the chip. It is not signed off: sign-off's workload reads 1,024.1
cycles a track at 7.5 ns, which misses the locked bound of 4,096 lane cycles
a track and the grade's own goals of 1,024 cycles and 130.2 thousand tracks
a second. Its function, RTL, bench, register map and ports are release
2.1's. The six released grades are unchanged and still build to their
release DEFs byte for byte.

- Constraints: the core clock's period and every one-period bound come from
  one setting, the grade's design description's period, which the build
  gives the constraints as ``CORE_PERIOD`` and sign-off as ``core_period``.
  The six released grades rebuilt to their release DEFs with it (run
  ``period-setting``).
- RTL: none. A speed patch that split the builder lanes' angle scale and the
  ring setup's product across their two stages passed the bench and
  coverage, but its layout did not route in three attempts, so it is kept
  as a record only (``runs/lanes4_fast/speed_rtl_tried.patch``).
- Layout: the low-power grade's settings, with an SRAM clock lead of
  0.38 ns, sized so that the skew over every register and SRAM clock pin
  stays within 0.6 ns. Global route ends without overflow.
- Views in ``views/lanes4_fast`` and ``build/lanes4_fast/handoff``. The
  abstract's pins equal release 2.0's.

New checks: ``make path-classes-placed`` reads the path classes on a placed
database with the lead and the clock gates' latency (``make gate-latency``),
and both path reports time the bridge crossings against their bounds; the
clock tree report takes the lead from the grade's settings; ``make
bench-clock-ratio`` adds 7.4925, 7.5 and 7.5075 ns. CI runs the speed grade's
bench, coverage, power checks and layout through placement, and the
low-power grade's bench alone.

From a clean checkout of ``856fd39``, ``make signoff GRADE=lanes4_fast
SIGNOFF_ARGS=--record`` gave ``SIGNOFF FAIL`` (29 checks passed, goals
failed) with every project check passing, and ``signoff run --release``
gave ``SIGNOFF FAIL`` (30 passed, goals failed). The six released grades,
built in the same clone, each passed ``make release-def-compare``. The
records `Release 2.2 build <../runs/release_2_2.rst>`__, `Speed grade: trial
at 7.5 ns <../runs/fast_trial.rst>`__ and `Speed grade: closure
<../runs/fast_closure.rst>`__ give these runs, the trial's path classes and
what each change bought.

The speed grade's targets beside release 2.1's (runs ``release-2.1`` and
``release-2.2``):

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 22 18

   * - target
     - limit
     - release 2.1
     - release 2.2
     - source
   * - core clock
     - at most 7.5 ns
     - 8.3167 ns
     - 7.5 ns
     - sign-off ``period_ns``
   * - track interval
     - 1,024 cycles
     - 1,024
     - 1,024.1, missed
     - sign-off bench
   * - tracks a second
     - at least 130.2 thousand
     - 117.4 thousand
     - 130.196 thousand, missed
     - sign-off goals
   * - setup at slow
     - 0
     - +0.179 ns ``func``, +1.711 ns ``shift``
     - +0.205 ns ``func``, +1.468 ns ``shift``
     - sign-off slack
   * - hold at fast
     - 0
     - +0.069 ns
     - +0.064 ns
     - sign-off slack
   * - clock insertion, skew at slow
     - 3.5 ns, 0.6 ns
     - 1.776 ns, 0.475 ns
     - 1.952 ns, 0.548 ns
     - ``make clock-tree-report``
   * - power on the workload
     - at most 47.9 mW
     - 36.72 mW
     - 41.23 mW
     - sign-off power
   * - static IR drop
     - 3%
     - 0.666% (``VSS``)
     - 0.541% (``VSS``)
     - sign-off ir
   * - DRC, LVS, rules
     - clean, 0 each
     - clean, 0, 0, 0
     - clean, 0, 0, 0
     - sign-off, ``make rule-checks``

Known weaknesses:

- The rate is missed by the bench's measurement at 7.5 ns: the walks start
  1,024 cycles apart, and the mean interval over the measured results is
  1,024.15, since the last result follows its walk 4 cycles later than the
  first. The miss is listed in ``tb/pending`` with its figures until
  sign-off passes.
- The speed patch is not applied, so the builder lanes (+0.274 ns) and the
  ring setup (+0.365 ns) keep their logic depth, and the hit buffer reads
  keep +0.157 ns. The lead is capped by the skew target.
- The layout is one placement draw, in which the channel's logic stayed
  clear of hit buffer 0; the speed patch's draw did not.
- The sign-off bench sees the two clocks in three alignments only.

Release 2.1
-----------

Release 2.1 is commit ``19f6968``. It lowers the four-lane engine's power
on the workload from 56.39 mW (release 2.0, run ``release-2.0``) to
36.72 mW, 35% less and under the grade's goal of 47.9 mW, as the grade
``lanes4_lp`` in release 2.0's slot. Its function at the ports and registers
is release 1.3's, ``CAPABILITY`` (0x14) included, and its shift constraints
and test protocol are release 1.4's. The five released grades are unchanged
and still build to their release DEFs byte for byte.

- RTL: a third patch, ``eco/power_rtl.patch``, applied to a copy after
  release 1.2's and release 1.3's patches. The map ports write a pixel pair
  in one access with a full mask, so each map bank takes half the writes,
  and hold the data pins of a bank that is not written at 0. 25 new clock
  gates stop registers that load seldom: the map ports' read registers and
  held pixels, the track queue, the ring setup, the result order queue and
  its hit counts, and the lanes' start values. The SRAM wrappers, the frozen
  RTL and the earlier patches do not change, nor does the locked bench.
- Layout: release 2.0's die, core, pins, straps, feed points, bank
  positions, pass-through fences, planned trees and spare islands, through
  the compact grade's settings. The grade's own settings add a keep-out at
  hit buffer 0's north-east corner, a Metal2 derating of 0.55 in global
  routing, longer ends of the Metal5 reservations while the clock nets are
  routed, and a clock wire widening that keeps its spacing to the net's own
  vias. Global route ends without overflow.
- Views in ``views/lanes4_lp`` and ``build/lanes4_lp/handoff``. The abstract's
  pins equal release 2.0's.

New checks: ``make gate-edges`` counts each new gate's edges over the
workload's idle window; ``make equiv-release`` proves the changed units
against release 1.3's; ``make power-breakdown`` gives the breakdown by kind,
unit, SRAM access and clock gate; ``make release-def-compare`` now holds
release 2.0's DEF too. Each is shown to fail on a bad input. CI runs the
low-power grade's bench, coverage, large-event rate and gate edge count, and
its layout through placement in place of the compact grade's.

From a clean checkout of ``19f6968``, ``make signoff GRADE=lanes4_lp
SIGNOFF_ARGS=--record`` gave ``SIGNOFF PASS`` (30 checks) with every
project check passing, and ``signoff run --release`` then passed
(31 checks). The five released grades, built in the same clone, each
passed ``make release-def-compare``. The record `Release 2.1 build
<../runs/release_2_1.rst>`__ gives these runs (run ``release-2.1``), the
record `Power breakdown of release 2.0 <../runs/power_breakdown_2_0.rst>`__
the breakdown and the changes chosen from it, and the record `Low-power
grade: closure <../runs/lp_closure.rst>`__ what failed on the way, its cause
and fix, and the breakdown after.

The low-power grade's targets beside release 2.0's grade (runs
``release-2.0`` and ``release-2.1``):

.. list-table::
   :header-rows: 1
   :widths: 18 18 20 26 18

   * - target
     - limit
     - release 2.0
     - release 2.1
     - source
   * - power, typical, whole workload
     - at most 47.9 mW
     - 56.39 mW
     - 36.72 mW: SRAMs 9.06, clock network 7.73, sequential 16.01, combinational 3.92, leakage 0.014
     - sign-off power
   * - SRAM energy, access-counted
     - the smaller saving is credited
     - 23.28 mW; 14,336 writes a map bank
     - 11.35 mW; 7,168 writes a map bank
     - ``make power-breakdown``
   * - core clock, setup
     - 8.3167 ns at slow
     - +0.875 ns ``func``, +1.846 ns ``shift``
     - +0.179 ns ``func``, +1.711 ns ``shift``
     - sign-off slack
   * - hold
     - fast
     - +0.037 ns
     - +0.069 ns
     - sign-off slack
   * - die
     - release 2.0's
     - 2,922,613 um2
     - 2,922,613 um2; utilization 66.7%, reported
     - sign-off goals
   * - global route
     - no overflow
     - 1 edge one track over
     - none
     - global route log
   * - static IR drop
     - 3%
     - 0.125% VDD, 0.344% VSS
     - 0.113% VDD, 0.666% VSS
     - sign-off ir
   * - clock insertion, skew at slow
     - 3.5 ns, 0.6 ns
     - 1.609 ns, 0.445 ns
     - 1.776 ns, 0.475 ns (fast 0.748, 0.188 ns)
     - ``make clock-tree-report``
   * - reset and ``scan_en`` trees
     - at most 8 levels
     - 4 and 5
     - 4 and 5
     - ``make tree-levels``
   * - pass-through
     - 2 cycles, stage 1 south, stage 2 north
     - 144 and 144 in their halves
     - 144 and 144 in their halves
     - ``make pass-through-check``
   * - rules: clock routing, cell spacing, Metal5 tracks
     - 0 each
     - 0, 0, 0
     - 0, 0, 0
     - ``make rule-checks``
   * - DRC, LVS, antenna
     - clean
     - clean
     - clean
     - sign-off
   * - spares
     - 40 islands within 300 um
     - 40, logic within 215 um
     - 40, logic within 230 um
     - ``make spare-check``
   * - pins
     - release 2.0's
     -  
     - 9 of 9 items equal
     - ``make abstract-pins``
   * - track interval
     - 1,024 cycles
     - 1,024
     - 1,024; large events 1,024.0
     - bench, ``make bench-large-events``
   * - clock gates
     - each closed when idle
     - 159
     - 184; the 25 new ones closed over 2,239 idle cycles
     - ``make gate-edges``
   * - mutants
     - 26 of 30, 14 of 20
     - 28, 19
     - 28, 19
     - sign-off mutants
   * - released DEFs
     - byte for byte
     - four equal
     - five equal, release 2.0's among them
     - ``make release-def-compare``

Weaknesses of release 2.1:

- The worst setup path (+0.179 ns at slow, against release 2.0's +0.875 ns)
  ends at ``u_hit_input.partial[11]``, placed in the channel above hit
  buffer 0, 648 um of wire around the buffer from its last gate. The same
  placement sent hit input routes down the west die margin. The layout is one
  draw of the placer, and nothing bounds where the hit input stands.
- ``VSS`` drops 0.666% in the north-west corner, which only the VSS strap
  piece at x = 44.96 um serves, and that piece has no feed point (release
  2.0's cause, with twice the current there).
- The equivalence checker proves the changed units and the top with the map
  ports as black boxes. That the combined writes leave the SRAM contents as
  release 1.3's rests on the locked bench.
- The gate edge count sees the workload's idle windows at its start and end;
  the workload has none between events.
- Sign-off's mutant draw put no mutant in the new gates' enables. The open
  entry gate of the track queue changes the function and fails the bench,
  the other gates' open enables fail only ``make gate-edges``.
- At ``19f6968``, ``make check-cases`` fails the closer-pin case of ``make
  abstract-pins``, whose expected pitch was release 1.3's; commit
  ``0476a01`` mends it. It is not part of ``make signoff``.

Release 2.0
-----------

Release 2.0 is commit ``cdc3da2``. It lays release 1.3's four-lane engine out
anew in a slot about 16% smaller, as the grade ``lanes4_compact``. Its
function at the ports and registers is release 1.3's, ``CAPABILITY`` (0x14)
included, and its shift constraints and test protocol are release 1.4's. The
four released grades are unchanged and still build to their release DEFs
byte for byte.

- Outline: a die of 2,162.40 x 1,351.56 um (2,922,613 um2, 83.8% of release
  1.1's) around a core that holds the first placement's netlist, spares and
  SRAMs at 65%. This outline is the grade's own target in place of the
  specification's 52%, for this grade alone. Its sign-off goals hold the die
  to at most 2,964,000 um2 and the final utilization to at least 64.5%. The
  released grades keep the 52% outline, and the locked die-area goal of
  3,490,000 um2 binds the compact grade too.
- Floorplan: release 1.0's, smaller, with both map rows 48 um west so that
  the track port fits east of bank B3. Pins keep their edges, layers, order
  and spacing, the straps their width, pitch and offset rule, and the feed
  points are written again.
- Pass-through: stage 1 fenced in the south gap and stage 2 in the north
  gap, each fence filled to about half, so the die crossing is the
  register-to-register stage. This closes, for this grade, the released
  grades' weakness of both stages in the south half.
- Reset and scan enable: planned buffer trees of 4 levels below the core
  reset's test-mode multiplexer and 5 below the ``scan_en`` pin (release 1.1
  reached 19 and 18).
- Spares: 40 islands of release 1.2's kinds from the first placement, before
  global placement.
- Every mask is new. The abstract, timing models, scan DEF and protocol are
  in ``views/lanes4_compact`` and ``build/lanes4_compact/handoff``.

New and changed checks: ``make tree-levels`` counts the tree levels;
``make abstract-pins`` holds the abstract's pins to release 1.3's by name,
edge, layer and order; ``make pass-through-check`` holds the compact grade's
stages to their halves; the flow check and the clock tree report name spare
pins and unclocked spare flops and still fail on any other unconstrained
endpoint or unclocked register; the floorplan check takes a grade's row
shift and planned utilization from its settings. Each is shown to fail on a
bad input. CI adds the compact grade through placement with its flow checks
and their spare cases, equivalence, early sign-off and the floorplan check.

From a clean checkout of ``cdc3da2``, ``make signoff GRADE=lanes4_compact
SIGNOFF_ARGS=--record`` gave ``SIGNOFF PASS`` (30 checks) with every project
check passing, and ``signoff run --release`` then passed (31 checks). The
four released grades, built in the same clone, each passed ``make
release-def-compare``. The record `Release 2.0 build
<../runs/release_2_0.rst>`__ gives these runs (run ``release-2.0``), the
record `Compact grade: first placement and outline
<../runs/compact_first.rst>`__ the outline's derivation, and the record
`Compact grade: closure <../runs/compact_closure.rst>`__ what failed on the
way, its cause and fix.

At ``cdc3da2`` itself, CI fails the compact grade's floorplan check, which
read the two-lane grade's feed points, and ``make check-cases`` fails its
changed-outline case, which failed the 52% target as well, and its
changed-slot case, which compared with release 1.0's slot. Neither is part of
``make signoff``. Commits ``1a5341b`` and ``edc15eb`` after the release give
CI's floorplan check and the two bad-input cases the grade's own inputs, and
no input of a layout, view or sign-off check changed.

The compact grade's targets beside release 1.3's grade. The compact grade's
figures are those of runs ``release-2.0`` and ``compact-closure`` on the same
layout, release 1.3's those of runs ``metal-first`` and
``release-1.4-lanes4_metal`` unless a cell names another layout.

.. list-table::
   :header-rows: 1
   :widths: 16 20 18 28 18

   * - target
     - limit
     - release 1.3, ``lanes4_metal``
     - release 2.0, ``lanes4_compact``
     - source
   * - die area
     - at most 2,964,000 um2 (the grade's goal), 3,490,000 um2 (locked)
     - 3,487,139 um2
     - 2,922,613 um2 (2,162.40 x 1,351.56 um, 1.5999:1)
     - sign-off goals
   * - core utilization
     - at least 64.5%, planned 65%
     - 55.0%
     - 66.4% (64.9% as first placed)
     - sign-off goals, ``make utilization-check``
   * - core clock, setup
     - 8.3167 ns at slow
     - +0.798 ns ``func`` and ``shift``
     - +0.875 ns ``func``, +1.846 ns ``shift``
     - sign-off slack
   * - hold
     - fast
     - +0.069 ns
     - +0.037 ns in both modes
     - sign-off slack
   * - reset recovery, removal
     - met
     - met
     - core reset recovery +4.799 ns at slow, +6.652 ns at fast; fabric
       reset removal +1.226 ns at slow, +0.456 ns at fast
     - sign-off slack
   * - pass-through
     - exactly 2 cycles; stage 1 south, stage 2 north
     - 2 flops, both in the south half
     - 2 flops; 144 stage 1 flops in the south half, 144 stage 2 flops in the
       north half; stage 1 to 2 +5.569 ns over 1,168 um
     - ``make pass-through-check``, ``make path-classes``
   * - reset and ``scan_en`` trees
     - at most 8 levels
     - 19 and 18
     - 4 and 5 (fabric reset 1)
     - ``make tree-levels``
   * - clock insertion, skew at slow
     - 3.5 ns, 0.6 ns
     - 1.916 ns, 0.482 ns
     - 1.609 ns, 0.445 ns (at fast 0.690 ns, 0.191 ns)
     - ``make clock-tree-report``
   * - static IR drop
     - 3%
     - 0.089% VDD, 0.101% VSS
     - 0.125% VDD, 0.344% VSS
     - sign-off ir
   * - power, typical, workload
     - not limited
     - 55.94 mW
     - 56.39 mW
     - sign-off power
   * - global route
     - no overflow
     - 1 edge at capacity (release 1.1's layout)
     - 1 edge one track over its adjusted capacity, with free tracks, at hit
       buffer 0's corner; none in the corridor or the gaps
     - global route report
   * - rules: clock routing, cell spacing, Metal5 tracks
     - 0 each
     - 0, 0, 0
     - 0, 0, 0
     - ``make rule-checks``
   * - DRC, LVS, antenna
     - clean
     - clean
     - clean
     - sign-off drc, lvs, antenna
   * - spares
     - islands of release 1.2's kinds within 300 um of logic
     - 49 islands
     - 40 islands, logic within 215 um
     - ``make spare-check``
   * - pins
     - release 1.3's by name, edge, layer and order
     -
     - 9 of 9 items equal
     - ``make abstract-pins``
   * - instances
     - planned 50,000, within 5%
     - 49,992
     - 49,468
     - ``make instance-count``
   * - track interval
     - 1,024 cycles
     - 1,024
     - 1,024; large events 1,024.0
     - bench, ``make bench-large-events``
   * - released DEFs
     - byte for byte
     -
     - all four equal
     - ``make release-def-compare``

The pictures of run ``compact-closure`` are in `runs/lanes4_compact/
<../runs/lanes4_compact/>`__: the routed layout (``make picture
GRADE=lanes4_compact``) and the placement with cells colored by RTL unit and
the clock trunk in black (``make placement-picture GRADE=lanes4_compact``),
with the pass-through's stage 1 in the south gap and stage 2 in the north
gap.

Known weaknesses of release 2.0:

- The layout is one draw of the placer, and its outline was derived from the
  first placement of that draw.
- The trees' buffers and nets are kept from every repair, so a slew or load
  miss on a tree would stand until the tree script sizes it. Sign-off's
  electrical check found none.
- The fabric reset's removal at fast (+0.456 ns) and the shift hold at fast
  (+0.037 ns, on a chain link) are the grade's smallest margins.
- The VSS drop (0.344%) is over three times release 1.3's, from the smaller
  grid, and still far under 3%.
- The grid's channel repair adds a VSS strap in two pieces beside banks A0
  and B0. The views script opens the abstract over both.
- One gcell edge stays one track over its adjusted capacity after global
  route, with free tracks, at hit buffer 0's north-east corner. None is in
  the pass-through corridor or a gap.
- The grade's global routes keep to the track grid, since the router's last
  resort for an overfull die, closer tracks off the grid, broke the clock
  rule in one layout of the grade.
- TopMetal1 is not derated in this grade's global route, so signal wires
  cross the hit buffers there.
- The track port stands 10.56 um from the core's east edge, since the pin
  script keeps it inside the core, so the rows moved 48 um west rather than
  the 15 um that counts the die's margin.
- The grade reuses release 1.2's spare check, whose reach of 300 um and
  spread of 50 um are the project's own figures. Spares are recognised by
  name, as in the earlier grades.

Release 1.4
-----------

Release 1.4 is commit ``eb13505``. It corrects the hand-off's test protocol
and the shift constraints together, for all four grades, and moves no layout.
Until release 1.3 the protocol's one waveform table took the shift
constraints' clock (high from 0 to 20 ns of the 40 ns cycle), forced the scan
inputs at 10 ns and strobed at 35 ns, so the clocks pulsed before the forces:
the first shift of every load took a scan input that had not been forced
yet, and a capture would have taken the inputs of the cycle before. Release
1.4 orders every cycle as a pattern tool does, force, strobe, pulse:

- every input is forced at 0 ns, every output strobed at 15 ns, and both
  clocks are high from 20 to 30 ns (``-waveform {20 30}``);
- the shift constraints give every input, scan and functional alike, an input
  delay of at most 20 ns and every output an output delay of at most 10 ns,
  minimums 0 ns (derived in the specification's section on clocks and
  resets); ``scan_en`` is timed against both clocks; ``test_mode`` stays at 1
  and the resets keep their bound and reasons; the functional constraints are
  unchanged;
- the protocol lists every port, holds ``test_mode`` at 1 and both resets
  inactive in ``test_setup`` with the clocks stopped, pulses both clocks in
  ``load_unload``'s ``Shift``, and has one capture procedure for each clock
  (``capture_core_clk``, ``capture_ahb_hclk``) that pulses that clock and
  holds the other at 0. The clocks never pulse in the same capture cycle,
  which is now the written reason for the shift mode's false hold paths
  between them.

The scan DEF, every final DEF, the abstracts and the timing models are
unchanged: each grade's final DEF equals its release's byte for byte, the
release 1.3 grade's included (``make release-def-compare``), and the
abstracts and timing models equal the committed views. From a clean checkout
of ``eb13505``, ``make signoff SIGNOFF_ARGS=--record`` and then ``signoff run
--release`` ran for each grade, one whole sign-off at a time. The record
`Release 1.4 build <../runs/release_1_4.rst>`__ gives these eight runs, and
the record `Release 1.4: the tester's cycle order for every grade
<../runs/test_protocol.rst>`__ gives run ``test-protocol``, with the change,
its checks and the shift figures before and after. The integration notes
give the chip's test engineers the cycle, the procedures and the port delays.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - item
     - ``lanes2``
     - ``lanes4``
     - ``lanes4_eco``
     - ``lanes4_metal``
   * - build
     - ``make signoff``
     - ``make signoff GRADE=lanes4``
     - ``make signoff GRADE=lanes4_eco``
     - ``make signoff GRADE=lanes4_metal``
   * - final DEF
     - release 1.1's
     - release 1.1's
     - release 1.2's
     - release 1.3's
   * - shift setup, slow, before and after
     - +1.951, +1.951 ns
     - +1.400, +1.400 ns
     - +1.353, +1.353 ns
     - +0.798, +0.798 ns
   * - shift hold, fast, before and after
     - +0.091, +0.091 ns
     - +0.068, +0.068 ns
     - +0.068, +0.068 ns
     - +0.069, +0.069 ns
   * - worst listed input port setup in shift (``scan_en``), before and after
     - +25.808, +15.808 ns
     - +25.633, +15.633 ns
     - +25.390, +15.390 ns
     - +25.372, +15.372 ns
   * - release 1.4 sign-off
     - ``SIGNOFF PASS``, run ``release-1.4-lanes2``; ``--release`` passed
     - ``SIGNOFF PASS``, run ``release-1.4-lanes4``; ``--release`` passed
     - ``SIGNOFF PASS``, run ``release-1.4-lanes4_eco``; ``--release``
       passed
     - ``SIGNOFF PASS``, run ``release-1.4-lanes4_metal``; ``--release``
       passed

The shift figures are those of run ``test-protocol``: sign-off's slack check
on the same layouts with release 1.3's and release 1.4's constraints. The
worst shift paths rest on bounds that the waveform does not move. For setup
this is the bridge's one-core-period maximum delay between the clocks, and on
the ECO grade the reset's bound from its pin. For hold it is a pass-through
input or a register pair with its 0 ns minimum. The input port paths lost
the 10 ns that their budget grew, as the ``scan_en`` row shows.

Changes from release 1.3:

- ``make protocol-timing`` checks every waveform table and cycle: a force or
  strobe at or after the clocks' rising edge, a capture procedure that
  pulses both clocks, and a table that differs from the shift constraints
  each fail it, each shown on a bad input.
- ``make scan-shift`` reads the force, strobe and pulse times from the
  protocol and applies them in that order, and adds a capture for each clock
  after a load: ``pass_in[0]`` into the pass-through's first stage on the
  core clock, ``ahb_haddr[2]`` into the bridge's address register on the
  fabric clock, each held after the capture cycle, unloaded and compared,
  with the other clock's chains unchanged. With release 1.3's cycle the
  captured flops hold their previous value and it fails.
- ``make release-def-compare`` holds each grade's own final DEF to its
  release's checksum as well as its bases, with release 1.3's checksum
  (``runs/release_1_3_def.sha256``).
- The clock-first routing passes take the router's antenna option from the
  tool settings (``tools/layout.mk``) instead of naming it in the script.
  Every grade's layout, rebuilt from the clock tree on, stayed byte for byte
  the same.

``make protocol-timing`` and ``make scan-shift`` pass on every grade, and each
of their new bad inputs fails, the cycle of release 1.3 among them. The
commits after the release add documents and run records, and commit
``795613b`` mends one bad-input case's command line. At ``eb13505``, ``make
check-cases`` fails the swapped scan DEF case on a missing argument, not on
the swap, since the scan shift check now needs the protocol. At ``795613b``
``make check-cases`` passed on the metal and two-lane grades. Neither the
sign-off nor the project checks that ``make signoff`` runs use that case, and
no input of any layout, hand-off view or sign-off check changed.

Open and unchanged in this release:

- No pattern or ATPG tool has read the scan DEF or the STIL protocol, since
  none is installed. The protocol's timing rests on sign-off's shift-mode
  analysis of the same waveform, and its order on the scan simulation, which
  models no delays.
- The scan simulation's captures follow one input bit of each clock
  (``pass_in[0]``, ``ahb_haddr[2]``). The fabric capture rests on the bridge
  taking an address phase in its idle state after a reset, and its path's
  polarity is judged by the flop following 0 then 1, not by a computed
  parity.
- The pass-through's stage 2 stands in the south half.

Release 1.3
-----------

Release 1.3 is commit ``0f993cd``. It lets slow control see why a stalled
engine waits. ``STATUS`` gains three live bits, ``TRACK_PENDING`` (bit 1),
``RESULT_WAITING`` (bit 2) and ``HIT_EVENT_HELD`` (bit 3), and
``CAPABILITY`` bits 7:4 become ``REVISION``, which reads 1. The interface
document's register table and its section on stall causes give the bits and
the rule that software reads ``STATUS`` twice before acting on a 0. The
change is a metal fix on release 1.2's routed layout: 30 of release 1.2's
spare cells are taken into use and only metal and via layers change, which
gives the grade ``lanes4_metal``. Only that grade carries the new bits. The
release 1.1 grades and the release 1.2 grade stay as they were, and ``make
release-def-compare`` shows release 1.2's grade building to release 1.2's
final DEF and its base to release 1.1's, byte for byte. The two-lane grade's
build on the main line was current and equals release 1.1's too.

Release 1.3 is built with ``make signoff GRADE=lanes4_metal``, which builds
release 1.2's layout, checks it against release 1.2's checksum, synthesizes
the twice-patched sources, maps the change onto the spares and reroutes what
changed. A clean checkout of the release commit built this way gave
``SIGNOFF PASS`` (32 checks) with every project check passing, and
``signoff run --release`` passed on it (run ``release-1.3``, record `Release
1.3 build <../runs/release_1_3.rst>`__). Its final DEF equals run
``metal-first``'s. The record `Release 1.3: stall causes in STATUS by
metal-only ECO <../runs/metal_first.rst>`__ gives the metal fix's figures and
what failed on the way, and the record `Release 1.3: the metal fix's bench
patch <../runs/metal_fix_bench.rst>`__ the bench patch. The commits after the
release add documents and run records, and no input of any layout changed.

The grades at release 1.3:

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 10 10 14 14

   * - grade
     - build
     - sign-off name
     - cycles per track
     - ``result_data[61:58]``
     - ``STATUS`` bits 3:1, ``CAPABILITY`` bits 7:4
     - sign-off
   * - two-lane (release 1.1)
     - ``make signoff``
     - ``cherenkov_engine``
     - 2,048
     - 0
     - 0, 0
     - ``SIGNOFF PASS``, run ``release-1.1-lanes2``
   * - four-lane (release 1.1)
     - ``make signoff GRADE=lanes4``
     - ``cherenkov_engine-lanes4``
     - 1,024
     - 0
     - 0, 0
     - ``SIGNOFF PASS``, run ``release-1.1-lanes4``
   * - four-lane with the segment (release 1.2)
     - ``make signoff GRADE=lanes4_eco``
     - ``cherenkov_engine-lanes4_eco``
     - 1,024
     - segment
     - 0, 0
     - ``SIGNOFF PASS``, run ``release-1.2``
   * - metal fix (release 1.3)
     - ``make signoff GRADE=lanes4_metal``
     - ``cherenkov_engine-lanes4_metal``
     - 1,024
     - segment
     - stall causes, ``REVISION`` = 1
     - ``SIGNOFF PASS``, run ``release-1.3``

The metal fix's own targets, beside release 1.2's figures (runs
``release-1.2`` and ``metal-first``, and for the ECO counts runs ``eco-first``
and ``metal-first``):

.. list-table::
   :header-rows: 1
   :widths: 18 20 20 24 18

   * - target
     - limit
     - release 1.2
     - release 1.3, metal grade
     - source
   * - core clock, setup
     - 8.3167 ns at slow
     - +0.942 ns ``func``, +1.353 ns ``shift``
     - +0.798 ns ``func`` and ``shift`` (word address to
       ``bridge_read_data[3]`` through the spares)
     - sign-off slack
   * - hold
     - fast
     - +0.068 ns
     - +0.069 ns; at the four changed flops +0.409 ns or more
     - sign-off slack
   * - cells added, removed, resized, moved
     - 0 each
     - 779, 10, 0, 0 (against release 1.1)
     - 0, 0, 0, 0
     - sign-off goals, frozen
   * - nets rerouted less the cut tie nets
     - at most 96, twice the 48 mapped nets
     - 644 rerouted in all (against release 1.1)
     - 51 (78 less 27)
     - sign-off goals
   * - frozen: ports, pins, pin order, outline, placement, base layers, clock
       tree
     - unchanged, no exception
     -
     - unchanged
     - sign-off frozen
   * - clock nets' wires
     - equal to release 1.2's
     -
     - 1,879 nets equal
     - ``make clock-wire-check``
   * - masks
     - metal and via layers only
     - every layer (against release 1.1)
     - 11 layers: Metal1 to TopMetal1, Via1 to TopVia1
     - ``make mask-compare``
   * - spares
     - listed spares judged as logic, the rest as spares
     - 490 spares and 147 ties
     - 30 in use from 11 islands, no flop; 49 islands hold
     - ``make spare-check``
   * - release DEFs
     - checksums of releases 1.1 and 1.2
     -
     - ``lanes4_eco`` and its base ``lanes4`` equal
     - ``make release-def-compare``
   * - instances, utilization
     - planned 50,000 and 55%
     - 49,992, 55.0%
     - 49,992, 55.0%
     - ``make instance-count``, ``make utilization-check``
   * - clock insertion, skew at slow
     - 3.5 ns, 0.6 ns
     - 1.916 ns, 0.483 ns
     - 1.916 ns, 0.482 ns
     - ``make clock-tree-report``
   * - static IR drop
     - 3%
     - 0.089% VDD, 0.101% VSS
     - 0.089% VDD, 0.101% VSS
     - sign-off ir
   * - power, typical, workload
     - not limited
     - 55.94 mW
     - 55.94 mW
     - sign-off power
   * - rules: clock routing, cell spacing, Metal5 tracks
     - 0 each
     - 0, 0, 0
     - 0, 0, 0
     - ``make rule-checks``
   * - scan
     - every chain shifts, lengths as release 1.2
     - 9 chains, 8,233 flops
     - 9 chains, 8,233 flops, 49 spare flops skipped
     - ``make scan-shift``
   * - abstract, committed views
     - release 1.2's abstract
     - ``views/lanes4_eco/``
     - equal byte for byte, in ``views/lanes4_metal/``
     - ``make abstract-compare``, sign-off rebuilt
   * - track interval
     - 1,024 cycles
     - 1,024
     - 1,024; large events 1,024.0
     - bench, ``make bench-large-events``

Changes from release 1.2:

- The RTL and testbench on the main line are release 1.1's. The metal
  grade's sources are a copy with release 1.2's two patches and then
  ``eco/metal_rtl.patch`` and ``eco/metal_bench.patch`` applied. The bench
  patch changes the checks of ``CAPABILITY`` and ``STATUS`` that the new bits
  contradict, each to the full new value, and adds the ``status`` run; the
  record of run ``metal-bench`` lists each change with its reason.
- The map takes 16 logic cells and 14 repeaters from 11 spare islands, taps
  14 nets of the layout and cuts 27 tie nets (``eco/metal_connections.txt``,
  ``eco/metal_spares.txt``). No spare flop is used, and the spares in use keep
  their names.
- No cell is added, removed, moved or resized, fill included, and every clock
  net's wires equal release 1.2's. Sign-off's ``[frozen]`` table holds ports,
  pins, pin order, outline, placement, base layers and the clock tree, with no
  exception.
- The new worst setup path runs from the word address register through the
  map's spares to ``bridge_read_data[3]``, +0.798 ns at slow.
- New project checks: the clock wire check, the mask comparison, the spare
  check with the list of spares in use, and the release DEF comparison of
  release 1.2's grade. The scan checks count a listed spare flop as logic.
- CI runs the bench for every grade, coverage on the three four-lane grades,
  mutants on the metal grade's sources, and the floorplan check's bad inputs
  on the four-lane placement.

The pictures of run ``metal-first`` are in `runs/lanes4_metal/
<../runs/lanes4_metal/>`__.

Known weaknesses of release 1.3:

- The metal fix was drawn once. Its map is checked by random simulation
  before the layout and proved by sign-off's equivalence after it.
- The new worst setup path (+0.798 ns) runs from the fabric clock's word
  address register into the core clock's read-data register, as the read
  path always did. It rests on the qualified crossing's written reason, like
  the rest of that path.
- Sign-off's mutant draw put no mutant into the new logic. Hand-made mutants
  of it, which the ``status`` run catches, stand in, and some of that run's
  reads meet their single-cycle states with a small margin (record of run
  ``metal-bench``).
- The three new assigns of the engine control have no coverage point of
  their own.
- The timing models were held to their own layout, not compared arc by arc
  with release 1.2's.
- Spares are still recognised by name, and a later metal fix must add its
  spares to the list of spares in use.
- The clock wire check compares wire elements, so a flow that wrote an
  unchanged clock wire in another form (one segment as two) would fail it.
- The mask comparison works cell by cell, so it would report a change of
  hierarchy that leaves the flat masks the same.

Open and unchanged in this release: the STIL protocol forces inputs after the
scan clock's pulse, no ATPG tool has read the scan views, and the
pass-through's stage 2 stands in the south half.

Release 1.2
-----------

Release 1.2 adds the track's mirror segment to every result of the four-lane
grade, in ``result_data[61:58]``, so that the output formatter can align the
segment downstream without a copy of the track. The segment is 0 when
``no_track`` is set. The change is made as a functional ECO on release 1.1's
routed four-lane layout, the way a block is changed after its layout is
frozen, and gives the grade ``lanes4_eco``. The ECO also places 49 islands of
spare cells for later metal-only changes. The two-lane and four-lane grades
stay release 1.1's design, and both still build to release 1.1's final DEFs
byte for byte.

Release 1.2 is commit ``a60fd4c``, built with ``make signoff
GRADE=lanes4_eco``, which builds the four-lane base, checks it against
release 1.1's checksum, synthesizes the patched sources and applies the ECO.
A clean checkout of the release commit built this way gave ``SIGNOFF PASS``
with every project check passing, and ``signoff run --release`` passed on it
(run ``release-1.2``, record `Release 1.2 build
<../runs/release_1_2.rst>`__). The record `Release 1.2: the segment field by
functional ECO <../runs/eco_first.rst>`__ gives run ``eco-first``, with the
ECO's figures and what failed on the way.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - four-lane grade (release 1.1)
     - ECO grade (release 1.2)
   * - build
     - ``make signoff GRADE=lanes4``
     - ``make signoff GRADE=lanes4_eco``
   * - sign-off name, record
     - ``cherenkov_engine-lanes4``
     - ``cherenkov_engine-lanes4_eco``
   * - ``result_data[61:58]``
     - 0
     - the track's segment, 0 on ``no_track``

The ECO grade's own targets, against release 1.1's four-lane figures (runs
``release-1.1-lanes4`` and ``release-1.2``, and run ``eco-first`` for the
ECO's counts in all):

.. list-table::
   :header-rows: 1
   :widths: 18 22 18 24 18

   * - target
     - limit
     - release 1.1, four-lane
     - release 1.2, ECO grade
     - source
   * - core clock, setup
     - 8.3167 ns at slow
     - +0.942 ns ``func``, +1.400 ns ``shift``
     - +0.942 ns ``func``, +1.353 ns ``shift``
     - sign-off slack
   * - hold
     - fast
     - +0.068 ns
     - +0.068 ns
     - sign-off slack
   * - patch cells added
     - at most 284, twice the estimate of 142
     -
     - 142 (106 gates, 32 flops, 4 leaf buffers)
     - sign-off goals
   * - patch nets rerouted
     - at most 594, twice the estimate of 297
     -
     - 497
     - sign-off goals
   * - ECO in all: cells added, removed; nets rerouted
     -
     - none
     - 779 (142 of the patch, 637 spares and ties), 10; 644
     - run ``eco-first``
   * - spare cells and ties
     - 49 islands of 10 and 3, logic within 300 um
     -
     - 490 and 147, logic within 196 um
     - ``make spare-check``
   * - frozen: ports, pins, pin order, outline, placement, clock tree
     - unchanged but the listed ECO cells
     -
     - unchanged; 10 cells removed, 4 leaf buffers and 32 flops added, as
       listed
     - sign-off frozen
   * - new flops' clocks
     - ``core_clk`` through buffers (and the root's inverter pair)
     -
     - 32 flops on 4 new leaves
     - ``make clock-trace``
   * - instances, utilization
     - planned 50,000 and 55%
     - 49,223, 54.7%
     - 49,992, 55.0%
     - ``make instance-count``, ``make utilization-check``
   * - clock insertion, skew at slow
     - 3.5 ns, 0.6 ns
     - 1.873 ns, 0.443 ns
     - 1.916 ns, 0.483 ns
     - ``make clock-tree-report``
   * - static IR drop
     - 3%
     - 0.089% VDD, 0.101% VSS
     - 0.089% VDD, 0.101% VSS
     - sign-off ir
   * - power, typical, workload
     - not limited
     - 55.74 mW
     - 55.94 mW
     - sign-off power
   * - rules: clock routing, cell spacing, Metal5 tracks
     - 0 each
     - 0, 0, 0
     - 0, 0, 0
     - ``make rule-checks``
   * - scan
     - every chain shifts
     - 9 chains, 8,201 flops
     - 9 chains, 8,233 flops, 49 spare flops skipped
     - ``make scan-shift``
   * - abstract, committed views
     - release 1.1's slot
     - equal, in ``views/lanes4/``
     - equal (the four-lane abstract byte for byte), in
       ``views/lanes4_eco/``
     - ``make abstract-compare``

Changes from release 1.1:

- The RTL and testbench on the main line are release 1.1's. The ECO grade's
  sources are a copy with ``eco/rtl.patch`` and ``eco/bench.patch`` applied:
  the segment is stored in the engine control's result-order queue beside the
  track and event numbers, and the reference model and bench compare it on
  every result.
- The ECO is computed from the synthesis of the patched sources: 106 gates
  and 32 scan flops, four leaf buffers on ungated ``core_clk`` branches, ten
  gates removed. Every other cell and the pins, outline and clock tree stay as
  they were, which sign-off's ``[frozen]`` table checks.
- 49 spare islands of ten cells and three ties (``spare_*``). The scan shift,
  floorplan and scan view steps skip and count the spare flops;
  ``make spare-check`` checks the islands.
- Scan chains 4 and 5 are 24 and 8 flops longer.
- For every grade, the hand-off's STIL protocol now uses the shift
  constraints' clock waveform (high from 0 to 20 ns of 40 ns), with inputs
  forced at 10 ns and outputs strobed at 35 ns, and ``make protocol-timing``
  checks it against the constraints.
- ``make release-def-compare`` holds each release 1.1 grade, and the ECO
  grade's base, to release 1.1's final DEF by checksum.

The pictures of run ``eco-first`` are in `runs/lanes4_eco/
<../runs/lanes4_eco/>`__.

Known limitations, in addition to release 1.1's:

- The ECO was drawn once.
- The STIL protocol pulses the clocks at the start of each cycle and forces
  the inputs after the pulse, an order that an ATPG tool may not take. No
  ATPG tool has read it.
- The clock trace of the new flops passes the pair of inverters at the root
  of ``core_clk``, which every flop of that clock has. Below the root only
  buffers stand.
- Sign-off's mutant draw put no mutant into the new logic, so wrong copies of
  the field, which the patched bench fails, stand in for it (see the
  `Testbench <../tb/README.rst>`__ notes).
- The ECO's timing models were held to its own layout, not compared arc by
  arc with release 1.1's.
- The ECO's goals count nets that the router moved beside the changed ones.

Release 1.1
-----------

Release 1.1 is commit ``0144431``. It adds the four-lane grade of
``cherenkov_engine`` and keeps the two-lane grade of release 1.0 buildable
and signed off. Both grades are built from that commit, from the same RTL,
and fill the same slot: the same die, pins, TopMetal1 straps and feed points,
reserved Metal5 tracks and layout rules. The four-lane grade sustains one
track every 1,024 cycles, twice the two-lane rate, also with events of 2,048
hits at one beat a cycle.

Both grades are signed off. A clean checkout of the release commit built with
``make signoff`` gave ``SIGNOFF PASS`` for each, with every project check
passing, and ``signoff run --release`` passed for each (runs
``release-1.1-lanes2`` and ``release-1.1-lanes4``). The record `Release 1.1
build <../runs/release_1_1.rst>`__ gives the outcomes, with what failed on
the way. The commits after the release add documents and run records, and
one change of the clock pass (``01e820a``) for a case that neither release
layout meets. Rebuilt at that commit, both grades' final DEFs equal the
release builds'.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - two-lane grade
     - four-lane grade
   * - build
     - ``make signoff``
     - ``make signoff GRADE=lanes4``
   * - sign-off name, record
     - ``cherenkov_engine``
     - ``cherenkov_engine-lanes4``
   * - ``LANES``, ``CAPABILITY`` bits 3:0
     - 2
     - 4
   * - committed views
     - ``views/``
     - ``views/lanes4/``

Figures come from the clean-checkout builds of ``0144431`` (runs
``release-1.1-lanes2`` and ``release-1.1-lanes4``) unless a row names another
run. The limits are the specification's and apply to both grades, and the
four-lane grade's own rate target stands in its sign-off variant.

.. list-table::
   :header-rows: 1
   :widths: 16 24 22 22 16

   * - target
     - limit
     - two-lane grade
     - four-lane grade
     - source
   * - core clock, setup
     - 8.3167 ns at slow, 1.08 V, 125 C, 5% OCV
     - +0.873 ns in ``func``, +1.951 ns in ``shift``
     - +0.942 ns in ``func``, +1.400 ns in ``shift``
     - sign-off slack
   * - hold
     - slow and fast
     - +0.091 ns (fast)
     - +0.068 ns (fast)
     - sign-off slack
   * - core clock insertion, skew
     - 3.5 ns, 0.6 ns
     - 1.689 ns, 0.448 ns at slow; 0.717 ns, 0.191 ns at fast
     - 1.873 ns, 0.443 ns at slow; 0.796 ns, 0.192 ns at fast
     - ``make clock-tree-report``
   * - SRAM clock, ahead of its flops
     - about 0.3 ns
     - 0.29 to 0.36 ns at slow
     - 0.32 to 0.39 ns at slow
     - ``make clock-tree-report``
   * - fabric clock, port delays
     - 50 MHz; 3.3, 3.7, 4.2 and 8 ns budgets in ``func``; since release
       1.4, 20 ns in and 10 ns out in ``shift``
     - met in every mode and corner
     - met in every mode and corner
     - sign-off slack, clocks
   * - track interval, locked bench
     - at most 2,048 cycles, ``LANES`` x interval at most 4,096; four-lane
       grade at most 1,024
     - 2,048, ``LANES`` = 2
     - 1,024, ``LANES`` = 4
     - bench ``test=workload``
   * - track interval, 2,048-hit events at one beat a cycle
     - 4,096 / ``LANES``
     - 2,048.0
     - 1,024.0
     - ``make bench-large-events``
   * - pass-through
     - exactly 2 cycles
     - 2 flops on every bit
     - 2 flops on every bit
     - ``make pass-through-check``, bench
   * - hit to bin
     - at most 8 cycles
     - 7 register stages
     - 7 register stages
     - ``make hit-latency-check``
   * - instances as placed
     - planned 44,400 (two lanes), 49,200 (four lanes), within 5%
     - 44,605
     - 49,223
     - ``make instance-count``
   * - utilization
     - planned 52% and 55%, within 4 points
     - 52.2%
     - 54.7%
     - ``make utilization-check``
   * - outline
     - die 2,362.08 x 1,476.30 um, 1.6:1, at most 3,490,000 um2
     - 3,487,139 um2, 1.6000:1
     - the same, abstract equal to release 1.0's slot
     - sign-off goals, ``make abstract-compare``
   * - static IR drop
     - 3% per rail
     - 0.120% VDD, 0.137% VSS
     - 0.089% VDD, 0.101% VSS
     - sign-off ir
   * - power, typical, workload
     - not limited
     - 40.38 mW
     - 55.74 mW
     - sign-off power
   * - antenna
     - kit's ratios
     - met (and on the second draw after commit ``01e820a``, see the known
       weaknesses below)
     - met
     - sign-off antenna
   * - clock routing rule
     - 0 violations
     - 0 (and 0 on a second draw, ``PLACE_SEED=2``)
     - 0 (and 0 on a second draw, ``PLACE_SEED=2``)
     - ``make rule-clock-routing``
   * - cell spacing rule
     - 0 violations
     - 0 (and on the second draw)
     - 0 (and on the second draw)
     - ``make rule-cell-spacing``
   * - Metal5 track rule
     - 0 violations
     - 0 (and on the second draw)
     - 0 (and on the second draw)
     - ``make rule-metal5-tracks``
   * - DRC, LVS
     - clean, no waiver
     - clean
     - clean
     - sign-off drc, lvs
   * - scan
     - every chain shifts; chains in the hand-off
     - 9 chains, 7,470 flops, scan DEF checked
     - 9 chains, 8,201 flops, scan DEF checked
     - ``make scan-shift``
   * - hand-off views
     - abstract and timing models match the block
     - abstract 13 of 13 items, the slot of release 1.0; model port slacks
       within 3.7 ps of the block's (10 ps allowed)
     - abstract 13 of 13 items, the same slot as the two-lane grade; model
       port slacks within 4.4 ps of the block's (10 ps allowed)
     - ``make abstract-check``, ``make view-compare``, sign-off rebuilt

DRC and LVS see the SRAMs as the kit's black boxes, and density is not
checked. This is the only level of the design, so no flat timing across a
hierarchy is needed, and its IR-drop share is the whole 3%.

Changes from release 1.0:

- The top's ``LANES`` default is the define ``CHERENKOV_LANES`` (2 when it
  is not set, commit ``cb678ed``). The four-lane grade's design description
  defines it as 4, and synthesis, equivalence, the reset simulation and every
  sign-off check of the grade read the same define.
- A track's setup and map build start before the track is paired with its
  hit event, and only the replay waits for the event's hits (commit
  ``c4ea401``, for the failing large-event run at four lanes in the record
  `Four-lane grade: first layout <../runs/lanes4_first.rst>`__). At most one
  track is set up ahead of its pairing. This holds the four-lane rate with
  large events, and it changes the two-lane grade's netlist and layout too,
  so the two-lane grade's final DEF differs from release 1.0's (run
  ``closure``'s) and was signed off again.
- The clock pass no longer bridges a clock antenna over TopMetal1, which the
  clock routing rule forbids; such a pin gets a diode placed by hand.
- Both abstracts declare ``core_clk`` and ``ahb_hclk`` ``USE CLOCK``. The
  two-lane grade's size, pins, straps and Metal5 openings are those of
  release 1.0's abstract.
- The hand-off carries the scan chains as a scan DEF and a STIL protocol,
  which ``make scan-shift`` checks against the final netlist.
- ``make abstract-compare`` holds each grade's abstract to the slot of
  release 1.0: against release 1.0's own abstract, the two-lane grade's
  differs only in the two clock pins' ``USE``.
- The open items are listed in ``tb/pending`` beside the locked testbench;
  ``signoff/pending`` is gone. Both lists are empty.

The two-lane grade's pictures, renewed from this release's layout, are
`runs/layout.png <../runs/layout.png>`__ and `runs/placement.png
<../runs/placement.png>`__, and the four-lane grade's are in `runs/lanes4/
<../runs/lanes4/>`__.

Known weaknesses of release 1.1, beyond those of release 1.0 below that
still hold:

- The four-lane grade's lanes stand where the placer put them, around the
  south end of the pass-through corridor. Lanes 0 and 1 stand east of the hit
  buffers as planned, and lanes 2 and 3 are not in their own columns. The map
  writes meet timing with 2.8 ns or more to spare, so no placement bound was
  added.
- In both grades the pass-through's two flop stages stand in the southern
  half, as in release 1.0. The long wire lies after stage 2, inside the
  output budget.
- No ATPG tool has read the scan DEF or the STIL protocol, and the protocol's
  clocks are high for 10 ns of the 40 ns cycle, where the shift constraints
  time 20 ns.
- The clock routing rule was measured at 0 on the final layout of each grade
  and on a second placement draw of each. On the two-lane grade's second
  draw (``PLACE_SEED=2``) sign-off's antenna check failed on one clock net
  (ratio 262.94 against 200 at ``clkbuf_6_2__f_core_clk/A``), because the
  clock pass's hand diode found no Metal4 trunk over that pin's stack. The
  release layouts do not meet this case. Commit ``01e820a``, after the
  release, takes a trunk one track beside the stack. The draw then passed
  antenna, slack and electrical, and both release layouts rebuilt at that
  commit are byte for byte the same.
- The clock pass routes a net that still steps aside again three times at
  most and prints what it leaves. Another netlist may find a case that it
  does not settle, which the rule check then fails.
- Three mutants survive sign-off's mutant check in each grade. Each is
  equivalent at the ports, and an assertion in the RTL states the property
  that it rests on (see the `Testbench <../tb/README.rst>`__ notes).
- The large-event testbench uses one bank pattern for every event, covers
  neither back-pressure nor several tracks an event, and has run only in the
  simulator that sign-off uses.

Release 1.0
-----------

Release 1.0 is commit ``1ab5ddd``. It hands over ``cherenkov_engine``, the
Cherenkov-angle reconstruction engine of the RICH trigger processor, as a
hardened block on IHP SG13G2. It is built from the layout of commit
``c2aee3e``, run ``closure``, and every figure below is that run's unless it
names another. Run ``closure`` is a clean checkout of that commit built and
checked with ``make signoff``.

The block is signed off. Sign-off ended with ``SIGNOFF PASS``, with 30
checks passed and four that did not apply: ``frozen`` (the configuration
freezes nothing), ``levels`` (no macro is a hardened block), ``faults`` (no
fault is listed) and ``record`` (the figures are written to
``runs/signoff.csv``, not compared). Every project check of
``make checks`` passed in the same run, the clock routing, cell spacing and
Metal5 track rules with 0 violations each. ``make check-cases`` ran on the
same layout, and all 21 of its bad inputs and all five floorplan cases failed
as required.

A clean checkout of the release commit is rebuilt with ``make signoff`` and
with ``signoff run signoff/cherenkov_engine.toml --release``. The record
`Release 1.0 build <../runs/release.rst>`__ gives their outcomes (run
``release``).

The block
~~~~~~~~~

The engine builds a 64 x 64 pixel angle map for each track state, looks up
the event's hits in it, fills a 128-bin histogram and sends the peak's angle,
photon count and quality to the result port. The track finder's 144-bit bus
passes through it in exactly two cycles. The interface document defines the
ports, registers and results, and the integration notes give what the chip's
top level needs.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - run ``closure``
   * - clocks
     - ``core_clk`` at 120.24 MHz, ``ahb_hclk`` at 50 MHz, both at 25 MHz in
       scan shift
   * - builder lanes
     - ``LANES`` = 2, 2,048 cycles a track
   * - die
     - 2,362.08 x 1,476.30 um (1.6000:1)
   * - SRAMs
     - eight ``RM_IHPSG13_1P_512x32_c2_bm_bist`` and two
       ``RM_IHPSG13_1P_512x64_c2_bm_bist``
   * - instances as placed
     - 44,251, of them 7,368 scan flops in nine chains
   * - standard-cell area, utilization
     - 813,980 um2, 52.0% of the core

Views
~~~~~

``make handoff`` builds the views from the ECO stage's final layout into
``build/handoff``, and ``make signoff`` adds the three rule reports. The
abstract and the three timing models are also committed in ``views/``. You
get the others by running both targets on the release commit.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - view
     - how it was checked
   * - GDS
     - Sign-off's DRC ran 862 rules of the kit's KLayout deck with no
       violation, and its LVS compared 172,801 instances, 45,043 nets and 676
       ports with no fault. Both found the GDS identical to the layout
       database, and LVS found the SRAMs identical to the kit's own GDS.
       Sign-off's antenna check found no net over the kit's ratio.
   * - netlist
     - The view is written from the final database. Sign-off proved that
       database's netlist equal to the synthesized netlist (all 245 outputs
       and 7,368 registers) and passed the eleven bench runs on it.
       ``make scan-shift`` shifted every chain through it, and
       ``make pass-through-check`` found two flops on every pass-through
       bit.
   * - LEF abstract
     - The pin order step held its pins to the RTL's port list, and fails on
       an abstract that lacks a port. ``make abstract-check`` held its size,
       676 pins, supply pins, antenna figures and obstructions to the final
       layout (12 of 12 items, with 54,498 open Metal5 corridors of 0.62 um).
       The floorplan check on the final layout passed 73 items, 2 not
       checked. Sign-off's rebuilt check found the committed abstract equal
       to the built one.
   * - Liberty, slow, typical and fast
     - Each was written in a session with only its own corner and its
       parasitics loaded, and its pins were held to the RTL's port list.
       ``make view-compare`` read each model back and compared the worst
       slacks of 618 ports (1,236 slacks) with the block's, within a
       tolerance of 10 ps. The largest differences were 3.1 ps at slow
       (``result_data[27]`` late), 2.7 ps at typical (``pass_out[20]``
       early) and 1.7 ps at fast (``ahb_hsel`` setup). Sign-off's rebuilt
       check found no entry of the committed models that differs from the
       built ones.
   * - SDC, functional, shift and model
     - Sign-off read the functional and shift constraints at all three
       corners and timed them. Each of the 15 exceptions has a written reason
       and matches a path. ``make view-compare`` times the block and the
       models under the model constraints.
   * - SPEF, slow, typical and fast
     - Sign-off found parasitics on every one of the 44,940 loaded nets at
       each corner.
   * - rule reports
     - clock routing 0 violations, cell spacing 0, Metal5 tracks 0

Figures
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - limit
     - run ``closure``
   * - setup slack, slow corner
     - 0 ns
     - +0.919 ns in operation, +1.331 ns in shift
   * - hold slack
     - 0 ns
     - +0.084 ns at fast, +0.311 ns at slow
   * - core clock insertion and skew, slow
     - 3.5 ns, 0.6 ns
     - 1.621 ns, 0.439 ns
   * - static IR drop, ``VDD`` and ``VSS``
     - 3% per rail
     - 0.100%, 0.108%
   * - power, typical corner, workload run
     - none
     - 40.01 mW
   * - DRC and LVS
     - clean
     - clean, SRAMs as black boxes
   * - antenna
     - no violation
     - none
   * - clock routing, cell spacing and Metal5 track rules
     - 0 violations each
     - 0, 0, 0

Not run
~~~~~~~

- Density checks and metal fill. Sign-off's DRC does not check density, and
  no fill step has been tried with the reserved Metal5 tracks in place.
- The SRAMs' insides in DRC and LVS, which treat them as the kit's black
  boxes.
- Equivalence in scan mode. Both proofs hold ``scan_en`` at 0, and no test
  patterns or fault coverage were produced.
- Glitch power. The activity comes from a simulation without cell delays.
- Dynamic IR drop and electromigration.

Known weaknesses
~~~~~~~~~~~~~~~~

- With the final clock pass, the clock routing rule stayed at 0 violations
  and the ruled clock nets had no antenna violation on three placement draws
  (the default seed, seeds 2 and 3). A netlist change may still find a case
  that the repairs of the clock pass do not settle.
- The pass-through's two flop stages both stand in the southern half of the
  block, rather than stage 2 at the north pins as planned, so the long wire
  lies in the output path. That path meets its budget with 2.90 ns to spare.
  Holding the stages in the gaps was tried in run ``pass-regions`` and left
  47 overflowed global-route edges, so it was dropped.
- The ECO stage, the SPEF and the timing models use the flow's extraction.
  The ECO's repair targets carry a 0.05 ns margin for the gap to sign-off's.
  On run ``closure`` sign-off read setup 45 ps higher and hold 8 ps lower
  than the flow's 0.874 ns and 0.092 ns after the ECO, and nothing checks
  that gap automatically.
- Instances as placed: 44,251, 0.3% below the planned 44,400 and 34.1% above
  the requirements' estimate of 33,000, with ``LANES`` = 2, the lowest value
  accepted.
- The locked limit ``cells`` is 66,000, twice the requirements' 33,000, and
  sign-off's size check counts logic cells without buffers and ties (35,035),
  so it does not hold the design to the requirement.
- Three mutants survive sign-off's mutant check. Each is equivalent at the
  ports, and an assertion in the RTL states the property it rests on.
- The router keeps only the kit's spacing from the reserved Metal5 tracks,
  not the clock's doubled spacing, which only the Metal5 track check
  measures. The final layout has no such violation.
- 61 of 24,165 compare points of the proof against the RTL rest on 20,000
  random cycles. The crossings that sign-off lists as ``other``, the resets
  in test mode and the fabric reset into the bridge's catch flop, rest on
  their written reasons and are not verified.
- Sign-off's routing check holds the clock nets to the kit's spacing. Only the
  project's clock routing check measures the doubled spacing.
- The abstract blocks Metal5 under every TopMetal1 strap, so a reserved
  Metal5 track is open only between two neighbouring straps and none crosses
  the block.
- The SRAMs' fast Liberty views are at -55 C, the standard cells' at -40 C,
  since the kit has no other.
- The scan chains' order is not among the views. The flow writes it to its
  own report folder.
- The abstract declares both clock pins ``USE SIGNAL``.

History
~~~~~~~

Run ``closure-1`` (commit ``c3900a0``), the first clean-checkout sign-off of
the closed layout, failed sign-off's antenna check on two core clock nets on
Metal4: ``clknet_7_6__f_core_clk`` at ``clkbuf_leaf_95_core_clk/A`` (ratio
256.69) and ``clknet_leaf_4_core_clk`` at
``u_lookup_crossbar.banks[3].queue_gate.u_cell/CLK`` (ratio 338.14), where
the kit allows 200. The step repair had routed both nets again after the
clock pass had cured their antennas. Commit ``9bd731d`` moves the antenna
cure after the step repair, bridges what remains over Metal5, and places a
diode by hand under a Metal4 trunk. The layout was then rebuilt, and its
views and pictures were committed again at ``c2aee3e``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run ``closure-1``
     - run ``closure``
   * - sign-off verdict
     - ``SIGNOFF FAIL``, 29 passed
     - ``SIGNOFF PASS``, 30 passed
   * - nets over the antenna ratio
     - 2
     - 0
   * - setup slack, slow corner
     - +0.920 ns
     - +0.919 ns
   * - instances as placed
     - 44,260
     - 44,251

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit ``98bb2ab``. A later RTL change needs a reason
from a report, a review or a failing test. Three have been made since:

- In commit ``f0e630b``, part of release 1.0, the register bridge waits 16
  core cycles after a fabric reset, for a failing bench run (record `Register
  bridge after a fabric reset <../runs/bridge_tick.rst>`__).
- In commit ``cb678ed``, part of release 1.1, the top's lane count comes from
  the define ``CHERENKOV_LANES``.
- In commit ``c4ea401``, part of release 1.1, the setup and walk start on the
  track alone, for the failing large-event run at four lanes (record
  `Four-lane grade: first layout <../runs/lanes4_first.rst>`__).
