r25: the main route's antenna rounds around the held trunks
=============================================================

In r24 the route after the release began clean, but the finishing route's
antenna round (14 nets, 18 diodes) began at 555 violations and took the
trunks from 23 shapes off Metal5 and TopMetal1 to 86. From 69985d0 the
main route's antenna rounds run in the route around the held trunks
(``AROUND_ANTENNAS``, ``TOP_AROUND_ANTENNAS = 1``), where no route can
move a trunk, and every cell but the new diodes is locked while they are
legalised.

The top was routed from r22's global route (r21's, kept) in a folder of
its own, eight threads on eight cores.

First start (69985d0)
---------------------

The antenna rounds around the held trunks ended clean, but the finishing
route after the release stopped at its end with DRT-0206: the drivers'
pins of ``delaynet_13_mclk`` and ``g_group[1].u_limit_check.limit_clk``
were not reached. The held tree cells had been FIRM, yet the legalisation
after the first round moved 20 cells, the 18 diodes and the limit-table
clock gates of groups 0 and 1 (``u_limit_gate.u_gate``, one of them
10.08 um): ``repair_antennas`` had left them movable after giving their
inputs diodes, and the lock took only cells that were PLACED. The trunks,
copied back from before the hold, then ended where the gate no longer
stood. This is also what r19's trial of the antenna rounds around the
held trunks met (four nets left open). 6d62d32 locks every cell that was
there before the diodes, whatever its status, gives each its status back
and fails if one moved.

Second start (6d62d32)
----------------------

========================== ================================================
Stage                      Result
========================== ================================================
Trunks' own route and      as r21: 74 shapes, then 35 after the first
its repair                 round, 23 after the groups
Route around the trunks    0 violations; its antenna rounds 18, 1 and 1
and its antenna rounds     diodes (3 rounds), no cell moved but the
                           diodes, 0 antenna nets and 0 violations after
                           them
Finishing route            began at 6 violations, no antenna round, ended
                           clean; 31 shapes after it
Trunk repair after it      1 trunk taken, then none, then 1 of 9 groups:
                           28 shapes (r21: 33, r24: 80)
========================== ================================================

The 5 shapes more than after the trunks' repair stand on three trunks
(``clknet_1_1_0_mclk_regs`` 3, ``clknet_5_25_0_mclk_regs`` and
``clknet_5_30_0_mclk_regs`` 1 each) that the finishing route's first
passes routed again for its 6 violations.

Repair rounds
-------------

================= =========== ================== ========== ============
Route of          Setup, slow Misses found       Violations Violations
                  before (ns)                    around the after the
                                                 trunks     release
================= =========== ================== ========== ============
Round 1, 47 nets  -0.264      5 loads; 3 fanouts 342        2
                              (10, 9 and 9
                              loads), split
Round 2, no net   +0.098      1 load, sized      0          1
Fix stage, 8 nets n/a         4 loads            104        1
Round 3           +0.098      none: clean        n/a        n/a
================= =========== ================== ========== ============

The rules script read 29 shapes after the rounds (28 before them); the
trunk repair after them took one trunk back. No rerouted net ran more
than three times its span.

The rules script on the final database (``rules/tigress_tmu``)::

    padding 0 of 4685 listed instances
    trunks 28 shapes off ['Metal5', 'TopMetal1'] on 216 trunk nets
    reserved 0 of 24514 Metal5 shapes

``signoff run signoff/tigress_tmu.toml --record`` on the final database::

    PASS  drc          3 of 3 items passed, 1022 s
    SIGNOFF PASS tigress_tmu: 30 passed; not applicable: frozen, rebuilt, faults, record

Setup +0.098 ns (slow), hold +0.195 ns (slow) and +0.051 ns (fast), mclk
port skew 0.324 ns, clock slew 44.5 ps, cell area 404,769 um2, power
90.83 mW, static IR drop 0.051% (VDD) and 0.059% (VSS). Flat timing meets
setup and hold in both modes (func slow +0.100 / +0.085 ns, func fast
+3.240 / +0.036 ns, shift slow +26.649 / +0.085 ns, shift fast +27.943 /
+0.036 ns), every scan chain of the final netlists shifts, and the
TopMetal2 check finds no shape.

A first flat run after this one read r22's netlist against r25's
parasitics (290 nets of the parasitics not found): the make run that moved
r25 into ``build/`` held the final database as old (``-o``), so the scan
netlists were not written again. The figures above are from a second run
in emptied folders, with no such warning.

Not checked in this run: the partition was not rebuilt (its r10 database
and sign-off stand), and it has not been routed with the changed antenna
rounds and repair rounds, which it shares.

.. image:: r25_tigress_tmu_units.png
