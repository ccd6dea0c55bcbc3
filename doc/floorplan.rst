Floorplan
=========

``cherenkov_engine`` is a rectangle of 1.6:1 whose core holds the frozen
netlist, as placed, at 52% utilization. The eight map banks stand in two rows
along the north and south core edges, the two hit buffers on the west edge
between them, and every SRAM turns its pin edge toward the core. A gap in the
middle of each map row carries the pass-through bus straight from the south
pins to the north pins, with the core clock entering in the middle of the
south gap. The scripts in ``flow/scripts`` place all of this by query on the
netlist from the die and core boxes that the flow configuration gives, so the
coordinates below follow from those two boxes.

Outline
-------

The die is the outline that the chip sees, so it is the die that is 1.6:1.
Its area is the one frozen with the RTL, 3,486,860 um2 (the first die,
2,347.20 x 1,485.54 um), and its edges lie on the routing tracks, which are
0.48 um apart in x and 0.42 um in y from the die origin:

- width sqrt(3,486,860 x 1.6) = 2,362.0 um, rounded to 4,921 tracks of
  0.48 um, is 2,362.08 um
- height 2,362.08 / 1.6 = 1,476.30 um, which is exactly 3,515 tracks of
  0.42 um
- the die is 2,362.08 x 1,476.30 um (``DIE_AREA``), 3,487,139 um2 at
  1.6000:1

The core holds the frozen netlist as placed at 52% utilization. In run
``clock-wires`` the placed and routed netlist held 814,582 um2 of standard
cells (fill cells aside), and the ten SRAMs take 937,964 um2 (eight
416.64 x 191.34 um and two 784.48 x 191.34 um macros):

- core area = (814,582 + 937,964) / 0.52 = 3,370,281 um2
- height: 385 rows of 3.78 um, 1,455.30 um, the most whole rows that leave
  about 10 um above and below the core for the pins' wiring
- width 3,370,281 / 1,455.30 = 2,315.9 um, rounded to an even number of
  0.48 um sites: 4,826 sites, 2,316.48 um
- the core is 3,371,173 um2 at 1.592:1, and (814,582 + 937,964) /
  3,371,173 = 51.99% of it is used

The floorplan lays rows in whole rows and sites from the die origin, so the
core's lower-left corner is 3 rows (11.34 um) and 47 sites (22.56 um) from
the die's. The margins are then 22.56 um west, 23.04 um east, 11.34 um south
and 9.66 um north, and the core is 22.56, 11.34 to 2,339.04, 1,466.64 um
(``CORE_AREA``). The even site count puts the core's middle (x = 1,180.80 um)
on a site boundary and on a Metal4 track, which is where the clock pin goes.
``floorplan.tcl`` stops the flow if either box is off its grid, if the die is
not 1.6:1 within 0.1%, or if the core is not laid where ``CORE_AREA`` puts
it. Routing tracks on Metal1 to Metal5 use 0.48 um in x and 0.42 um in y from
the die origin, so rows, pins and tracks share one grid.

SRAM placement
--------------

Coordinates are the lower-left corners in die coordinates (um). The
orientation follows from the SRAM LEF, which has every signal pin on its
bottom edge: R0 leaves the pins facing south, MX turns them north.

.. list-table::
   :header-rows: 1

   * - instance
     - x
     - y
     - orient
     - pins face
   * - ``u_map_a_bank0.u_sram`` .. ``bank3``
     - 219.84, 639.36, 1,305.60, 1,725.12
     - 1,275.30
     - R0
     - south
   * - ``u_map_b_bank0.u_sram`` .. ``bank3``
     - 219.84, 639.36, 1,305.60, 1,725.12
     - 11.34
     - MX
     - north
   * - ``u_hit_buffer0.u_sram``
     - 22.56
     - 839.16
     - R0
     - south
   * - ``u_hit_buffer1.u_sram``
     - 22.56
     - 447.48
     - MX
     - north

Each map row is flush with its core edge. Its gap is 520 sites (249.60 um)
wide and centered on the core, so the south gap spans 1,056.00 to 1,305.60
um and the core clock pin at 1,180.80 um cannot land on a macro. Banks 0 and 1
(and 2 and 3) stand 2.88 um apart instead of abutting, because the SRAM
layout has Metal3 and NWell shapes on its side edges. What is left of the
core's width goes equally to the two row ends, 197.28 um each. The hit buffers sit flush with the west core
edge, and the channel between their pin edges is at least 200 um high,
centered on the core, with its edges on row boundaries (638.82 to 839.16 um).
It holds the hit input, the replay and the bank queues.

Each SRAM keeps a 40 um halo on its pin side and 4.80 um on its other sides.
``macro_place.tcl`` cuts the rows out of these keep-outs, so no cell can be
placed there. The instances are found by master and by name, for example
``u_map_a_bank0`` followed by the separator and ``u_sram``. If synthesis
writes a separator other than ``.``, change ``::sram_separator`` in
``macro_place.tcl`` and ``separator`` in ``checks/floorplan_check.tcl``.

Pins
----

