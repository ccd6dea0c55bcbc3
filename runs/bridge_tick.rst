Register bridge after a fabric reset
====================================

Runs ``bridge-probe`` and ``bridge-tick``, 2026-12-22.

Probe (run ``bridge-probe``)
----------------------------

The bench's ``bridge_reset`` run was repeated with the core clock at other
periods, the fabric clock staying at 20 ns. At 8.3167 to 48 ns and at 60 to
150 ns every run passed. At 50, 52 and 55 ns every seed failed:

.. code-block:: text

   ERROR: after fabric reset at 1a0 reads 00002df3, expected 00000eba (time 76813718 ps, core cycle 1536)
   ERROR: after fabric reset at 1b0 reads 000015da, expected 0000d8ac (time 89593718 ps, core cycle 1629)

A fabric reset had cut short a read that the core had already taken. Out of
reset, the bridge saw the acknowledge still low, since the slow core had not
answered yet, and accepted the next read. The core never saw the request low
between the two reads, so its late acknowledge for the first read completed
the second with the first register's data. At 8.3167 ns the core answers
within a few fabric cycles, so the specified clocks never showed it.

Fix (run ``bridge-tick``)
-------------------------

The core now toggles a tick level in every cycle. After a fabric reset the
bridge counts 16 changes of the synchronized tick, each at least one core
cycle after the last, before it raises a request, and then waits for the
acknowledge to be low as before. The core has then seen the request low and
finished anything that it took, at any clock ratio. The first register access
after a fabric reset takes a few more wait states. This changed the RTL after
its freeze, for the failing test above.

After the change, the ``bridge_reset`` run passed at 21 core clock periods
from 8.3167 to 200 ns with three seeds each, and ``make bench-clock-ratio``
(eight periods from 8.3167 to 60 ns) passes. The whole bench, coverage,
mutants (the same three survivors), both lane counts and the four-state reset
simulation pass.

Whole flow and sign-off
-----------------------

The changed text drew the netlist anew: 37,213 synthesized cells instead of
37,091, and 45,271 instances as placed instead of 46,632. The whole sign-off
passed (``SIGNOFF PASS cherenkov_engine: 29 passed``, 30 minutes) and was
recorded in ``runs/signoff.csv``:

.. code-block:: text

   setup/func/slow_1p08V_125C   0.91833 ns, u_hit_buffer1.u_sram/A_DOUT[42] to u_hit_replay.beat_hits[42]
   setup/shift/slow_1p08V_125C  1.587 ns, u_ahb_bridge.address[0] to u_config_registers.bridge_read_data[6]
   hold/func/fast_1p32V_m40C    0.063564 ns, u_track_input.write_pointer[0] to u_config_registers.segment[1].fields[61]/SCD
   ir drop/VDD, VSS             0.084 %, 0.126 % (at most 3)
   lvs top/cherenkov_engine     compared 171997 instances, 46066 nets and 676 ports

.. list-table::
   :header-rows: 1

   * - figure
     - ``clock-padding``
     - ``bridge-tick``
   * - setup WNS, func, slow
     - 0.693 ns
     - 0.918 ns
   * - setup WNS, shift, slow
     - 1.620 ns
     - 1.587 ns
   * - hold WNS, fast
     - 0.045 ns
     - 0.064 ns
   * - insertion delay and skew, slow
     - 1.785 ns, 0.443 ns
     - 1.690 ns, 0.418 ns
   * - insertion delay and skew, fast
     - 0.759 ns, 0.192 ns
     - 0.713 ns, 0.171 ns
   * - SRAM clock lead, slow
     - 0.28 to 0.36 ns
     - 0.26 to 0.35 ns
   * - global route overflow
     - 0
     - 1 (one Metal3 edge; detailed route clean)
   * - instances as placed
     - 46,632
     - 45,271
   * - cell area, utilization
     - 832,692 um2, 52.9%
     - 822,050 um2, 52.6%
   * - clock routing violations
     - 79
     - 107
   * - cell spacing, Metal5 track violations
     - 0, 0
     - 0, 0

The clock routing count rose from 79 to 107 with nothing changed in the clock
scripts: 61 shapes on Metal2 and Metal3 (0.32 to 2.36 um), one on TopMetal1,
and 45 narrow Metal4 and Metal5 pieces (40 of 0.20 um and four slivers of
0.01 um). The figure moves by a third from one netlist draw to the next. The
padding's gain in run ``clock-padding`` was measured on one fixed clock tree,
and this run shows that it does not carry over as a fixed count. Every other project check passed, and all 16 bad inputs
failed their checks.
