Release 2.3 build
=================

Release 2.3 is commit ``94b51bd``. It mends four faults that simulation of
the RTL against the interface document found in every grade (design review,
section Release 2.3, rows N1 to N4), and lays out anew the four grades that
the project still offers. This record gives the mends' runs, the layouts
(run ``release-2.3-layout``) and the release runs (run ``release-2.3``).

The mends and what showed them
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - row
     - before the mend (RTL and constraints of commit ``3878dc5``)
     - after (commit ``94b51bd``)
   * - N1
     - The locked bench as it now stands failed its ``registers`` run at two
       lanes: track 3's result was ``dropped`` where a measured angle was
       expected, ``TRACKS_DROPPED`` read 1 and ``BEATS_DISCARDED`` 45, where
       0 is expected. ``make bench-interface``'s ``enable_waiting`` and
       ``enable_arrival`` never read ``IDLE``.
     - The ``registers`` run passes at two and four lanes and in every
       grade's sign-off bench. Both ``ENABLE`` runs read ``IDLE`` after 2,268
       to 2,318 core cycles at two lanes and 1,270 at four, with the track
       measured and no counter moved.
   * - N2
     - ``make bench-clock-ratio`` failed at 9.99 and 10 ns (the transfer
       after the fabric reset did not end), and ``make bench-interface``'s
       ``fabric_reset_ratio`` got no answer in 3,000 fabric cycles at 9.99,
       10 and 10.02 ns.
     - All fifteen periods pass; the read after a fabric reset is answered
       after at most 70 fabric cycles at 9 ns and 72 at 9.99 to 10.02 ns.
   * - N3
     - ``fabric_reset_write`` found the cut write's data in the next write's
       field at 21 to 25 of 128 reset offsets.
     - No offset fails at 8.3167, 7.5 or 7.507 ns; the cut write itself took
       effect at 117, 112 and 112 offsets.
   * - N4
     - ``make reset-release-check`` failed: the release was bounded by a
       ``set_max_delay`` of one core period, with no recovery or removal
       check.
     - Recovery and removal are timed into the catch flop and both stages of
       the fabric reset synchronizer, and sign-off's slack passes in every
       grade (figures below).

The first mend of N2 replaced the tick by the echo alone, counting eight of
its changes (commit ``a23f2e2``). It passed ``make bench-clock-ratio`` at all
fifteen periods, but it shortened the wait after a fabric reset at 8.3167 ns,
which moved the locked bench's later transfers in phase with the clocks: in
the low-power grade's sign-off bench the ``status`` run then missed the
``IDLE`` lag read in all 36 reads of its sweep, and the workload read 1,024.1
cycles a track. The mend that stands (commit ``6d1357a``) keeps the tick's
count and adds the echo's count of 16, so the wait is the same number of
fabric cycles as before wherever the tick's samples change, and the echo ends
it only near the 2:1 ratio. With it the low-power grade's sign-off bench
passed 16 of 16 with 1,024 cycles a track, before any layout was made. The
bench's sensitivity to the phase of its transfers stays a weakness of the
locked ``status`` run and workload figure, which this design does not move.

Layouts (run ``release-2.3-layout``)
------------------------------------

Each offered grade was laid out in the main build with ``make views
GRADE=<grade> THREADS=8``, from synthesis to the hand-off views, with the
grade's settings as they stood; no setting of placement or routing changed.
The release clones rebuilt every grade's final DEF byte for byte, and the
main build rebuilt the low-power and speed grades on four threads with the
same DEFs and views. Before the layouts,
the low-power grade's sign-off bench passed 16 of 16 runs with 1,024 cycles a
track.

Quick sign-off runs (``--only slack,electrical,crossings``) passed on all
four layouts, and the speed grade's read +0.159 ns of setup at 7.5 ns. They
did not include the ``sdc``, ``routing`` or ``drc`` groups, and two faults
reached the release runs:

