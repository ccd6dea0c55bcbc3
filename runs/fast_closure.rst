Speed grade: closure
====================

The speed grade closes at 7.5 ns with release 2.1's RTL and one setting of
its own, the SRAM clock lead. Each step below was judged on its own run, in
the order that it was made. Runs ``speed-1`` to ``speed-3`` took the speed
patch; ``fast-final`` is the grade as committed.

SRAM clock lead
---------------

With the planned lead of 0.45 ns the routed trial's clock tree failed the
skew target at slow (0.629 ns against 0.6 ns, run ``fast-trial``), since the
macros came 0.48 to 0.55 ns ahead of the flops at their pins. The read slack
there was +0.353 ns at the hit buffers and +0.54 ns at the banks, so the lead
was cut to 0.38 ns, which the trial's netlist routed at a skew of 0.548 ns.

Speed patch
-----------

The patch (kept as ``runs/lanes4_fast/speed_rtl_tried.patch``, not applied)
splits the builder lanes' angle scale multiply into two byte products in
stage 6 and their sum in stage 7, and the ring setup's byte products into
four nibble products, both with no change of latency. A first form also
moved each histogram bin's add to a stage of its own, and was cut back once
the routed trial showed the bin update at +0.895 ns. On the patched copy the
locked bench passed 16 of 16 runs and coverage passed (99.6% of lines, 98.1%
of branches), and synthesis met 7.5 ns by its estimate with the ring setup's
nibble sum as its latest path.

Its layout did not route, in three attempts:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - run
     - change
     - result
   * - ``speed-1``
     - the patch, with the grade's settings
     - global route without overflow at first, then 439 edges over after the
       timing repair; detailed routing left 320 violations (142 TopMetal1
       spacing, 95 TopMetal1 shorts, 64 loose patches, 16 on Metal5) and the
       final report stopped (RCX-0577)
   * - ``speed-2``
     - the histogram fenced in 800 x 600 um in the band's middle
     - global route overflowed on 4,340 edges, since the placer keeps every
       other cell out of a fence
   * - ``speed-3``
     - the histogram kept off the band above hit buffer 0 by a fence over the
       rest of the core
     - the placer stopped (GPL-0301): the fence left the other cells 660% of
       the room outside it

The cause, read from the global route guides of ``speed-1``: 173 nets ran on
TopMetal1 across hit buffer 0, against 110 with release 2.1's netlist. Over a
macro only Metal5, which runs east to west, and TopMetal1, which runs north
to south, are free, so a net from the channel between the hit buffers to a
cell just above hit buffer 0 must take TopMetal1 between its straps. The
placer stood crossbar beat registers, hit input write data and bank port
flags at y = 975 um, just above the buffer's north edge, with their loads in
the channel at y = 700 um. A fence cannot keep them there, since it shuts
every other cell out, and a keep-out over the band above the buffer would
take the A row's port flops from their pins. The patch is therefore left
out, and the logic-depth classes that it aimed at close with the margins
below.

Final layout
------------

Run ``fast-final``: release 2.1's RTL, the compact slot's settings with
release 2.1's additions, the SRAM clock lead of 0.38 ns. Global routing ended
without overflow, and detailed routing with 3 shorts at pins on the die
edge. Sign-off's routing check found no violation in the final layout after
the ECO. Sign-off's layout and timing groups
(``--only slack,electrical,clocks,routing,power,ir,antenna,placement,macros,grid``)
passed with ``setup_slack_ns=0.20502 hold_slack_ns=0.063862 power_mw=41.232``,
and the three rule checks found 0 violations each.

Slack by class at the slow corner in ``func``, from ``make path-classes``
(the flow's extraction, scaled for the corner, which reads about 0.05 ns
below sign-off):

