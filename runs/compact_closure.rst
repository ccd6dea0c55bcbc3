Compact grade: closure
======================

Run ``compact-closure`` took the grade ``lanes4_compact`` from its frozen
outline (run ``compact-first``) through the whole flow, the ECO stage and the
hand-off to a whole sign-off. The final layout is that of commit ``cdc3da2``,
whose clean-checkout sign-off (run ``release-2.0``) ended ``SIGNOFF PASS
cherenkov_engine-lanes4_compact: 30 passed`` with every project check
passing. The full flow from synthesis to the hand-off takes
about three minutes on eight threads, so each fix below was judged on a full
layout. Placement and global route were read before every detailed route.

What failed, its cause and fix
------------------------------

Pass-through regions
   A region over each half of the core stopped global placement
   (``GPL-9040``: a region that holds cells is closed to all others, so the
   rest of the netlist had no rows). Each stage is now fenced in its gap,
   149.76 x 132.30 um, filled to about half, with six rows free at the pin
   edge for the port buffers and the clock root.

Planned trees
   The tree script built the core reset and ``scan_en`` trees in 4 levels,
   but the placement's repair strung fanout and slew buffers into them,
   because the router's repair buffers nets into reset pins against
   crosstalk: the core reset reached 21 levels after placement and
   ``scan_en`` 18 after the clock tree's repair (its hold padding). The
   trees' buffers and nets are now kept from the repairs, set once each
   tree is complete (set while building, the first connection to a kept
   buffer stopped the run, ``ODB-0369``). The tree's own delay then has to
   cover the shift-mode hold of ``scan_en``, which it did: sign-off's worst
   shift hold is +0.037 ns at fast, on a chain link, not on ``scan_en``.

Level count
   The first version of ``checks/tree_levels.py`` read the platform
   Liberty's ``clear : "RESET_B'"`` as an active-high reset and failed every
   register as reached inverted. It now reads the postfix complement too,
   and its cases run with the platform's Liberty.

Overflow over the hit buffers
   Global route ended with 15 tracks over on 14 gcell edges, all vertical on
   TopMetal1 over the hit buffers, where the straps leave one or two tracks
   to a gcell after the 0.15 derating, and three at the north-east corner of
   hit buffer 0. The strips between the hit buffers and the map rows are
   136 um high here (205 um in release 1.0), and the crossbar's and the
   histogram's nets cross the hit buffers on TopMetal1, the only vertical
   layer over an SRAM. TopMetal1 carries long straight wires with no pin
   access to make room for, so the grade's global route hook
   (``flow/compact/pre_global_route.tcl``) does not derate it. Global route
   then ended with one gcell edge at capacity in the die's west margin beside
   hit buffer 0 (0, 792 to 7.2, 799.2 um), as release 1.1's four-lane layout
   did (one edge, in the configuration registers), and none in the
   pass-through corridor or either gap. That layout passed the whole
   sign-off once (``SIGNOFF PASS``, 30 checks: setup +0.827 ns, hold
   +0.039 ns) before the next two faults were found.

Abstract over a split strap
   With the west row end at 49.44 um, the grid's channel repair adds a VSS
   strap in two pieces (x = 44.96 um, beside banks A0 and B0), and the
   hand-off's obstruction on TopMetal1 covered both (``make abstract-check``:
   1,036.728 um2 of strap covered). The views script now opens every piece
   of a strap column; the released grades' views stay byte for byte equal.

Supplies of the tree buffers
   CI's flow check on the placed database failed 4,736 supply pins: the tree
   script built 2,368 buffers after the grid and left their supply pins on no
   net until the clock pass's diodes joined every cell much later. The
   script now joins them at once. That moved the clock tree's legalization
   by a few tens of um in all, and the first global route of the new
   placement was then judged overfull: the router fell back on closer tracks
   on the upper layers (``GRT-9013``), routed 81% of the wire off the track
   grid, and the clock pass found 198 ruled nets stepping aside, which it
   could not settle (1,072 clock rule violations on 232 nets).

Global route on the tracks
   The clock rule's via stacks and the reserved Metal5 tracks rest on the
   track grid, so the grade's global routes keep to it (``-keep_to_tracks``,
   given by the tool settings for this grade alone). The global route then
   ended with one gcell edge over its adjusted capacity by one track, at
   hit buffer 0's north-east corner (784.8, 1,008.0 to 792.0, 1,022.4 um),
   with free tracks there, and none in the pass-through corridor or either
   gap. One ruled net stepped aside in the first clock pass and none after
   the second, and the clock rule found 0 violations.

Floorplan check
   The check held the gaps to the core's middle and the row ends to 150 um
   and to each other. It now takes the row shift, the shortest row end and
   the planned utilization from the grade's settings (48.00 um, 40 um and
   65%), and holds the core's middle inside each gap.

Figures
-------

