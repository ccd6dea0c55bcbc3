Design review
=============

The plan was reviewed before design work against the requirements, by working
concrete cases through it. Each row gives the failing case, its severity, the
change made to the plan and the test or run that shows the change. Rows R1 to
R12 come from the first review of the plan. Rows S1 to S5 come from a second
reading of the plan and the requirements, in which nothing was run; each was
then tested on the design as it stands. Rows G1 to G5 come from the review of
the four-lane grade, rows E1 to E5 from the review of the release 1.2 ECO, and
rows M1 to M5 from the review of the release 1.3 metal fix.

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
     - ``CONTROL.ENABLE``, cleared by core reset, gates the track port, and
       the hit port opens when it is first set after the reset. Load the
       table, then set it.
     - Bench run ``test=core_reset``: both ready outputs stay low after reset
       until ``ENABLE`` is written.
   * - S2
     - A core reset after beat 60 of a 100-beat event loses the stored hits,
       and beats 61 to 100 are then stored as the whole event 7. Its tracks
       match by number and are measured on 40% of the hits.
     - high
     - A ``hit_first`` flag on the hit port. After a core reset beats are
       discarded and counted until one has ``hit_first``; pairing then drops
       the tracks of the cut event.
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
       bridge counts 16 of its changes, or 16 changes of an echo that the core
       returns on request (row N2), before it requests again, so the core has
       finished any request that it took.
     - ``make bench-clock-ratio``: the fabric reset run at fifteen core clock
       periods from 7.4925 to 60 ns.

Four-lane grade
---------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - At four lanes, with single-track events of 2,048 hits at one beat a
       cycle, a hit buffer is freed only when the replay of the track two
       before ends, and the refill takes 512 cycles. The setup waited for
       the event to be complete, so walks started more than 1,024 cycles
       apart. The locked bench's events of 260 to 310 hits hide it.
     - high
     - The setup and the walk of a track start on the track alone; pairing
       follows, and only the replay waits for the event's hits. At most one
       track is set up ahead of its pairing.
     - ``make bench-large-events GRADE=lanes4``: 1,024.0 cycles per track
       (1,079.5 on the RTL before the fix, which the check failed); the
       locked bench at two and four lanes.
   * - G2
     - A register stage on the lanes' start values would make a walk after
       reset or a pause start with the previous track's values, because
       ``start`` can follow ``load_next`` by one cycle.
     - high
     - No stage was added: the first four-lane layout met setup with
       0.94 ns to spare, the write and start paths included. Should one be
       added, ``load_next``, ``next_full`` and ``start`` are delayed with it.
     - The locked bench at four lanes (first track after reset, and after a
       pause) on the grade's RTL and netlists in its sign-off.
   * - G3
     - A parameter override can't reach sign-off, since the bench may not
       override a parameter and a netlist keeps no ``LANES``. Sign-off's
       bench, mutants and RTL check would run two lanes against a four-lane
       netlist, and both grades would share one record of figures.
     - high
     - The top's ``LANES`` default is ``CHERENKOV_LANES``, which the grade's
       design description defines and synthesis and equivalence read.
       Sign-off leaves ``BENCH_LANES`` unset. The grade is the sign-off
       variant ``cherenkov_engine-lanes4`` with its own record.
     - The grade's sign-off: ``FIGURE lanes 4``, its RTL check and its own
       record of figures.
   * - G4
     - Lanes 0 and 1 can't stand between their banks, since the hit buffers
       and their channel fill the west end of the band. Placed at one row,
       they write the other row 800 to 1,000 um away across macros that
       block Metal1 to Metal4, or they crowd the pass-through corridor,
       whose north gap overflowed in run ``pass-regions``.
     - medium
     - Lanes 0 and 1 stand east of the hit buffers beside the corridor.
       Global-route overflow in the corridor and both gaps is judged before
       a placement is taken.
     - Placement and global route of the grade in run ``lanes4-first``,
       with the lane positions, the overflow and the write paths in its
       record.
   * - G5
     - Dropping the reset of datapath registers recovers almost nothing:
       every flop has a reset pin, so ties replace the reset tree's leaf
       buffers. The pass-through, configuration defaults, histogram bins,
       valid and state bits must keep their reset.
     - medium
     - The candidate is dropped. Only field clock gates in the configuration
       registers remain as a candidate, and only with a report that shows
       the need; neither grade needed area recovery.
     - None needed, since the candidate is not taken up.

