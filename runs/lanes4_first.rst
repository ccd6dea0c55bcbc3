Four-lane grade: first layout
=============================

Run ``lanes4-first`` is the first layout of the four-lane grade
(``make eco GRADE=lanes4 THREADS=8`` at commit ``b13ec07``). It was first
built at ``c4ea401``; the clock pass's change below makes no bridge on this
placement, and the rebuild gave the same sign-off slack to the picosecond. It decided three things: the RTL change for the rate
with large events, that the floorplan needs no guide for the lanes, and the
clock pass's fix for a bridge over TopMetal1 found on a second draw.

Rate with large events
----------------------

The locked testbench passed every run at four lanes on the RTL of release
1.0 (``make bench-lanes4``, workload 1,024 cycles per track), but its events
of 260 to 310 hits hide the hit path. The large-event testbench sends 24
single-track events of 2,048 hits at one beat a cycle. On that RTL it
failed at four lanes:

.. code-block:: text

   FAIL  LANES 4 large events: track_cycles 1079.5, lanes 4, largest_interval 1135,
         ERROR: mean interval 1079.5 core cycles exceeds 1024 at 4 lanes (core cycle 29188)

The intervals alternated between 1,024 and 1,135 cycles. A track's setup
waited until its event was complete, and the event's hit buffer is refilled
only after the replay of the track two before, so every second walk started
late. In commit ``c4ea401`` the setup and walk start on the track alone and
only the replay waits for the event. A first version let every track run
ahead of its pairing, and the locked bench's ``core_reset`` run then failed
at both lane counts ("the moment for the reset never came"): with hits held
back, the engine took all seven tracks before the first hit arrived, so the
track port never moved after the hits were released. The engine now takes
the next track only once the previous one is paired. Afterwards:

.. code-block:: text

   PASS  LANES 4 large events: track_cycles 1024.0, lanes 4, largest_interval 1024
   PASS  LANES 2 large events: track_cycles 2048.0, lanes 2, largest_interval 2048

and the locked bench passed all eleven runs at two and four lanes, with
coverage and mutants passing at four lanes (``make signoff-ci GRADE=lanes4``).

Size and floorplan
------------------

Synthesis of the grade gave 41,498 cells, 8,201 of them flops (37,101
cells at two lanes before the change). Placement held 47,339 instances at
53.9% utilization, and the routed block 49,223 instances (904,487 um2 of
cells) at 54.7%. The specification's planned size of the grade, 49,200
instances at 55%, comes from these figures.

The placer was left free. It put all four lanes north of the B row and east
of the hit buffers, around the south end of the pass-through corridor
(lanes 0 and 2 at x = 1,054 and 1,219 um in the corridor, lanes 1 and 3 at
1,319 and 1,494 um east of it, all near y = 370 um). The floorplan document
gives the table. The global route was read before the layout was taken. It
ended with one gcell edge at its capacity (18 of 18 tracks) at x = 2,009 um,
y = 749 um, in the configuration registers, and no overflow in the corridor or
either gap:

.. code-block:: text

   violation type: Vertical congestion
       comment: capacity:18 usage:18 congestion:1
       bbox = (2008.8000, 748.8000) - (2016.0000, 756.0000) on Layer -

Timing
------

Sign-off's slack and electrical checks on the final layout
(``signoff run ... -D grade=lanes4 --only slack,electrical``) passed:
setup +0.942 ns and hold +0.068 ns, against +0.873 ns and +0.091 ns for the
two-lane grade's layout at the same commit. ``make path-classes`` gives the
worst path of each class (slow corner for setup, fast for hold). The main
ones:

.. list-table::
   :header-rows: 1

   * - class
     - setup slack
     - hold slack
     - limited by
   * - hit buffer read
     - 0.934 ns
     - 2.128 ns
     - the SRAM's clock-to-output, 6.77 ns of the period
   * - map buffer reads
     - 1.168 ns
     - 2.044 ns
     - the SRAM's clock-to-output
   * - front end to lanes
     - 1.074 ns
     - 0.175 ns
     - logic depth, 29 stages
   * - lanes inside (worst, lane 2)
     - 1.192 ns
     - 0.161 ns
     - logic depth, 27 stages
   * - lane 0 map write (A0, B0)
     - 2.777 ns
     - 0.108 ns
     - distance, 1,410 um to the bank pins; hold of the SRAM pins
   * - lane 1 map write (A1, B1)
     - 4.701 ns
     - 0.095 ns
     - distance, 997 um; hold of the SRAM pins
   * - lane 2 map write (A2, B2)
     - 3.363 ns
     - 0.094 ns
     - distance, 1,394 um; hold of the SRAM pins
   * - lane 3 map write (A3, B3)
     - 4.399 ns
     - 0.089 ns
     - distance, 1,682 um; hold of the SRAM pins
   * - ring setup
     - 1.106 ns
     - 0.215 ns
     - logic depth, 27 stages
   * - histogram bin update
     - 1.399 ns
     - 0.263 ns
     - logic depth
   * - lookup crossbar
     - 1.428 ns
     - 0.212 ns
     - logic depth
   * - pass-through stage 1 to 2
     - 6.924 ns
     - 0.124 ns
     - nothing close
   * - hit port in, out
     - 1.697, 2.523 ns
     - 0.109, 0.267 ns
     - the 4.2 ns port budget
   * - result port in, out
     - 1.883, 2.923 ns
     - 0.178, 0.185 ns
     - the 3.7 ns port budget
   * - core reset recovery, removal
     - 2.688 ns
     - 0.646 ns
     - distance of the reset tree

The map writes have 2.8 ns or more of setup slack although lane 0 writes
banks 1.4 mm away, so the lanes need neither their own columns nor a register
stage on their start values. The worst hold (0.089 ns) is a write into an
SRAM's data pins, whose hold time is about 0.31 ns at the fast corner. The
report's limit column names the largest term of each path by a rule of thumb,
and it shows one path per class.

Rules and clock tree
--------------------

.. code-block:: text

   Clock routing: PASS, 0 violations
   Cell spacing: PASS, 0 violations
   Metal5 tracks: PASS, 0 violations

The core clock tree has 1.873 ns of insertion and 0.443 ns of skew at the
slow corner (0.796 ns and 0.192 ns at fast), and each SRAM's clock leads the
flops at its pins by 0.32 to 0.39 ns.

Second draw
-----------

The same netlist placed with ``PLACE_SEED=2`` first had one clock routing
violation:

.. code-block:: text

   violation net clknet_leaf_0_core_clk: TopMetal1 shape of 3.30 um at (975.50, 422.13) away from a cell pin

The clock pass's diodes left two antenna violations on ruled nets, and its
bridge step lifted a Metal5 trunk over TopMetal1, which the rule forbids.
Commit ``b13ec07`` blocks TopMetal1 while the bridges are made, so such a pin
goes to the hand-placed diodes. The draw then had 0 violations of each rule
(two diodes placed by hand, no bridge), setup +0.904 ns and hold +0.081 ns.
The change also moves the two-lane layout, whose clock pass had used one
bridge (on Metal5) and now places one diode by hand; its rules stay at 0.

Pictures
--------

``runs/lanes4/layout.png`` is the routed layout and
``runs/lanes4/placement.png`` the placement by unit, with each builder lane
in a colour of its own (``make picture placement-picture GRADE=lanes4``).

Not done here
-------------

The whole sign-off of the grade and its hand-off views are recorded with
release 1.1. No area recovery was tried, since the grade closes in the slot.
