Compact grade: first placement and outline
==========================================

Run ``compact-first`` placed the four-lane engine of release 1.3 (the frozen
RTL with the ECO's and the metal fix's RTL patches, synthesized afresh) in a
smaller slot, as the grade ``lanes4_compact``. The grade runs the whole flow
from ``flow/compact/config.mk``, which takes the shared settings and adds the
outline, the bank rows' shift, the spare islands, the pass-through fences and
the planned reset and scan enable trees. No database of an earlier grade was
read.

Outline from the first placement
--------------------------------

The first placement used a provisional outline from the plan's estimate,
2,174.88 x 1,359.12 um (354 rows). After detailed placement it held:

.. list-table::
   :header-rows: 1

   * - item
     - first placement
   * - standard cells, spares and tree buffers included
     - 891,634 um2 in 47,785 cells
   * - SRAMs
     - 937,964 um2 in 10 macros
   * - core
     - 2,129.28 x 1,338.12 um, 2,849,232 um2
   * - utilization
     - 64.2%

At 65%, the 1,829,598 um2 of placed netlist needs a core of 2,814,766 um2.
The outline that froze from it is derived in the floorplan document: 352
rows, a core of 2,116.80 x 1,330.56 um (2,816,529 um2) and a die of
2,162.40 x 1,351.56 um (2,922,613 um2, 1.5999:1). Placed again on the frozen
outline, the netlist took 891,054 um2 of cells, 64.9% of the core
(``make utilization-check`` on the placed DEF).

The cells of the first placement by kind:

.. list-table::
   :header-rows: 1

   * - kind
     - cells
   * - logic gates
     - 26,139
   * - flops
     - 8,233
   * - clock gates
     - 159
   * - buffers and inverters of synthesis, ports and timing repair
     - 10,190
   * - buffers of the planned reset and scan enable trees
     - 2,368
   * - spare cells, ties included
     - 520
   * - tie cells
     - 176

Floorplan
---------

Both map rows moved 48.00 um (100 sites) west, so bank B3 ends 145.44 um
from the core's east edge and the 130 track pins, 123.84 um from first to
last, stand 11.04 um clear of the bank and 10.56 um of the core's edge. The west row
end is 49.44 um. The south gap spans 908.16 to 1,157.76 um and holds the core
clock pin at 1,032.96 um. The macro placement and pin scripts found every
object by query and stopped on no check.

The 40 spare islands stand on an 8 by 5 grid, each moved to the nearest row
piece with room. Twenty landed within 2 um of their grid points and the
farthest 105 um away, beside the map rows' keep-outs.

Stage 1 of the pass-through was fenced at (958.08, 34.02) to (1,107.84,
166.32) um in the south gap and stage 2 at (958.08, 1,186.92) to (1,107.84,
1,319.22) um in the north gap, each 149.76 um wide and filled to about half.
A first try with regions over each half of the core stopped global
placement: a region that holds cells is closed to all others, so the rest of
the netlist had no rows.

Trees
-----

Timing-driven global placement had already buffered the reset and scan
enable nets (1,475 and 1,483 buffers and inverters in the second run). The
tree script took them out and built its trees again from the loads: the core
reset 8,118 pins under 1,160 buffers in 4 levels, the fabric reset 51 pins
under 7 buffers in 1 level, and ``scan_en`` 8,392 pins under 1,201 buffers
in 4 levels behind its port buffer.

In the first two runs, the placement's repair put chains of up to 16 fanout
and slew buffers into these trees (core reset 21 levels, ``scan_en`` 18 after
the clock tree's repair), because the router's repair buffers nets into reset
pins against crosstalk, which no limit asks for. The trees' buffers and nets
are now kept from the repairs, and ``make tree-levels`` read 4 levels for
the core reset, 1 for the fabric reset and 5 for ``scan_en`` on the global
route.

Released grades
---------------

The shared macro placement takes the row shift and the shorter row end from
settings that only this grade gives, the scan stitch leaves out unclocked
flops named as spares, and the tie sharing leaves the islands' own ties
alone. The released grades have no such settings and no spare before their
ECOs. With these changes, a copy of the working tree built all four released
grades, and ``make release-def-compare`` passed on each:

.. code-block:: text

   PASS  release DEF: equal, f3d9cbd4c376e8c44586da8ed4aecfd260dc59060a75d51142b71a174a279aff   (lanes2)
   PASS  release DEF: equal, 39dab7711ca0e2eb8a05931210e3ebdc26f89c0e5a50579cf467faa12c48422a   (lanes4)
   PASS  release DEF: equal, d540e36f9e050c43e318f7c6e63b7d1a2db8946e7ca4ab0871209b04c3f02123   (lanes4_eco)
   PASS  release DEF: equal, 4e904929824b3747a1a60fe28e032de528d24694cb37993414dd9c1f930ca3a2   (lanes4_metal)
