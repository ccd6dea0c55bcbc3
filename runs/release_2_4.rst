Release 2.4 build
=================

Release 2.4 is commit ``6c12f73``. It mends the speed grade's layout, whose
release 2.3 sign-off failed the antenna check on one clock net. This record
gives the cause, the cure (run ``release-2.4-layout``) and the release run
(run ``release-2.4``). The other grades' layouts were not rebuilt.

Cause
-----

The speed grade's sign-off at release 2.3 (run ``release-2.3``, commit
``94b51bd``) read::

    FAIL  antenna      0 of 1 items passed
            fail nets: 1 nets break an antenna rule: clknet_leaf_22_core_clk on Metal3 at u_map_b_bank0.u_sram/A_CLK (ratio 209.80, at most 200.00)

``clknet_leaf_22_core_clk`` runs from the leaf buffer
``clkbuf_leaf_22_core_clk`` at (482.88, 245.70) um, between map banks B0 and
B1, to both banks' ``A_CLK`` pins on Metal2 at their top edge (y = 202.68 um,
x = 274.56 and 694.08 um). Over the banks' width the first row above them is
the buffer's own, at y = 245.70 um, 43 um above their edge. The detailed
route took the net out of the buffer on 7.7 um of Metal3, down 44.1 um of
Metal4 into the halo, and along a 419.5 um Metal3 trunk at y = 203.28 um to
both pins. While Metal3 is etched the trunk
is joined to the two pins and not to the buffer, which Metal4 joins only
later. The router's own check on the ECO's database gave each pin a Metal3
cumulative ratio of 231.23 (partial 209.02) against 200. Its repair, in the
detailed route and again in the ECO, reported that it could not repair the
net, whose wire leads into the blocks, and that a diode needs a row near the
wire.

Cure (run ``release-2.4-layout``)
---------------------------------

In the speed grade an antenna cure now follows the routed-design ECO, ahead
of the clock wire widening (``flow/scripts/antenna_eco.tcl``, commit
``165a1f6``). It lists the nets
over a ratio, gives each the lowest layer that broke the rule as its top
layer, and routes them again with incremental global and detailed routing,
with the ruled clock nets held. A net that lies wholly at or below the layer
is joined to its driver before that layer is etched. The step stops if a net
is still over a ratio afterwards, if a net carries the clock rule, or if it
broke the rule on Metal2.

In the main build, ``make views GRADE=lanes4_fast THREADS=8`` reran the ECO
from the unchanged routed database and then the cure, which found one net and
left none. The DEF before and after the cure differ in that net's wiring
alone (the lines of the ECO's DEF and the cure's DEF)::

    before  + ROUTED Metal2 ( 488640 247380 ) RECT ( -100 45 100 565 )
            NEW Metal4 ( 496320 203280 ) ( * 247380 )
            NEW Metal3 ( 488640 247380 ) ( 496320 * )
            NEW Metal3 ( 496320 203280 ) ( 694080 * )
            NEW Metal3 ( 274560 203280 ) ( 496320 * )
    after   + ROUTED Metal3 ( 488640 203280 ) ( 694080 * )
            NEW Metal3 ( 274560 203280 ) ( 488640 * )
            NEW Metal2 ( 488640 203280 ) ( * 247380 )

The trunk now meets a 44.1 um Metal2 leg from the buffer's pin at the east
edge of bank B0, so the driver holds the trunk while Metal3 is etched. The
router's check then found no net over a ratio. Its detailed route wrote
the same three markers as the ECO's route, where the held clock port nets
``core_clk`` and ``ahb_hclk`` meet the die edge, which are the held wires'
own obstructions and which sign-off's routing and DRC checks do not find. The ECO's own DEF
was rebuilt byte for byte. The hand-off views (LEF and the three Liberty
views) came out byte for byte equal to release 2.3's, and so did the layout
pictures of ``make picture`` and ``make placement-picture`` at their scale.
The new final DEF's checksum is in ``runs/release_2_4_def.sha256``.