North and south pins are on Metal4, east and west pins on Metal3, and
``ahb_hclk`` on Metal5. Pins stand at least two tracks apart: 0.96 um on the
north and south edges and 1.26 um (three tracks) on the west and east edges.
Clock pins are drawn at twice the minimum width. Positions are the pin
centers in die coordinates.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - place (um)
   * - ``core_clk``
     - south
     - x = 1,180.80, the core's middle, with an empty slot each side
   * - ``core_rst_n``
     - south
     - x = 1,182.72
   * - ``pass_in[71:0]``, ``pass_in[143:72]``
     - south
     - x = 1,110.72 to 1,178.88 and 1,184.64 to 1,252.80, bit 0 westmost
   * - ``pass_out[143:0]``
     - north
     - the same x as ``pass_in``, bit for bit
   * - ``result_valid``, ``result_ready``, ``result_data[30:0]``
     - north
     - x = 1,108.80 down to 1,078.08
   * - ``result_data[63:31]``
     - north
     - x = 1,254.72 to 1,285.44
   * - ``track_valid``, ``track_ready``, ``track_data[127:0]``
     - south
     - x = 2,178.72 to 2,302.56, centered east of bank B3
   * - ``hit_*`` (80 ports)
     - west
     - y = 689.22 to 788.76, centered on the hit buffers' channel
   * - ``ahb_hclk``
     - east
     - y = 738.78, Metal5, the middle track of its group
   * - AHB inputs (53 ports)
     - east
     - below ``ahb_hclk``, from y = 736.26 down
   * - AHB outputs (34 ports)
     - east
     - above ``ahb_hclk``, from y = 741.30 up
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - east
     - y = 804.30 to 828.24

The south gap carries 146 pins in 142 um of its 249.60 um, and every pin
stays more than 10 um from a bank, so the wiring can turn. ``pin_place.tcl``
reads the gaps and the channel from the placed SRAMs, so it must run after
macro placement.

Power grid
----------

The grid has Metal1 rails along the rows (0.44 um, the cells' own rail
width), vertical TopMetal1 straps that are the block's supply pins, and
Metal5 stripes over each SRAM. Nothing is drawn on TopMetal2, which belongs
to the chip.

The TopMetal1 straps are 2.2 um wide. VDD and VSS alternate every 37.8 um,
so each net repeats at the platform grid's 75.6 um pitch. The first VDD strap
is centered 13.6 um from the core's west edge (x = 36.16 um), the first VSS
strap 37.8 um further east. The chip's TopMetal2 straps run across them at
the same 75.6 um pitch. ``pdn.tcl`` assumes the chip's first VDD strap 13.6
um above the core's south edge (y = 24.94 um) and its first VSS strap 37.8 um
higher, and writes every crossing of a strap with a chip strap of its own net
to ``feed_points.toml`` in the results folder, as a ``[power]`` table for the
sign-off configuration. With this outline there are 620 VDD and 570 VSS feed
points. If the chip places its straps differently, move ``::strap_offset`` in
``pdn.tcl``.

The SRAM supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) run upright on
Metal4 over the whole macro. Each SRAM has its own grid of 1.00 um Metal5
stripes, one every 6.72 um with VDD and VSS alternating, joined to the Metal4
pins below and to the TopMetal1 straps above. Each stripe is centered on the
middle track between two reserved Metal5 tracks (see below), which fixes its
width: 1.68 um between reserved tracks, less a 0.20 um chip wire and twice
the kit's 0.24 um wide-metal spacing, leaves 1.00 um. Three quarters of the
Metal5 tracks over the SRAMs stay free for signals.

The static drop must stay under 3% on each rail. Sign-off measures it with
the feed points above, which ``make power-sources`` copies into
``signoff/power_sources.toml`` after checking that each lies on a strap of its
net. On the routed block, with the workload run's activity, it measured 0.130%
on VDD and 0.127% on VSS (run ``clock-wires``).

Manufacturability rules
-----------------------

``rules.tcl`` sets up the three rules from the technology LEF that the flow
has loaded, and only tightens it. It may be sourced at any stage and does
what the database allows at that point.

