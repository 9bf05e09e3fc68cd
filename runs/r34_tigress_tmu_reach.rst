r34: the top with the trunk repair held to its reach
====================================================

r33's short came from a trunk route that the repair took from beyond the
reach of its scratch database. From 71ccdfd the merge keeps the first route
when a new shape lies further than ``--reach`` (20 um) from the trunk's
guides. r34 is the top at 71ccdfd, on r32's partition views, twelve
threads on cores 3 to 14. Synthesis, placement, the tree and the global
route were r33's, since their inputs are unchanged; the detailed route and
everything after it were run again.

The partition's stages that read the trunk repair also ran again at 71ccdfd
in a folder of their own (cores 0 to 2). Its trunk repair database came out
byte-identical, so no later stage changed: the partition is r32's database,
signed off again at 71ccdfd.

================================ ================ ================
Stage                            r33              r34
================================ ================ ================
Trunks' own route, its repair    116, 51          116, 61
Finishing route, its repair      49, 44           53, 52
Repair rounds                    3: -0.211,       3: -0.206,
                                 +0.046, +0.050   +0.059, +0.059
Trunk repair after the rounds    47, 44           52, 52
Routes kept out for the reach    n/a              14, 9, 7
Final setup (slow), hold (fast)  +0.050, +0.051   +0.059, +0.051
Rules (padding, trunks, lanes)   0 / 44 / 0       0 / 52 / 0
Sign-off                         FAIL: 1 short    PASS, 30 checks
================================ ================ ================

The "kept out" row counts the trunk repair's verdict lines that name shapes
beyond the reach (``reports/*_repair.txt``) in its three runs: after the
trunks' own route, after the finishing route, and after the repair rounds.
Those routes were not taken, so the top keeps 8 more shapes than r33.

The rules script on the final database (``rules/tigress_tmu``)::

    padding 0 of 4609 listed instances
    trunks 52 shapes off ['Metal5', 'TopMetal1'] on 216 trunk nets
    reserved 0 of 23375 Metal5 shapes
    RULES FAIL 52

The 52 stand on 24 trunks, all in the north strip (y = 1318 to 1553 um):
30 on the register tree's trunks, 8 on the limit checks' gated clocks, 5
on the tree's delay chain, 4 on hclk's root and 5 on the upper mclk nets
and the port net.

``make SIGNOFF_ARGS=--record top-signoff`` at 71ccdfd, after the
partition's sign-off there (SIGNOFF PASS, 29 checks, every figure equal to
r32's)::

    PASS  routing      6 of 6 items passed, 225 s
    PASS  lvs          11 of 11 items passed, 658 s
    PASS  mutants      2 of 2 items passed, 684 s
    PASS  drc          3 of 3 items passed, 1296 s
    SIGNOFF PASS tigress_tmu: 30 passed; not applicable: frozen, rebuilt,
    faults, record

Recorded and reported figures (``runs/signoff.csv``, report): setup
+0.059 ns, hold +0.213 ns (slow) and +0.051 ns (fast), mclk port skew
0.331 ns, clock slew 41.5 ps, static IR drop 0.045%, power 90.67 mW, cell
area 405,420 um2, 23,856 placed cells at the top and 81,862 over all
levels, mutants 29 of 30 (the known survivor).

The project's own checks on the final databases, with the partition: the
GDS has no TopMetal2 shape; the SRAM input check finds 0 asynchronous
sources at both levels; every scan chain of both final netlists shifts and
a cut chain fails; the four-state run passes and fails on its unreset
copy; flat timing::

    FLAT TIMING PASS func slow setup 0.0594 hold 0.1031
    FLAT TIMING PASS func fast setup 3.2584 hold 0.0212
    FLAT TIMING PASS shift slow setup 26.3217 hold 0.1031
    FLAT TIMING PASS shift fast setup 27.8216 hold 0.0212

The fast hold of +0.021 ns is inside the partition, as in its own
sign-off.

Not done: the reach of the repair routes was not varied. The routes kept
out show that the router often leaves a trunk's guides by more than
20 um; a larger reach would let it see what stands there, and may take
some of the 8 shapes back.

.. image:: r34_tigress_tmu_units.png
