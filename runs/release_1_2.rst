Release 1.2 build
=================

Release 1.2 is commit ``a60fd4c``. This record gives the build of that commit
that the release asks for, run on 2026-12-23 (run ``release-1.2``): a clean
clone with an empty build folder built with ``make signoff GRADE=lanes4_eco
THREADS=8``, and then ``signoff run signoff/cherenkov_engine.toml -D
grade=lanes4_eco --release`` in the same clone, on the build that the first
step had just made. Nothing else ran in that clone.

``make signoff`` built the four-lane base from synthesis, checked its final
DEF against release 1.1's checksum, synthesized the patched sources, computed
and applied the ECO, wrote the hand-off, and ran the whole sign-off and the
project's checks. It took 41 minutes, half of it sign-off's DRC, and exited 0.

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  drc          3 of 3 items passed, 2056 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... setup_slack_ns=0.94201 hold_slack_ns=0.068235 ... patch_cells_added=142 patch_nets_rerouted=497
   SIGNOFF PASS cherenkov_engine-lanes4_eco: 32 passed; not applicable: levels, faults
   Scan shift: PASS, 9 chains, 8233 flops followed, 49 spare flops skipped
   Protocol timing: PASS, 2 clocks as constrained, 10 inputs and 9 outputs inside their budgets
   PASS  LANES 4 large events: track_cycles 1024.0, lanes 4, largest_interval 1024
   Clock trace: PASS, 32 new flops, each on core_clk through 11 to 11 buffers and inverters, 4 leaf nets
   Clock routing: PASS, 0 violations
   Cell spacing: PASS, 0 violations
   Metal5 tracks: PASS, 0 violations
   Floorplan check: 73 passed, 0 failed, 2 not checked
   Abstract compare: PASS, 4 of 4 items equal, 0 differences
   Spare islands: PASS, 49 islands, largest spread 26.19 um, logic within 196.37 um of an island, spares 0.99% of the logic cells
   PASS  release DEF: equal, 39dab7711ca0e2eb8a05931210e3ebdc26f89c0e5a50579cf467faa12c48422a

Every project check passed: reset X, scan shift, protocol timing,
pass-through, hit latency (7 stages), utilization (55.0%), instance count
(49,992 against the planned 50,000), the large-event rate, the clock trace,
the clock tree (insertion 1.916 ns and skew 0.483 ns at slow, 0.811 ns and
0.205 ns at fast), the three rules, the floorplan check, the abstract check
and compare, the view compare at three corners, the spare islands and the
base's DEF against release 1.1's. Sign-off's record check found all 20 main
figures within 2% of the rows that run ``eco-first`` wrote, and its figures
are those of that run. The ECO's final DEF of this build has the SHA-256
``d540e36f9e050c43e318f7c6e63b7d1a2db8946e7ca4ab0871209b04c3f02123``.

``signoff run --release`` then took 14 minutes and exited 0:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 738 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS cherenkov_engine-lanes4_eco: 32 passed; not applicable: levels, faults

In the release run sign-off's DRC left out the kit's extra rules, as its note
says, while the run of ``make signoff`` before it ran the whole deck with no
violation. ``tb/pending`` is empty, so no pending row was open in either run.

The release 1.1 grades
----------------------

The base of this build is the four-lane grade, and its final DEF equals
release 1.1's. For the two-lane grade, ``make eco GRADE=lanes2`` on the main
line after this release found the content of every stage's sources the same
as when it built the DEF that equals release 1.1's (``make
release-def-compare`` passed), so nothing reran and the layout cannot have
moved. Neither release 1.1 grade was signed off again, since neither layout
moved. The hand-off of both now carries the STIL protocol with the shift
constraints' waveform.