Clock routing
   A non-default rule ``clock_double`` doubles the kit's Metal4 and Metal5
   width (0.20 to 0.40 um) and spacing (0.21 to 0.42 um) and keeps the kit's
   values on the other layers. It goes to every clock net that drives no
   register clock pin, which is every net from the clock pin to the inputs of
   the last buffer level, clock gates included. The clock layer range is
   Metal4 to Metal5, and the global and detailed route hooks give the same
   nets that range by name, so that lower layers should carry only the via
   stacks at the cell pins. The timer's clock nets are marked as clock nets
   before the rule is assigned, so the port nets and nets that repair adds
   are counted too. Each clock buffer and gate also keeps four free sites on
   each side (``CLOCK_CELL_PADDING``, set in the tree step's hook), and
   after the tree is legalized a clock cell whose pin column would fall
   within the rule's width and spacing of a TopMetal1 strap, whose via
   stacks block a straight stack, is moved by the fewest sites that clear
   it (``::clear_strap_columns`` in ``clock_first.tcl``).

   The ruled nets are routed before every other net
   (``flow/scripts/clock_first.tcl``, from the detailed route hooks):

   - Every ruled pin first gets a straight Via1, Via2 and Via3 stack on a
     Metal4 track over its Metal1 shape. Where the first via cannot sit on a
     Metal3 track, a Metal2 piece of under half a track takes the stack
     there.
   - The ruled nets are then routed alone, with the other nets made special
     for the run. Keep-outs around every supply shape and SRAM obstruction
     on Metal4 and Metal5 add the rule's extra spacing and half its extra
     width, so a tapered piece can still be widened there, and Metal5 has
     only the middle tracks between reservations, so every Metal5 wire and
     via of a ruled net keeps 0.54 um from a reserved track.
   - Antennas on ruled nets are cured with diodes alone, since the
     router's own cure reroutes a net on other layers or bridges it over
     TopMetal1. A ruled net that still steps aside is routed again with
     every ruled net within the rule's reach of its pins.
   - While the other nets are routed, each ruled net is held: its wiring is
     detached and replaced by obstructions at the rule's width plus the
     kit's spacing, so the other nets keep the doubled spacing. The ECO
     holds the ruled nets in the same way.

   The router still narrows a ruled wire where it enters a pin, so the ECO
   stage widens each such Metal4 and Metal5 segment back to 0.40 um wherever
   the widened shape keeps 0.42 um from every other shape, and drops the
   router's narrow patches that then lie inside the widened wire
   (``flow/scripts/widen_clock_wires.py``).

   The nets of the last clock level carry no rule and keep to Metal2 to
   Metal4. In the speed grade an antenna cure runs between the ECO and the
   widening (``flow/scripts/antenna_eco.tcl``). A net that is still over an
   antenna ratio is routed again with the layer that broke the rule as its
   top layer, so that the whole net joins its driver before that layer is
   etched. This serves where a wire runs in an SRAM's halo, with no row near
   it for a diode. The step stops if a net is still over a ratio, or if the
   net carries the clock rule or broke the rule on Metal2. In the speed
   grade's layout it moves one leaf net, the clock of map banks B0 and B1,
   from a Metal3 trunk joined to its buffer on Metal4 onto Metal2 and Metal3.

Cell spacing
   Every master that has a scan test cell in its Liberty, or five or more
   signal pins, gets one site of placement padding on each side. In the kit
   library that is 19 masters: the scan flops, the other flops and latches
   with five pins, ``a22oi``, ``a221oi``, ``and4``, ``nand4``, ``nor4``,
   ``or4`` and ``mux4``. Padding is not stored in the database, so the script
   must be sourced before every step that legalizes. Only plain fill cells may
   later occupy the free sites, so ``FILL_CELLS`` must hold fill cells alone.

Metal5 tracks
   Metal5 tracks run every 0.42 um. Counting from the first track of the
   grid, every fourth one (one every 1.68 um) is reserved for the chip's wires
   and carries a routing obstruction 0.20 um high, the shape of a
   default-width chip wire on the track. Block wiring therefore keeps the
   kit's 0.21 um from that chip wire: a default wire on the next track is
   0.22 um away and legal. A clock wire at 0.40 um width on the next track
   would be 0.12 um away, which the router refuses, while on the middle track
   of the three between reservations it is 0.54 um away, above the 0.42 um
   that its double spacing asks. Metal5 clocks therefore run only on middle
   tracks, and ``ahb_hclk`` enters on one. The reservation stops 0.21 um short
   of each TopMetal1 strap, because the grid's via stacks land on Metal5
   under the straps.

The LEF abstract must leave the reserved tracks open, which the flow's stock
abstract (every layer blocked whole) does not. ``rules_abstract.tcl`` writes
the abstract from the final database with every layer blocked except Metal5.
There the obstruction leaves a corridor of 0.62 um along each reserved track
(the chip wire and the minimum spacing on each side) and carries
``DESIGNRULEWIDTH 0.2``, because the block's real shapes inside it keep that
clearance. The obstruction syntax is explained in the DEF statement notes
(Parsing of DEF statements in the chip design flow, section 2.1, Blockages)
and the layer rules in the LEF notes (EDA study notes on LEF, layer
definitions).

Flow hooks
----------

The scripts run as hooks of the flow and also on their own on a database.
The flow configuration must set:

.. list-table::
   :header-rows: 1

   * - variable
     - value
   * - ``DIE_AREA``, ``CORE_AREA``
     - ``0 0 2362.08 1476.30`` and ``22.56 11.34 2339.04 1466.64``
   * - ``POST_FLOORPLAN_TCL``
     - ``flow/scripts/floorplan.tcl``
   * - ``POST_GLOBAL_PLACE_TCL``
     - ``flow/scripts/post_global_place.tcl``, which stitches the scan
       chains and then gives each group of up to eight constant loads that
       lie together one shared tie cell
   * - ``MACRO_PLACEMENT_TCL``
     - ``flow/scripts/macro_place.tcl``
   * - ``POST_MACRO_PLACE_TCL``
     - ``flow/scripts/pin_place.tcl``
   * - ``PDN_TCL``
     - ``flow/scripts/pdn.tcl`` (the flow runs ``pdngen`` after it)
   * - ``POST_PDN_TCL``, ``PRE_GLOBAL_PLACE_TCL``, ``PRE_DETAIL_PLACE_TCL``
     - ``flow/scripts/rules.tcl``, and in
       ``PRE_REPAIR_TIMING_POST_PLACE_TCL`` too if that step runs, since it
       legalizes
   * - ``PRE_CTS_TCL``, ``POST_CTS_TCL``, ``PRE_GLOBAL_ROUTE_TCL``,
       ``PRE_DETAIL_ROUTE_TCL``
     - ``flow/scripts/pre_cts.tcl``, ``post_cts.tcl``,
       ``pre_global_route.tcl`` and ``pre_detail_route.tcl``, each of which
       sources ``rules.tcl`` first
   * - ``MAX_ROUTING_LAYER``
     - Metal5 or TopMetal1, never TopMetal2
   * - ``FILL_CELLS``
     - plain fill cells only (``sg13g2_fill_1`` to ``sg13g2_fill_8``), no
       decap

A hook file of your own may source these scripts instead; the check follows
``source`` lines. The abstract comes from ``rules_abstract.tcl``, run on the
final database with ``ABSTRACT_LEF`` naming the output, in place of the
flow's abstract step. ``FEED_POINTS_FILE`` moves the feed point list.

Floorplan check
---------------

``checks/floorplan_check.tcl`` holds a placed design and the flow settings to
this floorplan. Run it from the project root:

.. code-block:: sh

   CHECK_DESIGN=<results>/3_5_place_dp.odb.def openroad -exit -no_init checks/floorplan_check.tcl

It prints one line for each item and exits 1 if any item fails, and 2 if it
cannot run. It reads the settings through the flow's Makefile
(``CHECK_CONFIG``, default ``flow/config.mk``), so ``FLOW_HOME`` must be set.
``make floorplan-check`` gives it the placed DEF, since OpenROAD cannot read
the router's database. A DEF does not carry the clock layer range, which is
then reported as not checked; the clock routing check measures the layers of
the routed clock nets instead. The items are:

- utilization within 4 points of 52%, the die at 1.6:1 within 0.1%, the
  die on the track grid from the origin, the core inside the die
- ten SRAMs of the right masters, their orientation and the edge their pins
  face, placement on the site grid, no overlap, rows flush with their edges
- both gaps 240 to 260 um wide and centered within a site, the row ends
  equal and at least 150 um, ``core_clk`` in the middle of the south edge and
  on no macro
- no cell on a macro or in its pin-side halo, and no row in a halo
- each port group on its edge, layer and region as in the table above, every
  port placed, the pass-through straight, two tracks between pins
- ``MAX_ROUTING_LAYER`` at TopMetal1 or below, nothing above TopMetal1,
  supply pins on TopMetal1 only
- the hooks above, and ``FILL_CELLS``
- the clock rule's values, the clock layer range, the rule on every clock
  tree net (once a tree exists) and the clock pins' width
- one free site each side of every padded cell
- the Metal5 reservation on every fourth track and open under the straps, and
  the clearance of every Metal5 shape in the block (power, pins and, once
  routed, signal wires) to a chip wire on each reserved track: the kit's
  spacing for the shape's width and run length, or 0.42 um for a clock net
- the abstract's Metal5 obstructions against the same corridors, when
  ``CHECK_ABSTRACT`` names the abstract
- every feed point on a TopMetal1 pin of its net (``CHECK_FEEDS`` names the
  list, default ``feed_points.toml`` in the results folder)
- shared tie cells: none drives more than eight pins, and they drive at least
  four on average, since grouping by place leaves some groups short
- nine scan chains from ``scan_in[k]`` to ``scan_out[k]``, each on one clock
  (chains 0 to 7 on ``core_clk``, chain 8 on ``ahb_hclk``), and no scan flop
  outside a chain but the spare flops (``spare_*``), which are counted and
  must be neither in a chain nor on a clock port; a spare flop that
  ``CHECK_SPARE_USED`` lists as in use counts as any other scan flop

Before the chains are stitched, set ``CHECK_SCAN=none``; without a feed point
list, ``CHECK_FEEDS=none``. Those items are then printed as not checked, never
passed. ``CHECK_FINAL=1`` marks the final layout, on which the reservation's
obstructions are gone, and prints the reservation item as not checked when no
Metal5 obstruction is left. ``CHECK_SPARE_USED`` names the list of spares in
use, which ``make floorplan-check-final`` takes from ``SPARE_USED``; the check
stops when the list cannot be read or names an instance that is not a spare
of an island or not in the design.

``make floorplan-cases`` (part of ``make ci`` and ``make check-cases``) runs
``tests/cases/floorplan_cases.sh`` on the placed DEF. It makes six bad
inputs from the good placed design and expects the check to fail each one on
its item: bank A2 mirrored (``flipped_macro.tcl``, orientation),
``ahb_hclk`` moved next to a reserved track
(``clock_beside_reserved_track.tcl``, Metal5 clearance at 0.12 um against
0.42 um), the flow's stock abstract (``stock_abstract.tcl``, abstract
tracks), a tie cell for every tied pin (``unshared_ties.tcl``, tie
sharing), a die 42 um taller (``tall_die.tcl``, die aspect) and the middle
flop of chain 2 out of its chain (``loose_scan_flop.tcl``, scan chains). A
copy with a placed spare flop and its tie cell (``spare_scan_flop.tcl``) must
pass the whole check with the spare counted, and must fail ``scan_chains``
when that flop, renamed ``spare_99_flop``, is listed as in use. The inputs
are generated under ``build/`` and never committed.

