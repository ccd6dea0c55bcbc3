Integration notes
=================

``cherenkov_engine`` is a hardened block for the RICH trigger processor's
chip: one flat macro on IHP SG13G2 with ten SRAMs, a core clock of
120.24 MHz and a 50 MHz register port. You place it as a macro, feed its
supply straps from TopMetal2, drive its two clocks and two resets, load its
registers and set ``ENABLE``. This document gives what the views do not
carry. ``make handoff`` writes the views into ``build/handoff`` from the ECO
stage's final layout, and ``make signoff`` adds the three rule reports there.

Both grades are signed off at release 1.1 (commit ``0144431``): a clean
checkout built with ``make signoff`` ended with ``SIGNOFF PASS`` for each (31
checks passed, three did not apply), and every project check passed (runs
``release-1.1-lanes2`` and ``release-1.1-lanes4``). The Grades table and the
Power table give both grades' figures. Figures that name run ``closure``
(commit ``c2aee3e``) are the two-lane grade's at release 1.0; they show what
the design does, and its release 1.1 layout moves them by a few percent. The die is 2,362.08 x 1,476.30 um, as the
abstract's ``SIZE`` gives it. Read the size from the abstract of the run that
you take, since every other place in this document is given relative to the
die or core edges.

Grades
------

The block comes in two grades built from the same RTL, which fill the same
slot: the die, every pin's edge, layer and position, the TopMetal1 supply
straps and their feed points, and the reserved Metal5 tracks are the same,
and ``make abstract-compare`` holds each grade's abstract to the two-lane
one. Choose the grade by the rate that you need. The four-lane grade has two
later forms from ECOs on its layout, release 1.2's ``lanes4_eco`` and release
1.3's ``lanes4_metal``, which the sections on those releases describe.
Everything else in this document holds for every grade unless a row names
one.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - item
     - two-lane grade (release 1.0)
     - four-lane grade (release 1.1)
   * - builder lanes, ``CAPABILITY`` bits 3:0
     - 2
     - 4
   * - sustained rate, cycles per track
     - 2,048 (about 58,700 tracks/s)
     - 1,024 (about 117,400 tracks/s), also with events of 2,048 hits
   * - views
     - ``views/``, ``build/handoff``
     - ``views/lanes4/``, ``build/lanes4/handoff``
   * - build
     - ``make handoff``
     - ``make handoff GRADE=lanes4``
   * - instances as placed, utilization
     - 44,605, 52.2%
     - 49,223, 54.7%
   * - power, typical corner, bench workload run
     - 40.38 mW
     - 55.74 mW
   * - worst input setup slack at slow (hit, result and track ports,
       ``make path-classes``)
     - hit 1.848 ns, result 1.619 ns, track 2.032 ns
     - hit 1.697 ns, result 1.883 ns, track 2.246 ns

The figures of this table come from the layouts at commit ``0144431``
(runs ``release-1.1-lanes2`` and ``release-1.1-lanes4``). The timing models of
the two grades differ in their arcs, since the logic
behind each port was placed and repaired anew, so time the chip with the
models of the grade that you place. Read ``CAPABILITY`` to tell the grades
apart in software; the register map, the result format and the start-up
sequence are the same.

Release 1.2
~~~~~~~~~~~

Release 1.2 is the four-lane grade changed by an ECO on its routed layout. It
adds the track's mirror segment to each result, in ``result_data[61:58]``
(see the interface description), and is built with ``GRADE=lanes4_eco``. The
two-lane and four-lane grades of release 1.1 are unchanged, and read 0 in
those bits. If you place release 1.2, change the following.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - item
     - what changes
   * - result field
     - ``result_data[61:58]`` carries the segment of the track transfer, 0
       when ``no_track`` is set. Bits 63:62 stay 0. The output formatter can
       apply the segment's alignment without a copy of the track.
   * - timing models
     - ``views/lanes4_eco/`` and ``build/lanes4_eco/handoff``. The abstract is
       the four-lane grade's byte for byte. The Liberty views were written
       anew from the changed layout, so take them in place of
       ``views/lanes4/``. The flops behind ``result_data[61:58]`` now take
       data, like the other bits of the port, and the input arcs of
       ``result_ready`` reach them too.
   * - spare cells
     - 49 islands of ten cells (two NAND, two NOR, two inverters, two
       multiplexers, a buffer and a scan flop) and three ties each, named
       ``spare_*``, for later metal-only changes. Their inputs are tied low
       and their outputs are open. Keep them in the netlist: a step of the
       chip flow that removes cells with open outputs would take them out.
       The spare flops are neither clocked nor on a scan chain, so ATPG must
       treat them as non-scan cells with a constant clock.
   * - scan chains
     - The 32 new flops are in chains 4 and 5, next to the order queue's
       other flops. Chains 0 to 3, 6 and 7 keep 1,015 flops, chain 4 has
       1,039, chain 5 has 1,023 and chain 8 has 81, 8,233 in all. The scan
       DEF and STIL protocol in the hand-off give the new chains.
   * - size and power
     - 49,992 instances at 55.0% utilization, 55.94 mW at the typical
       corner on the bench workload (run ``eco-first``). Supply pins, straps
       and feed points are the four-lane grade's.

