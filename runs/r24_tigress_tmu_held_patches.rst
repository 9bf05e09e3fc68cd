r24: the held trunks keep their patches
========================================

In r21 the trunks' own route and its repair left 23 shapes off Metal5 and
TopMetal1, and the finishing route after the release 36. A probe before
this run, on r21's databases in a scratch folder, found why:

============================================= ===========================
Probe on r21's route                          Result
============================================= ===========================
The finishing route's antenna rounds run      592 violations at the
around the held trunks (25 diodes), the       round's first pass, 0 at
other cells locked while the diodes are       its end; after the release
legalised, then the release and the           the finishing route began
finishing route without antenna rounds        at 91 violations, as r21's,
                                              and left 36 shapes on the
                                              same trunks as r21
The finishing route's first pass alone, on    91 violations: 67 spacing,
the released database                         24 shorts; 85 of them on a
                                              trunk patch
============================================= ===========================

So r21's 13 shapes came from the route after the release, not from its
antenna round. The held copy of a trunk took its paths and vias but not
the router's patches, the small rectangles that give a via landing its
minimum area (the Python binding of the wire decoder returns none): r21's
216 trunks had 1,841 of them, on Metal2 (817), Metal3 (649), Metal4 (361)
and Metal5 (14). The route around the held trunks ran signals through
them; after the release the router met them as shorts and spacing misses
and routed trunks again to clear them. From 253b028 ``hold_trunks.py``
reads each patch from the wire's own words (checked against the decoder's
count of patches) and holds it with the paths: 4,965 shapes for 216
trunks where r21 held 3,124. Held so on r21's released database, the
router saw 151 violations against the held trunks, 46 of them shorts on a
patch, where it had seen none.

The run
-------

The top was routed from r22's global route (r21's, kept) in a folder of
its own with the flow of b8865bd (the held patches of 253b028 and the
fanout split) and the fix of 6e5398b to the split's reading of the report,
but without 69985d0 (the antenna rounds around the held trunks), eight
threads on seven cores. The first start of its repair rounds stopped on
the report line that 6e5398b reads; the main route was kept by its stamp.

========================== ================================================
Stage                      Result
========================== ================================================
Trunks' own route and      as r21: 74 shapes, then 35 after the first
its repair                 round, 23 after the groups
Route around the trunks    0 violations
Finishing route            began at 6 violations (r21: 91) and ended its
                           first pass clean; then its antenna round (14
                           nets, 18 diodes) began at 555 violations, and
                           the rules script read 86 shapes after it
Trunk repair after it      3 trunks taken, then none, then 1 of 11
                           groups: 80 shapes (r21: 33)
========================== ================================================

With the release clean, the antenna round's route is what moves the
trunks now: its diodes and their legalisation shifted cells beside them,
and the router routed trunks again among 555 violations
(``clknet_5_12_0_mclk_regs`` 20 shapes, ``clknet_1_0_0_mclk`` 14,
``clknet_1_0_1_mclk`` 10). From 69985d0 the main route's antenna rounds
run around the held trunks, with every cell but the new diodes locked
(``TOP_AROUND_ANTENNAS``); r25 runs with it.

Repair rounds
-------------

The repair rounds ran with their routes around the held trunks (a7ce1ec)
and the fanout split (b8865bd, 6e5398b), 22 minutes, then the trunk repair
31 minutes.

================= =========== ================== ========== ============
Route of          Setup, slow Misses found       Violations Violations
                  before (ns)                    around the after the
                                                 trunks     release
================= =========== ================== ========== ============
Round 1, 49 nets  -0.260      5 loads; 3 fanouts 403        2
                              (10, 9 and 9
                              loads), split
Round 2, 2 nets   +0.072      1 load             15         1
Fix stage, 8 nets n/a         4 loads            89         1
Round 3           +0.072      none: clean        n/a        n/a
================= =========== ================== ========== ============

The main route had left three nets over the fanout limit of 8, among them
r23's ``fanout1937`` (10 loads); the split mended all three in the first
round and no round found one again. The rules script read 81 shapes after
the rounds (80 before them); the trunk repair took two trunks, 77 at the
end. No rerouted net ran more than three times its span.

========================== ================================================
Final, extracted           setup +0.080 ns, hold +0.195 ns (slow), +0.051
                           ns (fast); no slew, load or fanout miss
========================== ================================================

The rules script on the final database::

    padding 0 of 4685 listed instances
    trunks 77 shapes off ['Metal5', 'TopMetal1'] on 216 trunk nets
    reserved 0 of 24622 Metal5 shapes

``signoff run signoff/tigress_tmu.toml`` on the final database, copied
into ``build/tigress_tmu``, in a folder of its own (not recorded in
``runs/signoff.csv``)::

    PASS  drc          3 of 3 items passed, 1050 s
    SIGNOFF PASS tigress_tmu: 31 passed; not applicable: frozen, rebuilt, faults

Setup +0.080 ns (slow) and hold +0.051 ns (fast), mclk port skew
0.317 ns, clock slew 44.5 ps, cell area 404,802 um2, power 90.83 mW,
static IR drop 0.051% (VDD) and 0.059% (VSS); the TopMetal2 check finds
no shape.

Flat timing meets setup and hold in both modes (func slow +0.080 /
+0.085 ns, func fast +3.234 / +0.036 ns, shift slow +26.649 / +0.085 ns,
shift fast +27.943 / +0.036 ns; it fails at a 5 ns mclk, as it must), and
every scan chain of the final netlists shifts.

Not checked in this run: the partition was not rebuilt (its r10 database
and sign-off stand); the flow at HEAD differs from this run's in the
antenna rounds (69985d0, 6d62d32), which r25 takes.

.. image:: r24_tigress_tmu_units.png