Release 1.2 ECO
---------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - About 490 spare cells and 147 ties beside a patch of about 140 cells,
       held to one cap of twice the patch's estimate, fail the ECO's goals
       by plan.
     - high
     - The functional patch keeps its cap: ``patch_cells_added``, the added
       cells less the 637 planned spares and ties, at most 284 (twice the
       estimate of 142), and ``patch_nets_rerouted``, the rerouted nets less
       the 147 spare tie nets, at most 594. The spares are counted island by
       island on their own.
     - The goals of the sign-off variant ``cherenkov_engine-lanes4_eco``
       and ``make spare-check GRADE=lanes4_eco``.
   * - E2
     - One unstitched scan flop in each spare island would make the scan
       shift check report flops in no chain and fail the floorplan check's
       chain item.
     - high
     - Spare flops are named ``spare_*``. The scan shift check, the
       floorplan check and the hand-off's scan views skip and count them,
       and give the reason where they skip. Every other scan flop outside a
       chain still fails.
     - ``make scan-shift`` and ``make floorplan-check-final`` on the ECO
       layout (49 spare flops skipped), and ``make check-cases-spare`` with
       a loose ordinary flop, which both checks fail.
   * - E3
     - The locked bench's ``events`` run sends a ``no_track`` transfer with
       random segment bits and no hit event, which gives a result with
       ``dropped`` and ``no_track`` both set. RTL and model patches could
       disagree on the segment there.
     - high
     - The segment is 0 whenever ``no_track`` is set, dropped or not, and
       the track's segment on every other result. The RTL stores 0 in the
       order queue for a ``no_track`` transfer.
     - The patched bench's ``events`` run, bit-exact against the patched
       model. A copy of the RTL that does not clear the segment on a
       dropped ``no_track`` result fails that run.
   * - E4
     - Hanging the 32 new queue flops on a leaf with room beside the engine
       control finds the histogram's gated leaves. A flop there is written
       only when its bin counts, and results carry stale segments.
     - high
     - Every leaf of the order queue is full, so the new flops get four
       leaf buffers of their own, hung on ungated branches of ``core_clk``
       above the queue's leaves that have room under the fanout limit of 8.
     - ``make clock-trace GRADE=lanes4_eco`` (each new flop reaches
       ``core_clk`` through buffers and the root's inverter pair only),
       ``make check-cases-clock-trace`` with a flop on a gated leaf, and
       sign-off's equivalence and bench on the ECO.
   * - E5
     - Synthesis keeps every register, so ``result_data[63:58]`` and the skid
       register's bits 63:58 are already flops with a constant next state.
       New flops for bits 61:58 would clash with them.
     - high
     - Bits 61:58 of both registers are changed registers: their cells,
       places, chain positions and clock leaves stay, and only their data
       input cones are replaced. The ten gates of the old cones, which then
       drive nothing, are removed. The 32 flops of the queue's segment field
       are new.
     - Sign-off's equivalence and ``[frozen]`` table on the ECO layout.

Release 1.3 metal fix
---------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - With ``REVISION`` = 1 the locked bench's power-on check of
       ``CAPABILITY`` bits 31:4 fails in every run, as do its exact
       ``CAPABILITY`` checks after writes, the large-event bench's same
       check and ``STATUS`` = 0 with a result waiting (now 0x4). A bench
       patch that touches only the model cannot keep the existing checks.
     - high
     - The bench patch changes only the contradicted literal checks, each to
       the full new value, in both benches, and lists each with its reason.
       ``STATUS`` stays out of the untimed model. Where a check follows a
       drain, bit 3 is taken from the model's held hit events.
     - Run ``metal-bench``: the twice-patched bench (12 runs) and the
       large-event bench at four lanes pass, and its record ("Release 1.3:
       the metal fix's bench patch", section Changed checks) lists the
       changed checks. One check changed that the plan did not list:
       ``STATUS`` with a track waiting for hits (0 to 0x2), because the
       track sits in the result-order queue.
   * - M2
     - ``event_valid`` falls at the edge after the engine control takes the
       event as current, so a single held hit event would read bit 3 = 0. A
       track waiting for hits sits in the order queue, not the track queue,
       so ``STATUS`` would read 0 with no bit set.
     - high
     - Bit 1 is the track queue or the order queue not empty (the terms of
       ``IDLE``), and bit 3 the hit input's event valid or the current-event
       valid. The interface document gives the bits that each stall shows.
     - The directed cases of the status run in run ``metal-bench``: a track
       waiting for hits, hit events waiting for tracks, a blocked result
       port, and reads swept around a track's entry and an event's
       hand-over. Nine hand-made mutants of the new logic fail it.
   * - M3
     - ``nets_rerouted`` counts each tie net that a used spare input leaves.
       About 20 cut tie nets beside about 50 rerouted nets break a cap of
       twice 30 by plan, and raising the cap later would relax a target.
     - high
     - The connection list names the tie nets that it cuts (27). The goal
       takes them off and caps the rest at twice the mapped nets, 96 for
       48.
     - The metal grade's goals in its sign-off: 78 nets rerouted, 51 of 96
       once the tie nets are taken off, and no cell added, removed, resized
       or moved, in the sign-off of run ``metal-first``.
   * - M4
     - ``[frozen]`` compares the clock tree's cells, places and sinks, not
       its wires. A new net crossing the trunk can rip up a double-width
       clock segment, and the leaf arrival that moves eats into 0.068 ns of
       hold that no added cell may repair.
     - medium
     - Clock nets are held as routing obstructions during the reroute, and
       ``make clock-wire-check`` compares each clock net's pins, options and
       wire elements with release 1.2's. It fails a moved wire, a DEF
       without clock ports and release 1.1's layout.
     - Run ``metal-first``: 1,879 clock nets equal to release 1.2's, and
       hold at fast +0.069 ns (release 1.2 +0.068 ns), and the clock routing
       rule at 0 on the final layout.
   * - M5
     - The new bits are live and ``IDLE`` is registered, so in the cycle
       after the last result leaves a read returns 0 with no bit set.
     - low
     - The interface document states the one-cycle lag and that software
       reads ``STATUS`` twice before it acts on 0.
     - The status run in run ``metal-bench``: of 36 reads while the last
       result leaves, at least one must read 0, and a second read right
       after each must read 0x1.

Rows M1, M2 and M5 rest on run ``metal-bench``, which ran the bench, coverage
and mutants of the grade but not its layout. Rows M3 and M4 rest on the whole
sign-off of run ``metal-first`` (``SIGNOFF PASS``) and its project checks,
which the record of that run gives.

Release 1.4 test protocol
-------------------------

The plan for release 1.4 (the protocol's cycle order of force, strobe and
pulse, and shift constraints to match, for every grade) was reviewed with
three findings. The fix column says what was done; the last column names the
check and the run that cover each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - A capture cycle that pulses both clocks at 20 ns: at fast the core
       registers are clocked about 0.47 ns after the fabric registers (mean
       arrivals 0.677 against 0.204 ns in run ``closure``), so the bridge's
       request flop changes before the core side's first synchronizer stage
       samples it, and the held address and write data race the same way.
       The shift constraints declared hold between the clocks false ("no
       phase relation"), and the scan simulation drove both clock pins from
       one net, so nothing saw it.
     - high
     - One capture procedure for each clock, the other held at 0; the false
       hold paths rest on the written reason that the clocks never pulse in
       the same capture cycle; ``protocol-timing`` fails a capture that
       pulses both. Shift still pulses both, since no chain crosses between
       the clocks. The scan simulation drives the two clock pins apart.
     - ``make protocol-timing`` on every grade's protocol, with its bad
       input ``protocol_both_clocks``; ``make scan-shift``, whose core
       capture must leave the fabric chain as loaded, with its bad input
       ``scan_shift_both_clocks``. Run ``test-protocol``.
   * - P2
     - ``make release-def-compare`` checked only the bases of the two ECO
       grades: ``lanes4_eco`` never compared its own DEF with release 1.2's,
       and ``lanes4_metal``'s own checksum (run ``release-1.3``) was in no
       input of the check.
     - medium
     - Each grade's own final DEF is held to its release's checksum as well
       as its bases, with release 1.3's checksum committed beside the
       others.
     - ``make release-def-compare`` for all four grades, and its bad-input
       case on each DEF that the metal grade compares, its own included
       (``release_def_lanes4_metal``). Run ``test-protocol``.
   * - P3
     - Two bad inputs of ``protocol-timing`` stopped meaning anything: the
       "force at the edge" case moved the force to 0 ns, now the correct
       time, and the fabric clock case edited a ``create_clock`` line
       without ``-waveform``, which the hand-off SDC now writes.
     - low
     - The bad inputs move to the new waveform: a force at the rising edge
       (20 ns), and the fabric clock's waveform edited to the first quarter
       period (``{0 10}``); the cycle of releases 1.1 to 1.3 and a late
       strobe join them.
     - ``make check-cases`` with the protocol cases, on every grade. Run
       ``test-protocol``.

Release 2.0 compact grade
-------------------------

The plan for release 2.0 (the four-lane engine of release 1.3 laid out anew
in a slot about 15% smaller, as the grade ``lanes4_compact``) was reviewed
with four findings.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The plan said that the limits apply unchanged while it moves the
       outline from the specification's 52% to 65%. At 52%, release 1.2's
       placed area (1,853,644 um2) needs a core of about 3.56 mm2, so no die
       of 2.964 mm2 meets both.
     - medium
     - The 65% outline is the grade's own target, in place of the 52% for
       this grade alone, as the specification (section Release 2.0 compact
       grade) and the README say. The released grades keep the 52% outline,
       and the locked die-area goal binds the compact grade too, beside its
       own goal of 2,964,000 um2 and a utilization of at least 64.5%.
     - The grade's sign-off goals (``die_area_um2`` and
       ``core_utilization``) and the locked die-area goal, with the
       utilization and die area beside the released grades' in the README.
       Runs ``compact-first`` and ``compact-closure``.
   * - D2
     - A script shared with the released grades that derives the bank row
       from the boxes can land half a site away on release 1.0's die, which
       is 4,921 tracks wide, and move all eight banks of every released
       DEF. The same holds for regions, trees and spares placed by a shared
       stage.
     - high
     - The grade's new steps are its own scripts (``flow/compact``) or
       settings that only its configuration gives: the row shift and the
       shorter row end in the shared macro placement, the abstract's supply
       layer, the floorplan check's targets. The shared scan stitch and tie
       sharing leave out spare cells by name, which the released grades do
       not have before their ECOs. Each change to a shared script was made
       after ``make release-def-compare`` showed all four release DEFs
       equal.
     - ``make release-def-compare`` on all four released grades, in the
       records of runs ``compact-first`` and ``compact-closure`` and in the
       release run.
   * - D3
     - Spares now stand in the design before global placement, which CI's
       flow reaches. Their flops have tied data, scan and reset pins and no
       clock, so CI's endpoint check, the clock tree report and the level
       count would meet them as registers, and the endpoint check would
       fail.
     - medium
     - The flow check, the clock tree report and the level count name each
       spare pin and unclocked spare flop with the reason and do not count
       it, and still fail on any other unconstrained endpoint or unclocked
       register.
     - CI's flow check on the compact grade's placement, and
       ``make check-cases-flow-spares`` (in CI) with its bad inputs: a
       spare listed in use and a logic flop with its clock cut, in each
       mode. ``check-cases-clock-spares`` and ``check-cases-tree-levels``
       do the same for the clock tree report and the level count.
   * - D4
     - A bank row centered in the 2,131 um core leaves about 128 um from B3
       to the die's east edge, and the 130 track pins at 0.96 um with 10 um
       from the bank need about 135 um.
     - high
     - Both rows move west together, by 48.00 um, since the pin script
       centers the track port between B3 and the core's east edge with 10 um
       on each side. Bank A_k stays above B_k, both gaps keep 249.60 um, and
       the core's middle stays inside the south gap.
     - The floorplan check's gap, row end, clock pin and track pin items on
       the compact grade, and the pin table in the floorplan document
       (section Compact grade). Run ``compact-closure``.

Release 2.1 low-power grade
---------------------------

The plan for release 2.1 (release 1.3's function with its power spent for
nothing taken out in the RTL, laid out in release 2.0's slot as the grade
``lanes4_lp``) was reviewed with five findings.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - Sign-off prices the SRAM clock pin's ``when`` states from the product
       of pin duties, as if ``A_MEN``, ``A_WEN`` and ``A_REN`` were
       independent, while the wrappers tie ``A_REN`` to the inverse of
       ``A_WEN``. A change of the enable functions alone could move the
       figure by several mW with no access saved, and write-combining is
       credited with less than 42 pJ a write predicts. Each ``A_BM`` and
       ``A_DIN`` toggle costs energy whether or not the bank is enabled, and
       the lanes' half select flipped 256 mask pins in both buffers in every
       walking cycle.
     - high
     - The wrappers keep release 2.0's enable functions. The breakdown gives
       an access-counted SRAM energy beside sign-off's macro figure, and each
       SRAM change is credited with the smaller of its two savings. The mask
       is a constant full word, and the data pins of a bank that is not
       written are held at 0.
     - ``make power-breakdown`` before and after (runs
       ``power-breakdown-2.0`` and ``lp-closure``), and the patch's diff, in
       which ``sram_512x32.v`` and ``sram_512x64.v`` do not change.
   * - L2
     - A lane writes a word's two pixels in consecutive cycles and every line
       ends on half 1, so a flush of a held half at a walk's end or a buffer
       swap can never fire, and would leave an unreachable branch and mutant
       survivors. Map reads and hit replay already skip invalid slots and
       beats.
     - low
     - No flush and no change to reads. Each port asserts that a held half
       is completed in the next cycle (``hold_pixel |=> write``).
     - That assertion in every run of the bench, with the large-event bench.
   * - L3
     - The plan held the grade to every target of release 2.0, whose own
       goal was a utilization of at least 64.5%, while the slot is fixed and
       no change removes cells (combining adds flops).
     - low
     - The grade's goals are power, rate and die area. Utilization is
       reported.
     - The grade's sign-off goals (``power_mw``, ``bench_track_cycles``,
       ``die_area_um2``).
   * - L4
     - A new gate's enable stuck at 1 changes no function in most units, so
       no functional bench sees it, and sign-off's mutant draw can draw it.
     - medium
     - Each new gate carries an RTL assertion that its clock rises only on
       its enable, and ``make gate-edges`` counts each new gate's edges over
       the workload's idle window. Sign-off's mutant check ran on the patched
       copy before the first layout. The entry gate of the track queue is an
       exception: open, it writes the youngest track over the head entry
       when all four are full, and the bench fails too.
     - ``make gate-edges`` and ``make check-cases-gate-edges`` (a map port's
       read gate and the track queue's entry gate tied open, the pin gate
       renamed), both in CI, and sign-off's mutants on the grade (run
       ``lp-mutants``: 28 of 30 and 19 of 20, bars 26 and 14).
   * - L5
     - A fifth layout grade's synthesis, placement and checks would add about
       2.2 minutes to CI's 20.1.
     - low
     - The low-power grade's flow takes the compact grade's place in CI,
       since both take the compact slot's settings and release 2.0's inputs
       are frozen. CI also runs the grade's bench, coverage, large-event rate
       and the gate edge count. The README says what CI runs for each grade.
     - CI's time in the README.

