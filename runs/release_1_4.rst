Release 1.4 build
=================

Release 1.4 is commit ``eb13505``. This record gives the eight runs that the
release asks for, made on 2026-12-24 in one clean clone of that commit with
an empty build folder (runs ``release-1.4-lanes2``, ``release-1.4-lanes4``,
``release-1.4-lanes4_eco`` and ``release-1.4-lanes4_metal``). First the four
layouts were built (``make eco GRADE=lanes2 THREADS=4`` and ``make eco
GRADE=lanes4_metal THREADS=8``, which builds ``lanes4`` and ``lanes4_eco`` as
its bases); then, for each grade in turn, one whole sign-off at a time:

- ``make signoff GRADE=<grade> THREADS=8 SIGNOFF_ARGS=--record``: the
  hand-off, the whole sign-off with the grade's record rows renewed, and the
  project's checks;
- ``signoff run signoff/cherenkov_engine.toml -D grade=<grade> -j 8
  --release --out build/release_<grade>`` on the build that the step before
  had just made.

Nothing else ran in that clone. Names, limits, ``[frozen]`` tables and goals
are those of release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - grade
     - ``make signoff ... SIGNOFF_ARGS=--record``
     - ``signoff run --release``
   * - ``lanes2``
     - ``SIGNOFF PASS`` (30 passed; not applicable: frozen, levels, faults,
       record), every project check passing, 34 minutes, exit 0
     - ``SIGNOFF PASS`` (31 passed, record 18 of 18), 12 minutes
   * - ``lanes4``
     - ``SIGNOFF PASS`` (30 passed; the same not applicable), every project
       check passing, 35 minutes, exit 0
     - ``SIGNOFF PASS`` (31 passed, record 18 of 18), 12 minutes
   * - ``lanes4_eco``
     - ``SIGNOFF PASS`` (31 passed; not applicable: levels, faults, record),
       frozen 7 of 7, goals 6 of 6, every project check passing, 38 minutes,
       exit 0
     - ``SIGNOFF PASS`` (32 passed, record 20 of 20), 14 minutes
   * - ``lanes4_metal``
     - ``SIGNOFF PASS`` (31 passed; not applicable: levels, faults, record),
       frozen 7 of 7, goals 9 of 9 (51 mapped nets rerouted), every project
       check passing, 41 minutes, exit 0
     - ``SIGNOFF PASS`` (32 passed, record 19 of 19), 15 minutes

The ``--record`` runs mark the record check not applicable, since they write
the rows instead of comparing them; each ``--release`` run then compared its
figures with the rows just written and passed. The rows came out equal to
the committed ones but for four slacks, each within 0.006 ps: hold of
``lanes4`` 0.068195 to 0.0682 ns, of ``lanes4_eco`` 0.068235 to 0.068241 ns,
of ``lanes4_metal`` 0.069116 to 0.069122 ns, and setup of ``lanes4_metal``
0.797767 to 0.797769 ns, on layouts equal byte for byte. The renewed file is
committed. The release runs' DRC leaves out the kit's extra rules for a
release of over 10,000 cells (sign-off's own note); the ``make signoff`` run
before each ran the whole deck clean.

Each grade's figures (sign-off's own lines, shortened):

.. code-block:: text

   lanes2        setup_slack_ns=0.87271 hold_slack_ns=0.091337 power_mw=40.375 cell_area_um2=8.2234e+05 exceptions=15
   lanes4        setup_slack_ns=0.94201 hold_slack_ns=0.0682   power_mw=55.738 cell_area_um2=9.0449e+05 exceptions=15
   lanes4_eco    setup_slack_ns=0.94201 hold_slack_ns=0.068241 power_mw=55.938 cell_area_um2=9.1568e+05 exceptions=15
   lanes4_metal  setup_slack_ns=0.79777 hold_slack_ns=0.069122 power_mw=55.94  cell_area_um2=9.1568e+05 exceptions=15 mapped_nets_rerouted=51

The project checks of each ``make signoff`` include the two checks that
release 1.4 changed and the DEF comparison:

.. code-block:: text

   lanes2        Protocol timing: PASS, 1 waveform table as constrained, force and strobe before the pulse, 2 clocks each captured alone
   lanes2        Scan shift: PASS, 9 chains, 7470 flops followed, 2 captures, 0 spare flops skipped, in the protocol's cycle; ...
   lanes2        PASS  release DEF: equal, f3d9cbd4c376e8c44586da8ed4aecfd260dc59060a75d51142b71a174a279aff
   lanes4        Protocol timing: PASS, ...
   lanes4        Scan shift: PASS, 9 chains, 8201 flops followed, 2 captures, 0 spare flops skipped, in the protocol's cycle; ...
   lanes4        PASS  release DEF: equal, 39dab7711ca0e2eb8a05931210e3ebdc26f89c0e5a50579cf467faa12c48422a
   lanes4_eco    Protocol timing: PASS, ...
   lanes4_eco    Scan shift: PASS, 9 chains, 8233 flops followed, 2 captures, 49 spare flops skipped, in the protocol's cycle; ...
   lanes4_eco    PASS  release DEF: equal, d540e36f9e050c43e318f7c6e63b7d1a2db8946e7ca4ab0871209b04c3f02123
   lanes4_eco    PASS  release DEF: equal, 39dab7711ca0e2eb8a05931210e3ebdc26f89c0e5a50579cf467faa12c48422a
   lanes4_metal  Protocol timing: PASS, ...
   lanes4_metal  Scan shift: PASS, 9 chains, 8233 flops followed, 2 captures, 49 spare flops skipped, in the protocol's cycle; ...
   lanes4_metal  PASS  release DEF: equal, 4e904929824b3747a1a60fe28e032de528d24694cb37993414dd9c1f930ca3a2
   lanes4_metal  PASS  release DEF: equal, d540e36f9e050c43e318f7c6e63b7d1a2db8946e7ca4ab0871209b04c3f02123
   lanes4_metal  PASS  release DEF: equal, 39dab7711ca0e2eb8a05931210e3ebdc26f89c0e5a50579cf467faa12c48422a
   lanes4_metal  Clock wires: PASS, 1879 clock nets compared, all equal to the reference
   lanes4_metal  Masks: PASS, 11 of 37 layers differ (Metal1.drawing ... ), metal and via layers only

Every grade's final DEF in the clone equals its release's checksum, and the
hand-off's abstract and timing models equal the committed views (sign-off
``rebuilt`` in every run). The hand-off's shift constraints and STIL protocol
of each grade carry the new cycle (the protocol check above reads them).
``tb/pending`` is empty.

What failed: nothing in these eight runs. Outside them, ``make
check-cases`` at this commit fails the swapped scan DEF case on a missing
argument rather than on the swap, since the scan shift check now needs the
protocol; commit ``795613b`` gives the case the protocol, and at that commit
``make check-cases`` passed on the metal grade (82 cases) and the two-lane
grade (42 cases) on the main line's build. The first try of these runs was
started for the two-lane grade alone, so the other three grades started
about half an hour later; no run was stopped or repeated.
