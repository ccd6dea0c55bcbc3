Release notes
=============

Release 2.0
-----------

Release 2.0 lays release 1.3's four-lane engine out anew in a slot about 16%
smaller, as the grade ``lanes4_compact``. Its function at the ports and
registers is release 1.3's, ``CAPABILITY`` (0x14) included, and its shift
constraints and test protocol are release 1.4's. The four released grades
are unchanged and still build to their release DEFs byte for byte.

- Outline: a die of 2,162.40 x 1,351.56 um (2,922,613 um2, 83.8% of release
  1.1's) around a core that holds the first placement's netlist, spares and
  SRAMs at 65%. This outline is the grade's own target in place of the
  specification's 52%, for this grade alone. Its sign-off goals hold the die
  to at most 2,964,000 um2 and the final utilization to at least 64.5%.
- Floorplan: release 1.0's, smaller, with both map rows 48 um west so that
  the track port fits east of bank B3. Pins keep their edges, layers, order
  and spacing, the straps their width, pitch and offset rule, and the feed
  points are written again.
- Pass-through: stage 1 fenced in the south gap and stage 2 in the north
  gap, so the die crossing is the register-to-register stage.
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

Release 1.4
-----------

Release 1.4 corrects the hand-off's test protocol and the shift constraints
together, for all four grades, and moves no layout. Until release 1.3 the
protocol's one waveform table took the shift constraints' clock (high from 0
to 20 ns of the 40 ns cycle), forced the scan inputs at 10 ns and strobed at
35 ns, so the clocks pulsed before the forces: the first shift of every load
took a scan input that had not been forced yet, and a capture would have
taken the inputs of the cycle before. Release 1.4 orders every cycle as a
pattern tool does, force, strobe, pulse:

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

Release 1.4 is commit ``eb13505``; the record of the release 1.4 build gives
its eight clean-checkout runs (``make signoff`` with ``--record`` and
``signoff run --release`` for each grade), and the record of run
``test-protocol`` the change's checks and shift figures. The scan DEF, every
final DEF, the abstracts and the timing models are unchanged: each grade's final DEF equals its release's byte for byte, the
release 1.3 grade's included. The integration notes give the chip's test
engineers the cycle, the procedures and the port delays.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - item
     - ``lanes2``
     - ``lanes4``
     - ``lanes4_eco``
     - ``lanes4_metal``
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
   * - release build
     - ``SIGNOFF PASS``, ``--release`` passed
     - ``SIGNOFF PASS``, ``--release`` passed
     - ``SIGNOFF PASS``, ``--release`` passed
     - ``SIGNOFF PASS``, ``--release`` passed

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

Open and unchanged in this release: no pattern tool has read the protocol
(none is installed); its timing rests on sign-off's shift-mode analysis of
the same waveform. No ATPG tool has read the scan DEF. The pass-through's
stage 2 stands in the south half.

Release 1.3
-----------

Release 1.3 lets slow control see why a stalled engine waits. ``STATUS``
gains three live bits, ``TRACK_PENDING`` (bit 1), ``RESULT_WAITING`` (bit 2)
and ``HIT_EVENT_HELD`` (bit 3), and ``CAPABILITY`` bits 7:4 become
``REVISION``, which reads 1. The interface document's register table and its
section on stall causes give the bits and the rule that software reads
``STATUS`` twice before acting on a 0. The change is a metal fix on release
1.2's routed layout: 30 of release 1.2's spare cells are taken into use and
only metal and via layers change, which gives the grade ``lanes4_metal``. The
release 1.1 grades and the release 1.2 grade stay as they were and still
build to their release DEFs byte for byte.

Release 1.3 is built with ``make signoff GRADE=lanes4_metal``, which builds
release 1.2's layout, checks it against release 1.2's checksum, synthesizes
the twice-patched sources, maps the change onto the spares and reroutes what
changed. The run record of the release 1.3 build gives the outcome of the
clean checkout, and the record of run ``metal-first`` the metal fix's figures
and what failed on the way.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - ECO grade (release 1.2)
     - metal grade (release 1.3)
   * - build
     - ``make signoff GRADE=lanes4_eco``
     - ``make signoff GRADE=lanes4_metal``
   * - sign-off name, record
     - ``cherenkov_engine-lanes4_eco``
     - ``cherenkov_engine-lanes4_metal``
   * - ``STATUS`` bits 3:1, ``CAPABILITY`` bits 7:4
     - 0, 0
     - stall causes, ``REVISION`` = 1
   * - setup slack, slow, ``func`` and ``shift``
     - +0.942 ns, +1.353 ns
     - +0.798 ns, +0.798 ns
   * - hold slack, fast
     - +0.068 ns
     - +0.069 ns
   * - instances as placed, utilization
     - 49,992, 55.0%
     - 49,992, 55.0%
   * - static IR drop, worse rail
     - 0.101% VSS
     - 0.101% VSS
   * - power, typical, workload
     - 55.94 mW
     - 55.94 mW
   * - ECO: cells added, removed, resized, moved; nets rerouted
     - 779, 10, 0, 0; 644
     - 0, 0, 0, 0; 78 (27 of them cut tie nets)
   * - GDS layers that differ from the release before
     - every layer
     - Metal1 to TopMetal1 and Via1 to TopVia1 only
   * - clock routing, cell spacing and Metal5 track rules
     - 0, 0, 0
     - 0, 0, 0
   * - committed views
     - ``views/lanes4_eco/``
     - ``views/lanes4_metal/`` (abstract equal to release 1.2's)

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

Release 1.2 is built from commit ``a60fd4c`` with ``make signoff
GRADE=lanes4_eco``, which builds the four-lane base, checks it against
release 1.1's checksum, synthesizes the patched sources and applies the ECO.
The run record of the release 1.2 build gives the outcome of the clean
checkout, and the record of run ``eco-first`` the ECO's figures and what
failed on the way.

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
   * - setup slack, slow, ``func`` and ``shift``
     - +0.942 ns, +1.400 ns
     - +0.942 ns, +1.353 ns
   * - hold slack, fast
     - +0.068 ns
     - +0.068 ns
   * - instances as placed, utilization
     - 49,223, 54.7%
     - 49,992, 55.0%
   * - static IR drop, worse rail
     - 0.101% VSS
     - 0.101% VSS
   * - power, typical, workload
     - 55.74 mW
     - 55.94 mW
   * - ECO: cells added, removed, nets rerouted
     - none
     - 779 (142 of the patch, 637 spares and ties), 10, 644
   * - clock routing, cell spacing and Metal5 track rules
     - 0, 0, 0
     - 0, 0, 0
   * - committed views
     - ``views/lanes4/``
     - ``views/lanes4_eco/`` (abstract equal to the four-lane grade's)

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

Known limitations, in addition to release 1.1's:

- The STIL protocol pulses the clocks at the start of each cycle and forces
  the inputs after the pulse, an order that an ATPG tool may not take. No
  ATPG tool has read it.
- The clock trace of the new flops passes the pair of inverters at the root
  of ``core_clk``, which every flop of that clock has.
- Sign-off's mutant draw put no mutant into the new logic; wrong copies of
  the field, which the patched bench fails, stand in.
- The ECO's timing models were held to its own layout, not compared arc by
  arc with release 1.1's.

Release 1.1
-----------

Release 1.1 adds the four-lane grade of ``cherenkov_engine`` and keeps the
two-lane grade of release 1.0 buildable and signed off. Both grades are built
from commit ``0144431``, from the same RTL, and fill the same slot: the same
die, pins, TopMetal1 straps and feed points, reserved Metal5 tracks and
layout rules. The four-lane grade sustains one track every 1,024 cycles, twice
the two-lane rate, also with events of 2,048 hits at one beat a cycle.

Both grades are signed off. A clean checkout of the release commit built with
``make signoff`` gave ``SIGNOFF PASS`` for each, with every project check
passing, and ``signoff run --release`` passed for each. The run record of the
release 1.1 build gives the outcomes, with what failed on the way.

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
   * - cycles per track (workload, large events)
     - 2,048, 2,048.0
     - 1,024, 1,024.0
   * - setup slack, slow, ``func`` and ``shift``
     - +0.873 ns, +1.951 ns
     - +0.942 ns, +1.400 ns
   * - hold slack, fast
     - +0.091 ns
     - +0.068 ns
   * - instances as placed, utilization
     - 44,605, 52.2%
     - 49,223, 54.7%
   * - static IR drop, worse rail
     - 0.120% VDD, 0.137% VSS
     - 0.089% VDD, 0.101% VSS
   * - power, typical, workload
     - 40.38 mW
     - 55.74 mW
   * - clock routing, cell spacing and Metal5 track rules
     - 0, 0, 0
     - 0, 0, 0 (also on a second draw)
   * - committed views
     - ``views/``
     - ``views/lanes4/``

Changes from release 1.0:

- The top's ``LANES`` default is the define ``CHERENKOV_LANES`` (2 when it
  is not set). The four-lane grade's design description defines it as 4, and
  synthesis, equivalence, the reset simulation and every sign-off check of
  the grade read the same define.
- A track's setup and map build start before the track is paired with its
  hit event, and only the replay waits for the event's hits. At most one track
  is set up ahead of its pairing. This holds the four-lane rate with large
  events, and it changes the two-lane grade's netlist and layout too, so the
  two-lane grade's final DEF differs from release 1.0's and was signed off
  again.
- The clock pass no longer bridges a clock antenna over TopMetal1, which the
  clock routing rule forbids; such a pin gets a diode placed by hand.
- Both abstracts declare ``core_clk`` and ``ahb_hclk`` ``USE CLOCK``.
- The hand-off carries the scan chains as a scan DEF and a STIL protocol,
  which ``make scan-shift`` checks against the final netlist.
- ``make abstract-compare`` holds each grade's abstract to the slot of
  release 1.0: against release 1.0's own abstract, the two-lane grade's
  differs only in the two clock pins' ``USE``.
- The open items are listed in ``tb/pending`` beside the locked testbench;
  ``signoff/pending`` is gone. Both lists are empty.

Known weaknesses of release 1.1, beyond those of release 1.0 below that
still hold:

- The four-lane grade's lanes stand where the placer put them, around the
  south end of the pass-through corridor. Lanes 2 and 3 are not in their own
  columns; the map writes meet timing with 2.8 ns or more to spare.
- No ATPG tool has read the scan DEF or the STIL protocol, and the protocol's
  clocks are high for 10 ns of the 40 ns cycle, where the shift constraints
  time 20 ns.
- On a second placement draw of the two-lane grade (``PLACE_SEED=2``) one
  clock net stayed over the antenna ratio (262.94 against 200), because the
  clock pass found no Metal4 trunk over that pin's stack to put its diode
  under. The release layouts do not meet this case. Commit ``01e820a``,
  after the release, mends it without changing either release layout.
- The large-event testbench uses one bank pattern for every event and covers
  neither back-pressure nor several tracks an event.

Release 1.0
-----------

Release 1.0 hands over ``cherenkov_engine``, the Cherenkov-angle
reconstruction engine of the RICH trigger processor, as a hardened block on
IHP SG13G2. It is built from the layout of commit ``c2aee3e``, run
``closure``, and every figure below is that run's unless it names another.
Run ``closure`` is a clean checkout of that commit built and checked with
``make signoff``.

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
with ``signoff run signoff/cherenkov_engine.toml --release``. The run record
of the release build gives their outcomes.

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
  random cycles. The resets in test mode and the fabric reset into the
  bridge's catch flop rest on their written reasons.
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