Four-lane grade
---------------

The four-lane grade keeps the two-lane grade's floorplan unchanged: the same
die and core boxes, macro places, pins, power grid, reserved tracks and flow
settings. Only the netlist differs, and ``make instance-count`` and
``make utilization-check`` hold it to its own plan (49,200 instances and 55%
utilization, against 44,400 and 52%). ``make abstract-compare`` holds the
grade's hand-off abstract to release 1.0's in size, pins, straps and Metal5
openings.

With four lanes, lane k writes bank k of the buffer being rebuilt (A_k on the
north row or B_k below it on the south row). The banks' columns are x = 220
to 636 um (bank 0), 639 to 1,056 (bank 1), 1,306 to 1,722 (bank 2) and 1,725
to 2,142 (bank 3), with the pass-through corridor between 1,056 and 1,306.
The hit buffers and their channel fill x = 23 to 807 um from y = 448 to
1,031 um, so lane 0 has no room between its banks and lane 1 little.

No region or guide places the lanes. The placer was left free, and in run
``lanes4-first`` it put all four lanes just north of the B row and east of
the hit buffers, around the south end of the corridor (medians of the lanes'
named cells, in um):

.. list-table::
   :header-rows: 1

   * - lane
     - x
     - y
     - banks written
   * - 0
     - 1,054
     - 374
     - A0, B0
   * - 1
     - 1,319
     - 374
     - A1, B1
   * - 2
     - 1,219
     - 378
     - A2, B2
   * - 3
     - 1,494
     - 352
     - A3, B3

