Release 1.1 build
=================

Release 1.1 is commit ``0144431``. This record gives the builds of that
commit that the release asks for, run on 2026-12-23: for each grade, a clean
clone with an empty build folder built with ``make signoff THREADS=8``, and
then ``signoff run signoff/cherenkov_engine.toml -D grade=GRADE --release``
in the same clone, on the build that the first step had just made. The two
grades ran one after the other, never side by side.

Two-lane grade (run ``release-1.1-lanes2``)
-------------------------------------------

``make signoff`` took 34 minutes from synthesis to the end of the project's
checks and exited 0.

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cherenkov_engine: 31 passed; not applicable: frozen, levels, faults
   PASS  LANES 2 large events: track_cycles 2048.0, lanes 2, largest_interval 2048
   Clock routing: PASS, 0 violations
   Cell spacing: PASS, 0 violations
   Metal5 tracks: PASS, 0 violations
   Floorplan check: 73 passed, 0 failed, 2 not checked
   Abstract: PASS, 13 of 13 items passed
   Abstract compare: PASS, 4 of 4 items equal, 0 differences
   Scan shift: PASS, 9 chains, 7470 flops followed
   Instance count: PASS

The final DEF equals that of the main build at the same commit byte for byte,
and differs from run ``closure``'s, since the RTL and the clock pass changed
(see the Changes of release 1.1 in the release notes). Sign-off's record
check compared the main figures with ``runs/signoff.csv``, which a run of the
record checks on the main build had renewed for this layout, and all 18 lay
within its bounds.

.. list-table::
   :header-rows: 1

   * - figure
     - run ``closure`` (release 1.0)
     - run ``release-1.1-lanes2``
   * - setup slack, slow, ``func`` and ``shift``
     - +0.919 ns, +1.331 ns
     - +0.873 ns, +1.951 ns
   * - hold slack, fast
     - +0.084 ns
     - +0.091 ns
   * - synthesized cells
     - 37,213
     - 37,652
   * - instances as placed, utilization
     - 44,251, 52.0%
     - 44,605, 52.2%
   * - static IR drop, ``VDD`` and ``VSS``
     - 0.100%, 0.108%
     - 0.120%, 0.137%
   * - power, typical, workload
     - 40.01 mW
     - 40.38 mW
   * - largest model difference, slow, typical, fast
     - 3.1, 2.7, 1.7 ps
     - 3.7, 2.7, 1.7 ps

Against release 1.0's committed abstract, ``make abstract-compare`` finds
only the two clock pins' ``USE`` changed, as release 1.1 asks:

.. code-block:: text

   PASS  size: 2362.08 BY 1476.3 here
   FAIL  pins: 674 signal and clock pins, 2 differences
         ahb_hclk: USE CLOCK, the reference SIGNAL
         core_clk: USE CLOCK, the reference SIGNAL
   PASS  supply_pins: VDD 31 shapes, VSS 30 shapes on TopMetal1, 0 differences
   PASS  openings_Metal5: 54498 openings here, 54498 in the reference, 0 differences

``signoff run --release`` then took 12 minutes and exited 0:

.. code-block:: text

   PASS  rebuilt ...
   PASS  drc          3 of 3 items passed, 725 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record ...
   SIGNOFF PASS cherenkov_engine: 31 passed; not applicable: frozen, levels, faults

In the release run sign-off's DRC left out the kit's extra rules, as its note
says, while the run of ``make signoff`` before it ran the whole deck (862
rules) with no violation. Sign-off's RTL check rests 64 of 24,471 compare
points on 20,000 random cycles in both runs (61 of 24,165 at release 1.0), the
new ones being lane registers.

Four-lane grade (run ``release-1.1-lanes4``)
--------------------------------------------

``make signoff GRADE=lanes4`` took 34 minutes and exited 0.

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cherenkov_engine-lanes4: 31 passed; not applicable: frozen, levels, faults
   PASS  LANES 4 large events: track_cycles 1024.0, lanes 4, largest_interval 1024
   Clock routing: PASS, 0 violations
   Cell spacing: PASS, 0 violations
   Metal5 tracks: PASS, 0 violations
   Floorplan check: 73 passed, 0 failed, 2 not checked
   Abstract: PASS, 13 of 13 items passed
   Abstract compare: PASS, 4 of 4 items equal, 0 differences
   Scan shift: PASS, 9 chains, 8201 flops followed
   Instance count: PASS

