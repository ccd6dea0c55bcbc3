Runs
====

Setup WNS and TNS are at the slow corner in functional mode, hold at the fast
corner. Instances count standard cells and SRAMs without fill. Instances and
cell area are those of the last stage reached: after detailed placement, or
after the ECO for routed runs. Cell area counts standard cells alone, without
the 937,964 um2 of SRAM. The record column names the run record by its
title: "First synthesis and placement", "First full pass", "Register bridge
after a fabric reset", "Tie sharing, repair buffers and clock wire widening"
"Closure: outline, clock routing and margins", "Release 1.0 build", "Four-lane grade: first
layout", "Release 1.1 build", "Release 1.2: the segment field by functional ECO", "Release 1.2 build",
"Release 1.3: stall causes in STATUS by metal-only ECO", "Release 1.3 build", "Release 1.4: the tester's cycle order for
every grade", "Release 1.4 build", "Compact grade: first placement and outline", "Compact grade: closure" or
"Release 2.0 build", "Power breakdown of release 2.0", "Low-power grade: closure", "Release 2.1
build", "Core clock period as a grade setting", "Speed grade: trial at 7.5 ns", "Speed grade: closure" or
"Release 2.2 build", "Release 2.3 build" or "Release 2.4 build". The trials of the closure record, each run through the ECO and the rule checks only, are
listed there. Rows marked (4 lanes) are of the four-lane grade.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - setup WNS
     - TNS
     - hold
     - overflow
     - DRC
     - instances
     - cell area
     - utilization
     - record
   * - first-placement (4 lanes)
     - detailed placement
     - 0.00 ns
     - 0.00 ns
     - not timed
     - not routed
     - not routed
     - 47,641
     - not recorded
     - 52.2%
     - First synthesis and placement
   * - first-placement (2 lanes)
     - detailed placement
     - 0.00 ns
     - 0.00 ns
     - not timed
     - not routed
     - not routed
     - 43,622
     - 798,639 um2
     - 52%
     - First synthesis and placement
   * - routed-1
     - GDS, ECO, sign-off slack only
     - -3.25 ns (shift -6.20 ns)
     - not recorded (shift 3.2e4 ns)
     - 0.078 ns
     - 0
     - not run
     - 46,620
     - 832,360 um2
     - 52.9%
     - First full pass
   * - clock-routing-trials
     - detailed route, three variants
     - not timed
     - not timed
     - not timed
     - 0
     - router: 0
     - not counted
     - not recorded
     - not recorded
     - First full pass
   * - rtl-freeze
     - GDS, ECO, whole sign-off
     - 0.71 ns (met)
     - 0.00 ns
     - 0.078 ns
     - 0
     - 0 (KLayout deck, 862 rules)
     - 46,620
     - 832,360 um2
     - 52.9%
     - First full pass
   * - clock-padding
     - GDS, ECO, whole sign-off
     - 0.69 ns (met)
     - 0.00 ns
     - 0.045 ns
     - 0
     - 0 (KLayout deck, 862 rules)
     - 46,632
     - 832,692 um2
     - 52.9%
     - First full pass
   * - bridge-probe
     - bench only, bridge_reset run at 18 core clock periods, 3 seeds
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not counted
     - not recorded
     - not recorded
     - Register bridge after a fabric reset
   * - bridge-tick
     - GDS, ECO, whole sign-off
     - 0.92 ns (met)
     - 0.00 ns
     - 0.064 ns
     - 1 edge (Metal3)
     - 0 (KLayout deck, 862 rules)
     - 45,271
     - 822,050 um2
     - 52.6%
     - Register bridge after a fabric reset
   * - tie-share-0
     - ECO, own checks
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - 44,979
     - not recorded
     - not recorded
     - Tie sharing, repair buffers and clock wire widening
   * - tie-share
     - ECO, sign-off slack and electrical
     - 0.87 ns (met)
     - 0.00 ns
     - 0.071 ns
     - not recorded
     - not recorded
     - 45,679
     - not recorded
     - not recorded
     - Tie sharing, repair buffers and clock wire widening
   * - abc-buffers
     - ECO, own checks
     - 0.92 ns (flow)
     - 0.00 ns
     - not recorded
     - not recorded
     - not recorded
     - 45,317
     - not recorded
     - not recorded
     - Tie sharing, repair buffers and clock wire widening
   * - last-gasp
     - ECO, own checks
     - 0.93 ns (flow)
     - 0.00 ns
     - not recorded
     - not recorded
     - not recorded
     - 45,323
     - not recorded
     - not recorded
     - Tie sharing, repair buffers and clock wire widening
   * - grt-moves
     - ECO, own checks
     - 0.93 ns (flow)
     - 0.00 ns
     - not recorded
     - 0
     - not recorded
     - 44,389
     - not recorded
     - not recorded
     - Tie sharing, repair buffers and clock wire widening
   * - port-buffers
     - ECO, own checks
     - 0.88 ns (flow)
     - 0.00 ns
     - not recorded
     - not recorded
     - not recorded
     - 45,076
     - not recorded
     - not recorded
     - Tie sharing, repair buffers and clock wire widening
   * - placer-repairs
     - ECO, own checks
     - 1.01 ns (flow)
     - 0.00 ns
     - not recorded
     - 12 edges
     - not recorded
     - 44,055
     - not recorded
     - not recorded
     - Tie sharing, repair buffers and clock wire widening
   * - padding-8
     - ECO, own checks
     - 1.01 ns (flow)
     - 0.00 ns
     - not recorded
     - not recorded
     - not recorded
     - 44,071
     - not recorded
     - not recorded
     - Tie sharing, repair buffers and clock wire widening
   * - pin-keepouts
     - ECO, own checks
     - 1.01 ns (flow)
     - 0.00 ns
     - not recorded
     - not recorded
     - not recorded
     - 44,055
     - not recorded
     - not recorded
     - Tie sharing, repair buffers and clock wire widening
   * - clock-wires-1
     - GDS, ECO, clock wires, whole sign-off
     - 0.99 ns (met)
     - 0.00 ns
     - 0.065 ns
     - 12 edges
     - 0 (KLayout deck, 862 rules)
     - 44,055
     - 814,012 um2
     - 52.3%
     - Tie sharing, repair buffers and clock wire widening
   * - clock-wires
     - GDS, ECO, clock wires, whole sign-off
     - 0.88 ns (met)
     - 0.00 ns
     - 0.077 ns
     - 0
     - 0 (KLayout deck, 862 rules)
     - 44,389
     - 814,582 um2
     - 52.4%
     - Tie sharing, repair buffers and clock wire widening
   * - first-nets
     - ECO, own checks
     - 0.93 ns (flow)
     - 0.00 ns
     - not recorded
     - 0
     - not recorded
     - 44,389
     - not recorded
     - not recorded
     - Tie sharing, repair buffers and clock wire widening
   * - outline
     - ECO, own checks
     - 0.888 ns (flow)
     - 0.00 ns
     - 0.092 ns (flow)
     - 0
     - not run
     - 44,252
     - not recorded
     - not recorded
     - Closure: outline, clock routing and margins
   * - closure-1
     - GDS, ECO, whole sign-off
     - 0.920 ns (met)
     - 0.00 ns
     - 0.084 ns
     - 0
     - 0 (KLayout deck); antenna check failed on two clock nets
     - 44,260
     - 814,029 um2
     - 52.0%
     - Closure: outline, clock routing and margins
   * - closure
     - GDS, ECO, whole sign-off, SIGNOFF PASS
     - 0.919 ns (met)
     - 0.00 ns
     - 0.084 ns
     - 0
     - 0 (KLayout deck)
     - 44,251
     - 813,980 um2
     - 52.0%
     - Closure: outline, clock routing and margins
   * - release
     - clean checkout of release 1.0, GDS, ECO, whole sign-off, SIGNOFF PASS
     - 0.919 ns (met)
     - 0.00 ns
     - 0.084 ns
     - 0
     - 0 (KLayout deck)
     - 44,251
     - 813,980 um2
     - 52.0%
     - Release 1.0 build
   * - lanes4-first (4 lanes)
     - GDS, ECO, sign-off slack and electrical
     - 0.942 ns (met)
     - 0.00 ns
     - 0.068 ns
     - 1 gcell edge at capacity, in the configuration registers
     - not run
     - 49,223
     - 904,487 um2
     - 54.7%
     - Four-lane grade: first layout
   * - lanes4-seed2 (4 lanes)
     - GDS, ECO, rules, sign-off slack and electrical
     - 0.904 ns (met)
     - 0.00 ns
     - 0.081 ns
     - not recorded
     - not run
     - not recorded
     - not recorded
     - not recorded
     - Four-lane grade: first layout
   * - lanes4-record (4 lanes)
     - GDS, ECO, whole sign-off with ``--record``, SIGNOFF FAIL (rebuilt: no committed views yet)
     - 0.942 ns (met)
     - 0.00 ns
     - 0.068 ns
     - 1 gcell edge at capacity
     - 0 (KLayout deck)
     - 49,223
     - 904,487 um2
     - 54.7%
     - Release 1.1 build
   * - release-1.1-lanes2
     - clean checkout of release 1.1, GDS, ECO, whole sign-off, SIGNOFF PASS; ``--release`` PASS
     - 0.873 ns (met)
     - 0.00 ns
     - 0.091 ns
     - 0
     - 0 (KLayout deck)
     - 44,605
     - 822,341 um2
     - 52.2%
     - Release 1.1 build
   * - release-1.1-lanes4 (4 lanes)
     - clean checkout of release 1.1, GDS, ECO, whole sign-off, SIGNOFF PASS; ``--release`` PASS
     - 0.942 ns (met)
     - 0.00 ns
     - 0.068 ns
     - 1 gcell edge at capacity
     - 0 (KLayout deck)
     - 49,223
     - 904,487 um2
     - 54.7%
     - Release 1.1 build
   * - lanes2-seed2
     - GDS, ECO, rules, sign-off antenna, slack and electrical; antenna FAIL on one clock net
     - 0.855 ns (met)
     - 0.00 ns
     - 0.076 ns
     - not recorded
     - not run
     - not recorded
     - not recorded
     - not recorded
     - Release 1.1 build
   * - lanes2-seed2-diode
     - GDS, ECO, rules, sign-off antenna, slack and electrical, all passed (commit ``01e820a``)
     - 0.856 ns (met)
     - 0.00 ns
     - 0.073 ns
     - not recorded
     - not run
     - not recorded
     - not recorded
     - not recorded
     - Release 1.1 build
   * - eco-first (4 lanes, ECO)
     - functional ECO on release 1.1's routed four-lane layout, hand-off, whole sign-off (all but ``rebuilt`` passed before the views were committed)
     - 0.942 ns (met)
     - 0.00 ns
     - 0.068 ns
     - not recorded
     - 0 (KLayout deck)
     - 49,992
     - 915,677 um2
     - 55.0%
     - Release 1.2: the segment field by functional ECO
   * - release-1.2 (4 lanes, ECO)
     - clean checkout of ``a60fd4c``: ``make signoff GRADE=lanes4_eco``, ``SIGNOFF PASS`` and every project check; ``--release`` passed
     - 0.942 ns (met)
     - 0.00 ns
     - 0.068 ns
     - not recorded
     - 0 (KLayout deck)
     - 49,992
     - 915,677 um2
     - 55.0%
     - Release 1.2 build
   * - metal-first (4 lanes, metal fix)
     - metal-only ECO on release 1.2's spare cells, hand-off, whole sign-off: ``SIGNOFF PASS`` and every project check
     - 0.798 ns (met)
     - 0.00 ns
     - 0.069 ns
     - not recorded
     - 0 (KLayout deck)
     - 49,992
     - 915,677 um2
     - 55.0%
     - Release 1.3: stall causes in STATUS by metal-only ECO
   * - release-1.3 (4 lanes, metal fix)
     - clean checkout of ``0f993cd``: ``make signoff GRADE=lanes4_metal``, ``SIGNOFF PASS`` and every project check; ``--release`` passed
     - 0.798 ns (met)
     - 0.00 ns
     - 0.069 ns
     - not recorded
     - 0 (KLayout deck)
     - 49,992
     - 915,677 um2
     - 55.0%
     - Release 1.3 build
   * - test-protocol (2 lanes)
     - final layout rebuilt, equal to its release's DEF; hand-off with the new protocol; sign-off slack before and after the shift constraints, project checks and their bad inputs
     - 0.873 ns (met)
     - 0.00 ns
     - 0.091 ns
     - not recorded
     - not run
     - 44,605
     - 822,341 um2
     - 52.2%
     - Release 1.4: the tester's cycle order for every grade
   * - test-protocol (4 lanes)
     - final layout rebuilt, equal to its release's DEF; hand-off with the new protocol; sign-off slack before and after the shift constraints, project checks and their bad inputs
     - 0.942 ns (met)
     - 0.00 ns
     - 0.068 ns
     - not recorded
     - not run
     - 49,223
     - 904,487 um2
     - 54.7%
     - Release 1.4: the tester's cycle order for every grade
   * - test-protocol (4 lanes, ECO)
     - final layout rebuilt, equal to its release's DEF; hand-off with the new protocol; sign-off slack before and after the shift constraints, project checks and their bad inputs
     - 0.942 ns (met)
     - 0.00 ns
     - 0.068 ns
     - not recorded
     - not run
     - 49,992
     - 915,677 um2
     - 55.0%
     - Release 1.4: the tester's cycle order for every grade
   * - test-protocol (4 lanes, metal fix)
     - final layout rebuilt, equal to its release's DEF; hand-off with the new protocol; sign-off slack before and after the shift constraints, project checks and their bad inputs
     - 0.798 ns (met)
     - 0.00 ns
     - 0.069 ns
     - not recorded
     - not run
     - 49,992
     - 915,677 um2
     - 55.0%
     - Release 1.4: the tester's cycle order for every grade
   * - release-1.4-lanes2 (2 lanes)
     - clean checkout of ``eb13505``: ``make signoff GRADE=lanes2 SIGNOFF_ARGS=--record``, ``SIGNOFF PASS`` and every project check; ``--release`` passed
     - 0.873 ns (met)
     - 0.00 ns
     - 0.091 ns
     - not recorded
     - 0 (KLayout deck)
     - 44,605
     - 822,341 um2
     - 52.2%
     - Release 1.4 build
   * - release-1.4-lanes4 (4 lanes)
     - clean checkout of ``eb13505``: ``make signoff GRADE=lanes4 SIGNOFF_ARGS=--record``, ``SIGNOFF PASS`` and every project check; ``--release`` passed
     - 0.942 ns (met)
     - 0.00 ns
     - 0.068 ns
     - not recorded
     - 0 (KLayout deck)
     - 49,223
     - 904,487 um2
     - 54.7%
     - Release 1.4 build
   * - release-1.4-lanes4_eco (4 lanes, ECO)
     - clean checkout of ``eb13505``: ``make signoff GRADE=lanes4_eco SIGNOFF_ARGS=--record``, ``SIGNOFF PASS`` and every project check; ``--release`` passed
     - 0.942 ns (met)
     - 0.00 ns
     - 0.068 ns
     - not recorded
     - 0 (KLayout deck)
     - 49,992
     - 915,677 um2
     - 55.0%
     - Release 1.4 build
   * - release-1.4-lanes4_metal (4 lanes, metal fix)
     - clean checkout of ``eb13505``: ``make signoff GRADE=lanes4_metal SIGNOFF_ARGS=--record``, ``SIGNOFF PASS`` and every project check; ``--release`` passed
     - 0.798 ns (met)
     - 0.00 ns
     - 0.069 ns
     - not recorded
     - 0 (KLayout deck)
     - 49,992
     - 915,677 um2
     - 55.0%
     - Release 1.4 build
   * - compact-first (4 lanes, compact)
     - detailed placement, provisional outline of 354 rows, then the frozen outline of 352 rows
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 47,795, then 47,803
     - 891,634 um2, then 891,054 um2
     - 64.2%, then 64.9%
     - Compact grade: first placement and outline
   * - compact-closure (4 lanes, compact)
     - whole sign-off of the layout before the supply and track fixes, ``SIGNOFF PASS`` (30 checks) and every project check; then the final layout, ``--only slack,electrical``
     - 0.827 ns, then 0.875 ns (met)
     - 0.00 ns
     - 0.039 ns, then 0.037 ns
     - 1 edge at capacity, then 1 edge one track over
     - 0 (KLayout deck), then not run
     - 49,464, then 49,468
     - 932,752 um2, then 932,839 um2
     - 66.4%
     - Compact grade: closure
   * - release-2.0 (4 lanes, compact)
     - clean checkout of ``cdc3da2``: ``make signoff GRADE=lanes4_compact SIGNOFF_ARGS=--record``, ``SIGNOFF PASS`` and every project check; ``--release`` passed; the four released grades built in the same clone with ``make release-def-compare`` passing on each
     - 0.875 ns (met)
     - 0.00 ns
     - 0.037 ns
     - 1 edge one track over
     - 0 (KLayout deck)
     - 49,468
     - 932,839 um2
     - 66.4%
     - Release 2.0 build
   * - power-breakdown-2.0 (4 lanes, compact)
     - ``make power-breakdown`` on release 2.0's ``--release`` sign-off folder and final netlist, with its own workload run of release 2.0's RTL
     - 0.875 ns (release 2.0's)
     - 0.00 ns
     - 0.037 ns
     - 1 edge one track over
     - 0 (KLayout deck)
     - 49,468
     - 932,839 um2
     - 66.4%
     - Power breakdown of release 2.0
   * - lp-mutants (4 lanes, low power)
     - sign-off's ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants`` on the patched sources, before any layout
     - not laid out
     - not laid out
     - not laid out
     - not routed
     - not routed
     - not laid out
     - not laid out
     - not laid out
     - Low-power grade: closure
   * - lp-first (4 lanes, low power)
     - global route with the compact grade's settings alone
     - +1.07 ns at global route (met)
     - 0.00 ns
     - repaired at global route
     - 2 edges 2 tracks over their adjusted capacity
     - not routed
     - not recorded
     - not recorded
     - 66.9%
     - Low-power grade: closure
   * - lp-signoff-1 (4 lanes, low power)
     - whole sign-off and project checks of the layout with the corner keep-out and the lighter Metal2 derating: fails routing and DRC (M4.b, 2) and two rules on one net each
     - 0.179 ns (met)
     - 0.00 ns
     - 0.069 ns
     - none
     - 2 (M4.b, KLayout deck)
     - 49,460
     - 940,195 um2
     - 66.7%
     - Low-power grade: closure
   * - lp-closure (4 lanes, low power)
     - final layout: ``--only routing,slack,electrical,power``, the rule checks, the power breakdown and the pictures
     - 0.179 ns (met)
     - 0.00 ns
     - 0.069 ns
     - none
     - 0 (router's check); deck run in ``release-2.1``
     - 49,460
     - 940,195 um2
     - 66.7%
     - Low-power grade: closure
   * - release-2.1 (4 lanes, low power)
     - clean checkout of ``19f6968``: ``make signoff GRADE=lanes4_lp SIGNOFF_ARGS=--record``, ``SIGNOFF PASS`` and every project check; ``--release`` passed; the five released grades built in the same clone with ``make release-def-compare`` passing on each
     - 0.179 ns (met)
     - 0.00 ns
     - 0.069 ns
     - none
     - 0 (KLayout deck)
     - 49,460
     - 940,195 um2
     - 66.7%
     - Release 2.1 build
   * - period-setting (every released grade)
     - clean clone with the core period read from the grade's setting: ``make eco`` and ``make release-def-compare`` on the six released grades, all equal; the low-power grade's timing groups with its record
     - 0.179 ns (met, low power)
     - 0.00 ns
     - 0.069 ns
     - as released
     - as released
     - as released
     - as released
     - as released
     - Core clock period as a grade setting
   * - fast-trial (4 lanes, 7.5 ns)
     - release 2.1's RTL synthesized and placed at 7.5 ns, ``make path-classes-placed``, then carried through the ECO; ``--only slack,electrical,clocks,routing,power`` passed; the clock tree report failed the skew (0.629 ns)
     - 0.304 ns placed (lead 0.45, gates -0.356); 0.324 ns sign-off
     - 0.00 ns
     - 0.078 ns
     - none
     - 0 (router's check)
     - not recorded
     - not recorded
     - 66.9%
     - Speed grade: trial at 7.5 ns
   * - trial-region (4 lanes, 7.5 ns)
     - the trial with the hit input's beat registers fenced between the hit buffers, timed at placement; dropped
     - -0.188 ns placed (hit replay)
     - not recorded
     - not timed
     - not routed
     - not routed
     - not recorded
     - not recorded
     - not recorded
     - Speed grade: trial at 7.5 ns
   * - speed-1 (4 lanes, 7.5 ns)
     - the speed patch with the grade's settings and a lead of 0.38 ns, through detailed routing; 320 violations, the final report stopped
     - -0.809 ns at global route before repair
     - not recorded
     - not recorded
     - 439 edges after the repair
     - 320 (router's check)
     - not recorded
     - not recorded
     - not recorded
     - Speed grade: closure
   * - speed-2 (4 lanes, 7.5 ns)
     - the speed patch with the histogram fenced in the band's middle, through global route
     - not recorded
     - not recorded
     - not recorded
     - 4,340 edges
     - not routed
     - not recorded
     - not recorded
     - not recorded
     - Speed grade: closure
   * - speed-3 (4 lanes, 7.5 ns)
     - the speed patch with the histogram kept off the band above hit buffer 0; global placement stopped (GPL-0301)
     - not placed
     - not placed
     - not placed
     - not routed
     - not routed
     - not placed
     - not placed
     - not placed
     - Speed grade: closure
   * - fast-final (4 lanes, 7.5 ns)
     - final layout: ``--only slack,electrical,clocks,routing,power,ir,antenna,placement,macros,grid``, ``make checks``, the rule checks, the path classes and the pictures
     - 0.205 ns (met)
     - 0.00 ns
     - 0.064 ns
     - none
     - 0 (router's check); deck run in ``release-2.2``
     - 49,687
     - 942,385 um2
     - 66.8%
     - Speed grade: closure
   * - release-2.2 (4 lanes, 7.5 ns)
     - clean checkout of ``856fd39``: ``make signoff GRADE=lanes4_fast SIGNOFF_ARGS=--record`` and ``--release`` both ``SIGNOFF FAIL`` on the goals alone (the rate, 1,024.1 cycles a track), every project check passing; the six released grades built in the same clone with ``make release-def-compare`` passing on each
     - 0.205 ns (met)
     - 0.00 ns
     - 0.064 ns
     - none
     - 0 (KLayout deck)
     - 49,687
     - 942,385 um2
     - 66.8%
     - Release 2.2 build
   * - release-2.3-layout (each offered grade)
     - final layout in the main build, ``make views THREADS=8`` from the mended RTL and constraints, twice; ``--only slack,electrical,crossings`` and, after the widening's change, ``routing`` on each
     - see ``release-2.3``
     - 0.00 ns
     - see ``release-2.3``
     - 2 lanes and 4 lanes: 1 edge one track over, free tracks left; release 2.0's slot: none
     - ``lanes2``: 2 (``M4.b``) before the widening's change, 0 after (router's check)
     - see ``release-2.3``
     - see ``release-2.3``
     - see ``release-2.3``
     - Release 2.3 build
   * - release-2.3 (2 lanes)
     - clean checkout of ``94b51bd``: ``make signoff --record`` and ``--release`` both ``SIGNOFF PASS``, every project check passing
     - 0.869 ns (met)
     - 0.00 ns
     - 0.058 ns
     - 1 edge one track over, free tracks left
     - 0 (KLayout deck)
     - 44,969
     - 828,528 um2
     - 52.4%
     - Release 2.3 build
   * - release-2.3 (4 lanes)
     - clean checkout of ``94b51bd``: ``make signoff GRADE=lanes4 --record`` and ``--release`` both ``SIGNOFF PASS``, every project check passing
     - 0.831 ns (met)
     - 0.00 ns
     - 0.069 ns
     - 1 edge one track over, free tracks left
     - 0 (KLayout deck)
     - 50,289
     - 916,172 um2
     - 55.0%
     - Release 2.3 build
   * - release-2.3 (4 lanes, low power)
     - clean checkout of ``1b09c4f``: ``make signoff GRADE=lanes4_lp --record`` and ``--release`` both ``SIGNOFF PASS``, every project check passing; DEF rebuilt equal at ``94b51bd``
     - 0.803 ns (met)
     - 0.00 ns
     - 0.076 ns
     - none
     - 0 (KLayout deck)
     - 49,671
     - 944,856 um2
     - 66.8%
     - Release 2.3 build
   * - release-2.3 (4 lanes, 7.5 ns)
     - clean checkout of ``94b51bd``: ``make signoff GRADE=lanes4_fast --record``: ``SIGNOFF FAIL`` on ``antenna`` (one clock net at map bank B0's clock pin, ratio 209.80 of 200) with ``goals`` open (1,024.1 cycles a track), every project check passing
     - 0.159 ns (met)
     - 0.00 ns
     - 0.075 ns
     - none
     - 0 (KLayout deck); 1 antenna net
     - 49,637
     - 943,194 um2
     - 66.8%
     - Release 2.3 build
   * - release-2.4-layout (4 lanes, 7.5 ns)
     - final layout in the main build, ``make views GRADE=lanes4_fast THREADS=8``: the ECO again, then the antenna cure on one net; ``--only antenna,slack,electrical,sdc,routing``
     - 0.159 ns (met)
     - 0.00 ns
     - 0.075 ns
     - none
     - sign-off's routing check passed; no antenna net
     - 49,637
     - see ``release-2.4``
     - 66.8%
     - Release 2.4 build
   * - release-2.4 (4 lanes, 7.5 ns)
     - clean checkout of ``6c12f73``: ``make signoff GRADE=lanes4_fast --record``: ``SIGNOFF OPEN`` with ``goals`` open (1,024.1 cycles a track), every project check passing; ``--release``: ``SIGNOFF FAIL`` on ``goals`` alone
     - 0.159 ns (met)
     - 0.00 ns
     - 0.075 ns
     - none
     - 0 (KLayout deck)
     - 49,637
     - 943,194 um2
     - 66.8%
     - Release 2.4 build