Lanes 0 and 1 thus stand east of the hit buffers beside the corridor, as the
plan asks. Lanes 2 and 3 did not take their own columns, and the histogram
stayed west of the corridor above hit buffer 0, since the layout met timing
without either move (the write paths and their slack are in the run's
record). The global route of that placement was read before the placement was
taken: it ended with one gcell edge at capacity (x = 2,009 um, y = 749 um, in
the configuration registers) and none in the corridor or in either gap. No
register stage was added on the lanes' start values.

Spare cell islands
------------------

The ECO grade of release 1.2 carries spare cells for later metal-only
changes. The functional ECO places them while the base layers are still
open: 49 islands of ten spare cells and three tie cells each, 490 spares and
147 ties, for about 1% of the standard cells.

The islands stand on a grid of seven by seven points over the core. Island
7r + c, for column c and row r counted from 0 at the south-west corner,
starts at x = 22.56 + (c + 0.5) x 330.93 um and y = 11.34 + (r + 0.5) x
207.90 um. A point inside an SRAM grown by a 15 um halo moves to the nearest
edge of that halo inside the core. Twelve points move: islands 1, 2, 4 and 5
to the north of the south map row, 43, 44, 46 and 47 to the south of the
north map row, 14 and 15 below hit buffer 1, and 28 and 29 above hit
buffer 0. The legalizer then places each island's cells around its point,
with every other cell held, and keeps them out of the SRAMs' 40 um pin-side
halo, so the islands beside the map rows stand 30 to 36 um further out than
their points.

The centres below are the middles of the islands' bounding boxes (x, y in
um) on the ECO layout of run ``eco-first``, measured by ``make spare-check
GRADE=lanes4_eco`` on it. Every placed logic cell
lies within 196.37 um of an island's centre (``clkbuf_leaf_0__00569_`` at
1,351.68, 1,048.95 um, to island 38), inside the check's 300 um, and within
269.43 um measured along x and y. No island's cell lies more than 26.19 um
from its island's centre (island 4), and the spares are 0.99% of the build's
49,339 logic cells (standard cells other than spares, fill and antenna
diodes).

.. list-table::
   :header-rows: 1

   * - row
     - column 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - 0
     - 195, 117
     - 514, 248
     - 858, 251
     - 1,191, 117
     - 1,529, 251
     - 1,853, 253
     - 2,181, 117
   * - 1
     - 195, 325
     - 527, 329
     - 857, 323
     - 1,189, 323
     - 1,513, 318
     - 1,850, 323
     - 2,187, 325
   * - 2
     - 196, 433
     - 524, 435
     - 856, 533
     - 1,180, 533
     - 1,518, 533
     - 1,843, 533
     - 2,172, 529
   * - 3
     - 193, 737
     - 522, 739
     - 845, 741
     - 1,189, 741
     - 1,516, 741
     - 1,849, 739
     - 2,177, 743
   * - 4
     - 195, 1,047
     - 523, 1,047
     - 858, 949
     - 1,179, 953
     - 1,522, 949
     - 1,852, 949
     - 2,174, 949
   * - 5
     - 195, 1,157
     - 525, 1,157
     - 854, 1,159
     - 1,184, 1,151
     - 1,518, 1,157
     - 1,849, 1,157
     - 2,180, 1,157
   * - 6
     - 195, 1,365
     - 514, 1,225
     - 860, 1,225
     - 1,183, 1,374
     - 1,522, 1,228
     - 1,845, 1,225
     - 2,180, 1,365