.. list-table::
   :header-rows: 1

   * - class
     - release 2.1 at 8.3167 ns
     - release 2.2 at 7.5 ns
   * - worst path
     - +0.055 (hit input)
     - +0.157 (hit buffer read)
   * - hit buffer read
     - +0.921
     - +0.157
   * - map buffer A and B reads
     - +1.247, +1.274
     - +0.447, +0.477
   * - front end to lanes
     - +1.027
     - +0.274
   * - ring setup
     - +1.008
     - +0.365
   * - builder lanes inside
     - +0.925 to +1.031
     - +0.392 to +0.561
   * - peak finder
     - +1.022
     - +0.491
   * - lookup crossbar
     - +1.421
     - +0.521
   * - ``hit_*`` in
     - +1.330
     - +0.681
   * - ``result_*`` in
     - +1.406
     - +0.839
   * - config registers
     - +1.627
     - +0.866
   * - histogram bin update
     - +1.256
     - +0.988
   * - hit input
     - +0.055
     - +1.141
   * - bridge crossings, fabric to core
     - +1.747
     - +1.425
   * - every clock gate enable
     - +1.421
     - +1.503
   * - core reset recovery
     - +4.111
     - +4.128
   * - hold, worst (fast)
     - +0.096
     - +0.091 (map bank write data)

Each macro's lead at slow (``make clock-tree-report``, against the mean of
the flops at its pins), its read slack at slow and the worst hold at its
input pins at fast (``make path-classes`` with a read class and a pin class
for each macro):

.. list-table::
   :header-rows: 1

   * - macro
     - lead
     - read slack
     - pin hold
   * - ``u_hit_buffer0``
     - 0.361 ns
     - +0.157
     - +0.098
   * - ``u_hit_buffer1``
     - 0.360 ns
     - +0.207
     - +0.099
   * - ``u_map_a_bank0``
     - 0.370 ns
     - +0.555
     - +0.106
   * - ``u_map_a_bank1``
     - 0.400 ns
     - +0.519
     - +0.092
   * - ``u_map_a_bank2``
     - 0.407 ns
     - +0.447
     - +0.091
   * - ``u_map_a_bank3``
     - 0.405 ns
     - +0.477
     - +0.095
   * - ``u_map_b_bank0``
     - 0.367 ns
     - +0.553
     - +0.094
   * - ``u_map_b_bank1``
     - 0.415 ns
     - +0.581
     - +0.092
   * - ``u_map_b_bank2``
     - 0.436 ns
     - +0.563
     - +0.107
   * - ``u_map_b_bank3``
     - 0.443 ns
     - +0.477
     - +0.093

The rest of the final table, beside release 2.1's (run ``release-2.1``):

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1
     - release 2.2
   * - period
     - 8.3167 ns
     - 7.5 ns
   * - setup, sign-off, slow ``func``
     - +0.179 ns
     - +0.205 ns
   * - hold, sign-off, fast
     - +0.069 ns
     - +0.064 ns
   * - insertion and skew at slow
     - 1.776, 0.475 ns
     - 1.952, 0.548 ns
   * - insertion and skew at fast
     - 0.748, 0.188 ns
     - 0.814, 0.223 ns
   * - power on the workload
     - 36.72 mW
     - 41.23 mW
   * - of it clock, sequential, combinational, SRAM
     - 7.73, 16.01, 3.92, 9.06 mW
     - 9.14, 17.69, 4.37, 10.04 mW
   * - leakage
     - 0.014 mW
     - 0.014 mW
   * - worst IR drop
     - 0.666% (``VSS``)
     - 0.541%
   * - instances (cells and SRAMs)
     - 49,460
     - 49,687
   * - cell area, utilization
     - 940,190 um2, 66.7%
     - 942,385 um2, 66.8%

Power rose by 12.3%, about the ratio of the periods (10.9%), with the rest in
the larger drivers of the faster clock. The goal of 47.9 mW holds.

Rate
----

Sign-off's bench reads ``bench_track_cycles=1024.1`` at 7.5 ns, where release
2.1 read 1024 at 8.3167 ns. A copy of the bench with two display lines added
(not committed) printed every walk start and every result: the walks start
exactly 1,024 cycles apart at both periods (30 intervals at 7.5 ns), and each
result comes 234 to 241 cycles after the walk that follows its own. The
figure is the mean interval between the fourth and the last measured result,
so it is 1,024 plus the difference of those two delays over the count of
intervals, +4 over 27 at 7.5 ns and -1 over 23 at 8.3167 ns. The delay
follows the lookup of the event's hits, which the bench draws at random, and
its draws fall otherwise at 7.5 ns. No layout or RTL change of this grade
moves the walks, so the miss stands: the locked bound of 4,096 lane cycles a
track reads 4,096.4, and the grade's goals of 1,024 cycles and 130.2 thousand
tracks a second read 1,024.1 and 130.19.
