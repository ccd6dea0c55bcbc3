Low-power grade: closure
========================

This record follows the low-power grade ``lanes4_lp`` (release 2.1) from its
patched sources to the final layout. The changes were chosen in run
``power-breakdown-2.0``. All runs used 8 threads in the main build unless
the table says otherwise.

=================  ==========================================================
run                what was run
=================  ==========================================================
``lp-mutants``     sign-off's ``lock``, ``design``, ``bench``, ``coverage``
                   and ``mutants`` on the patched copy, before any layout
``lp-first``       synthesis, placement and global route with the compact
                   grade's settings alone
``lp-signoff-1``   whole sign-off and project checks of the second layout
                   (corner keep-out, lighter Metal2 derating)
``lp-closure``     the final layout: ``--only routing,slack,electrical,power``,
                   the rule checks, ``make power-breakdown`` and the pictures
=================  ==========================================================

Sources and bench
-----------------

The patch applies after release 1.2's and release 1.3's patches, and the
locked bench passed every run with it at the first try (run ``lp-mutants``):
16 of 16 bench items, 1,024 cycles per track, coverage passing, and
sign-off's mutants 28 of 30 and 19 of 20 caught (bars 26 and 14), as release
2.0's. The three survivors lie in units that the patch does not touch (a
histogram bin gate's enable, one crossbar compare bit and the replay start
condition). The large-event bench gives 1,024.0 cycles per track.

``make equiv-release`` proves the track queue, ring setup, engine control,
a builder lane and the top with the map ports as black boxes equal to
release 1.3's, with the clock gates read from the library, and finds the map
port equal at its read flags and address. The port differs by design at its
SRAM enable, write, data and mask pins and at ``q_data`` between reads, and
agrees with ``q_data`` qualified by ``q_valid`` from reset. The checker does
not show that the engine reads ``q_data`` only under ``q_valid``, nor that
the combined writes leave the SRAM contents as release 1.3's writes do. The
locked bench stands for both.

Global route
------------