The cure was seen to fail on a bad input. Run on the routed database of the
base stage, which holds the same violation, with a layer-range script that
gives no range, it routed the net again as before and stopped::

    Antenna cure: clknet_leaf_22_core_clk is routed again on Metal2 to Metal3
    [ERROR FLW-0976] 1 nets still break an antenna rule after the cure: clknet_leaf_22_core_clk

A quick sign-off in the main build (``--only antenna,slack,electrical,sdc,routing``)
then passed every group but ``antenna``, which passed the design and failed
only on the pending row of the miss. The row was removed (commit
``6c12f73``).

Release run (run ``release-2.4``)
---------------------------------

The run used one clean clone of ``6c12f73`` beside the project's reference
folder, with no earlier build and an empty home folder, on eight threads.

.. list-table::
   :header-rows: 1
   :widths: 44 40 16

   * - step
     - result
     - time
   * - ``make signoff GRADE=lanes4_fast THREADS=8 SIGNOFF_ARGS=--record``
     - ``SIGNOFF OPEN cherenkov_engine-lanes4_fast (not signed off): 29
       passed; open: goals``, every project check passing
     - 37 min
   * - ``signoff run signoff/cherenkov_engine.toml -D grade=lanes4_fast -D
       core_period=7.5 -j 8 --release``
     - ``SIGNOFF FAIL cherenkov_engine-lanes4_fast (not signed off): 30
       passed; failed: goals``
     - 13 min

``make signoff`` built the layout from synthesis, and its ECO stage ran the
antenna cure, which again found one net and left none. The antenna check
passed (``1 of 1 items passed``), and so did DRC and LVS. The goals stay
open as the pending list gives them::

    OPEN  goals        5 of 8 items passed, 0 s
            fail lane_cycles_per_track: 4096.4 (at most 4096)
            fail track_rate_k: 130.2 (at least 130.2)
            fail bench_track_cycles: 1024.1 (at most 1024)

Every project check of ``make signoff`` passed, the release DEF among them
(``1184a8e0...``). The record rows that the ``--record`` run wrote are
committed in ``runs/signoff.csv``: of the speed grade's rows, power moved
from 41.0491 to 41.0489 mW and wire length from 3.29215 to 3.29214 m, and
no other changed. An excerpt of both runs is in
``runs/lanes4_fast/signoff_excerpt.txt``.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - release 2.3 (run ``release-2.3``)
     - release 2.4 (run ``release-2.4``)
   * - sign-off, ``make signoff``
     - ``SIGNOFF FAIL``: ``antenna`` failed, ``goals`` open
     - ``SIGNOFF OPEN``: ``goals`` open
   * - antenna, sign-off's check
     - 1 net, Metal3, 209.80 of 200
     - none
   * - antenna, the router's check on the ECO's database
     - 1 net, Metal3 cumulative 231.23
     - none after the cure
   * - ``clknet_leaf_22_core_clk`` wiring
     - Metal3 427.2 um, Metal4 44.1 um
     - Metal3 419.5 um, Metal2 44.1 um
   * - setup at slow, ``func``, ``shift``
     - +0.159, +1.598 ns
     - +0.159, +1.598 ns
   * - hold at fast
     - +0.075 ns
     - +0.075 ns
   * - ``ahb_hresetn`` recovery at slow, removal at fast
     - +10.760, +0.140 ns
     - +10.760, +0.140 ns
   * - power, typical, workload
     - 41.05 mW
     - 41.05 mW
   * - IR drop VDD, VSS
     - 0.124%, 0.315%
     - 0.124%, 0.315%
   * - clock insertion and skew at slow (fast)
     - 1.671, 0.549 ns (0.722, 0.242)
     - 1.671, 0.549 ns (0.722, 0.242)
   * - bench interval
     - 1,024.1 cycles a track
     - 1,024.1 cycles a track

What was not run or stays open
------------------------------

- The speed grade's goals stay open at 1,024.1 cycles a track (130.196
  thousand tracks a second), as at release 2.2, and stay listed in
  ``tb/pending``.
- The two-lane, four-lane and low-power grades were not laid out or signed
  off again; their release 2.3 sign-offs stand, and their stamps and DEFs
  are unchanged by the cure, which runs in the speed grade alone.
- ``make check-cases`` was not run on the speed grade's layout. CI runs the
  cases that it holds.
