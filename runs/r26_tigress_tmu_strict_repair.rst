r26: the top's trunk repair by the strict test of the rules script
==================================================================

From 7bcc54c the rules script passes a trunk shape below the trunk layers
only if it lies within 1.5 um of the net's pins; before, a shape passed if
it only touched that margin. By the point test of c4d0498 (every point of
the shape within 1.5 um of one of the net's pins) r25's final database
reads 0 / 122 / 0, where the test before 7bcc54c read 28; 51.6 um of
Metal3 on ``clknet_3_7_0_g_group[1].u_limit_check.limit_clk`` had passed.
The trunk repair judges its routes by the script's own test, so with the
strict test it names every such trunk and routes it again alone behind the
fence, with only its own pins open.

The top was routed from r22's global route (kept since r21) in a folder of
its own with the flow of 7bcc54c (the single-pin test), eight threads on
eight cores, then moved into ``build/`` and finished there (below). The
rules figures in this record are the point test's, run afterwards on the
stages' databases, unless they say otherwise.

==================================== ============ ============ =========
Stage                                r25          r26          by
==================================== ============ ============ =========
Trunks' own route                    180          180          same
                                                               database
After its repair (rounds and groups) 112          81           37 + 4
                                                               routes, 5
                                                               of 16
                                                               groups
Main route (after the release, the   122          86
finishing route and its repair)
After the repair rounds, the fix     122          86
stage and the trunk repair
After the routes of                  n/a          103
``rip_nets.txt`` (below)
==================================== ============ ============ =========

The trunks' own route is byte for byte r25's, since nothing before the
repair changed. Of the 85 trunks that the first round named (by the
single-pin test), 37 came back clean and were taken; 39 kept their routes
for violations, 2 for as many shapes off the layers, and 7 for length,
among them the clock gates' short outputs in the north strip
(``g_group[3].u_limit_check.g_fail[2]``, ``[3]`` and ``[6]``, first routed
in 7 to 10 um on the lower layers and routed again in 31 to 53 um, against
a bound of 20 um more).

The route around the held trunks ended clean after one antenna round (10
nets, 13 diodes, 23,063 cells locked); the finishing route began at 5
violations and needed no antenna round. The repair rounds: round 1 from
-0.262 ns setup (5 loads, 2 fanouts of 10 and 9 loads split, 60 nets
routed again: 368 violations around the held trunks, 2 after the release),
round 2 from +0.087 ns (one load), the fix stage (4 loads at the slow
corner, 8 nets), round 3 clean at +0.087 ns setup and +0.051 ns hold (fast).
The trunk repair after the rounds took one group of two trunks
(``clknet_5_30_0_mclk_regs`` and ``clknet_3_7_0_mclk_regs``).

Nine nets of the main route run more than three times their span
(``reports/5_2_detours.txt``, as in r25), among them a trunk,
``clknet_5_25_0_mclk_regs`` (1,221.4 um for a span of 344.8 um).

The routing check of the sign-off command
-----------------------------------------

A first sign-off run on this database, with the partition of r27, failed
two checks:

* ``routing``: ``Metal Spacing/TopMetal1: clknet_3_7_0_mclk_regs and
  clknet_5_30_0_mclk_regs at 1908.860 1336.650 um``. The trunk repair had
  routed the two together and put their TopMetal1 wires on adjacent tracks,
  0.64 um apart (x = 1906.90 to 1908.54 um and 1909.18 to 1910.82 um),
  where the layer wants 1.64 um and the trunk rule 3.28 um; the router had
  named no violation for them, and no later route saw it. Routed again
  alone behind the fence, ``clknet_5_30_0_mclk_regs`` kept one violation
  against the other's TopMetal1 wire, which the router does see.
* ``lvs``: ``1 macros differ from their own GDS files: tmu_group``: the
  top's GDS had been streamed with r10's partition GDS, before r27's was
  moved in.

0138a2e ends the repair on the routed database by routing again the trunks
that ``flow/tigress_tmu/rip_nets.txt`` names, each alone behind the fence
if that comes clean and otherwise among all the other nets. Alone,
``clknet_3_7_0_mclk_regs`` kept 3 violations after 64 passes (10 in the
flow); among the other nets it came back clean with 17 shapes off the
trunk layers, which takes the top from 86 shapes to 103. That step was run
on r26's repaired database with the recipe's own commands, and the
finishing stage and the GDS (with r27's partition GDS) then by make.

The rules script on the final database (``rules/tigress_tmu``)::

    padding 0 of 4685 listed instances
    trunks 103 shapes off ['Metal5', 'TopMetal1'] on 216 trunk nets
    reserved 0 of 24893 Metal5 shapes

The 103 stand on 41 trunks, all in the north strip above the partitions:
33 on the limit checks' gated clocks, 19 on the nets of the clock tree's
delay chain and 17 on ``clknet_3_7_0_mclk_regs``.

``make SIGNOFF_ARGS=--record top-signoff`` on the final database, with
r27's partition, its views and its GDS::

    PASS  routing      6 of 6 items passed, 181 s
    PASS  lvs          11 of 11 items passed, 508 s
    PASS  drc          3 of 3 items passed, 1006 s
    SIGNOFF PASS tigress_tmu: 30 passed; not applicable: frozen, rebuilt, faults, record

Setup +0.087 ns (slow), hold +0.193 ns (slow) and +0.051 ns (fast), mclk
port skew 0.331 ns, clock slew 45.0 ps, cell area 404,871 um2, power
90.87 mW, static IR drop 0.051% (VDD) and 0.059% (VSS). Flat timing with
r27's partition meets setup and hold in both modes (func slow +0.072 /
+0.141 ns, func fast +3.255 / +0.051 ns, shift slow +26.639 / +0.141 ns,
shift fast +27.940 / +0.051 ns), in emptied folders; every scan chain of
both final netlists shifts, and the TopMetal2 check finds no shape.

Not checked in this run: the top's repair rounds and fix stage timed the
partition by r10's views, and only the sign-off run and flat timing by
r27's; the route of ``rip_nets.txt`` was run by hand with the recipe's
commands on the database that the make run had left, not by a make run
from the global route; a clean build at 0138a2e would judge the trunk
repair by the point test (c4d0498) rather than the single-pin test it ran
with, and is not known to give the same database.

.. image:: r26_tigress_tmu_units.png
