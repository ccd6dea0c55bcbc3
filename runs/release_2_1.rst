Release 2.1 build
=================

Release 2.1 is commit ``19f6968``. One clean clone of it, beside the project's
reference folder and with no earlier build, ran on eight threads, one step at
a time (run ``release-2.1``). CI and ``make check-cases`` of the main build ran
beside the first step.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``make signoff GRADE=lanes4_lp THREADS=8 SIGNOFF_ARGS=--record``
     - ``SIGNOFF PASS cherenkov_engine-lanes4_lp: 30 passed``, every
       project check passing
     - 43 min
   * - ``signoff run signoff/cherenkov_engine.toml -D grade=lanes4_lp
       -j 8 --release``
     - ``SIGNOFF PASS cherenkov_engine-lanes4_lp: 31 passed``
     - 15 min
   * - ``make GRADE=lanes2 eco``, then ``make GRADE=lanes2
       release-def-compare``
     - equal, ``f3d9cbd4...``
     - 2 min
   * - the same for ``lanes4``
     - equal, ``39dab771...``
     - 2 min
   * - the same for ``lanes4_eco``
     - equal, ``d540e36f...``, and its base ``lanes4``
     - 1 min
   * - the same for ``lanes4_metal``
     - equal, ``4e904929...``, and its bases ``lanes4_eco`` and ``lanes4``
     - 1 min
   * - the same for ``lanes4_compact``
     - equal, ``c8a507d3...``
     - 2 min

The low-power grade's final DEF from the clone has the SHA-256
``e241c1211f13cd5cde756efd3760798125609e948f4835ea8d59520998b3698e``, the same
as the main build's of run ``lp-closure``; it is committed in
``runs/release_2_1_def.sha256``, so that ``make release-def-compare`` holds it
from now on. The record rows that the ``--record`` run wrote are committed in
``runs/signoff.csv``.

Sign-off's figures of the release run (excerpts in
``runs/lanes4_lp/signoff_excerpt.txt``):

.. code-block:: text

   figures: bench_track_cycles=1024 bench_lanes=4 synth_cells=41458 die_area_um2=2.9226e+06
   core_area_um2=2.8165e+06 cell_area_um2=9.4019e+05 wire_length_um=3.3204e+06 power_mw=36.722
   period_ns=8.3167 setup_slack_ns=0.17901 hold_slack_ns=0.068936
   goals  power_mw           36.722 (at most 47.9)
   goals  bench_track_cycles 1024 (at most 1024)
   goals  die_area_um2       2.9226e+06 (at most 2.9226e+06)
   ir     drop/VDD           0.11292 % (at most 3), 1.35 mV at output1991 (1042.11, 1323.17)
   ir     drop/VSS           0.66633 % (at most 3), 8 mV at clkbuf_7_22__f_core_clk (29.717, 1160.76)

The project checks of ``make signoff``:

.. code-block:: text

   Gate edges: PASS, 25 gates closed over 2239 idle cycles
   PASS  equivalence with release 1.3: every unit as expected
   Tree levels: PASS, deepest levels core_rst_n 4, core_rst_n port 1, ahb_hresetn 1, ahb_hresetn port 1, scan_en 5, limit 8
   Clock tree: PASS at slow   (insertion 1.776 ns, skew 0.475 ns)
   Clock tree: PASS at fast   (insertion 0.748 ns, skew 0.188 ns)
   Clock routing: PASS, 0 violations
   Cell spacing: PASS, 0 violations
   Metal5 tracks: PASS, 0 violations
   Spare islands: PASS, 40 islands, largest spread 21.84 um, logic within 229.80 um of an island
   Abstract pins: PASS, 9 of 9 items equal, 0 differences
   PASS  LANES 4 large events: track_cycles 1024.0, lanes 4, largest_interval 1024
   Scan shift: PASS, 9 chains, 8361 flops followed, 2 captures, 40 spare flops skipped

What failed: ``make check-cases GRADE=lanes4_lp`` on the main build at this
commit stopped at the closer-pin case of the abstract pin check, whose
expected message gave release 1.3's pitch (0.86 um) where release 2.0's
reference gives 0.87 um; the check itself failed the case as it should.
Commit ``0476a01`` takes the expected figures from the grade's reference, and
the cases after it then passed (31 of 31). No input of a layout, view or
sign-off check changed. ``make check-cases`` is not part of ``make signoff``.