Release 1.3
~~~~~~~~~~~

Release 1.3 is release 1.2's grade changed by a metal-only fix on its spare
cells, built with ``GRADE=lanes4_metal``. It shows in ``STATUS`` what holds
the engine when the trigger stalls. Only metal and via layers change, so a
chip that carries release 1.2 takes release 1.3 with new metal masks alone.
The release 1.1 grades and release 1.2 are unchanged and read 0 in the new
bits. If you place release 1.3, change the following.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - item
     - what changes
   * - ``STATUS``
     - Bits 1 to 3 (``TRACK_PENDING``, ``RESULT_WAITING``,
       ``HIT_EVENT_HELD``) show the stall, as the interface description
       gives them (section Stall causes). ``IDLE`` follows bits 1 and 2 one
       core cycle later, so a read can return 0 with no bit set. Read
       ``STATUS`` twice before you act on a 0. An idle engine that holds a
       hit event reads 0x9, so test ``IDLE`` as a bit, not the word as 0x1.
   * - ``CAPABILITY``
     - Bits 7:4 are ``REVISION``, 1 in this grade, ``lanes4_compact``,
       ``lanes4_lp`` and ``lanes4_fast`` and 0 in the others, so the
       register reads 0x14. Take the lane count from bits 3:0 alone, and
       ``REVISION`` to tell release 1.3 from release 1.2.
   * - masks
     - The 11 metal and via layers of the table below. The base layers are
       release 1.2's, so only the metal masks are made again.
   * - timing models
     - ``views/lanes4_metal/`` and ``build/lanes4_metal/handoff``. The
       Liberty views were rebuilt from the changed layout, so take them in
       place of ``views/lanes4_eco/``. The abstract equals release 1.2's
       byte for byte. Worst setup slack at slow is +0.798 ns (release 1.2
       +0.942 ns) and worst hold slack at fast +0.069 ns (release 1.2
       +0.068 ns), in run ``metal-first``.
   * - scan chains
     - Unchanged. No spare flop is used, so the chains, their lengths and
       the order of their flops are release 1.2's.
   * - spare cells
     - 30 spares are now logic and keep their ``spare_*`` names. The rest,
       the 49 spare flops among them, stay spare with their inputs tied.
   * - size and power
     - No cell was added, removed, resized or moved, so the cells and their
       places are release 1.2's. The record of run ``metal-first`` gives
       power, IR drop and the clock tree's figures.

Die, pins, supply straps, feed points, reserved Metal5 tracks, the result
format, the other registers, latency, rate and the start-up sequence stay as
in release 1.2. In run ``metal-first`` the mask comparison (``make
mask-compare``) found these 11 of the GDS's 37 layers changed, all on the
drawing datatype, and the other 26 equal to release 1.2's.

.. list-table::
   :header-rows: 1

   * - mask layer
     - GDS layer and datatype
   * - Metal1
     - 8/0
   * - Via1
     - 19/0
   * - Metal2
     - 10/0
   * - Via2
     - 29/0
   * - Metal3
     - 30/0
   * - Via3
     - 49/0
   * - Metal4
     - 50/0
   * - Via4
     - 66/0
   * - Metal5
     - 67/0
   * - TopVia1
     - 125/0
   * - TopMetal1
     - 126/0

Release 2.0
~~~~~~~~~~~

Release 2.0 is release 1.3's function in a smaller slot, built with
``GRADE=lanes4_compact``. It is a new layout: synthesis, placement, clock
tree, power grid, scan chains and routing were made again, so every mask is
new, and no mask of an earlier release can be reused. The function at the
ports and registers is release 1.3's, ``CAPABILITY`` included (0x14). If you
place release 2.0 in place of an earlier grade, change the following.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - item
     - what changes
   * - slot
     - The die is 2,162.40 x 1,351.56 um (2,922,613 um2, 84% of the earlier
       slot), 1.6:1, with the core at 22.56, 11.34 to 2,139.36, 1,341.90 um.
       Read the size from the grade's abstract.
   * - pins
     - Every pin keeps its edge, layer, order and spacing, and its position
       follows the new gaps and channel (the floorplan document, section
       Compact grade, lists them). ``core_clk`` stands at x = 1,032.96 um,
       the south gap's middle, which lies 48 um west of the core's middle,
       and ``ahb_hclk`` at y = 676.62 um on the east edge, on a Metal5 middle
       track. ``make abstract-pins`` holds the abstract's pins to release
       1.3's.
   * - supply straps
     - The TopMetal1 straps keep their 2.2 um width, their 37.8 um spacing
       (VDD and VSS alternating, 75.6 um a net) and the first VDD strap
       13.6 um from the core's west edge, so your TopMetal2 straps keep
       their pitch and offset rule. There are 58 strap columns, one of them
       a VSS strap in two pieces beside banks A0 and B0 (x = 44.96 um),
       which the grid adds where the west row end is too short for a strap
       of each net.
   * - feed points
     - 504 VDD and 476 VSS points, where the chip's straps cross the block's
       straps of the same net, in ``signoff/power_sources_lanes4_compact.toml``
       (written by ``make power-sources GRADE=lanes4_compact``). The static
       drop with these points was 0.125% on VDD and 0.344% on VSS at the
       bench workload (run ``release-2.0``).
   * - reserved Metal5 tracks
     - Every fourth Metal5 track from the die's first track, as before, 805
       tracks in this die.
   * - timing models
     - ``views/lanes4_compact/`` and ``build/lanes4_compact/handoff``. The
       logic behind every port was placed anew, so time the chip with these
       models. The pass-through's stage 2 now stands at the north pins, so
       ``pass_out`` leaves from a flop within 165 um of its pin.
   * - scan chains
     - Nine chains as before, eight of 1,019 core flops and one of 81
       fabric flops, with a new order. The 40 spare flops are on no chain.
       Take the grade's scan DEF and STIL protocol.
   * - spare cells
     - 40 islands of release 1.2's kinds (520 cells), placed with the
       layout, named ``spare_*``, inputs tied low and outputs open. Keep
       them in the netlist. The spare flops are neither clocked nor on a
       scan chain.
   * - size and power
     - 49,468 instances (fill aside) at 66.4% of the core, 56.39 mW at the
       typical corner on the bench workload (run ``release-2.0``).