With the compact grade's settings alone (run ``lp-first``), global route
ended with 2 gcell edges 2 tracks over their adjusted capacity beside hit
buffer 0's north-east corner, with free tracks, where release 2.0 had one
edge one track over::

    [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.

The cells there belong to the histogram and the hit input, and the nets on
those edges join the channel above hit buffer 0 with the core: the channel
opens to the core only east of the buffer's corner, and its logic, placed
against the corner, took the same vertical tracks. A keep-out of 50 x 80 um
at the corner (``flow/lp/pre_place.tcl``) cleared the corner. The placer
kept every cell out of it, although a first version allowed 40% of its sites,
so it is written as a plain keep-out. The overflow then moved to the die
margin west of hit buffer 0 (7 edges, capacities of 4 and 19 tracks), where
hit input registers placed in the channel above the buffer reach their logic
below it by the margin. No cell needs Metal2 there for pin access, and free
tracks remained, so the grade derates Metal2 by 0.55 instead of 0.65
(``flow/lp/pre_global_route.tcl``). Global route then ends without overflow:
the first routes leave 3 edges over, and every incremental route after the
repairs stores no congestion marker::

    [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.
    [WARNING GRT-1279] This global route stored no congestion markers. ...

Setup at global route read +0.89 ns; hold was repaired with 25 buffers.

Routing rules and DRC
---------------------

Run ``lp-signoff-1`` passed every sign-off check but ``routing`` and ``drc``
(and ``record``, which needs the release run's ``--record``), and every
project check but two rules:

- ``M4.b`` (Metal4 space or notch 0.21 um) at (1,287.65, 947.07) and
  (1,287.65, 947.27), on ``clknet_leaf_24_core_clk``, in the router's check
  and the kit's deck alike. The clock wire widening had widened a tapered
  Metal4 piece 0.48 um beside a Metal4 via enclosure of the same net, which
  it did not treat as an obstacle. The grade's widening now keeps the kit's
  spacing to its own net's vias that the wire does not touch (option
  ``--own-spacing``, given by ``CLOCK_WIDEN_ARGS`` for this grade alone).
  A first version held every shape of the net to the spacing and left three
  pieces of another net narrow, which broke the clock rule.
- Clock routing and Metal5 tracks on ``clknet_leaf_3_core_clk`` at (72.86,
  380.98): a Metal5 jog beside the VSS strap at x = 73.96 um, 0.21 um from
  the end of a reserved track where the rule needs 0.42. The router clears
  an obstruction by the kit's spacing, not the rule's. The grade's detailed
  route set-up (``flow/lp/pre_detail_route.tcl``) lengthens each end of the
  reservations by the rule's extra spacing and half its extra width (91,770
  caps) while the clock nets are routed. A first version also grew the caps'
  height, which made the router taper 4,091 clock pieces and left 208
  narrow, so the caps keep the reservations' height.

Run ``lp-closure``: 23 tapered clock wires widened, 1 left narrow at a pin,
rules 0, 0 and 0, and sign-off's ``routing`` passes. Without the option, the
widening of every released grade's ECO DEF is byte for byte the same (the
two-lane, four-lane, ECO and compact grades' ``6_0_eco.def`` of release
2.0's clean build, widened by the old and the new script).

Timing
------

Setup is +0.179 ns at slow in ``func`` and +1.711 ns in ``shift``, hold
+0.069 ns at fast. The worst setup path ends at ``u_hit_input.partial[11]``,
which stands in the channel above hit buffer 0 at (210, 975) while its last
gate stands below the buffer at (211, 733): a 648 um wire around the buffer
through the west die margin, driven by an ``o21ai_1`` with a 2.1 ns slew.
The placer sees the two 242 um apart, through the buffer. Release 2.0 had
+0.875 ns. The path meets, and no repair was made on it.

Power
-----

Sign-off gives 36.72 mW on the whole workload run, against 56.39 mW for
release 2.0 (run ``release-2.0``), 34.9% less, and 11.2 mW under the goal of
47.9 mW. The workload, its period and every ``[power]`` setting are release
2.0's.

==================  ===========  ===========  ======
figure (mW)         release 2.0  release 2.1  change
==================  ===========  ===========  ======
total               56.385       36.722       -19.66
internal            46.050       28.253       -17.80
switching           10.321        8.454        -1.87
leakage              0.014        0.014         0.00
clock network       11.022        7.734        -3.29
sequential cells    22.759       16.008        -6.75
combinational        4.240        3.916        -0.32
SRAM macros         18.364        9.064        -9.30
==================  ===========  ===========  ======

By unit, each change beside what it was expected to save and what the unit's
rows moved (sign-off's instance tables of runs ``release-2.0`` and
``lp-closure``):

======================================  ==========  ===========  =======
change (rows)                           expected    release 2.0  bought
                                                    to 2.1 (mW)
======================================  ==========  ===========  =======
1, 2, 8: combined writes, full mask,    9.1         17.205 to    9.30
still data pins (the eight map banks)               7.905
3: track queue gates (track input)      1.9         2.048 to     1.93
                                                    0.121
4: ring setup gate                      1.6         1.928 to     1.84
                                                    0.087
5: order queue and hit count gates      1.5         2.686 to     1.59
(engine control)                                    1.092
6: read register gates, with the held   1.0         1.062 to     0.46
pixels (map ports)                                  0.599
7: start value gates (the four lanes)   0.9         8.852 to     0.82
                                                    8.030
9: clock tree (its buffers)             not         10.716 to    3.36
                                        estimated   7.358
timing repair buffers                   none        1.760 to     0.39
                                                    1.375
======================================  ==========  ===========  =======

The rest of the instance table (pass-through, hit input, hit buffers,
crossbar, histogram, peak finder, result output, registers, bridge, hold and
port buffers) moved by 0.07 mW in all. The map ports bought less than
expected because each now holds 16 flops of held pixels, clocked in 23% of
the cycles, and the gates that hold its data pins at 0.

The SRAM change is credited with the smaller of its two savings. Counted by
access (the report's own workload run, 31,216 cycles and 28 tracks), the ten
macros went from 23.28 mW to 11.35 mW, 11.93 mW less; sign-off's macro
figure fell by 9.30 mW, which is the credit.

=======================  ==============================  ==============================
SRAM figure              release 2.0                     release 2.1
=======================  ==============================  ==============================
map bank writes          14,336 each, 512 a track        7,168 each, 256 a track
map bank reads           296 to 359 each                 296 to 359 each
hit buffer accesses      522 and 524 writes, 896 and     the same
                         1,199 reads
map bank mask toggles    917,504 each                    0
map bank data toggles    about 222,000 each              about 87,000 each
energy, access-counted   23.28 mW                        11.35 mW
macro figure, sign-off   18.36 mW                        9.06 mW
=======================  ==============================  ==============================

Gating: 184 gates, 6,783 of the 8,280 core clock flops behind one (81.9%,
against 63.8%), and the flops' clock pins see an edge in 32.2% of the flop
cycles, against 52.6%. The 25 new gates' enables are open 0.09% of the run
(the track queue, order queue, hit count and start value gates), 1.44% (ring
setup), 0.95% to 1.15% (read registers) and 23.0% (held pixels). Of the
1,497 flops that still load on every edge, 288 are the pass-through's, 369
the hit input's, 240 the engine control's and 172 the registers' counters.

Release 2.0's open points
-------------------------

VSS drop. Release 2.0's 0.344% on ``VSS`` against 0.125% on ``VDD`` comes
from one corner, not from the grid as a whole. Both nets carry the same
current (46.99 mA), and away from the two west corners they drop alike
(1.535 mV and 1.498 mV). Since the map rows moved 48 um west, short rows
remain west of banks A0 and B0 (x = 22.56 to 67.2 um). ``VDD`` reaches them
from its strap at x = 36.16 um, which runs the whole height with feed
points. ``VSS``'s regular strap at x = 73.96 um lies over the bank, and the
grid adds a VSS TopMetal1 strap in two pieces at x = 44.96 um, which has no
feed point: the feed points are written from the regular strap pattern. The
north-west corner's 117 uA then leave through one via stack at (44.96,
1,107.54) onto one Metal1 rail, and the worst point, (40.32, 1,236.06),
drops 4.13 mV. In release 2.1 the corner draws 224 uA (more hit input flops
and clock buffers stand there), and ``VSS`` drops 0.67% there in run
``lp-signoff-1``, ``VDD`` 0.11%, against the limit of 3%. If the chip's VSS
straps cross the block as the feed points assume, six crossings of the piece
at x = 44.96 um are missing from the feed points, and the block's corner is
fed better than sign-off reckons; the feed points were kept as release
2.0's, since the slot's feed points are frozen.

Global route overflow. Release 2.0's edge one track over beside hit buffer
0's corner has the cause described under Global route: the channel above
the buffer opens to the core only there, and cells packed against the corner
took the tracks. The keep-out and the lighter Metal2 derating end the low-
power grade's global route without overflow; release 2.0's layout is frozen
and keeps its edge.

Not done or not checked
-----------------------

- One placement draw. The worst setup path and the west-margin routes come
  from hit input registers placed in the channel above hit buffer 0; no
  placement bound keeps them out.
- The equivalence checker proves units and the top with the map ports as
  black boxes; the combined writes rest on the locked bench.
- The 25 new gates' enables are judged closed over the workload's idle
  windows at its start and end; the workload has no idle stretch between
  events.
