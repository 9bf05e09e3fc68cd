r22: the trunk repair again after the repair rounds
===================================================

r21's repair rounds routed four trunks again without the fence and left
26 shapes more off Metal5 and TopMetal1 (33 to 59). From 5f265b4 the
trunk repair (``scripts/trunk_repair.py``, as after the trunks' own route
and the finishing route: single routes for up to two rounds, then the
blocked trunks with their partners) runs once more after the last repair
round (``TOP_ECO_TRUNK_REPAIR``).

The top was taken from r21's routed database (``5_2_route.odb``, kept)
through the repair rounds, the new trunk repair and the final stage in a
folder of its own, eight threads on seven cores, and its results copied
into ``build/``. The repair rounds repeated r21's to the figure (the same
reports, setup -0.202, -0.091, -0.128 ns and clean, the same four load
buffers at the fix stage), 38 minutes.

========================== ================================================
Stage                      Result
========================== ================================================
Repair rounds              as r21's: 59 shapes after them
Trunk repair, third        round 1: 1 of 21 trunks taken
                           (``clknet_5_14_0_mclk_regs``), 59 to 58;
                           round 2: none of 20; together: none of 10
                           groups; 29 minutes
Final, extracted           setup +0.078 ns, hold +0.194 ns (slow),
                           +0.053 ns (fast), as r21
========================== ================================================

The three trunks that r21's repair rounds took furthest off the fence,
``clknet_3_5_0_g_group\[1\].u_limit_check.limit_clk`` (16 shapes),
``clknet_5_13_0_mclk_regs`` (5) and ``clknet_5_6_0_mclk_regs`` (4), kept
their routes: routed again alone among the finished signal routes, each
ended with violations. So a repair after the rounds cannot undo what
their routes do to the trunks; the rounds' routes themselves have to
leave the trunks alone.

A probe after this run, in a scratch folder, not on main: the first
repair round redone from r21's routed database (33 shapes), its edits as
r21's (39 nets to route again), and its route made two ways:

========================================= ================================
Route of the round's nets                 Shapes off the trunk layers
                                          after it
========================================= ================================
As the flow routes them (trunks free)     59; began at 303 violations, as
                                          r21's
Around the trunks held as special nets,   34; the route after the release
released, then the usual route            began at 6 violations, and its
                                          antenna round (1 net, 3 diodes)
                                          at 38
========================================= ================================

The held route is the main route's: ``hold_trunks.py hold``, then
``detailed_route.tcl`` with ``ROUTE_AROUND_TRUNKS=1``, then
``hold_trunks.py release``.

So r21's 26 shapes came from the first round's route alone, and with the
trunks held through it that round adds one. The held route took about 2
minutes and the route after the release 5. The later rounds and the fix
stage were not run so, and the flow does not do it yet.

The rules script on the final database (``rules/tigress_tmu``)::

    padding 0 of 4685 listed instances
    trunks 58 shapes off ['Metal5', 'TopMetal1'] on 216 trunk nets
    reserved 0 of 24611 Metal5 shapes
    RULES FAIL 58

``signoff run signoff/tigress_tmu.toml --record`` on the final database::

    PASS  drc          3 of 3 items passed, 1140 s
    SIGNOFF PASS tigress_tmu: 30 passed; not applicable: frozen, rebuilt, faults, record

Its figures are r21's to the last place shown: setup +0.078 ns, hold
+0.053 ns (fast), mclk port skew 0.325 ns, clock slew 42.8 ps, cell area
404,820 um2, power 90.82 mW, static IR drop 0.051% (VDD) and 0.059% (VSS).
Flat timing meets setup and hold in both modes (func slow +0.078 /
+0.085 ns, func fast +3.241 / +0.036 ns, shift slow +26.648 / +0.085 ns,
shift fast +27.943 / +0.036 ns), every scan chain of the final netlists
shifts, and the TopMetal2 check finds no shape.

Not checked in this run: the partition was not rebuilt (its r10 database
and sign-off stand); the stages before the repair rounds are r21's.

.. image:: r22_tigress_tmu_units.png