Release 2.2 speed grade
-----------------------

The plan for release 2.2 (release 2.1's engine at 7.5 ns in release 2.0's
slot, as the grade ``lanes4_fast``) was reviewed with six findings.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The SRAM clock lead is planned skew, and the 0.6 ns skew target counts
       every register and SRAM clock pin. A lead of 0.6 ns on release 2.1's
       tree would have given about 0.75 ns of skew.
     - high
     - The target stays over every sink and caps the lead. The lead is the
       grade's flow setting (``SRAM_CLOCK_LEAD``), and the clock tree report
       prints it beside each macro's measured lead.
     - ``make clock-tree-report``: 0.629 ns at slow with 0.45 ns asked (run
       ``fast-trial``, fails), 0.548 ns with 0.38 ns (run ``fast-final``);
       each macro's lead in the closure record.
   * - F2
     - The read budget was derived from a mean clock-to-output, where the
       worst slew and load give 6.61 ns and 6.92 ns with the derate, so it
       is 0.03 ns plus the lead at 7.5 ns.
     - medium
     - The specification states 6.92 ns, and the lead is sized from the
       measured read slack.
     - The read classes at slow in the closure record's final table.
   * - F3
     - The path class report needed a routed database and left out the
       bridge crossings, and without the lead and the gates' latency the
       trial's SRAM reads and gate enables read wrong.
     - medium
     - ``make path-classes-placed`` reads a placed database with estimated
       parasitics, ideal clocks, the grade's lead on every SRAM clock pin
       and -0.356 ns on every gate's clock pin (``make gate-latency`` on
       release 2.1's layout), and both modes gained the two crossing
       classes.
     - The trial record's class table, and ``make
       check-cases-paths-placed`` (seven bad inputs).
   * - F4
     - The hit path has seven cycles against the limit of 8, so only one
       class can take a stage, and a pipelined bin update breaks register
       matching with release 2.1.
     - medium
     - The bin update reached +0.895 ns once routed, so no stage was added
       and the hit path keeps seven cycles. The grade takes no RTL change,
       so every unit is release 2.1's.
     - ``make hit-latency-check`` (seven stages), the locked bench, and the
       grade's patch list, which is release 2.1's.
   * - F5
     - At 7.5 ns the fabric clock's 20 ns is exactly 8 core periods to 3, so
       the bench's clocks meet in three alignments only.
     - low
     - The bridge clock-ratio runs add 7.4925, 7.5 and 7.5075 ns. The
       sign-off bench sees three alignments.
     - ``make bench-clock-ratio`` (eleven periods, all pass).
   * - F6
     - The plan set CI at about 25 minutes and gave a false reason for the
       low-power grade's layout leaving CI.
     - low
     - CI aims at 20 minutes. The low-power grade's layout leaves CI because
       its inputs are frozen and ``make release-def-compare`` holds its DEF,
       and its bench stays. The speed grade's bench, coverage and layout
       through placement enter.
     - CI's time in the README.