- Sign-off's ``sdc`` check failed the first release run of the low-power
  grade (commit ``019e1c1``): ``ahb_hresetn`` now has an input delay, and no
  ``[[timing.port]]`` entry gave it a budget. The sign-off configuration now
  gives it the AHB-Lite inputs' 8.0 ns in operation (commit ``1b09c4f``), and
  CI's early sign-off, which had failed on the same item, passed. That run
  was stopped; so was a first ``make signoff`` whose ``SIGNOFF_ARGS`` held
  both ``--record`` and ``--release``, which sign-off refuses ("CI and
  releases compare figures with the record; write it in a run of your
  own").
- Sign-off's ``routing`` and ``drc`` failed the two-lane grade at
  ``1b09c4f`` on one ``M4.b`` notch (Metal4 space 0.21 um) at (1,210.37,
  345.63) on ``clknet_10_12__f_core_clk``, in the router's check and the
  kit's deck alike. The clock wire widening had widened a tapered Metal4
  piece beside a via enclosure of the same net, the cause that the
  low-power grade's widening option mended at release 2.1. Keeping the kit's
  spacing to a net's own untouched vias is now the widening's behaviour for
  every grade (commit ``94b51bd``): the two-lane and four-lane grades widen
  28 and 36 tapered wires and leave 3 narrow each, the clock rule passes, and
  sign-off's ``routing``, ``slack`` and ``electrical`` groups passed on both
  in the main build. The low-power and speed grades, which had the option,
  rebuilt byte for byte. The four-lane grade had passed ``routing`` before
  the change too.

Release runs (run ``release-2.3``)
----------------------------------

Each run used one clean clone beside the project's reference folder, with no
earlier build, on eight threads, one whole sign-off at a time. CI ran in a
clean clone of its own beside the first step of each clone, at the lowest
priority in the second.

.. list-table::
   :header-rows: 1
   :widths: 44 40 16

   * - step
     - result
     - time
   * - clone of ``1b09c4f``: ``make signoff GRADE=lanes4_lp THREADS=8
       SIGNOFF_ARGS=--record``
     - ``SIGNOFF PASS cherenkov_engine-lanes4_lp: 30 passed``, every
       project check passing
     - 41 min, beside CI
   * - ``signoff run signoff/cherenkov_engine.toml -D grade=lanes4_lp -D
       core_period=8.3167 -j 8 --release``
     - ``SIGNOFF PASS cherenkov_engine-lanes4_lp: 31 passed``
     - 14 min
   * - clone of ``94b51bd``: ``make eco GRADE=lanes4_lp THREADS=8``, then
       ``make release-def-compare GRADE=lanes4_lp``
     - equal, ``484e28b1...``
     - 2 min
   * - ``make signoff GRADE=lanes2 THREADS=8 SIGNOFF_ARGS=--record``
     - ``SIGNOFF PASS cherenkov_engine: 30 passed``, every project check
       passing
     - 36 min, beside CI
   * - ``signoff run ... -D grade=lanes2 ... --release``
     - ``SIGNOFF PASS cherenkov_engine: 31 passed``
     - 13 min
   * - ``make signoff GRADE=lanes4 THREADS=8 SIGNOFF_ARGS=--record``
     - ``SIGNOFF PASS cherenkov_engine-lanes4: 30 passed``, every project check passing
     - 38 min
   * - ``signoff run ... -D grade=lanes4 ... --release``
     - ``SIGNOFF PASS cherenkov_engine-lanes4: 31 passed``
     - 12 min
   * - ``make signoff GRADE=lanes4_fast THREADS=8 SIGNOFF_ARGS=--record``
     - ``SIGNOFF FAIL cherenkov_engine-lanes4_fast: 28 passed; failed: antenna; open: goals``, every project check passing
     - 40 min

In the clone of ``94b51bd`` the layouts of ``lanes2``, ``lanes4`` and
``lanes4_fast`` were built by ``make`` as part of ``make signoff``. In the
clone of ``1b09c4f`` they were built ahead with ``make handoff GRADE=<grade>
THREADS=8`` beside the low-power grade's DRC, and that clone's ``make
signoff GRADE=lanes2`` is the one that found the ``M4.b`` notch above
(``SIGNOFF FAIL cherenkov_engine: 28 passed; failed: routing, drc``, 36 min);
its ``--release`` run was stopped. Every final DEF of a release clone equals
the checksum that its commit holds in ``runs/release_2_3_def.sha256``, which
the project checks of ``make signoff`` compare.

Figures of the release runs (sign-off's report; the clock tree from ``make
clock-tree-report`` in the same ``make signoff``; the fabric reset from
sign-off's timing reports, worst over the catch flop and both stages of its
synchronizer):

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - figure
     - ``lanes2``
     - ``lanes4``
     - ``lanes4_lp``
     - ``lanes4_fast``
   * - setup at slow, ``func``, ``shift``
     - +0.869, +1.691 ns
     - +0.831, +0.776 ns (the shift figure is the core reset's bound; shift setup +1.253)
     - +0.803, +1.293 ns
     - +0.159, +1.598 ns
   * - hold at fast
     - +0.058 ns
     - +0.069 ns
     - +0.076 ns
     - +0.075 ns
   * - ``ahb_hresetn`` recovery at slow, removal at fast
     - +10.881, +0.094 ns
     - +10.901, +0.091 ns
     - +10.840, +0.106 ns
     - +10.760, +0.140 ns
   * - power, typical, workload
     - 40.90 mW
     - 55.98
     - 37.55 mW
     - 41.05
   * - static IR drop, VDD and VSS
     - 0.110%, 0.131%
     - 0.077%, 0.083%
     - 0.116%, 0.185%
     - 0.124%, 0.315%
   * - clock insertion and skew at slow (fast)
     - 1.749, 0.417 ns (0.753, 0.170)
     - 1.855, 0.446 ns (0.784, 0.189)
     - 1.850, 0.514 ns (0.781, 0.213)
     - 1.671, 0.549 ns (0.722, 0.242)
   * - placed instances, utilization
     - 44,969, 52.4%
     - 50,289, 55.0%
     - 49,671, 66.8%
     - 49,637, 66.8%
   * - bench interval (cycles a track)
     - 2,048
     - 1,024
     - 1,024
     - 1,024.1
   * - global route
     - 1 edge one track over, free tracks left
     - 1 edge one track over, free tracks left
     - no overflow
     - no overflow

Excerpts of the ``--release`` runs (of ``make signoff`` for the speed grade)
are in ``runs/lanes2_signoff_excerpt.txt``,
``runs/lanes4/signoff_excerpt.txt``, ``runs/lanes4_lp/signoff_excerpt.txt``
and ``runs/lanes4_fast/signoff_excerpt.txt``. The record rows that the
``--record`` runs wrote are committed in ``runs/signoff.csv``. Three mutants
survive in each grade, the three that the testbench README explains.

Every project check of ``make signoff`` passed in the four runs: reset X,
scan shift, protocol timing, pass-through, hit latency, utilization,
instance count, the large-event rate, the interface bench's nine runs, the
clock tree, the three rule checks (0 violations each), the floorplan check
(73 passed, 2 not checked), the abstract and view comparisons, the reset
release, the release DEF, and in release 2.0's slot the tree levels, the
spare islands and the abstract pins (9 of 9 equal), with the gate edges and
the equivalence with release 1.3 on the low-power grade, and the gate edges on the speed grade too.

What was not run or stays open
------------------------------

- The speed grade is not signed off at 7.5 ns: its ``make signoff`` gave
  ``SIGNOFF FAIL``, with the goals open (1,024.1 cycles a track, as at release
  2.2) and the antenna check failed on ``clknet_leaf_22_core_clk``, whose
  Metal3 wire at map bank B0's clock pin has a cumulative area ratio of 209.80
  (at most 200). The ECO stage's antenna repair had reported that it could not
  repair that net (the wire leads into the SRAM's obstruction, and no row lies
  near it for a diode), and the flow went on. The antenna miss was then listed
  in ``tb/pending`` (commit ``09f152d``); the grade's sign-off was not run
  again after that. Its ``signoff run --release`` was not run, since its goals
  keep it open.
- The withdrawn grades' layouts were not rebuilt or signed off at this
  commit; their last sign-offs are those of their releases.
- ``make check-cases`` (the project checks on bad inputs) ran on the
  two-lane grade's release 2.3 layout in the main build and passed (every
  case failed as expected, 62 cases and the floorplan check's bad copies, 23
  minutes beside the four-lane grade's sign-off). It was not run on the other
  three grades' layouts; CI ran the cases that it holds (the reset
  release's, the floorplan check's, the flow checks' spare cases and the
  gate edges').
- The low-power grade's sign-off is of commit ``1b09c4f``; at the release
  commit its DEF was rebuilt and compared, and its sign-off was not run
  again.
- The port slacks of the integration notes were read from the two-lane
  grade's run alone.
