Release 2.0 build
=================

Release 2.0 is commit ``cdc3da2``. One clean clone of it, beside the project's
reference folder and with no earlier build, ran on eight threads, one step at
a time (run ``release-2.0``):

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``make signoff GRADE=lanes4_compact THREADS=8 SIGNOFF_ARGS=--record``
     - ``SIGNOFF PASS cherenkov_engine-lanes4_compact: 30 passed``, every
       project check passing
     - 35 min
   * - ``signoff run signoff/cherenkov_engine.toml -D grade=lanes4_compact
       -j 8 --release``
     - ``SIGNOFF PASS cherenkov_engine-lanes4_compact: 31 passed``
     - 14 min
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

The compact grade's final DEF from the clone has the SHA-256
``c8a507d359338b0864bb4e6ef588ed78bad31c432c5537d7dd0f0bc4319e4122``, the same
as the working build that the closure record reads. The record rows that the
``--record`` run wrote are committed in ``runs/signoff.csv``; against the rows
of the first whole sign-off they moved the setup slack from 0.827 to 0.875 ns
and the hold slack from 0.039 to 0.037 ns, since the layout changed with the
last two fixes of the closure record.

Sign-off's figures of the release run:

.. code-block:: text

   figures: bench_track_cycles=1024 bench_lanes=4 synth_cells=41720 die_area_um2=2.9226e+06
   core_area_um2=2.8165e+06 cell_area_um2=9.3284e+05 wire_length_um=3.1943e+06 power_mw=56.385
   period_ns=8.3167 setup_slack_ns=0.87541 hold_slack_ns=0.036562 exceptions=15 core_utilization=0.66422
   goals  die_area_um2      2.9226e+06 (at most 2.964e+06)
   goals  core_utilization  0.66422 (at least 0.645)
   goals  bench_track_cycles 1024 (at most 1024)

The project checks of ``make signoff``:

.. code-block:: text

   Scan shift: PASS, 9 chains, 8233 flops followed, 2 captures, 40 spare flops skipped, in the protocol's cycle; ...
   Protocol timing: PASS, 1 waveform table as constrained, force and strobe before the pulse, 2 clocks each captured alone
   Pass-through: PASS        (stage 1: 144 flops in the south half, stage 2: 144 in the north half)
   PASS  LANES 4 large events: track_cycles 1024.0, lanes 4, largest_interval 1024
   Tree levels: PASS, deepest levels core_rst_n 4, core_rst_n port 3, ahb_hresetn 1, ahb_hresetn port 2, scan_en 5, limit 8
   Clock tree: PASS at slow; Clock tree: PASS at fast
   Clock routing: PASS, 0 violations; Cell spacing: PASS, 0 violations; Metal5 tracks: PASS, 0 violations
   Floorplan check: 73 passed, 0 failed, 2 not checked
   Abstract: PASS, 13 of 13 items passed
   View compare at slow, typ, fast: PASS, 0 problems
   Spare islands: PASS, 40 islands, largest spread 21.84 um, logic within 215.20 um of an island, spares 0.82% of the logic cells
   Abstract pins: PASS, 9 of 9 items equal, 0 differences

What failed on the way
----------------------

A first release run, from commit ``01878ee``, was stopped during its
sign-off: CI on that commit failed the compact grade's flow check, since the
tree buffers' supply pins were on no net in the placed database. The fix and
the global route option that it then needed are in the closure record. CI
on commit ``cdc3da2`` then failed the compact grade's floorplan check in CI,
which read the two-lane grade's feed points, and ``make check-cases`` failed
one of its own cases (the changed outline also failed the 52% target).
Commit ``1a5341b``, after the release, gives both the grade's own inputs, and
commit ``edc15eb`` gives the changed-slot case the grade's own abstract as its
reference; no input of a layout, view or sign-off check changed.

Not run: the released grades' own sign-offs, which release 1.4 ran on the
same DEFs; their views were compared byte for byte with the committed ones in
a copy of the working tree before the shared views script changed.
