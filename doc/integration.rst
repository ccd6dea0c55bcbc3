Integration notes
=================

``cherenkov_engine`` is delivered as a hardened block for the chip's top
level. ``make handoff`` writes the views into ``build/handoff``, and
``make signoff`` adds the three rule reports there. Every view comes from the
ECO stage's final layout.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - file
     - contents
   * - ``cherenkov_engine.gds``
     - the block with its SRAMs and standard cells merged in
   * - ``cherenkov_engine.v``
     - the final netlist, without physical-only cells such as fill and taps
   * - ``cherenkov_engine.lef``
     - the abstract, with antenna figures on its signal pins
   * - ``cherenkov_engine_{slow,typ,fast}.lib``
     - timing models at slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
       (1.32 V, -40 C)
   * - ``cherenkov_engine_{slow,typ,fast}.spef``
     - extracted parasitics at the same corners
   * - ``cherenkov_engine.sdc``
     - the functional constraints as the block was signed off with them
   * - ``clock_routing.rpt``, ``cell_spacing.rpt``, ``metal5_tracks.rpt``
     - the three rule reports on the final layout

The pins of the abstract and of the timing models follow the RTL's port list,
with the bits of a bus from the most significant down. Each timing model was
written in a session with only its own corner loaded, so its clock-to-output
times are that corner's. The models leave out the block's input driving
cells, since the chip gives its own drivers.

Placement and pins
------------------

The die is 2,347.20 x 1,485.54 um. North and south pins are on Metal4, east
and west pins on Metal3, and ``ahb_hclk`` on Metal5. The track port and the
incoming pass-through bus are on the south edge, results and the outgoing
pass-through bus on the north edge, hits on the west edge, and the AHB-Lite
and test ports on the east edge. The floorplan document lists every pin's
place. Each ``pass_out[i]`` stands exactly above ``pass_in[i]``.

Layers and reserved tracks
--------------------------

The block uses Metal1 to Metal5 and TopMetal1. TopMetal2 is free for the
chip. Every fourth Metal5 track (from y = 0.42 um at a 0.42 um pitch, one
every 1.68 um) carries no block wiring outside the power straps, and the
abstract leaves a corridor of 0.62 um open along each of these tracks. A chip
wire on a reserved track must be of the kit's default width (0.20 um). Every
block shape keeps the kit's spacing to such a wire, and twice that spacing
where the block shape is a clock wire.

Power
-----

VDD and VSS are vertical TopMetal1 straps, 2.2 um wide and alternating every
37.8 um. They are the block's supply pins. Connect them from TopMetal2 straps
crossing them at the kit's 75.6 um pitch. Sign-off fed the grid at those
crossings (``signoff/power_sources.toml``) and measured a static drop of
0.130% on VDD and 0.127% on VSS (run ``clock-wires``). The 3% limit belongs
to this block alone, so the chip's own drop adds to these figures.

Clocks and timing
-----------------

``core_clk`` enters in the middle of the south edge and ``ahb_hclk`` in the
middle of the east edge. The two clocks are asynchronous. Inside the block,
``core_clk`` reaches its registers after at most 1.87 ns at the slow corner
and 0.78 ns at the fast corner in functional mode, and its SRAMs after 1.40 to
1.47 ns and 0.60 to 0.63 ns. ``ahb_hclk`` reaches its registers after about
0.36 ns at the slow corner (run ``clock-wires``). The timing models include these
delays in their arcs, so balance the chip's tree against the models.

The port budgets of the specification's timing table count from the mean
arrival of each clock at the block's registers. An input delay of 3.3 ns on
the south edge, for example, leaves the block 8.3167 - 3.3 - 0.25 = 4.77 ns
after the clock edge at its registers.

Resets and test
---------------

``core_rst_n`` and ``ahb_hresetn`` are active-low asynchronous inputs. Each
asserts at once and is released through a two-flop synchronizer inside the
block, so either may be driven straight from the chip's reset logic. The
specification says what a reset of each domain alone does.

``test_mode`` takes the resets straight from their pins, and ``scan_en``
opens every clock gate and selects the scan path. Nine scan chains run from ``scan_in[8:0]`` to
``scan_out[8:0]``: chains 0 to 7 on ``core_clk``, 910 or 911 flops each, and
chain 8 on ``ahb_hclk``, 81 flops. Shift runs at 25 MHz on both clocks. Hold
``test_mode`` and ``scan_en`` low in functional operation.

Open points
-----------

The block is not signed off. The clock routing rule has 65 violations on the
final layout, and the block has 44,389 instances against the planned 33,000.
Both are listed with their figures in the README (Open items).