The final layout beside release 1.3's grade (runs ``metal-first`` and
``release-1.4-lanes4_metal``). Setup is at slow, hold at fast, from sign-off; the
worst path of each class is from ``make path-classes``.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - ``lanes4_metal`` (release 1.3)
     - ``lanes4_compact``
   * - die
     - 2,362.08 x 1,476.30 um, 3,487,139 um2
     - 2,162.40 x 1,351.56 um, 2,922,613 um2 (83.8%)
   * - core
     - 3,371,173 um2
     - 2,816,529 um2
   * - utilization, cells and SRAMs
     - 55.0%
     - 66.4% (64.9% as first placed)
   * - instances (fill aside)
     - 49,992
     - 49,468
   * - logic gates, flops, clock gates
     - 26,124, 8,233, 159
     - 26,113, 8,233, 159
   * - buffers, inverters and delay cells of repair
     - 12,929
     - 10,091
   * - reset and scan enable tree buffers
     - none planned
     - 2,368
   * - clock tree buffers and inverters
     - 1,718
     - 1,787
   * - spare cells, ties included
     - 637 in 49 islands
     - 520 in 40 islands
   * - setup slack, ``func`` and ``shift``
     - +0.798 ns, +0.798 ns
     - +0.875 ns, +1.846 ns
   * - hold slack, ``func`` and ``shift``
     - +0.069 ns, +0.069 ns
     - +0.037 ns, +0.037 ns
   * - worst path (setup)
     - hit buffer read, +0.934 ns
     - histogram bin update, +0.833 ns (sign-off +0.875 ns)
   * - pass-through stage 1 to 2
     - +6.923 ns, 0.574 ns of data
     - +5.569 ns, 1.753 ns of data over 1,168 um
   * - ``pass_out`` out, ``pass_in`` in
     - +2.785 ns, +3.679 ns
     - +3.330 ns, +3.730 ns
   * - ``track_*``, ``result_*``, ``hit_*`` in
     - +2.244, +1.609, +1.695 ns
     - +1.923, +1.685, +1.674 ns
   * - reset recovery at slow, removal at fast
     - see release 1.3's record
     - +4.799 ns, +0.456 ns (core reset recovery; fabric reset removal)
   * - global route: overflow, wirelength
     - 1 edge at capacity, 4,088,616 um
     - 1 edge one track over, 4,231,784 um
   * - routed wirelength
     - 3,127,880 um
     - 3,194,300 um
   * - core clock insertion and skew, slow; fast
     - 1.916 ns, 0.482 ns; 0.811 ns, 0.204 ns
     - 1.609 ns, 0.445 ns; 0.690 ns, 0.191 ns
   * - static IR drop, ``VDD`` and ``VSS``
     - 0.089%, 0.101%
     - 0.125%, 0.344%
   * - power, typical, workload
     - 55.94 mW
     - 56.39 mW
   * - tree levels, core reset and ``scan_en``
     - 19 and 18
     - 4 and 5
   * - pass-through stages
     - both in the south half
     - stage 1 south (34.02 to 162.54 um), stage 2 north (1,186.92 to
       1,315.44 um)
   * - rules: clock routing, cell spacing, Metal5 tracks
     - 0, 0, 0
     - 0, 0, 0

The reset's recovery and removal slack by corner, from sign-off's timing
tables (``func`` mode, run ``release-2.0``): recovery, where the core reset
is the worst, +4.799 ns at slow and +6.652 ns at fast; removal, where the
fabric reset is the worst, +1.226 ns at slow and +0.456 ns at fast. The level
count read 4 levels below the core reset's test-mode multiplexer, 1 below
the fabric reset's and 5 below the ``scan_en`` pin, its port buffer
included.

The worst setup path moved from the hit buffer's read (release 1.3) to the
histogram's bin update, from ``u_angle_histogram.index[8]`` to a bin counter,
+0.875 ns at sign-off, 20 logic stages. Hold at fast is tighter than release
1.3's by 32 ps, on a scan link into the configuration registers. The VSS drop
is higher because the 58 TopMetal1 straps and 476 VSS feed points feed a
denser core: the worst point is a flop of the hit input at the west edge
above hit buffer 0, 4.13 mV.

Pictures: ``runs/lanes4_compact/layout.png`` (``make picture
GRADE=lanes4_compact``) and ``runs/lanes4_compact/placement.png`` with its
small copy (``make placement-picture GRADE=lanes4_compact``). Excerpts of the
sign-off reports are in ``runs/lanes4_compact/signoff_excerpt.txt``.

Not run or not checked
----------------------

- The placer's seed was not drawn again: the layout is one draw.
- The trees' buffers are kept from every repair, so a slew or load miss on a
  tree would stand until the script sizes it; sign-off's electrical check
  found none.
- The record gives release 1.3's figures from its own records and reports;
  its reset recovery and removal were not read again here.
