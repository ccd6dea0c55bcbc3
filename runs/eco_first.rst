Release 1.2: the segment field by functional ECO
================================================

Run ``eco-first`` is ``make signoff GRADE=lanes4_eco THREADS=8
SIGNOFF_ARGS=--record`` in the main build at commit ``141b970``, whose
layout scripts are those of commit ``a60fd4c``, run on 2026-12-23. It built the four-lane grade
as its base, checked the base's final DEF against release 1.1's checksum,
synthesized the patched sources, computed the patch, applied it with the
spare cells on the routed base, and signed off the result. Sign-off passed
every check but ``rebuilt``, since the committed views of the grade were
written only after the run (``make views GRADE=lanes4_eco``); ``--only
rebuilt`` then passed. Every project check passed. The figures were written
to ``runs/signoff.csv``.

The patch
---------

``flow/scripts/eco_patch.py`` compared the base's final netlist (49,217
instances) with the synthesis of the patched sources (41,757 cells, 41,747
logic cells by sign-off's count):

.. code-block:: text

   ECO patch: 8 changed registers, 32 new registers
   ECO patch: estimate 142 cells (106 gates, 32 registers, 4 leaf buffers) and 297 nets (221 in the target, 64 scan, 12 clock and scan enable)
   ECO patch: 106 new gates, 32 new registers, 8 rewired inputs

The changed registers are ``result_data[61:58]`` and ``skid_data[61:58]`` of
the result output, as planned. No other register's next state differs. The 106
gates are 54 ``a22oi``, 39 inverters, 4 ``nand4``, 3 ``o21ai``, 4 ``and2`` and
2 ``nand2``, and they read 44 nets of the layout (each with the nets equal to
it, from which the script takes the nearest one with room under the fanout
limit). The order queue's leaves were all full (eight sinks each), so the new
flops got four leaf buffers, on ``clknet_9_11__f_core_clk`` (two),
``clknet_9_12__f_core_clk`` and ``clknet_9_13__f_core_clk``, ungated branches
above the queue's own leaves. The three branch nets carry the clock rule and
were routed first and alone, with every other clock net held.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells added
     - 779: the patch's 106 gates, 32 flops and 4 leaf buffers (142), and 490
       spare cells with 147 ties in 49 islands
   * - cells removed
     - 10, the gates of the old data inputs of bits 61:58, which drove
       nothing once replaced
   * - cells resized, moved
     - 0, 0
   * - nets rerouted (sign-off's count)
     - 644: 147 spare tie nets and 497 others; the layout script had
       destroyed the wires of 513 nets (its own count, spare ties
       included), and the router rerouted neighbours as well
   * - cells that the legalizer moved off their first place
     - 50 new cells, the farthest a new flop of entry 5 by 100.5 um
   * - flops in the chains
     - 8,233; chain 4 grew by 24 to 1,039 and chain 5 by 8 to 1,023

Sign-off's goals judged ``patch_cells_added`` 142 (at most 284) and
``patch_nets_rerouted`` 497 (at most 594); the bounds are derived in the
specification's section Release 1.2 ECO. ``make spare-check`` found 49
islands, the largest spread 26.19 um, every logic cell within 196.37 um of an
island, and the spares 0.99% of the logic cells.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run ``release-1.1-lanes4``
     - run ``eco-first``
   * - setup slack, slow, ``func`` and ``shift``
     - +0.942 ns, +1.400 ns
     - +0.942 ns, +1.353 ns
   * - hold slack, fast
     - +0.068 ns
     - +0.068 ns
   * - instances, utilization
     - 49,223, 54.7%
     - 49,992, 55.0%
   * - static IR drop, ``VDD`` and ``VSS``
     - 0.089%, 0.101%
     - 0.089%, 0.101%
   * - power, typical, workload
     - 55.74 mW
     - 55.94 mW
   * - core clock insertion and skew, slow
     - 1.873 ns, 0.443 ns
     - 1.916 ns, 0.483 ns
   * - rules: clock routing, cell spacing, Metal5 tracks
     - 0, 0, 0
     - 0, 0, 0

The worst paths of the classes that the ECO touched, from ``make
path-classes`` on each layout (setup at the slow corner):

.. list-table::
   :header-rows: 1

   * - class
     - run ``release-1.1-lanes4``
     - run ``eco-first``
   * - engine control
     - 2.615 ns, ``waiting_event[1]`` to ``entry_count[1][0]``
     - 2.136 ns, ``u_track_input.read_pointer[1]`` to the new
       ``order[0][29]``, 741 um across
   * - result output
     - 2.418 ns, ``order_read[0]`` to ``result_data[32]``
     - 2.175 ns, ``order_read[0]`` to ``result_data[61]``
   * - ``result_*`` inputs
     - 1.883 ns, ``result_ready`` to ``result_data[32]``
     - 1.609 ns, ``result_ready`` to ``result_data[61]``

Hold in the engine control, result output and ``result_*`` input classes
moved by at most 2 ps. The worst hold of the ``result_*`` outputs went from
0.185 ns to 0.164 ns (``result_data[41]``, a bit that the ECO did not change).
The new segment field reads the track queue's head through the multiplexer
that ``read_pointer`` selects, so its setup path starts in the track input.

What failed on the way
----------------------

- The first patch file lost the escaped brackets of register names when the
  layout script split its lists, so the script found no bit index. Every
  field is now braced.
- The script expected ``sg13g2_buf_4`` on every leaf of the queue and stopped
  at one driven by ``sg13g2_buf_8``. It now takes any buffer.
- The tie nets of the spares had the names of their tie cells, and sign-off's
  netlist reader refused a cell and a net of the same name. The nets are now
  ``spare_N_tie_net_M``.
- The scan enable of a new flop was taken from its chain neighbour even when
  that net was full, and seven nets went over the fanout limit of 8. The
  script now takes the nearest scan enable net of the queue with room.
- A whole sign-off of the first layout failed ``grid`` and ``ir``: the
  database that the ECO starts from is read back from DEF, which drops the
  supply connection rules, so fill and new cells stayed off the grid. The
  script now sets the rules again (commit ``83d5e98``). Its DRC, LVS and
  mutants passed; that run was stopped during DRC and rerun as this one.

Not checked
-----------

- The ECO's timing models were compared with its own layout (``make
  view-compare``, 0 problems), not arc by arc with release 1.1's models.
- Only one draw was made: the spares' grid and the legalizer's places were
  not tried with another seed.
- The clock trace accepts the pair of inverters at the root of ``core_clk``,
  which every flop of the clock has; "buffers only" is met below the root.
- Sign-off's mutant draw put no mutant in the new logic; the bench's
  coverage of it rests on wrong copies of the field that the patched bench
  failed (see the testbench notes).

Pictures
--------

.. image:: lanes4_eco/placement.png
   :width: 100%

The placement of run ``eco-first`` (``make placement-picture
GRADE=lanes4_eco``): the patch's cells in magenta beside the engine control
and along the way to the result output, and the 49 spare islands numbered row
by row from the south-west. The routed layout is ``lanes4_eco/layout.png``;
at its size the ECO does not show.
