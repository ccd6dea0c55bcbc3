Tie sharing, repair buffers and clock wire widening
===================================================

Runs ``tie-share`` to ``clock-wires``, 2026-12-22. The RTL and the netlist
did not change (37,223 synthesized cells). Each run went from the floorplan
through the ECO and ran the instance count and the three rule checks, on
eight threads, or on six in a second checkout for ``placer-repairs``,
``padding-8`` and ``pin-keepouts``. The figures are the flow's own after the ECO, unless the row
says sign-off.

Tie cells
---------

The plan shares tie cells, one for each eight tied pins, but the flow gave
every constant load its own tie: 908 low and 167 high ties, most of them on
the SRAMs' self-test pins. A script after the first global placement now
groups the loads, along each macro's pin edge or within a 20 um square, and
gives each group of up to eight one tie. The first try (run ``tie-share-0``)
was undone by the design repair after placement, which split the ties again
(908 and 168 in the final netlist). The shared ties and their nets are
therefore kept from later repairs (run ``tie-share``): 116 low and 56 high
ties, 172 in place of 1,124. Both draws also put a clock via 0.30 um from a
reserved Metal5 track (two violations of the Metal5 track rule), since the
router keeps only the kit's spacing from the reservations. The later runs
from ``port-buffers`` on had none (the three between them stopped at the
clock routing check and did not run it).

The instance count of run ``tie-share`` still rose, to 45,679, because the
repair after the clock tree took out 1,201 buffers in run ``bridge-tick`` and
none here. It runs its buffer rebuild only where setup fails at its start,
which one endpoint decided in the earlier run. Counts of single runs move by
several hundred for such reasons, so each change below was kept only where it
had a cause in the logs.

Repair buffers
--------------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - instances
     - setup WNS
     - clock routing
     - kept
   * - ``tie-share``
     - shared ties
     - 45,679
     - 0.85 ns
     - 93
     - yes
   * - ``abc-buffers``
     - synthesis buffers (2,176) removed at the floorplan
     - 45,317
     - 0.92 ns
     - 92
     - yes
   * - ``last-gasp``
     - repair without its last step
     - 45,323
     - 0.93 ns
     - 90
     - no, no effect
   * - ``grt-moves``
     - setup repair on global routes by sizing, pin swaps and buffer removal
     - 44,389
     - 0.93 ns
     - 86
     - yes
   * - ``port-buffers``
     - no buffer on every port
     - 45,076
     - 0.88 ns
     - 80
     - no, more repair buffers elsewhere
   * - ``placer-repairs``
     - no repairs kept from inside timing-driven placement
     - 44,055
     - 1.01 ns
     - 77
     - no, see below

On global routes the setup repair started at +0.89 ns and still inserted 929
buffers in its final step, which sizes and buffers every cell for slack and
area. Limited to sizing, pin swaps and buffer removal, it inserted none, and
the routed slack stayed at 0.93 ns. The first try of this (44,396 instances)
also had the setting of run ``last-gasp``, and the count in the table is
without it.

Run ``placer-repairs`` looked best by count and slack, and its layout passed
the whole sign-off (run ``clock-wires-1`` below), but its global route ended
with 12 overflowed edges east of the histogram (20 in the first pass), where
the other runs end with none. The setting was taken back.

What the instances are
----------------------

The final netlist of run ``clock-wires`` by origin:

.. list-table::
   :header-rows: 1

   * - cells
     - count
   * - synthesized logic, 157 clock gates included
     - 27,346
   * - scan flops
     - 7,368
   * - repair buffers
     - 6,629
   * - clock tree buffers and inverters
     - 1,661
   * - port buffers
     - 619
   * - hold cells
     - 576
   * - tie cells
     - 175
   * - SRAMs
     - 10

Of the repair buffers, 1,375 build the ``scan_en`` tree and 1,319 the core
reset tree behind its test-mode multiplexer, both at the library's fanout
limit of 8, and 278 the histogram's clear. The rest lie on 1,198 nets with a
few each. The synthesized logic and flops alone are 34,714 cells, above the
requirements' 33,000 before any cell of the layout is added, so no flow
setting reaches the target. The instance count stays open.