Each island holds the cells below. A spare is named
``spare_<island>_<kind>`` (``nand2_0``, ``nand2_1``, ``nor2_0``, ``nor2_1``,
``inv_0``, ``inv_1``, ``mux2_0``, ``mux2_1``, ``buf_0`` and ``flop``), and a
tie ``spare_<island>_tie_<n>`` for n = 0 to 2, on the net
``spare_<island>_tie_net_<n>``.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - per island
     - total
   * - NAND
     - ``sg13g2_nand2_1``
     - 2
     - 98
   * - NOR
     - ``sg13g2_nor2_1``
     - 2
     - 98
   * - inverter
     - ``sg13g2_inv_1``
     - 2
     - 98
   * - multiplexer
     - ``sg13g2_mux2_1``
     - 2
     - 98
   * - buffer
     - ``sg13g2_buf_1``
     - 1
     - 49
   * - scan flop
     - ``sg13g2_sdfrbpq_1``
     - 1
     - 49
   * - tie low
     - ``sg13g2_tielo``
     - 3
     - 147

Every spare input is tied low by one of its own island's three ties, which
take the inputs in turn (seven or eight pins a tie), and every spare output is
left open. Ties of its own keep an island off the logic's shared tie cells, so
a metal change that takes a spare into use cuts only that island's tie nets.
The flop's clock, reset and scan pins are tied like the rest, so it stays
cleared. It is not clocked, because a clocked spare would load the clock tree,
and it is not stitched, because a stitched spare would change the chain
lengths of the hand-off's scan views. The scan
and floorplan checks therefore count spare flops apart (see Floorplan check).

The cell spacing rule holds for the spares as for every other cell, since the
ECO legalizes them with the rule's padding. ``make rule-cell-spacing`` found
0 violations on the same build (15,993 padded cells, the 49 spare flops
among them).

Spares in use
-------------

The metal fix of release 1.3 (grade ``lanes4_metal``) takes 30 spare cells of
11 islands into use. Island 23 stands beside the hit input, and the other ten
between the engine control in the centre and the configuration registers at
the east edge. The specification derives the cells from the connection list (section
Release 1.3 metal fix). The places below are the means of the used cells'
places in that list (x, y in um). Island numbers are those of the grid above.

.. list-table::
   :header-rows: 1
   :widths: 8 16 26 50

   * - island
     - place
     - spares in use
     - purpose
   * - 19
     - 1,844, 542
     - NOR2
     - bit 1: no track in the track input or the order queue
   * - 20
     - 2,176, 530
     - MUX2, buffer, inverter pair
     - final gate of bit 4 (``REVISION``), a repeater on the ``CAPABILITY``
       read and an inverter pair to the read-data flop
   * - 23
     - 853, 743
     - MUX2
     - bit 3: the hit input's event valid
   * - 24
     - 1,176, 745
     - NOR2, buffer
     - bit 3: no hit event in the hit input or as the current event
   * - 25
     - 1,511, 739
     - NAND2, buffer
     - bit 1: the two queue counts
   * - 26
     - 1,847, 741
     - NAND2, 2 MUX2, buffer
     - the ``STATUS`` read decode and bit 1 gated by it, with a repeater for
       bit 2
   * - 27
     - 2,173, 741
     - NAND2, 2 MUX2, buffer, inverter pair
     - final gates of bits 1 and 2, the capture condition's repeater, part
       of the ``CAPABILITY`` read decode and a repeater on bit 4's old data
       input
   * - 32
     - 1,519, 949
     - buffer, inverter pair
     - repeaters of bit 3's stall term
   * - 33
     - 1,842, 951
     - 2 MUX2, buffer
     - bits 2 and 3 gated by the ``STATUS`` read, with a repeater for bit 2's
       stall term
   * - 34
     - 2,172, 951
     - 2 MUX2, buffer
     - final gate of bit 3, and the ``CAPABILITY`` read for bit 4 with a
       repeater on its address decode
   * - 39
     - 1,513, 1,151
     - NOR2
     - bit 2: neither the output nor the skid register of the result port
       full

The 30 cells are 10 MUX2, 3 NAND2, 3 NOR2, 8 buffers and 6 inverters. No spare
flop is used. The unused inputs of a used spare stay on their island's ties,
and the cells of the other 38 islands are untouched. Each spare keeps its
name, and ``SPARE_USED`` (``eco/metal_spares.txt``) lists the ones in use, so
the spare check judges them as logic and the rest as spares.

The grade's placement picture (``runs/lanes4_metal/placement.png``, from
``make placement-picture GRADE=lanes4_metal``) is drawn against release 1.1's
four-lane layout, so it shows release 1.2's patch cells in magenta and the
numbered spare islands. The spares in use are green, and their islands are
framed in green.

