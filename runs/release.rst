Release 1.0 build
=================

Release 1.0 is commit ``1ab5ddd``. Its layout, views and figures are those
of run ``closure`` (commit ``c2aee3e``); the commits between only add
documents and run records. This record gives the two builds of the release
commit that release 1.0 asks for, run on 2026-12-23.

Clean-checkout sign-off
-----------------------

A clean clone of ``1ab5ddd``, with an empty build folder, was built with
``make signoff THREADS=8`` (run ``release``, 32 minutes from synthesis to the
end of sign-off, then the project's checks). Its final DEF equals that of run
``closure`` byte for byte.

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cherenkov_engine: 31 passed; not applicable: frozen, levels, faults
   Clock routing: PASS, 0 violations
   Cell spacing: PASS, 0 violations
   Metal5 tracks: PASS, 0 violations
   Floorplan check: 73 passed, 0 failed, 2 not checked
   Instance count: PASS

The make target exited 0, so every project check passed too. Sign-off's
record check compared the run's main figures with ``runs/signoff.csv``, which
run ``closure`` wrote, and all 18 lay within its bounds: setup +0.919 ns,
hold +0.084 ns, IR drop 0.108% on the worse rail, 44,241 placed cells (44,251
instances with the SRAMs), 52.0% utilization. These are the README's figures.

Release bars
------------

``signoff run signoff/cherenkov_engine.toml --release`` on a checkout of
``1ab5ddd`` with the same build gave:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cherenkov_engine: 31 passed; not applicable: frozen, levels, faults

It exited 0, with nothing open: ``signoff/pending`` is empty and the
testbench has no pending list. That run read the build of run ``closure``,
which is the same layout; the release bars were not run a second time on the
clean clone's own build.

Not run
-------

- ``make check-cases`` is not part of ``make signoff``. It ran on the layout
  of ``c2aee3e``, the same layout, where all 21 bad inputs and the five
  floorplan cases failed as required.
- Density checks and metal fill, the SRAMs' insides, equivalence in scan mode
  and glitch power are not run, as the release notes say.