Clock wires
-----------

Of the 86 clock routing violations of run ``grt-moves``, 36 were Metal4 and
Metal5 pieces that the router narrows to the default width where a ruled wire
crosses the cell of a pin, most of them at the outputs of ``sg13g2_buf_8``.
The ECO stage now widens each tapered Metal4 and Metal5 segment of a ruled
clock net back to 0.40 um wherever the widened shape keeps 0.42 um from every
other net's wire, pin and via, every routing blockage (the reserved Metal5
tracks among them) and every macro, and reads the result back as the stage's
database. In run ``clock-wires`` it widened 646 segments and left 13 narrow:
eight would have come 0.405 um from a ``VSS`` shape and five 0.18 to 0.22 um
from a signal wire.

Two trials did not help. Eight free sites beside each clock cell in place of
four gave 72 violations against 77 (run ``padding-8``), within what one
netlist draw moves. Thin Metal4 obstructions beside each narrow clock pin
during detailed routing, meant to keep other nets off the neighbouring
tracks, blocked the clock's own via stacks and gave 2,456 violations (run
``pin-keepouts``). Routing the ruled clock nets first in detailed routing
left the same 65 violations as run ``clock-wires`` (run ``first-nets``).

The 65 violations left in run ``clock-wires``:

.. list-table::
   :header-rows: 1

   * - kind
     - count
     - where
   * - Metal2 and Metal3 steps in a via stack
     - 51
     - 18 at the ``CLK`` pins of the histogram's bin clock gates, under the
       pass-through bus's Metal4 wires, the rest at buffer and inverter
       inputs
   * - narrow Metal4 and Metal5
     - 13
     - the segments that the widening left narrow
   * - TopMetal1
     - 1
     - a 4.98 um piece of a tree net

Sign-off
--------

Run ``clock-wires-1`` (``placer-repairs`` with the clock wire step) passed
the whole sign-off: setup +0.992 ns, hold +0.065 ns, 44,055 instances, 53
clock routing violations. Run ``clock-wires``, the committed settings, was
signed off and recorded in ``runs/signoff.csv``:

.. code-block:: text

   setup/func/slow_1p08V_125C   0.87889 ns, u_hit_buffer1.u_sram/A_DOUT[63] to u_hit_replay.beat_hits[63]
   setup/shift/slow_1p08V_125C  1.663 ns, u_ahb_bridge.address[1] to u_config_registers.bridge_read_data[7]
   hold/func/fast_1p32V_m40C    0.076567 ns, u_ring_setup.scale[3] to u_config_registers.segment[1].fields[83]/SCD
   ir drop/VDD, VSS             0.130 %, 0.127 % (at most 3)
   lvs top/cherenkov_engine     compared 171124 instances, 45180 nets and 676 ports
   drc deck                     ran 862 KLayout rules
   SIGNOFF PASS cherenkov_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``bridge-tick``
     - ``clock-wires``
   * - setup WNS, func, slow
     - 0.918 ns
     - 0.879 ns
   * - setup WNS, shift, slow
     - 1.587 ns
     - 1.663 ns
   * - hold WNS, fast
     - 0.064 ns
     - 0.077 ns
   * - insertion delay and skew, slow
     - 1.690 ns, 0.418 ns
     - 1.869 ns, 0.470 ns
   * - SRAM clock lead, slow
     - 0.26 to 0.35 ns
     - 0.33 to 0.39 ns
   * - instances as placed
     - 45,271
     - 44,389
   * - tie cells
     - 1,075
     - 175
   * - cell area, utilization
     - 822,050 um2, 52.6%
     - 814,582 um2, 52.4%
   * - static IR drop, VDD and VSS
     - 0.084%, 0.126%
     - 0.130%, 0.127%
   * - clock routing violations
     - 107
     - 65
   * - cell spacing, Metal5 track violations
     - 0, 0
     - 0, 0

The flow's own figures after the ECO were 42 ps more setup slack and 19 ps
more hold slack than sign-off's. Every other project check passed, and all 16
bad inputs failed their checks (``make check-cases``).

Not checked by these runs: metal density and fill, and the floorplan check on
the routed layout, as before.