Compact grade
-------------

Release 2.0's grade ``lanes4_compact`` lays release 1.3's four-lane function
out anew in a slot about 16% smaller. Its plan is release 1.0's, scaled to a
core that holds the placed netlist at 65% utilization. This outline is the
grade's own target and takes the place of the specification's 52% for this
grade alone. The released grades keep theirs. The grade's settings are in
``flow/compact/config.mk``, which includes the shared ``flow/config.mk`` and
sets only what differs, so the released grades run their flow unchanged.

Outline
~~~~~~~

The outline was derived from the grade's first placement (run
``compact-first``), which held 891,634 um2 of standard cells, spares and tree
buffers included, and the ten SRAMs' 937,964 um2. At 65% that needs a core of
2,814,766 um2. The margins are release 1.0's (22.56 um west, 23.04 um east,
11.34 um south and 9.66 um north), so a core of n rows and the die around it
are 1.6:1 when the core is 6.048 n - 12.00 um wide:

- 352 rows of 3.78 um give a core 1,330.56 um high, and 2,116.90 um wide,
  rounded to an even number of sites: 4,410 sites, 2,116.80 um
- the core is 2,816,529 um2, and the first placement fills 64.96% of it (351
  rows would give 65.36% and 353 rows 64.60%)
- the die is 2,162.40 x 1,351.56 um (4,505 tracks of 0.48 um and 3,218 of
  0.42 um), 2,922,613 um2 at 1.5999:1, which is 83.8% of release 1.1's die
  and within the grade's goal of 2,964,000 um2

The core is 22.56, 11.34 to 2,139.36, 1,341.90 um and its middle is at x =
1,080.96 um. Both boxes are frozen in ``flow/compact/config.mk``. Placed again
on them, the netlist filled 64.9% of the core.

SRAM placement
~~~~~~~~~~~~~~

The banks and hit buffers stand as in release 1.0, with the same
orientations, halos and 249.60 um gaps. Both map rows are shifted 48.00 um
(100 sites) west of the core's middle (``MAP_ROW_SHIFT``), because a row
centered in this core leaves 97.44 um between bank B3 and the core's east
edge, and the track port needs 143.84 um there: 123.84 um for its 130 pins at
0.96 um and 10 um on each side. The west row end is then 49.44 um and the
east one 145.44 um, so the shared script's lower bound on the row end is
given as 40 um for this grade (``MAP_ROW_END_MIN``). Bank A_k stays above B_k,
and the core's middle lies inside the south gap, 76.80 um from its east end.

.. list-table::
   :header-rows: 1

   * - instance
     - x
     - y
     - orient
   * - ``u_map_a_bank0.u_sram`` .. ``bank3``
     - 72.00, 491.52, 1,157.76, 1,577.28
     - 1,150.56
     - R0
   * - ``u_map_b_bank0.u_sram`` .. ``bank3``
     - 72.00, 491.52, 1,157.76, 1,577.28
     - 11.34
     - MX
   * - ``u_hit_buffer0.u_sram``
     - 22.56
     - 778.68
     - R0
   * - ``u_hit_buffer1.u_sram``
     - 22.56
     - 383.22
     - MX

The gaps span 908.16 to 1,157.76 um and the hit buffers' channel 574.56 to
778.68 um (204.12 um). The band between the rows' halos is 868 um high, and
the strips between the hit buffers and the map rows' halos are 136 um high
(205 um in release 1.0).

Pins
~~~~

Every pin keeps its edge, layer, order and spacing, and the positions follow
the new gaps and channel. ``make abstract-pins`` holds the hand-off abstract
to release 1.3's abstract by name, edge, layer, direction, use, order and
spacing.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - place (um)
   * - ``core_clk``
     - south
     - x = 1,032.96, the south gap's middle
   * - ``core_rst_n``
     - south
     - x = 1,034.88
   * - ``pass_in[71:0]``, ``pass_in[143:72]``
     - south
     - x = 962.88 to 1,031.04 and 1,036.80 to 1,104.96, bit 0 westmost
   * - ``pass_out[143:0]``
     - north
     - the same x as ``pass_in``, bit for bit
   * - ``result_valid``, ``result_ready``, ``result_data[30:0]``
     - north
     - x = 960.96 down to 930.24
   * - ``result_data[63:31]``
     - north
     - x = 1,106.88 to 1,137.60
   * - ``track_valid``, ``track_ready``, ``track_data[127:0]``
     - south
     - x = 2,004.96 to 2,128.80, 11.04 um from bank B3 and 10.56 um from
       the core's east edge
   * - ``hit_*`` (80 ports)
     - west
     - y = 627.06 to 726.60, centered on the hit buffers' channel
   * - ``ahb_hclk``
     - east
     - y = 676.62, Metal5, the middle track of its group
   * - AHB inputs (53 ports)
     - east
     - y = 674.10 down to 608.58
   * - AHB outputs (34 ports)
     - east
     - y = 679.14 up to 720.72
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - east
     - y = 742.14 to 766.08

The north gap carries 210 pins in 207.36 um, 22.08 um from bank A1 and 20.16
um from bank A2.

