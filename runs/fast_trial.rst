Speed grade: trial at 7.5 ns
============================

Release 2.1's RTL, with its five patches and no speed change, was
synthesized at a core period of 7.5 ns and placed in release 2.0's slot
through the low-power grade's settings, with scan flops, clock gates, 5%
derates and 0.25 ns of setup uncertainty (run ``fast-trial``, grade
``lanes4_fast``). Synthesis gave 41,690 cells with 8,361 registers, and its
estimate missed the clock by 0.001 ns on a hit buffer read.

Placed classes
--------------

``make path-classes-placed`` read the placed database with parasitics
estimated from the placement, ideal clocks, the planned SRAM clock lead of
0.45 ns on every macro clock pin and -0.356 ns on every clock gate's clock
pin (the median gate arrival less the mean register arrival on release 2.1's
final layout). Every class within about 0.8 ns of failing, and the nearest
ones past it:

.. list-table::
   :header-rows: 1
   :widths: 24 10 36 30

   * - class
     - slack
     - worst path
     - limited by
   * - hit buffer read
     - +0.304
     - ``u_hit_buffer1`` ``A_DOUT[8]`` to ``u_hit_replay.beat_hits[8]``
     - the macro's clock-to-output, 6.82 ns at its load
   * - builder lanes inside
     - +0.454 to +0.554
     - ``g_lane[2].radius[2]`` to ``g_lane[2].value[13]``
     - logic depth, 31 cells: the angle scale's 10 x 16 bit multiply in one
       stage
   * - map buffer B and A reads
     - +0.504, +0.536
     - ``u_map_b_bank2`` ``A_DOUT[19]`` to ``u_map_b_port2.q_data[19]``
     - the macro's clock-to-output, 6.74 ns
   * - ring setup
     - +0.553
     - ``operand_b[6]`` to ``low_product[24]``
     - logic depth, 32 cells: a 17 x 8 bit signed byte product
   * - front end to lanes
     - +0.564
     - ``u_map_builder.active_scale[11]`` to ``g_lane[3].value[13]``
     - logic depth, the same multiply from its other operand
   * - ``hit_*`` in
     - +0.718
     - ``hit_first`` to ``u_hit_input.hit_ready``
     - the port budget of 4.2 ns, with five cells after it
   * - histogram bin update
     - +0.725
     - ``index_valid[2]`` to ``counters[45].count[1]``
     - logic depth, 18 cells: decode, count of four and 12-bit add
   * - config registers
     - +0.846
     - ``u_result_output.sent`` to ``result_count[31]``
     - logic depth, a 32-bit count
   * - peak finder
     - +0.924
     - ``step[0]`` to ``bin[11]``
     - distance
   * - lookup crossbar
     - +0.998
     - ``u_engine_control.lookup_buffer`` to ``beat_store[38]``
     - logic depth
   * - bridge crossings, fabric to core
     - +1.084
     - ``u_ahb_bridge.address[3]`` to ``u_config_registers.bridge_read_data[2]``
     - distance, against the one-period bound of 7.5 ns
   * - every clock gate enable
     - +1.906
     - ``u_lookup_crossbar.beat_store[36]`` to an entry gate
     - distance

The worst setup slack was +0.304 ns, inside 5% of the period, so the trial
also went on through the clock tree, global and detailed routing and the
ECO, to show which classes the layout moves.

Fixes planned at placement
--------------------------

- SRAM reads: the planned lead, with each capture flop at its macro's pins
  (span 160 um at the hit buffers, about 60 um at the banks).
- Builder lanes and the front end to lanes: split the multiply across the
  angle scale stage and the saturation stage, which holds little logic, with
  no change of latency.
- Ring setup: nibble products in place of byte products, summed in the stage
  that sums the byte products today, with no change of latency.
- ``hit_*`` in: a region for the hit input's beat registers between the hit
  buffers, where release 2.1's worst path started.
- Histogram bin update: the hit path's one spare stage, if routing shows that
  it needs one.

The region was tried at placement (run ``trial-region``, a timing report of
its own with the lead and without gate latency): 287 registers fenced in the
channel left the hit replay's capture flops no room at the buffers' read
pins, and the hit replay fell to -0.188 ns and hit buffer 1's read to
-0.185 ns, where they stood at +0.30 ns and more without it. The region was
dropped. The hit input's beat registers stood in the channel without it in
247 of 287 cases, none of them above hit buffer 0.

Routed trial
------------

The routed trial (``make path-classes`` on the ECO's database) moved the
classes as follows:

.. list-table::
   :header-rows: 1

   * - class
     - placed
     - routed
   * - builder lane 2 inside
     - +0.454
     - +0.210
   * - front end to lanes
     - +0.564
     - +0.342
   * - hit buffer read
     - +0.304
     - +0.353
   * - ring setup
     - +0.553
     - +0.382
   * - builder lanes 0, 1, 3 inside
     - +0.463 to +0.554
     - +0.430 to +0.524
   * - map buffer A and B reads
     - +0.536, +0.504
     - +0.543, +0.583
   * - ``hit_*`` in
     - +0.718
     - +0.649
   * - peak finder
     - +0.924
     - +0.787
   * - lookup crossbar
     - +0.998
     - +0.865
   * - histogram bin update
     - +0.725
     - +0.895
   * - bridge crossings, fabric to core
     - +1.084
     - +1.399

The builder lanes' multiply and the ring setup's product are the worst
classes, both by logic depth, so both fixes stand. The bin update improved
to +0.895 ns once routed, so it needs no stage, and the hit path keeps its
seven cycles and its spare one.

Sign-off's timing groups on the routed trial (``--only
slack,electrical,clocks,routing,power``) passed:

.. code-block:: text

   figures: wire_length_um=3.2336e+06 power_mw=41.211 period_ns=7.5 setup_slack_ns=0.324 hold_slack_ns=0.077971

``make clock-tree-report`` failed at slow: insertion 1.828 ns, skew 0.629 ns
against 0.6 ns. The macros were clocked 0.48 to 0.55 ns ahead of the flops at
their pins, where 0.45 ns was asked, and the latest register was a histogram
bin behind its gate. With 0.35 ns of read slack at the hit buffers and
0.54 ns at the banks, the lead is set to 0.38 ns, which is expected to bring
the skew to about 0.56 ns for about 0.07 ns of read slack.