Release 2.1
~~~~~~~~~~~

Release 2.1 is release 1.3's function with less power, built with
``GRADE=lanes4_lp``, in release 2.0's slot. It drops into the place of
release 2.0 unchanged: the die, core, pins (by name, edge, layer, order and
position), supply straps, feed points, reserved Metal5 tracks and keep-outs
are release 2.0's, and ``make abstract-pins GRADE=lanes4_lp`` holds its
abstract to release 2.0's. The layout inside is new, so every mask is new.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - item
     - what changes
   * - power
     - 36.72 mW at the typical corner on the bench workload (run
       ``release-2.1``), against 56.39 mW for release 2.0: 9.06 mW in the
       SRAMs, 7.73 mW in the clock network and 0.014 mW of leakage. Map
       writes now write a whole word once a pixel pair, so each map bank
       takes half the writes of release 2.0, with a full mask.
   * - static IR drop
     - 0.113% (1.35 mV) on ``VDD`` and 0.666% (8.0 mV) on ``VSS`` with release 2.0's feed points
       (run ``release-2.1``). The worst ``VSS`` point lies in the north-west
       corner west of bank A0, fed only through the VSS strap piece at
       x = 44.96 um, which has no feed point. If your VSS straps cross that
       piece, feed it there too.
   * - timing models
     - ``views/lanes4_lp/`` and ``build/lanes4_lp/handoff``. Time the chip with
       these models, since the logic behind every port was placed anew.
   * - clock gates
     - 184, 25 more than release 2.0, each the kit's latch-based gate with its
       test enable on ``scan_en``. Every gated flop shifts with ``scan_en``
       high, as before.
   * - scan chains
     - Nine chains, with a new order; take the grade's scan DEF and STIL
       protocol. The 40 spare flops are on no chain.
   * - spare cells
     - 40 islands of release 1.2's kinds, as in release 2.0, placed anew with
       the layout.
   * - size
     - 49,460 instances (fill aside) at 66.7% of the core.

Release 2.2
~~~~~~~~~~~

