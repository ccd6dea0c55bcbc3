Hand-off views
==============

Run ``handoff-views``, 2026-12-23. The views were built by ``make handoff``
at commit ``bb9415a`` and committed in ``views/`` at commit ``e1296d7``. They
come from the ECO stage's final layout of the build whose stage stamps match
the sources of commit ``10f2739`` (``6_final.odb`` sha256 ``3dc26909086d4312...``,
``6_final.def`` ``b2c67853f4f5ec40...``), die 2,347.20 x 1,485.54 um, with the
65 clock routing violations of run ``clock-wires``.

What the views lacked
---------------------

The abstract already had the die as its size, every pin as placed, VDD and
VSS as TopMetal1 pins, and antenna figures on every signal pin that reaches a
cell. Its TopMetal1 obstruction covered the whole die, supply straps
included. The timing models were written under the functional constraints as
signed off: ``scan_en`` and ``test_mode`` held low had no arcs, and the
resets carried only a setup arc from their one-period bound. The model
writer files checks at asynchronous pins as setup and hold, and it took the
sum of the cell areas as the block's area. Only the functional constraints
were handed off, the rule reports arrived with ``make signoff`` alone, the
netlist left out the five antenna diodes that the parasitics name, and the
first line of the abstract and of every model named the writing tool and its
version.

Fix
---

The hand-off now writes the shift constraints too, and a third file, the
constraints that the models are written from: the functional ones with
``scan_en`` free as the layout flow times it, ``test_mode`` low, port delays
from the clock pins, no input drivers, and every exception that starts at a
port taken back. The resets are then timed at the asynchronous pins that
they reach, which each corner's session checks before the finishing step
renames their setup and hold arcs recovery and removal. With ``test_mode``
free, ``ahb_hresetn`` also reaches the data pin of the bridge's catch flop
(through the test-mode reset selection), which would have mixed a setup
check into its recovery arc, so ``test_mode`` stays low and gets no arcs.

TopMetal1 is open over each strap and 1.64 um (the layer's spacing) beside
it, so that a via from the chip's TopMetal2 straps lands with no obstruction
in reach and no chip wire fits between. The models take the die as their
area. The step runs the three rule checks and copies their reports, and
every generated file starts with a fixed line. Three hand-offs from the
same layout gave byte-identical files, all fifteen of them.

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - constraints handed off
     - functional
     - functional, shift, model
   * - TopMetal1 obstruction
     - whole die, 194,360 um2 of strap covered
     - open over 61 straps and 1.64 um beside them
   * - signal pins with antenna figures
     - 621 of 674
     - 621 of 674 (the other 53 inputs reach no cell)
   * - reset arcs
     - setup only
     - recovery and removal
   * - ``scan_en``, ``test_mode`` arcs
     - none, none
     - setup and hold on both clocks, none
   * - model area
     - 3,116,130 um2 (cells)
     - 3,486,859 um2 (die)
   * - antenna diodes in the netlist
     - 0 of 5
     - 5 of 5
   * - rule reports in the hand-off
     - after ``make signoff``
     - from ``make handoff``

``make abstract-check`` holds the abstract to the final DEF. The abstract
from before the fix failed on TopMetal1 alone:

.. code-block:: text

   FAIL  obs_TopMetal1: open over 61 straps and 1.64 um beside them, 485229.998 um2 otherwise, 194360.188 um2 of strap covered
   Abstract: FAIL, 11 of 12 items passed

The new one passes every item:

.. code-block:: text

   PASS  obs_Metal5: 54808 open corridors of 0.620 um, 0 other openings
   PASS  obs_TopMetal1: open over 61 straps and 1.64 um beside them, 0.000 um2 otherwise, 0.000 um2 of strap covered
   Abstract: PASS, 12 of 12 items passed

The floorplan check on the final layout still finds no reserved Metal5
segment blocked in it.

Models against the block
------------------------

``make view-compare`` times each model as the one instance of a wrapper in
OpenSTA, and the block in the router from its final database with the
corner's parasitics, both under the model constraints. It compares each
input's worst setup and hold slack and each output's worst late and early
slack. The tolerance is 10 ps. The clock-to-output tables have load points
at 0.039 and 0.18 pF, and the constraints' 0.05 pF load lies between them,
so those arcs are interpolated; input arcs are read at zero transition, a
table point. 10 ps is about three times the largest difference seen and a
fifth of the hold uncertainty, while a wrong arc moves a slack by hundreds
of picoseconds (the bad case below, 500 ps).

.. list-table::
   :header-rows: 1

   * - corner
     - ports compared
     - untimed on both sides
     - worst difference
     - tolerance
   * - slow
     - 618 (1,236 slacks)
     - 54
     - -3.6 ps, ``result_data[37]`` late
     - 10 ps
   * - typ
     - 618 (1,236 slacks)
     - 54
     - -2.6 ps, ``pass_out[29]`` early
     - 10 ps
   * - fast
     - 618 (1,236 slacks)
     - 54
     - -1.6 ps, ``pass_out[27]`` early
     - 10 ps

The 54 untimed ports are the 53 inputs that reach no cell and
``test_mode``. A slow model with the setup arc of ``hit_data[3]`` 0.5 ns
longer fails the check, and so does one without ``scan_en``:

.. code-block:: text

   problem hit_data[3] setup: block 4.6341 ns, model 4.1341 ns, -500.0 ps
   problem scan_en: no pin in the model

Sign-off's ``rebuilt`` check passed on ``views/`` against this hand-off
(4 of 4 items).

Limits and what was not checked
-------------------------------

- ``test_mode`` has no arcs in the models, as said above.
- Port paths between the two clocks are left out of the comparison. The
  bridge bounds them at one core period without clock latency, and a
  model's arc already holds the latency of its clock. Before they were left
  out, the one such port path, ``scan_en`` from the fabric clock to core
  registers, read 1.37 ns more setup slack on the slow model than on the
  block (0.74 ns at typ, 0.38 ns at fast).
- The model writer leaves out exceptions with ``-through`` or ``-to``. The
  model constraints have only the bridge's clock-to-clock bounds of that
  kind, which no port arc reaches inside one clock.
- Port delays count from the clock pins, so many hold slacks in the
  comparison are negative. They test the arcs and are not sign-off slacks.
- The comparison takes the worst slack of each port and kind, so a wrong
  arc that is not its port's worst goes unseen.
- The block was also timed in OpenSTA from the hand-off netlist and
  parasitics. Four inputs then read up to 35 ps more hold slack at slow than
  in the router (``track_valid``, ``ahb_hsel``, ``ahb_htrans[1]``,
  ``ahb_hready``), and others up to 9 ps. That gap lies between the two
  timers on the block and is not part of the check.
- Signal pins stay under the obstruction of their own layer, as the
  abstract writer gives them. No chip-level route to the abstract was tried.