The final DEF equals that of the main build's run ``lanes4-record`` byte for
byte, so the figures of that run stand, and the record check found all 18
main figures within the bounds of the grade's rows in ``runs/signoff.csv``.
Sign-off's bench printed ``FIGURE lanes 4`` and 1,024 cycles per track, and
the grade's own goal (at most 1,024) passed.

.. list-table::
   :header-rows: 1

   * - figure
     - run ``release-1.1-lanes4``
   * - setup slack, slow, ``func`` and ``shift``
     - +0.942 ns, +1.400 ns
   * - hold slack, fast
     - +0.068 ns
   * - synthesized cells (sign-off's count)
     - 41,488
   * - instances as placed, utilization
     - 49,223, 54.7%
   * - global route at its end
     - one gcell edge at capacity, in the configuration registers
   * - static IR drop, ``VDD`` and ``VSS``
     - 0.089%, 0.101%
   * - power, typical, workload
     - 55.74 mW
   * - core clock insertion and skew, slow
     - 1.873 ns, 0.443 ns
   * - largest model difference, slow, typical, fast
     - 4.4, 3.7, 2.9 ps
   * - DRC, LVS
     - 862 rules, no violation; clean

``signoff run -D grade=lanes4 --release`` then took 12 minutes and exited 0:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 578 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF PASS cherenkov_engine-lanes4: 31 passed; not applicable: frozen, levels, faults

As for the two-lane grade, the release run's DRC left out the kit's extra
rules, while ``make signoff`` before it ran the whole deck clean.

``make power-sources GRADE=lanes4`` on the main build wrote
``signoff/power_sources.toml`` unchanged: the grade's TopMetal1 straps give
the same 620 ``VDD`` and 570 ``VSS`` feed points as the two-lane grade's.

What failed on the way
----------------------

- The first whole sign-off of the four-lane grade, on the main build of the
  layout made at ``b13ec07`` with ``--record``, failed only its rebuilt check
  (29 passed), because the grade's views were not committed yet. Its project
  checks that read the hand-off also failed (abstract clock pins, abstract
  comparison, scan DEF not found), because the hand-off had been built before
  the scripts that write and check those items were merged. After
  ``make handoff views GRADE=lanes4`` the three checks passed, and the views
  and the grade's record were committed.
- ``make check-cases`` on the main build of each grade, at the same layouts:
  all 27 bad inputs (29 expected failures, since one abstract carries three
  faults) and the five floorplan cases failed as required, for both grades.
  This is not part of ``make signoff``.

Second draw of the two-lane grade
---------------------------------

After the release builds, the two-lane grade was placed again with
``PLACE_SEED=2`` in a separate build of the release's sources
(``make eco PLACE_SEED=2``, then the rule checks and
``signoff run --only antenna,slack,electrical``). The three rules had 0
violations, setup was +0.855 ns and hold +0.076 ns, but sign-off's antenna
check failed on one clock net:

.. code-block:: text

   FAIL  antenna: 1 nets break an antenna rule: clknet_5_2_0_core_clk on Metal4
         at clkbuf_6_2__f_core_clk/A (ratio 262.94, at most 200.00)

The clock pass's log shows the cause: its diodes left three pins over the
ratio, the bridge step made no bridge, and the hand-placed diodes cured two of
them, but for this pin it found no Metal4 trunk over the pin's own stack
(``no Metal4 wire over the stack of clkbuf_6_2__f_core_clk/A``), since the
trunk runs six tracks aside and joins the stack through Metal5. With the
clock pass of release 1.0 the same draw also kept this violation, and its
bridge step added a TopMetal1 piece, which broke the clock routing rule. The
release layouts do not take this branch (the two-lane grade's clock pass
places one diode under a trunk, the four-lane grade's none), so they are not
affected.

Commit ``01e820a``, after the release, lets the hand-diode step take the
longest Metal4 trunk within one track of the pin's stack when the column over
the stack is too short. On the same draw all three pins then got a diode, the
clock pass ended with no antenna violation, the three rules stayed at 0, and
``signoff run --only antenna,slack,electrical`` passed (setup +0.856 ns, hold
+0.073 ns). Both grades rebuilt at that commit gave final DEFs equal to those
of the release builds byte for byte, so the release's sign-off holds for
them.

Not run
-------

The same items as for release 1.0: density and metal fill, the SRAMs' insides
in DRC and LVS, equivalence in scan mode, glitch power, dynamic IR drop and
electromigration. No ATPG tool has read the scan DEF or the STIL protocol.
