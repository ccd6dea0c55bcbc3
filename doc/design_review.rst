Design review
=============

The plan was reviewed before design work against the requirements, by working
concrete cases through it. Each row gives the failing case, its severity, the
change made to the plan and the test or run that shows the change. Rows R1 to
R12 come from the first review of the plan. Rows S1 to S5 come from a second
reading of the plan and the requirements, in which nothing was run; each was
then tested on the design as it stands.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With four-entry bank queues and a stall only when a queue is full, a
       ring whose hits put three requests into bank 0 in one beat and three
       more in the next loses hits, and the registered stall lets beats in
       flight through.
     - high
     - Eight-entry queues beside the replay. A beat is admitted only when
       every bank's free entries cover its requests and those of the beats
       in flight. The peak scan starts only when no read is outstanding.
     - Bench run ``test=conflicts`` (consecutive beats in one bank, checked
       against the model); overflow assertion in ``lookup_crossbar``.
   * - R2
     - The 64-bit hit word has no room for ``hit_keep``: a last beat with
       keep 0001 replays three stale slots, an empty event replays four
       phantom hits, and 600 beats of one hit each overrun 512 words.
     - high
     - ``hit_input`` packs kept slots into full words and keeps the event's
       hit count; the replay masks slots beyond it. An empty event stores
       nothing. Hits beyond 2,048 are dropped and counted.
     - Bench run ``test=partial`` (partial beats, empty events, events
       without tracks, over 2,048 hits one a beat).
   * - R3
     - Bank queues reorder requests, so two reads can return to one hit lane
       in one cycle.
     - medium
     - Histogram port k takes only bank k's reads.
     - Bench run ``test=conflicts`` against the model.
   * - R4
     - 1,025 cycles per track misses the rate (1,025 x 4 > 4,096), and a
       buffer change registered on its way to the banks costs exactly that
       cycle. Replay, drain, peak scan and clear had no budget.
     - medium
     - The builder runs back to back with double-buffered start values, and
       the buffer change is announced a cycle ahead. The specification
       budgets the per-track steps against 1,024 cycles.
     - Workload run printing ``FIGURE track_cycles``, held to the limit by
       sign-off; bench run ``test=boundaries``.
   * - R5
     - With two lanes taking quad positions 0 and 1, banks 2 and 3 are never
       written and odd rows read stale angles.
     - high
     - With two lanes, lane k takes column parity k and steps one row a
       cycle. Bank port k writes from lane (k mod ``LANES``).
     - The bench built and run at ``LANES`` = 2 (``make bench-lanes2``), and
       one synthesis at that value.
   * - R6
     - A core reset in mid-traffic restarts the event count of both streams
       at different points, so every later track pairs with the wrong hits.
     - high
     - An event number on both ports; events pair by number, and the older
       side is dropped and counted.
     - Bench run ``test=core_reset`` (resets at several offsets between the
       streams, first transfer after reset checked).
   * - R7
     - A one-cycle core reset during a waiting register access is missed by
       the fabric's sampled copy, and the bridge waits forever. An
       acknowledge can overtake the reset copy, and reset-cleared read data
       comes back with OKAY.
     - high
     - A core-side ready level, cleared by reset and set only after the
       request is seen low. The bridge answers ERROR while ready is low.
       Held registers have no reset.
     - Bench run ``test=fabric_reset`` (one-cycle resets of each domain at
       every phase of the handshake, access in the first cycle after each).
   * - R8
     - The SRAM pins lie on the bottom edge of the LEF, so a north row in MX
       and a south row in R0 turn every pin edge away from the core.
     - high
     - North row and upper hit buffer in R0, south row and lower hit buffer
       in MX.
     - The floorplan check (macro orientation, pin edge toward the core) and
       the layout picture.
   * - R9
     - The core clock pin in the middle of the south edge lay 77 um inside
       bank B2 with the rows flush west.
     - high
     - Both rows' gaps are centered on the core's middle.
     - The floorplan check (pin sides, gap) and the clock insertion-delay
       script.
   * - R10
     - The south gap held 276 pins for about 250 um of edge at two tracks a
       pin (265 um needed), beside the clock's double spacing and the straps.
     - medium
     - The track port moves to the south edge east of B3. The gap keeps 146
       pins.
     - Pin placement in the floorplan check and global-route overflow at the
       first placement.
   * - R11
     - Clock, ``scan_en`` and reset trees at a fanout of 8, ties on 918 SRAM
       pins and SRAM hold cells add 4,400 to 6,100 instances, so 3,000 of
       placement overhead and the 52% outline did not close.
     - medium
     - Expect 36,000 to 40,000 instances placed with four lanes; ties are
       shared; the outline is recomputed from the first placement; ``LANES``
       is set by the size rule.
     - Cell counts at the first synthesis and placement, in a run record.
       Ties are shared from run ``tie-share`` on (172 in place of 1,124),
       and the count stays open at 44,389 (``make instance-count``).
   * - R12
     - SRAM data and mask hold is 0.91 to 1.11 ns at the slow corner, not
       0.85. The 512 x 64 read margin is 0.94 ns, and 0.6 ns of skew at a
       macro would leave 0.19 ns for the wire.
     - medium
     - Each macro has its own leaf cluster with its bank-port flops, and its
       clock arrives about 0.3 ns early.
     - Slow and fast corner timing at placement, after the clock tree and at
       sign-off.

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - After a core reset the segment table is back at its defaults, yet
       ``track_ready`` and ``hit_ready`` rise at once. Tracks are measured
       with default centers of curvature and focal lengths until software
       has reloaded 96 fields, and their results look normal.
     - high
     - ``CONTROL.ENABLE``, cleared by core reset, gates both streams. Load
       the table, then set it.
     - Bench run ``test=core_reset``: both ready outputs stay low after reset
       until ``ENABLE`` is written.
   * - S2
     - A core reset after beat 60 of a 100-beat event loses the stored hits,
       and beats 61 to 100 are then stored as the whole event 7. Its tracks
       match by number and are measured on 40% of the hits.
     - high
     - A ``hit_first`` flag on the hit port. After a core reset, and when
       ``ENABLE`` rises, beats are discarded and counted until one has
       ``hit_first``; pairing then drops the tracks of the cut event.
     - Bench run ``test=core_reset`` (reset in mid-event, ``BEATS_DISCARDED``
       and the dropped results checked).
   * - S3
     - A one-cycle core reset while the bus is idle lets the fabric see ready
       low for only one cycle. A write accepted then gets ERROR but is still
       performed, and its late acknowledge completes the next read with old
       data and OKAY.
     - high
     - After reset the core keeps ready low for at least 16 core cycles and
       then until it sees the request low, and ignores requests while ready
       is low. The fabric starts a request only when it sees the acknowledge
       low.
     - Bench run ``test=fabric_reset`` (one-cycle core resets at every phase
       of a register access; an ERROR write must not take effect, every OKAY
       read must return the right data).
   * - S4
     - An event without tracks, or an event whose tracks are dropped, has no
       defined end on the result port, so a formatter that counts end marks
       files later results under the wrong event.
     - medium
     - ``result_data`` carries the event number and ``no_track`` and
       ``dropped`` flags. Every transfer on the track port gives exactly one
       result, and every event ends with exactly one result with ``end``.
     - Bench runs ``test=partial`` and ``test=core_reset`` check one result
       per transfer and one end mark per event.
   * - S5
     - A clock wire at double width on the Metal5 track next to a reserved
       one leaves a chip wire on the reserved track closer than the minimum
       spacing, while the block's own checks stay clean.
     - medium
     - A reserved track is kept clear by the width of a default wire plus the
       kit's spacing on each side, doubled beside clock nets; the check on the
       routed database measures that clearance.
     - The Metal5 track check on the routed database, seen to fail on a
       wire placed beside a reserved track.

Found in verification
---------------------

These faults were found by running the design, not by reading the plan. The
specification and the interface document describe each fix.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - A fabric reset cuts short a read that the core has already taken. The
       bridge comes out of reset, sees the acknowledge low because the core
       has not answered yet, and accepts the next read. The core's late
       acknowledge then completes the new read with the old register's
       data. The bench's fabric reset run showed it with the core clock at
       50 and 55 ns against the fabric's 20 ns.
     - medium (the specified clocks have a wide margin)
     - The core toggles a tick level in every cycle. After a fabric reset the
       bridge counts 16 of its changes before it requests again, so the core
       has finished any request that it took.
     - ``make bench-clock-ratio``: the fabric reset run at eight core clock
       periods from 8.3167 to 60 ns.
