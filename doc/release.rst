Release 1.0
===========

Release 1.0 hands over ``cherenkov_engine``, the Cherenkov-angle
reconstruction engine of the RICH trigger processor, as a hardened block on
IHP SG13G2. It is built from commit ``6305302``, run ``clock-wires``, and
every figure below is that run's.

The block is not signed off. The whole sign-off command passes on it, but the
project's own clock routing check finds 65 violations, and the block has 35%
more instances than the requirements' 33,000 (see Known weaknesses).

The block
---------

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
     - run ``clock-wires``
   * - clocks
     - ``core_clk`` at 120.24 MHz, ``ahb_hclk`` at 50 MHz, both at 25 MHz in
       scan shift
   * - builder lanes
     - ``LANES`` = 2, 2,048 cycles a track
   * - die
     - 2,347.20 x 1,485.54 um
   * - SRAMs
     - eight ``RM_IHPSG13_1P_512x32_c2_bm_bist`` and two
       ``RM_IHPSG13_1P_512x64_c2_bm_bist``
   * - instances as placed
     - 44,389, of them 7,368 scan flops in nine chains
   * - standard-cell area, utilization
     - 814,582 um2, 52.4% of the core

Views
-----

``make handoff`` builds the views from the ECO stage's final layout into
``build/handoff``, and ``make signoff`` adds the three rule reports. The
views are built, not committed: you get them by running both targets on the
release commit.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - view
     - how it was checked
   * - GDS
     - Sign-off's DRC ran 862 rules of the kit's KLayout deck with no
       violation, and its LVS compared 171,124 instances, 45,180 nets and 676
       ports with no fault. Both found the GDS identical to the layout
       database, and LVS found the SRAMs identical to the kit's own GDS.
   * - netlist
     - The view is written from the final database. Sign-off proved that
       database's netlist equal to the synthesized netlist (all 245 outputs
       and 7,368 registers) and passed the eleven bench runs on it.
       ``make scan-shift`` shifted every chain through it, and
       ``make pass-through-check`` found two flops on every pass-through
       bit.
   * - LEF abstract
     - The pin order step held its pins to the RTL's port list, and fails on
       an abstract that lacks a port. The floorplan check on the final layout
       held its Metal5 corridors to the reserved tracks (72 items passed on
       run ``clock-wires``).
   * - Liberty, slow, typical and fast
     - Each was written in a session with only its own corner and its
       parasitics loaded, and its pins were held to the RTL's port list. The
       models were not read back (see Not run).
   * - SDC, functional and shift
     - Sign-off read both modes at all three corners and timed them. Each of
       the 15 exceptions has a written reason and matches a path.
   * - SPEF, slow, typical and fast
     - Sign-off found parasitics on every one of the 45,077 loaded nets at
       each corner.
   * - rule reports
     - clock routing 65 violations, cell spacing 0, Metal5 tracks 0

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - limit
     - run ``clock-wires``
   * - setup slack, slow corner
     - 0 ns
     - +0.879 ns in operation, +1.663 ns in shift
   * - hold slack
     - 0 ns
     - +0.077 ns at fast, +0.243 ns at slow
   * - core clock insertion and skew, slow
     - 3.5 ns, 0.6 ns
     - 1.869 ns, 0.470 ns
   * - static IR drop, ``VDD`` and ``VSS``
     - 3% per rail
     - 0.130%, 0.127%
   * - power, typical corner, workload run
     - none
     - 40.21 mW
   * - DRC and LVS
     - clean
     - clean, SRAMs as black boxes
   * - clock routing, cell spacing and Metal5 track rules
     - 0 violations each
     - 65, 0, 0

Not run
-------

- Density checks and metal fill. Sign-off's DRC does not check density, and
  no fill step has been tried with the reserved Metal5 tracks in place.
- The SRAMs' insides in DRC and LVS, which treat them as the kit's black
  boxes.
- Equivalence in scan mode. Both proofs hold ``scan_en`` at 0, and no test
  patterns or fault coverage were produced.
- Glitch power. The activity comes from a simulation without cell delays.
- A read-back of the Liberty views and a comparison of their arcs with the
  block's port slacks.
- Dynamic IR drop and electromigration.

Known weaknesses
----------------

- Clock routing rule: 65 violations. The router steps 51 via stacks at clock
  cell pins sideways on Metal2 and Metal3 (18 of them at the histogram's bin
  clock gates under the pass-through bus), leaves 13 ruled Metal4 and Metal5
  pieces narrow where the ECO stage had no room to widen them, and leaves one
  short clock shape on TopMetal1. Detailed-route variants, more free sites
  beside clock cells and keep-outs beside clock pins did not remove the
  steps.
- Instances as placed: 44,389 against about 33,000, with ``LANES`` = 2, the
  lowest value accepted.
  The synthesized logic and flops alone are 34,714 cells, so only a change of
  architecture can reach the target.
- The locked limit ``cells`` is 66,000, twice the requirements' 33,000, and
  sign-off's size check counts logic cells without buffers and ties, so it
  does not hold the design to the requirement.
- Three mutants survive sign-off's mutant check. Each is equivalent at the
  ports, and an assertion in the RTL states the property it rests on.
- The ECO stage, the SPEF and the timing models use the flow's extraction.
  Sign-off's worst setup slack was 42 ps and its worst hold slack 19 ps lower
  than the flow's, and nothing checks that gap automatically.
- The router keeps only the kit's spacing from the reserved Metal5 tracks,
  not the clock's doubled spacing, which only the Metal5 track check
  measures. The final layout has no such violation.
- 62 of 24,165 compare points of the proof against the RTL rest on 20,000
  random cycles. The resets in test mode and the fabric reset into the
  bridge's catch flop rest on their written reasons.
- Sign-off's routing check holds the clock nets to the kit's spacing. Only the
  project's clock routing check measures the doubled spacing.
- The placer put both pass-through stages in the southern half of the block,
  not stage 2 at the north pins as planned, so the long wire lies in the
  output path. The path meets its budget with 2.84 ns to spare.
- The abstract blocks Metal5 under every TopMetal1 strap, so a reserved
  Metal5 track is open only between two neighbouring straps and none crosses
  the block.
- The SRAMs' fast Liberty views are at -55 C, the standard cells' at -40 C,
  since the kit has no other.
- The scan chains' order is not among the views. The flow writes it to its
  own report folder.
- The abstract declares both clock pins ``USE SIGNAL``.
