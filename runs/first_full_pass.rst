First full pass: clock tree, routing, GDS and the whole sign-off
================================================================

Runs ``routed-1``, ``clock-routing-trials``, ``rtl-freeze`` and
``clock-padding``, 2026-12-22. Runs ``routed-1``, ``rtl-freeze`` and
``clock-padding`` took the two-lane netlist from synthesis through placement,
the clock tree, global and detailed routing, the GDS, an ECO on the extracted
routed design and the hand-off views (``make eco handoff``, 90 to 110 s with
``THREADS=8``). ``routed-1`` was judged by sign-off's slack check alone, the
last two by the whole sign-off and the project's own checks. The trials were
detailed routes judged by the clock routing check alone.

Constraints (run ``routed-1``)
------------------------------

The first routed layout met timing in the flow, but sign-off's slack check
failed in both modes:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -3.2501 ns, scan_in[7] to
        u_result_output.skid_data[13]$_DFFE_PP0P_/SCD; 8 of 15619 endpoints miss
   fail setup/shift/slow_1p08V_125C: -6.2025 ns, scan_en to
        u_config_registers.segment[7].fields[93]$_DFFE_PP0P_/SCE; 7516 of 23133 endpoints miss

Both were faults of the constraints, not of the layout. In functional mode the
scan inputs had a 10 ns input delay in an 8.3 ns period, while the flow, which
leaves the test ports free, gave them 2.0 ns. ``scan_en`` is held low there,
but the timer still checks each scan data pin. The functional constraints now
give the scan inputs the flow's 2.0 ns. In shift mode ``scan_en`` is timed
against both clocks, and the one-period bound of the register bridge, written
from clock to clock, also caught its paths from the fabric clock's input delay
into the core's scan flops. That bound now runs from the registers of one clock
to those of the other, so ``scan_en`` keeps the 40 ns shift period. On the same
layout the worst setup slack went from -6.20 ns to +0.71 ns.

Clock routing rule (run ``clock-routing-trials``)
-------------------------------------------------

The clock routing check (``make rule-clock-routing``) reports 89 violations on
the routed layout. Every clock net from the pins to the last buffer level
carries the double-width rule and the Metal4 to Metal5 range, and no two
shapes are closer than double spacing. The violations are of two kinds:

- 48 Metal2 and Metal3 shapes of 0.3 to 1.9 um, where the router enters a cell
  pin through a via stack that steps sideways by one or two tracks instead of
  going straight up, and one 3.3 um TopMetal1 shape near the east edge. The
  check allows shapes off Metal4 and Metal5 only within a pitch or the
  minimum-area length of a pin.
- 40 Metal4 and Metal5 segments at the kit's 0.20 um, where the router narrows
  a ruled wire over 0.6 to 2.3 um before it reaches a pin (``TAPER`` in the
  DEF), including the wires that leave the ``core_clk`` and ``ahb_hclk`` pins.

The router has no per-net control of this narrowing. Three variants of the
detailed route, each from the same global route, were judged by the check
before the ECO (the base run gives 95 there):

.. list-table::
   :header-rows: 1

   * - detailed route
     - lower-layer shapes
     - narrow wires
     - total
   * - as in the flow
     - 54
     - 41
     - 95
   * - vias kept inside Metal1 pins
     - 54
     - 41
     - 95
   * - vias kept inside pins on Metal1 to Metal3
     - 54
     - 41
     - 95
   * - wires allowed off the tracks
     - 48
     - 40
     - 88

None of them reaches zero, so the flow is unchanged and the rule stays open in
``signoff/pending`` with its figure.

Whole sign-off and own checks (run ``rtl-freeze``)
--------------------------------------------------

With the corrected constraints and the three assertions that explain the
surviving mutants, the RTL was frozen and the whole flow run again. The
netlist and the placement were the same as before the assertions (1,734,117
um2 of cells and SRAM at detailed placement).

The whole sign-off ended with ``SIGNOFF PASS cherenkov_engine: 29 passed``
(lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
structure, crossings, placement, macros, grid, routing, antenna, power, ir,
drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained,
exceptions, goals; frozen, rebuilt, levels, faults and record not applicable)
in 31 minutes, of which DRC took 30. Its figures were recorded in
``runs/signoff.csv``. Worst paths and main figures:

.. code-block:: text

   setup/func/slow_1p08V_125C   0.7133 ns, u_hit_buffer1.u_sram/A_DOUT[63] to u_hit_replay.beat_hits[63]
   setup/shift/slow_1p08V_125C  1.9492 ns, u_ahb_bridge.address[1] to u_config_registers.bridge_read_data[6]
   hold/func/fast_1p32V_m40C    0.077702 ns, u_map_a_port0.half_pending to u_angle_histogram.counters[28].count[11]/SCD
   hold/func/slow_1p08V_125C    0.27415 ns, u_hit_input.buf_wr_data[15] to u_hit_buffer0.u_sram/A_DIN[15]
   ir drop/VDD                  0.087 % (at most 3)
   ir drop/VSS                  0.096 % (at most 3)
   routing rules                0 violations;  antenna nets  0
   lvs top/cherenkov_engine     compared 173413 instances, 47411 nets and 676 ports
   drc deck                     ran 862 KLayout rules, passed with no waiver
   power total                  39.66 mW on test=workload, func, typ_1p20V_25C

