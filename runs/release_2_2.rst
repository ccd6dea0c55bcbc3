Release 2.2 build
=================

Release 2.2 is commit ``856fd39``. One clean clone of it, beside the
project's reference folder and with no earlier build, ran on eight threads,
one step at a time (run ``release-2.2``). CI ran in a second clean clone
beside the first step.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``make signoff GRADE=lanes4_fast THREADS=8 SIGNOFF_ARGS=--record``
     - ``SIGNOFF FAIL cherenkov_engine-lanes4_fast: 29 passed; failed:
       goals``; every project check passed
     - 37 min
   * - ``signoff run signoff/cherenkov_engine.toml -D grade=lanes4_fast -D
       core_period=7.5 -j 8 --release``
     - ``SIGNOFF FAIL cherenkov_engine-lanes4_fast: 30 passed; failed:
       goals``
     - 17 min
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
     - 3 min
   * - the same for ``lanes4_lp``
     - equal, ``e241c121...``
     - 3 min

Both sign-off runs failed the goals group alone, on the rate:

.. code-block:: text

   FAIL  goals        5 of 8 items passed, 0 s
           fail lane_cycles_per_track: 4096.4 (at most 4096)
           fail track_rate_k: 130.2 (at least 130.2)
           fail bench_track_cycles: 1024.1 (at most 1024)

``track_rate_k`` is 130.196 and prints as 130.2. The first bound is the
locked one, and the other two are the grade's own. Every other check passed,
DRC and LVS included, and so did every project check of ``make signoff``.
The record check found the run's figures equal to the rows that the first
run wrote, which are committed in ``runs/signoff.csv``. The cause of the miss
is given in the closure record (section Rate) and in the specification
(section Rate at 7.5 ns): the walks start exactly 1,024 cycles apart, and
the bench's mean interval over its measured results is 1,024.15 at 7.5 ns.
The grade is therefore not signed off, and no checksum of its DEF is held
by ``make release-def-compare``.

The speed grade's final DEF from the clone has the SHA-256
``c177293e27482226ea5592674d03d54c8e332cc67590c34b152800120ea67d5f``, the
same as the main build's of run ``fast-final``. Excerpts of the release run
are in ``runs/lanes4_fast/signoff_excerpt.txt``.

``make check-cases GRADE=lanes4_fast`` on the main build of the same layout
passed every case until the power breakdown's, which stopped because that
build holds no whole sign-off folder (``report.json not found``, as its
inputs check says). Run again with ``POWER_SIGNOFF_DIR`` set to the release
clone's sign-off folder, its five cases passed.