Power grid
~~~~~~~~~~

The TopMetal1 straps keep their 2.2 um width, 37.8 um spacing and the first
VDD strap 13.6 um from the core's west edge, so the grid has 58 straps. The
feed points are written again by ``pdn.tcl`` from the new core: 504 VDD and
476 VSS points, in ``signoff/power_sources_lanes4_compact.toml``.

Pass-through fences
~~~~~~~~~~~~~~~~~~~

Stage 1 of the pass-through is fenced in the south gap and stage 2 in the
north gap, so the die crossing falls on the register-to-register stage and
not on the north output budget. Each fence is 149.76 um wide (312 sites),
centered on its gap, about as wide as the pass-through pins, and 132.30 um
high, which fills it to about half with its 144 scan flops. It starts 22.68
um (six rows) from the pin edge, so that the port buffers and the clock root,
which join no fence, stand between it and the pins: (958.08, 34.02) to
(1,107.84, 166.32) um in the south gap and (958.08, 1,186.92) to (1,107.84,
1,319.22) um in the north gap. The rest of each gap, 45 um on each side
inside the banks' 4.80 um halos, stays open to the result port's logic and to the wires that cross the gap's
mouth. A fence that holds cells is closed to every other cell, so a region
over each half of the core cannot be used: the rest of the netlist then has
no rows.

Spare islands
~~~~~~~~~~~~~

The 40 islands of release 1.2's kinds (520 cells, about 1% of the placed cells)
stand on an 8 by 5 grid over the core, each moved to the nearest row piece
with room, laid out in one row of cells with a free site on each side of the
flop, and fixed before the first global placement. Release 1.2's spare check
(``make spare-check``, reach 300 um) holds them.

Reset and scan enable trees
~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the first global placement and the chain stitch,
``flow/compact/post_global_place.tcl`` takes out the buffers that the
timing-driven placement put on the core reset, the fabric reset and
``scan_en``, and builds each tree again from its loads: each level groups the
nodes below it by place, at most eight to a group, and puts a buffer at the
group's centre (``sg13g2_buf_4`` at the leaves, ``sg13g2_buf_8`` and
``sg13g2_buf_16`` above). The roots are each reset's test-mode multiplexer
and the port buffer of ``scan_en``. The trees' buffers and nets are then kept
from the repairs, which would otherwise string buffers along the longer nets
against crosstalk into reset pins. ``make tree-levels`` counts at most 8
levels from each root to every register.

Low-power grade
---------------

Release 2.1's grade ``lanes4_lp`` takes the compact grade's floorplan whole:
its settings (``flow/lp/config.mk``) include the compact grade's, so the die,
core, bank rows, pins, straps, feed points, pass-through fences, spare
islands and planned trees are release 2.0's, and ``make abstract-pins``
holds its abstract to release 2.0's. Its own settings add four things.

- A keep-out of 50 x 80 um at hit buffer 0's north-east corner, from the
  buffer's east edge and 40 um below to 40 um above its top. The channel
  above the buffer opens to the core only east of that corner, and cells
  packed against it took the vertical tracks of the nets that turn there.
- A Metal2 derating of 0.55 in global routing, where the shared setting
  is 0.65, for the die margin west of hit buffer 0 and the corner, where no
  cell needs Metal2 for pin access and free tracks remain.
- Caps on the ends of the Metal5 reservations while the clock nets are
  routed, 0.31 um long, so that a clock jog beside a strap keeps the clock
  rule's 0.42 um from a reserved track's end.
- Clock wire widening that keeps the kit's spacing to the net's own vias.

Global route ends without overflow (run ``release-2.1``).

Status
------

The design's netlist (two lanes) is taken through the flow to detailed
placement in CI, and the check passes every item on its DEF (72 passed, 3 not
checked: the clock layer range, which a DEF does not carry, the clock tree
nets, since no tree exists yet, and the abstract, which is not given). The
full flow to GDS (run ``closure``, commit ``c2aee3e``) gave a routed block
with no router violations and no overflow at the end of global route. The
three rules have no violation there, and the check passes on the final
layout (73 passed, 2 not checked). The abstract is written by
``rules_abstract.tcl`` from the final database.

Not yet done or known to be open:

- Metal density fill is not run (the flow's ``USE_FILL`` is not set), and
  sign-off's DRC does not check density. A fill step must keep out of the
  reserved Metal5 tracks, and none has been tried with the reservation in
  place.
- On the final layout (``make floorplan-check-final``, part of
  ``make checks``) the check cannot see the Metal5 reservation itself, because
  the flow's last report deletes routing obstructions. It reports that item
  as not checked, and the clearance of every routed Metal5 shape and the
  hand-off abstract's corridors hold the reserved tracks there.
- In the released grades the pass-through's two flop stages both stand in
  the southern half of the block, not stage 2 at the north pins. Holding
  each stage in its gap (run ``pass-regions``) left 47 overflowed
  global-route edges at the lower edge of the north gap, so it was not kept
  there. The compact grade fences each stage in its gap at half fill, with
  room at the gap's sides and pin edge, and its global route has no edge at
  or over capacity in either gap or the corridor (run ``compact-closure``).
