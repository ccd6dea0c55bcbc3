Power breakdown of release 2.0
==============================

This record breaks down release 2.0's power on the workload (56.39 mW, run
``release-2.0``) and chooses release 2.1's changes from it, largest first.
The figures below are the report of run ``power-breakdown-2.0``::

    make power-breakdown GRADE=lanes4_compact \
        POWER_SIGNOFF_DIR=<clean clone of cdc3da2>/build/release_lanes4_compact \
        POWER_NETLIST=<the same clone>/build/lanes4_compact/flow/results/ihp-sg13g2/cherenkov_engine/eco/6_final.v

It reads sign-off's figures and instance table from release 2.0's
``--release`` run, release 2.0's final netlist, and its own workload run of
release 2.0's RTL with ``checks/power_monitor.sv`` bound into the design. The
choice of changes was first made from sign-off's instance table and its
activity file (pin duties and toggle rates of the same run), before the RTL
patch was written. The report generator was written at the same time, and
this record, with its full report, was committed after the patch.

By kind and group
-----------------

============================  ======  =====
sign-off figure                   mW  share
============================  ======  =====
internal                      46.050  81.7%
switching                     10.321  18.3%
leakage                        0.014   0.0%
clock network                 11.022  19.5%
sequential cells              22.759  40.4%
combinational cells            4.240   7.5%
SRAM macros                   18.364  32.6%
total (``power_mw``)          56.385   100%
============================  ======  =====

By unit
-------

The instance table summed by RTL unit, with the flow's cells as their own
rows (the largest rows; the report has all 52).

=====================================  =========  ======  =====
row                                    instances      mW  share
=====================================  =========  ======  =====
clock tree buffers                         1,787  10.716  19.0%
map banks A0 to A3 (macros and ties)          48   8.872  15.7%
map banks B0 to B3 (macros and ties)          48   8.333  14.8%
map builder lanes 0 to 3                   7,092   8.852  15.7%
pass-through                                 288   2.729   4.8%
engine control                             2,139   2.686   4.8%
track input                                1,470   2.048   3.6%
ring setup                                 4,059   1.928   3.4%
hit input                                  1,671   1.917   3.4%
timing repair buffers                      4,515   1.760   3.1%
hit buffers 0 and 1                           56   1.159   2.1%
map ports A0 to B3                           418   1.062   1.9%
configuration registers                    5,583   0.935   1.7%
result output                                703   0.631   1.1%
planned reset and scan enable trees        2,368   0.002   0.0%
=====================================  =========  ======  =====

A flop that loads on every edge costs about 4.3 uW here, whatever its data,
and a flop behind a gate that is mostly closed about 0.4 to 0.7 uW (the
histogram's and the crossbar's). 2,953 of the 8,152 core clock flops load on
every edge, among them the track queue's 376 entry flops and 94 pin flops,
the result order queue's 248 flops and its 96 hit count flops, the ring
setup's 440 flops, which work 15 cycles a track, and the map ports' 240 read
flops, which capture a read in 1% of the cycles. The lanes' 1,412 flops are
gated, but their gate is open 91.9% of the run, and 224 of them, the next
track's start values, load once a track.

SRAM accesses
-------------

The workload run of the report has 31,216 core cycles (259.6 us) and 28
tracks, and the map builder walks 91.9% of it. Each map bank takes 14,336
writes (512 a track) and 296 to 359 reads; the hit buffers take 522 and 524
writes and 896 and 1,199 reads. Sign-off's run of the same bench on the
netlist has 30,196 cycles and 27 tracks, since the simulators draw the bench's
random numbers differently, and its pin rates agree within 3% (``A_BM``
toggles 1.10e8 a second in both, ``A_MEN`` duty 0.484 against 0.470).

=======================  ================  ========================
energy                    access-counted    sign-off, macro figure
=======================  ================  ========================
one map bank               2.77 mW           2.08 to 2.22 mW
the eight map banks       22.13 mW          17.21 mW
hit buffers                1.16 mW           1.16 mW
all ten                   23.28 mW          18.36 mW
=======================  ================  ========================

The access count prices each rising ``A_CLK`` edge by its Liberty ``when``
state (42.3 pJ a map write, 36.0 pJ a read, 0.32 pJ an idle edge) and each
pin toggle by the pin's energy. Of a map bank's 718 nJ, 87% is its clock
edges, 10.6% the 917,504 mask pin toggles (256 per walking cycle over both
buffers: each lane's half select flips its bank's 32 mask pins in buffer A
and in buffer B) and 2.6% the data pins. Sign-off prices the clock states
from the product of the three enable duties, and charges a map bank 2.22 mW
where the count gives 2.77 mW.

Clock gates
-----------

159 gates: 4 lane gates (duty 0.919, 353 flops each), 128 histogram counter
gates (duty 0.0009 to 0.0036, 12 flops each), 8 crossbar gates (0.032 to
0.068), 3 peak finder gates (0.006 to 0.126) and 16 segment table gates
(0.0002, 96 flops each). 63.8% of the core clock flops are gated, and their
clock pins see an edge in 52.6% of the flop cycles.

Changes chosen
--------------

Each change is given the saving expected before it was made. SRAM changes are
credited with the smaller of the access-counted and sign-off's saving. The
total needed is 8.49 mW (56.39 to 47.9).

==  ============================================  ===========================================  ========
#   change                                         basis                                         expected
==  ============================================  ===========================================  ========
1   map writes combined in pairs                   7,168 writes a bank less at 42.3 pJ:         6.5 mW
                                                   9.3 mW counted; sign-off's product of
                                                   duties credits about 6.5 mW
2   constant full mask                             the mask toggles, 607 nJ over the run          2.3 mW
3   track queue entries and pin register gated     470 flops of 479 at 4.3 uW                    1.9 mW
4   ring setup fields and arithmetic gated         about 390 flops, open 1.4% of the run          1.6 mW
5   result order queue and hit counts gated        344 flops, open 0.1% of the run                1.5 mW
6   map port read registers gated                  256 flops, open about 1% of the run            1.0 mW
7   lanes' start values gated                      224 flops behind gates open 91.9%              0.9 mW
8   data pins still at banks not written           half of the map banks' 147 nJ of data pin      0.3 mW
                                                   toggles
9   clock tree built for the gated design          leaf buffers below the new gates stop with     not
                                                   them; part of the 10.7 mW of the tree          estimated
==  ============================================  ===========================================  ========

Changes 1 to 8 sum to about 16 mW, twice the 8.49 mW needed, so all were
made in one patch and no smaller set was tried. The wrappers keep release
2.0's ``A_MEN``, ``A_WEN`` and ``A_REN`` functions. No change is planned for
the pass-through (2.73 mW), whose 288 flops take new data in most cycles, for
the lanes' walk, or for map reads and hit replay, which already skip invalid
slots and beats.