Release 2.2 is release 2.1's engine at a core clock of 7.5 ns (133.33 MHz),
built with ``GRADE=lanes4_fast``, in release 2.0's slot. Its RTL, function,
register map and ports are release 2.1's, and its die, core, pins, supply
straps, feed points, reserved Metal5 tracks and keep-outs are release 2.0's
(``make abstract-pins GRADE=lanes4_fast`` holds its abstract to release
2.0's). The layout inside is new, so every mask and every timing model is
new. The grade is not signed off: sign-off's workload reads 1,024.1 cycles a
track at 7.5 ns, over the locked bound (specification, section Rate at
7.5 ns).

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - item
     - what changes
   * - core clock
     - 7.5 ns. Every one-period bound of the constraints (``test_mode`` in
       the flow, the reset inputs, ``ahb_hresetn`` in the shift mode only,
       and the register bridge crossings) is 7.5 ns too. ``ahb_hclk`` stays
       at 20 ns.
   * - clock tree
     - insertion 1.952 ns and skew 0.548 ns at slow, 0.814 ns and 0.223 ns at
       fast, over every register and SRAM clock pin. The SRAMs are clocked
       0.36 to 0.44 ns ahead of the flops at their pins (0.38 ns asked).
   * - port timing
     - the locked absolute budgets of every grade, met with +0.681 ns on the
       hit inputs, +0.839 ns on ``result_ready``, +2.245 ns on the track
       inputs and +1.825 ns or more on every output at slow, and +0.115 ns
       or more of hold at fast (run ``fast-final``, the flow's extraction).
       The budgets leave your side the same absolute time as before, in a
       period 0.817 ns shorter.
   * - power
     - 41.23 mW at the typical corner on the bench workload at 7.5 ns (run
       ``fast-final``): 10.04 mW in the SRAMs, 9.14 mW in the clock network
       and 0.014 mW of leakage.
   * - static IR drop
     - 0.138% (1.65 mV) on ``VDD`` and 0.541% (6.5 mV) on ``VSS`` with
       release 2.0's feed points, the worst ``VSS`` point again west of
       bank A0 (run ``fast-final``).
   * - timing models
     - ``views/lanes4_fast/`` and ``build/lanes4_fast/handoff``, at 7.5 ns.
   * - clock gates, scan, spares
     - as release 2.1: 184 gates, nine chains in a new order (take the
       grade's scan DEF and STIL protocol), 40 spare islands placed anew.
   * - size
     - 49,687 instances (fill aside) at 66.8% of the core.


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
     - the final netlist, without physical-only cells such as fill and taps;
       the antenna diodes stay, since the parasitics name them
   * - ``cherenkov_engine.lef``
     - the abstract, also committed as ``views/cherenkov_engine.lef``: the
       die as its size, every pin on its layer and place as placed, antenna
       figures on every signal pin that reaches a cell, VDD and VSS as
       TopMetal1 pins on the straps, and obstructions over Metal1 to Metal5
       and TopMetal1 that leave the reserved Metal5 tracks open and keep the
       TopMetal1 spacing clear around each strap
   * - ``cherenkov_engine_{slow,typ,fast}.lib``
     - timing models at slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
       (1.32 V, -40 C), also committed in ``views/``, with the die as their
       area, recovery and removal arcs on ``core_rst_n`` and ``ahb_hresetn``,
       and ``scan_en`` timed against both clocks; ``test_mode`` has no arcs
   * - ``cherenkov_engine_{slow,typ,fast}.spef``
     - extracted parasitics at the same corners
   * - ``cherenkov_engine_func.sdc``, ``cherenkov_engine_shift.sdc``
     - the functional and shift constraints as the block was signed off with
       them
   * - ``cherenkov_engine_model.sdc``
     - the constraints that the timing models were written from and are
       checked with: functional, ``scan_en`` free and ``test_mode`` low, port
       delays from the clock pins, no input drivers and no exceptions on ports
   * - ``cherenkov_engine_scan.def``
     - the scan chains for ATPG as a DEF ``SCANCHAINS`` section: each chain
       from its ``scan_in`` pin to its ``scan_out`` pin, with its flops in
       shift order and the scan input and output pin of each, as the final
       netlist links them
   * - ``cherenkov_engine_scan.stil``
     - the test protocol in STIL: every port, the tester cycle, test set-up,
       the load and unload procedure, a capture procedure for each clock, and
       each chain's length, ends, inversion and clock
   * - ``clock_routing.rpt``, ``cell_spacing.rpt``, ``metal5_tracks.rpt``
     - the three rule reports on the final layout, copied as they stand when
       a rule has violations

The pins of the abstract and of the timing models follow the RTL's port list,
with the bits of a bus from the most significant down. Each timing model was
written in a session with only its own corner loaded, so its clock-to-output
times are that corner's. The models leave out the block's input driving
cells, since the chip gives its own drivers.

``make abstract-check`` holds the abstract's size, pins, supply pins, antenna
figures and obstructions to the final layout. ``make abstract-compare`` holds
it to the slot of the committed two-lane abstract, for either grade: the same
size, pins, supply straps and Metal5 openings, with every difference listed. ``make view-compare`` reads each
timing model back as the one instance of a wrapper and compares every port's
worst setup and hold slack with the block's own, timed from the final
database with that corner's parasitics under the model constraints. The
tolerance is 10 ps. In run ``closure`` the abstract passed all 12 items, and
the largest differences were 3.1 ps at slow, 2.7 ps at typical and 1.7 ps at
fast, over 618 ports at each corner.

Outline and pins
----------------

Pins stand at least two tracks apart, and the clock pins are drawn at twice
the minimum width. The floorplan document (Pins) gives each pin's coordinates
for the outline of its run.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - ports
     - place
     - layer
   * - ``core_clk``, ``core_rst_n``, ``pass_in[143:0]``
     - south edge, in the gap between map banks B1 and B2, with
       ``core_clk`` at the core's middle and ``pass_in[71:0]`` west of it
     - Metal4
   * - ``track_valid``, ``track_ready``, ``track_data[127:0]``
     - south edge, east of bank B3
     - Metal4
   * - ``pass_out[143:0]``, ``result_*``
     - north edge, in the gap between banks A1 and A2, with ``pass_out[i]``
       exactly above ``pass_in[i]``, ``result_data[63:31]`` east of the bus
       and the rest of the result port west of it
     - Metal4
   * - ``hit_*``
     - west edge, between the two hit buffers
     - Metal3
   * - ``ahb_hclk``
     - east edge, middle, on a middle track between reserved Metal5 tracks
     - Metal5
   * - AHB-Lite inputs and outputs
     - east edge, inputs below ``ahb_hclk``, outputs above it
     - Metal3
   * - ``scan_en``, ``test_mode``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - east edge, above the AHB-Lite port
     - Metal3
   * - ``VDD``, ``VSS``
     - vertical straps over the whole core (see Power)
     - TopMetal1

Clocks
------

``core_clk`` and ``ahb_hclk`` are asynchronous to each other, and the
register bridge is the only crossing between them. The abstract declares both
clock pins ``USE CLOCK``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (run ``closure``)
     - ``core_clk``
     - ``ahb_hclk``
   * - period in operation
     - 8.3167 ns
     - 20 ns
   * - period in scan shift and capture
     - 40 ns
     - 40 ns
   * - uncertainty, setup and hold
     - 0.25 ns, 0.05 ns
     - 0.6 ns, 0.05 ns
   * - mean arrival at the registers, slow, typical, fast
     - 1.533, 0.984, 0.677 ns
     - 0.436, 0.286, 0.204 ns
   * - latest register and skew over all clock pins, slow
     - 1.621 ns, 0.439 ns
     - not reported
   * - latest register and skew over all clock pins, fast
     - 0.692 ns, 0.188 ns
     - not reported
   * - SRAM clock pins, slow and fast
     - 1.182 to 1.263 ns, 0.503 to 0.529 ns
     - none
   * - port registers, furthest from the mean, slow
     - 0.035 ns (sign-off allows 0.5 ns)
     - 0.005 ns (sign-off allows 0.6 ns)

The SRAM clock pins are clocked about 0.3 ns ahead of the flops at their pins
on purpose, which is most of the core clock's skew. The mean arrivals are
sign-off's, the rest come from ``make clock-tree-report`` and sign-off's port
skew check.

The constraints set no source latency. Every port delay counts from the
block's mean register arrival: the constraints take the register nearest that
mean as the reference pin of each input and output delay. The port budgets
therefore assume that the flops at your end of each port are clocked at the
same moment as the block's registers, so your clock must reach ``core_clk``
earlier than those flops by the mean arrival in the table. The budgets leave
no allowance for skew between your flops and the block beyond the clock
uncertainty. The timing models were written with propagated clocks, so their
arcs include the block's insertion delay, and you can balance your tree
against them.

Port budgets
------------

An input delay is the time that your side takes from the clock edge at its
flop to the block's pin, and an output delay the time that your side needs
from the pin to its capturing flop. Every minimum delay is 0 ns. Sign-off
drives every input from ``sg13g2_buf_4`` and loads every output with 50 fF.
The slacks are the block's own, at the slow corner for setup and the fast
corner for hold, in operation. They were read port by port from sign-off's
timing reports of the two-lane grade's run ``release-2.3``; the other grades'
ports have their own figures in their sign-off folders, which are not tabled
here. The 53 inputs that reach no cell
(``track_data[127:94]``, ``ahb_haddr[1:0]``, ``ahb_htrans[0]`` and
``ahb_hwdata[31:16]``) have no slack.

.. list-table::
   :header-rows: 1
   :widths: 34 12 14 20 20

   * - ports
     - clock
     - delay
     - worst setup slack
     - worst hold slack
   * - ``track_valid``, ``track_data``, ``pass_in`` (in), ``track_ready``
       (out)
     - core
     - 3.3 ns
     - 2.55 ns in, 3.04 ns out
     - 0.100 ns in, 0.469 ns out
   * - ``result_ready`` (in), ``result_valid``, ``result_data``,
       ``pass_out`` (out)
     - core
     - 3.7 ns
     - 1.26 ns in, 2.96 ns out
     - 0.166 ns in, 0.190 ns out
   * - ``hit_*`` (in), ``hit_ready`` (out)
     - core
     - 4.2 ns
     - 1.55 ns in, 2.71 ns out
     - 0.082 ns in, 0.316 ns out
   * - AHB-Lite inputs and outputs
     - fabric
     - 8.0 ns
     - 9.31 ns in, 10.46 ns out
     - 0.137 ns in, 0.207 ns out
   * - ``scan_in``, ``scan_out``, chains 0 to 7 on the core clock and chain 8
       on the fabric clock
     - own chain's
     - 2.0 ns in operation, 10.0 ns in shift
     - 18.13 ns in, 27.44 ns out, in shift
     - 0.059 ns in, 0.206 ns out, in shift
   * - ``core_rst_n``
     - none
     - at most 8.3167 ns from the pin, no hold check
     - 5.61 ns
     - not checked
   * - ``ahb_hresetn``
     - fabric
     - 8.0 ns, recovery and removal checked
     - 10.88 ns recovery
     - 0.094 ns removal

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - pin
     - clears
     - release
   * - ``core_rst_n``
     - everything but the register bridge, ``ENABLE`` included
     - two ``core_clk`` edges after the pin rises. The bridge then answers
       ERROR for at least 16 more core cycles.
   * - ``ahb_hresetn``
     - the register bridge only
     - two ``ahb_hclk`` edges after the pin rises. The bridge then waits at
       least 16 core cycles, counted as 16 changes of a level that the core
       toggles or of one that it returns on request, and for the core's
       acknowledge to be low before it starts a request. A transfer accepted from the first ``ahb_hclk`` edge
       after the pin rises gets wait states meanwhile.

Both resets are active low and assert at once, without a clock.
``core_rst_n`` may come straight from your reset logic, since it is released
through a two-flop synchronizer, and its pin is bounded at one core period
with no hold check. ``ahb_hresetn`` must rise synchronously to ``ahb_hclk``, as
AHB-Lite's HRESETn does, within the AHB-Lite inputs' budget of 8.0 ns after
the fabric clock edge. The bridge's catch flop, which holds ``ahb_hreadyout``
low for a transfer accepted in the two edges before the bridge's reset
synchronizer releases it, is cleared by the pin itself, and its input can be 1
at the release when a master runs through the reset. The release is therefore
timed with recovery and removal into that flop and into the fabric reset
synchronizer, from 0 ns to 8.0 ns after the fabric clock edge at the pin. The
removal margin is small (0.094 ns at the fast corner in the two-lane grade,
Port budgets), so the release must never lead that clock edge. No order of release is needed: each side waits for the other's
handshake levels, as the interface document (Resets) describes. Keep both
clocks running while you release the resets, because the synchronizers and the
waits count their edges. No minimum reset pulse width is specified.

Start-up
--------

After the resets, the streams stay closed until software sets ``ENABLE``.
Every register access must be a word transfer (``ahb_hsize`` 010), or the
block answers ERROR.

.. list-table::
   :header-rows: 1
   :widths: 8 36 56

   * - step
     - access
     - what the block does
   * - 1
     - release ``core_rst_n`` and ``ahb_hresetn`` with both clocks running
     - ``track_ready`` and ``hit_ready`` stay low
   * - 2
     - read ``CAPABILITY`` (0x220) until the answer is OKAY
     - ERROR while the core side is not ready, then ``LANES`` in bits 3:0
   * - 3
     - write bits 15:0 of ``SEGMENT[s].FIELD[f]`` (0x000 + 0x20 s + 4 f) for
       every segment that your tracks name, six fields each
     - segments not written keep the defaults of the interface document
       (Registers)
   * - 4
     - write 1 to ``CONTROL`` (0x200)
     - ``ENABLE`` opens the track port. The hit port opens and stays open
       until the next core reset, and discards beats up to the first
       ``hit_first``

To change the table under traffic, clear ``ENABLE``, wait for ``IDLE`` in
``STATUS`` (0x204), write, and set ``ENABLE`` again. Clearing ``ENABLE``
closes the track port alone, so the events of accepted tracks still arrive and
``IDLE`` comes, and your hit source may keep sending.

Test
----

Hold ``test_mode`` and ``scan_en`` low in operation, and tie ``scan_in`` low.
The ``scan_out`` pins then carry the last flop of each chain, which nothing
reads.

Scan is full in both domains, with nine chains that never cross a clock.
Drive both clock pins at 25 MHz in shift and capture, in the one tester cycle
below, which every procedure of the protocol uses.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - phase
     - ``test_mode``
     - ``scan_en``
     - notes
   * - shift
     - 1
     - 1
     - every clock gate is open and every flop takes its scan input
   * - capture
     - 1
     - 0
     - every flop takes its functional input, and the resets act straight
       from their pins, past the synchronizers
   * - operation
     - 0
     - 0
     - the constraints hold both low by case analysis

Change ``test_mode`` and the resets only with both clocks stopped, since the
constraints bound them like static inputs and check no hold on them.

The chains were stitched by location after the first global placement. None
inverts from end to end. ``make handoff`` traces every chain on the final
netlist and writes it to ``cherenkov_engine_scan.def``, with the test
protocol beside it in ``cherenkov_engine_scan.stil``. Both come from the
netlist and the hand-off's shift constraints, not from the flow's own chain
report.

Tester cycle
~~~~~~~~~~~~

Since release 1.4 the protocol's one waveform table (``cycle``) orders every
cycle as force, strobe, pulse, as a pattern tool expects. Until release 1.3
the clocks rose at 0 ns, before the force at 10 ns and the strobe at 35 ns,
so the first shift of every load took a scan input that had not been forced
yet, and a capture would have taken the inputs of the cycle before.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - time in the 40 ns cycle
     - event
   * - 0 ns
     - every input is forced: ``scan_in`` and ``scan_en`` in shift, every
       functional input in capture; ``test_mode``, ``core_rst_n`` and
       ``ahb_hresetn`` are forced to 1 in every cycle
   * - 15 ns
     - every output is strobed: ``scan_out`` in shift, every output in
       capture
   * - 20 ns
     - the clocks of the cycle rise: both in shift, one in a capture
   * - 30 ns
     - the clocks fall

The block assumes these port delays in test, in its shift constraints, each
counted from the mean arrival of its clock at the registers: every input,
scan and functional alike, changes between 0 and 20 ns after the rising edge
(the force comes 20 ns after the edge of the cycle before), and ``scan_en``
the same against both clocks; every output is valid from 10 ns before the
next rising edge and may change right after an edge (the strobe comes 35 ns
after the edge that launches it). The fabric bus ports count from
``ahb_hclk``, the scan ports of chain 8 too, and every other port from
``core_clk``. The force stays inside the window that sign-off timed for a
clock insertion delay of up to 20 ns and the strobe for up to 5 ns; the
specification limits the core tree to 3.5 ns. ``make protocol-timing``
compares every waveform table with ``create_clock`` in the shift constraints,
fails a force or strobe at or after the clocks' rising edge in any table, and
holds every force and strobe to its port's budget with that limit. Its bad
inputs are the cycle of releases 1.1 to 1.3, a strobe at 25 ns, a force at
20 ns, a capture that pulses both clocks and a fabric clock edited to another
waveform.

Procedures
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - procedure
     - what it does
   * - ``test_setup`` (macro)
     - one cycle with both clocks at 0: ``test_mode`` 1, ``core_rst_n`` and
       ``ahb_hresetn`` 1 (inactive), ``scan_en`` 0
   * - ``load_unload``
     - one cycle with the clocks at 0 that raises ``scan_en``, then ``Shift``:
       ``scan_in`` forced, ``scan_out`` measured, both clocks pulsed, since no
       chain crosses between them
   * - ``capture_core_clk``
     - one cycle: every input but the clocks forced (``scan_en`` 0, the resets
       and ``test_mode`` 1), every output measured, ``core_clk`` pulsed and
       ``ahb_hclk`` held at 0
   * - ``capture_ahb_hclk``
     - the same with ``ahb_hclk`` pulsed and ``core_clk`` held at 0

The two clocks never pulse in the same capture cycle. At the fast corner the
core registers are clocked about 0.5 ns after the fabric registers (mean
arrivals 0.677 against 0.204 ns in run ``closure``), so with both pulsed at
20 ns the bridge's request flop would change before the core side's first
synchronizer stage samples it, and the held address and write data would race
the same way. The shift constraints declare hold between the clocks false on
that reason, and ``make protocol-timing`` fails a capture procedure that
pulses both. A pattern that needs both domains must capture them in separate
cycles.

No pattern tool has read the protocol: none is installed here. Its timing
rests on sign-off's shift-mode analysis of the same waveform, and its order on
``make scan-shift``, which reads the force, strobe and pulse times from the
protocol and applies them in that order on the final netlist: a shift through
every chain, and one capture for each clock after a load, in which
``pass_in[0]`` is captured by the pass-through's first stage and
``ahb_haddr[2]`` by the bridge's address register, each unloaded and
compared, with the other clock's chains unchanged. With the cycle of release
1.3 the captured flops hold their previous value and the check fails. Check
that your ATPG tool reads the procedures in this order before you generate
patterns.

In run ``closure`` the chains ran as follows.

.. list-table::
   :header-rows: 1
   :widths: 8 10 8 37 37

   * - chain
     - clock
     - flops
     - first flop, at ``scan_in``
     - last flop, at ``scan_out``
   * - 0
     - core
     - 911
     - ``u_track_input.pin_data[50]``
     - ``u_track_input.entry[2][61]``
   * - 1
     - core
     - 911
     - ``u_track_input.entry[1][61]``
     - ``u_track_input.entry[1][35]``
   * - 2
     - core
     - 911
     - ``u_track_input.entry[2][27]``
     - ``u_config_registers.enabled_cycles[31]``
   * - 3
     - core
     - 911
     - ``u_config_registers.hold_count[0]``
     - ``u_config_registers.result_count[17]``
   * - 4
     - core
     - 911
     - ``u_config_registers.bridge_read_data[16]``
     - ``u_config_registers.bridge_read_data[21]``
   * - 5
     - core
     - 911
     - ``u_config_registers.bridge_read_data[24]``
     - ``u_config_registers.segment[9].fields[65]``
   * - 6
     - core
     - 911
     - ``u_config_registers.segment[10].fields[54]``
     - ``u_engine_control.order[7][3]``
   * - 7
     - core
     - 910
     - ``u_engine_control.order[6][3]``
     - ``u_result_output.result_data[63]``
   * - 8
     - fabric
     - 81
     - ``u_ahb_reset_sync.stage1``
     - ``u_ahb_bridge.core_cycles[2]``

In the netlist each flop name carries the suffix that synthesis gave it, such
as ``$_DFFE_PP0P_``. ``make scan-shift`` traced these chains on the final
netlist of run ``closure`` and shifted a pattern through each of them in
a zero-delay simulation, with no mismatch. Shift timing met at sign-off with
1.331 ns of setup slack at the slow corner and 0.084 ns of hold slack at the
fast corner.

``make scan-shift`` now takes the chains from the hand-off's scan DEF. It
holds every chain's ends, length and order to the links of the final netlist,
requires every scan flop in exactly one chain and the protocol's chains to
agree, and in the simulation compares every listed flop, as well as each
``scan_out``, with the place that the scan DEF gives it.

Power
-----

``VDD`` and ``VSS`` are the block's only supply pins. The SRAMs' own supply
pins are joined to them inside. The pins are vertical TopMetal1 straps,
2.2 um wide, over the whole core height. ``VDD`` and ``VSS`` alternate every
37.8 um, so each net repeats every 75.6 um, and the first ``VDD`` strap is
centered 13.6 um east of the core's west edge.

Sign-off assumes that your TopMetal2 straps run horizontally across the block
at the same 75.6 um pitch, with the first ``VDD`` strap centered 13.6 um
above the core's south edge and the first ``VSS`` strap 37.8 um above that.
It feeds each net at every crossing of one of its straps with one of yours:
620 ``VDD`` and 570 ``VSS`` points in both grades, listed in
``signoff/power_sources.toml``, which ``make power-sources`` checks against
the final straps. If your straps lie elsewhere, the IR figures below do not
apply until the block is rerun with its strap offset moved to match.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - figure
     - value
   * - static IR drop, ``VDD`` and ``VSS``, two-lane grade
       (run ``release-1.1-lanes2``)
     - 0.120% (1.44 mV) and 0.137% (1.64 mV) of 1.2 V, limit 3% per rail
   * - static IR drop, ``VDD`` and ``VSS``, four-lane grade
       (run ``release-1.1-lanes4``)
     - 0.089% (1.07 mV) and 0.101% (1.21 mV) of 1.2 V
   * - power, typical corner, bench workload run, two-lane grade
     - 40.38 mW, of it 9.11 mW in the SRAMs, 9.34 mW in the clock network
       and 0.013 mW of leakage
   * - power, typical corner, bench workload run, four-lane grade
     - 55.74 mW, of it 18.36 mW in the SRAMs, 11.15 mW in the clock network
       and 0.013 mW of leakage
   * - static IR drop, ``VDD`` and ``VSS``, low-power grade in release
       2.0's slot, with release 2.0's feed points (run ``release-2.1``)
     - 0.113% (1.35 mV) and 0.666% (8.0 mV) of 1.2 V
   * - power, typical corner, bench workload run, low-power grade
       (run ``release-2.1``)
     - 36.72 mW, of it 9.06 mW in the SRAMs, 7.73 mW in the clock network
       and 0.014 mW of leakage

The limit of 3% per rail belongs to this block alone. It is measured from
ideal sources at the feed points, so the drop of your grid up to the feed
points comes on top of it and is not part of the block's budget. The block
holds no decoupling cells: its fill leaves out the kit's decap cells, which
break rule M1.b.

Routing over the block
----------------------

The block uses Metal1 to Metal5 and TopMetal1. TopMetal2 is free for you.
The abstract blocks Metal1 to Metal4 and TopMetal1 over the whole die, and
Metal5 everywhere except along the reserved tracks.

Every fourth Metal5 track is reserved for your wires, counted from the first
track of the grid (y = 0.42 um, pitch 0.42 um), so one in every 1.68 um. The
abstract leaves a corridor of 0.62 um open along each: a wire of the kit's
default width (0.20 um) and the kit's spacing on either side. Use only
default-width wires there. The block's shapes keep the kit's spacing from such
a wire, and its clock wires keep twice that spacing (0.42 um). Under each
TopMetal1 strap the abstract blocks Metal5 over a band of 2.62 um, where the
grid's via stacks land. A wire on a reserved track therefore runs only between
two neighbouring straps, about 35 um, and no reserved track crosses the block.

The block's clock rule holds its own clock nets, from each clock pin to the
last buffer level, to Metal4 and Metal5 at twice the kit's width (0.40 um) and
spacing (0.42 um). A clock net of yours held to the same rule does not fit a
corridor (0.40 + 2 x 0.42 = 1.24 um against 0.62 um), so route your clocks
over the block on TopMetal2. The Metal5 track rule found no violation in run
``closure``, and the floorplan check on the final layout held the
abstract's corridors to the reserved tracks.

Pass-through
------------

``pass_out`` gives ``pass_in`` two ``core_clk`` edges later, through two flop
stages that are never gated or stalled. Core reset clears both stages, so
``pass_out`` is 0 until two edges after the core restarts. Both stages are in
the scan chains, so ``pass_out`` carries shift data in test mode.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - path (run ``closure``)
     - budget
     - worst slack, setup at slow, hold at fast
   * - ``pass_in`` to stage 1
     - 3.3 ns input delay
     - 3.72 ns, 0.097 ns
   * - stage 1 to stage 2
     - one core cycle
     - 6.87 ns
   * - stage 2 to ``pass_out``
     - 3.7 ns output delay
     - 2.90 ns, 0.242 ns

The specification plans stage 1 at the south pins and stage 2 at the north
pins, but the placer put both stages in the southern half of the block: stage
1 lies 144 to 567 um and stage 2 212 to 658 um above the die's south edge,
whose height is 1,476.30 um.
The long wire therefore lies between stage 2 and the north pins, inside the
output budget, rather than between the stages. ``make pass-through-check``
found two flops, cleared in reset and never gated, on every bit of the final
netlist, and the bench run ``test=pass_through`` passed on the RTL and on the
final netlist.

Figures that rest on the SRAM models
------------------------------------

The kit's SRAM views were taken as they are. Nothing in the project checks
them.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - figure
     - kit view
   * - setup and hold slack, the timing models, the SRAM clock lead
     - the SRAM Liberty views, whose fast view is at 1.32 V and -55 C while
       the cells' fast corner is at -40 C, since the kit has no other
   * - power and static IR drop
     - the SRAM Liberty views' power data
   * - DRC and LVS
     - the SRAM GDS, checked as black boxes: only their edges and their
       identity with the kit's files
   * - the bench, the gate-level runs, the scan shift and reset checks
     - the kit's behavioural Verilog models of the SRAMs
   * - routing and the abstract
     - the SRAM LEF views

Not verified
------------

- The block has 44,251 instances, 0.3% below the planned 44,400 and 34.1%
  above the requirements' estimate of 33,000, which no check holds it to.
- Metal density and fill were not checked, and no fill step has been tried
  with the Metal5 reservation in place.
- Equivalence was proved with ``scan_en`` at 0 only. No test patterns were
  generated and no fault coverage was measured.
- The power figure leaves out glitches. Dynamic IR drop and electromigration
  were not analysed.
- The resets in test mode rest on their written reasons, not on a check.
- The SRAM figures rest on the kit's views as they are (see Figures that rest
  on the SRAM models).