The project's own checks on the same layout (``make checks``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state reset, RTL and synthesized netlist
     - pass, no control output unknown in 40 core cycles
   * - scan shift through nine chains, final netlist
     - pass (eight core chains of 910 or 911 flops, one fabric chain of 73)
   * - pass-through
     - pass, two flops on every bit
   * - hit to bin
     - pass, 7 register stages on every hit buffer to bank to bin path
   * - clock tree, slow corner
     - insertion 1.775 ns (limit 3.5 ns), skew 0.437 ns (limit 0.6 ns), SRAM
       clocks 0.28 to 0.36 ns ahead of the flops at their pins
   * - clock tree, fast corner
     - insertion 0.753 ns, skew 0.188 ns, SRAM clocks 0.12 to 0.16 ns ahead
   * - utilization
     - 52.9% of the core after routing (832,360 um2 of cells), outline as
       frozen
   * - instances as placed
     - 46,620 (46,610 cells and 10 SRAMs), +41% over 33,000
   * - clock routing rule
     - fail, 89 violations (see above)
   * - cell spacing rule
     - pass, 14,413 padded cells, 0 violations
   * - Metal5 track rule
     - pass, 0 violations

Every bad input of ``make check-cases`` made its check fail as expected (16
cases, each printing ``case NAME: PASS, the check failed with ...``, on the
``clock-padding`` layout). Both
lane counts pass every bench run outside sign-off (``make bench-lanes2``,
``make bench-lanes4``).

Before and after, slow corner, worst setup slack by mode:

.. list-table::
   :header-rows: 1

   * - run
     - func
     - shift
     - hold (fast)
     - clock rule
   * - ``routed-1``
     - -3.25 ns
     - -6.20 ns
     - 0.078 ns
     - 89
   * - ``rtl-freeze``
     - 0.71 ns
     - 1.95 ns
     - 0.078 ns
     - 89

The block is therefore not signed off: the command passes, but the clock
routing rule and the instance count stay open in ``signoff/pending``.

Clock cell padding (run ``clock-padding``)
------------------------------------------

Most lower-layer shapes of the clock rule sit at clock buffers whose input
pin lies between Metal4 tracks. The router then runs Metal2 or Metal3 sideways
to the next free Metal4 track, and a neighbouring cell's pin access often
takes the nearer track. Clock buffers and gates now keep four free sites on
each side (``CLOCK_CELL_PADDING`` in ``flow/config.mk``, applied in the tree
step's repair hook before legalization). Trials from the same tree, judged
before the ECO:

.. list-table::
   :header-rows: 1

   * - padding of clock cells
     - lower-layer shapes
     - narrow wires
     - total
   * - none
     - 54
     - 41
     - 95
   * - 2 sites
     - 46
     - 41
     - 87
   * - 4 sites
     - 36
     - 41
     - 77
   * - 8 sites
     - 81
     - 44
     - 125

At eight sites the count rises again. That case was not analysed further;
the legalizer then moves the tree's cells by up to eight sites more, which
is the likely cause. With four sites in the flow, the
final layout has 79 violations: 35 Metal2 and Metal3 shapes, 4 TopMetal1
shapes and 40 Metal4 and Metal5 wires of 0.10 to 0.20 um. Padding does not change the
narrow wires, which the router makes near pins whatever the room beside the
cell. Off-track routing on top of the padding gave 76 before the ECO, one fewer
than the 77 of the padded trial. It was not taken up, since its effect on the
other checks was not measured. Routing the 601 ruled clock nets ahead of all
other nets, on the padded layout, gave 80 before the ECO, as the flow's order
did.

The whole sign-off was run again on this layout:

``SIGNOFF PASS cherenkov_engine: 29 passed`` in 30 minutes, recorded in
``runs/signoff.csv``. The padding moved the tree's cells by a few sites, and
with them their loads' hold times at the fast corner:

.. code-block:: text

   setup/func/slow_1p08V_125C   0.6933 ns, u_hit_buffer1.u_sram/A_DOUT[63] to u_hit_replay.beat_hits[63]
   setup/shift/slow_1p08V_125C  1.6198 ns, u_ahb_bridge.address[8] to u_config_registers.bridge_read_data[12]
   hold/func/fast_1p32V_m40C    0.044786 ns, u_map_b_port0.q_half to u_angle_histogram.counters[28].count[5]/SCD
   ir drop/VDD, VSS             0.087 %, 0.095 % (at most 3)
   lvs top/cherenkov_engine     compared 173814 instances, 47422 nets and 676 ports

.. list-table::
   :header-rows: 1

   * - figure
     - ``rtl-freeze``
     - ``clock-padding``
   * - setup WNS, func, slow
     - 0.713 ns
     - 0.693 ns
   * - setup WNS, shift, slow
     - 1.949 ns
     - 1.620 ns
   * - hold WNS, fast
     - 0.078 ns
     - 0.045 ns
   * - insertion delay and skew, slow
     - 1.775 ns, 0.437 ns
     - 1.785 ns, 0.443 ns
   * - insertion delay and skew, fast
     - 0.753 ns, 0.188 ns
     - 0.759 ns, 0.192 ns
   * - SRAM clock lead, slow
     - 0.28 to 0.36 ns
     - 0.28 to 0.36 ns
   * - instances as placed
     - 46,620
     - 46,632
   * - cell area, utilization
     - 832,360 um2, 52.9%
     - 832,692 um2, 52.9%
   * - clock routing violations
     - 89
     - 79
   * - cell spacing, Metal5 track violations
     - 0, 0
     - 0, 0

Every other project check passed as before.

``make signoff THREADS=4`` on a clean clone of commit ``29fb783`` rebuilt the
block from synthesis and repeated this run in 39.5 minutes: ``SIGNOFF PASS``
with 30 checks, the record check among them (every figure within its 2% of
``runs/signoff.csv``), 46,632 instances and 79 clock rule violations. The
command exited with an error, as it must while the clock routing check
fails.

Not run: flat timing across a hierarchy, since the block is the only level,
and the kit's stricter antenna deck, which sign-off does not use.