Release 2.3
-----------

These faults were found by simulating the RTL against the interface
document. Every grade up to release 2.2 has them. The interface document, the
specification and the integration notes describe each fix.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - N1
     - ``ENABLE`` is cleared while an accepted track waits for its event.
       ``hit_ready`` followed ``ENABLE``, so the event never arrived, ``IDLE``
       never came and the table change procedure never reached its write.
       Once ``ENABLE`` was set again, the rest of an event in arrival was
       discarded and its track dropped.
     - high
     - ``ENABLE`` gates the track port alone. The hit port opens when
       ``ENABLE`` is first set after a core reset and stays open, and beats
       are discarded only after a core reset and between events.
     - The locked bench's ``registers`` run, and ``make bench-interface``
       (``enable_waiting``, ``enable_arrival``).
   * - N2
     - With the core clock at 10 ns, exactly twice the fabric's rate, the
       tick's samples never change, so the first access after a fabric reset
       waits for ever and holds the whole AHB bus.
     - high
     - The bridge also counts changes of an echo that the core returns on
       request, which changes only when asked. Either count of 16 ends the
       wait, and away from the 2:1 ratio the tick's ends first, so the wait
       is unchanged there.
     - ``make bench-clock-ratio`` (fifteen periods) and ``make
       bench-interface`` (``fabric_reset_ratio`` at 9, 9.99, 10 and 10.02 ns).
   * - N3
     - A master that runs through a fabric reset puts its next write's
       address phase on the bus while the bridge is in reset. The held
       address took it, and the core, which had already caught the cut
       write, wrote the cut write's data to the next write's field.
     - high
     - The address phase is taken into registers of the bridge's own. The
       address, direction and write data towards the core load only in the
       cycle that raises the request, after the acknowledge has fallen and
       the wait has passed.
     - ``make bench-interface`` (``fabric_reset_write``, 128 reset offsets at
       8.3167, 7.5 and 7.507 ns).
   * - N4
     - The catch flop that holds ``ahb_hreadyout`` low is released by the
       raw reset pin while its input can be 1, so a release inside its
       recovery window could leave ``HREADYOUT`` undefined. The written
       reasons claimed the input was 0.
     - medium
     - ``ahb_hresetn`` must rise synchronously to ``ahb_hclk``, as AHB-Lite's
       HRESETn does, within the AHB-Lite inputs' 8.0 ns. The functional
       constraints time its release with recovery and removal into the catch
       flop and the fabric reset synchronizer.
     - Sign-off slack (recovery and removal) of each offered grade, and
       ``make reset-release-check``.
