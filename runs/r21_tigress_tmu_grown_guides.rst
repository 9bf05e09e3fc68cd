r21: trunk guides grown by a gcell, blocked trunks routed again together
========================================================================

r20 left 39 trunk shapes off Metal5 and TopMetal1 on the top: 37 from the
trunks' own route after its repair, where 21 trunks could not be routed
again alone for shorts and spacing against held trunks, and 2 from the
finishing route. This run changes the top's route stage only (418f4c9);
placement, tree and global route are r20's, kept by their stamps.

* A horizontal trunk's global route is a row of Metal5 guides one gcell
  (7.2 um) high, and the router does not leave its guides: r20's
  ``clknet_5_14_0_mclk_regs`` ran 259 um in one such row and, where the
  via stack of ``clknet_3_7_0_g_group[1].u_limit_check.limit_clk`` stood
  in its band at (943, 1,434) um, stepped down to Metal3 under that
  trunk's pin; routed again alone it shorted against the same via stack.
  With its Metal5 and TopMetal1 guides grown by one gcell on each side it
  came clean (1,147.5 um against 1,152.3 um). ``TOP_TRUNK_GUIDE_GROW``
  grows the routed trunks' guides on the trunk layers by 7.2 um for the
  trunks' own route and each repair route (``route_trunks.tcl``), and puts
  them back afterwards.
* A trunk that the repair cannot route alone because the router finds it
  against other trunks' wires is routed again together with those trunks,
  each with the fence open at its own pins only
  (``scripts/trunk_repair.py``, ``--partners``). The routes are taken
  together if the router names none of them, each is within the length
  bound, and they have fewer shapes off the trunk layers between them
  than before; a single trunk's new route is now judged the same way
  (fewer shapes, which for a trunk routed alone means none in every case
  seen). One such round follows the single rounds, after the trunks' own
  route and after the finishing route.

Probes on r20's databases before the run, in scratch folders, not on main:

========================================== ===========================
Probe                                      Result
========================================== ===========================
Trunks' own route, guides grown 7.2 um     74 shapes, 0 violations
                                           (r20: 82, 1 violation)
Trunks' own route, guides grown 14.4 um    74 shapes
The 22 trunks r20's repair kept, each      2 came clean
alone with grown guides
The first 5 of the other 20 with 40        none came clean
passes against 10
The 16 groups named by those 20 routes     2 came clean, 4 fell to one
(no growth)                                shape from two to four
========================================== ===========================

The run
-------

The top was routed from r20's global route in ``build/`` at 418f4c9,
eight threads on eight cores. The repair rounds and everything after them
ran with the flow as it was at 418f4c9; the sign-off command ran on the
final database before 5f265b4 (r22) changed the route stage again.

========================== ================================================
Stage                      Result
========================== ================================================
Trunks' own route          0 violations, 6 minutes; 74 shapes off the
                           trunk layers (r20: 82)
Trunk repair               round 1: 21 of 41 trunks taken, 74 to 35
                           shapes; round 2: 3 of 20; together: 4 of 9
                           groups, to 23 shapes (r20: 38); 19 minutes
Other nets around them     0 violations, 29 minutes
Finishing route            0 violations; 15 nets over the antenna ratio,
                           25 diodes, the route after them from 671
                           violations to 0; 36 shapes (13 added on 6
                           trunks); 19 minutes
Trunk repair, again        round 1: 1 of 19 taken, 36 to 34; round 2:
                           none; together: 1 of 10 groups, to 33 shapes;
                           23 minutes
Repair rounds              round 1: setup -0.202 ns, hold +0.048 ns;
                           round 2: -0.091 ns; fix stage: 4 load buffers
                           at the slow corner; round 3: -0.128 ns; round
                           4 clean; 35 minutes. The routes after rounds
                           1 to 3 and the fix stage began at 303, 71, 35
                           and 111 violations and routed four
                           trunks again without the fence: 26 shapes more
                           (16 on the limit clock tree net
                           ``clknet_3_5_0_g_group\[1\]...limit_clk``, 5 on
                           ``clknet_5_13_0_mclk_regs``, 4 on
                           ``clknet_5_6_0_mclk_regs``, 1 on
                           ``clknet_5_14_0_mclk_regs``), where r20's added
                           none
Final, extracted           setup +0.078 ns, hold +0.194 ns (slow),
                           +0.053 ns (fast)
========================== ================================================

The rules script on the final database::

    padding 0 of 4685 listed instances
    trunks 59 shapes off ['Metal5', 'TopMetal1'] on 216 trunk nets
    reserved 0 of 24608 Metal5 shapes
    RULES FAIL 59

Counted with the same test on the stage databases: 74 after the trunks'
own route, 23 after its repair (r20: 38), 36 after the finishing route,
33 after its repair (r20: 39) and 59 at the end. So the two changes took
the count down where they act, and the repair rounds, which r20's left
alone, took it up again; r22 runs the trunk repair once more after them.

``signoff run signoff/tigress_tmu.toml --record`` on the final database::

    PASS  drc          3 of 3 items passed, 1390 s
    SIGNOFF PASS tigress_tmu: 30 passed; not applicable: frozen, rebuilt, faults, record

=========================== ================== ==================
Figure (sign-off command)   r20 (50120bb)      r21 (418f4c9)
=========================== ================== ==================
Setup, slow                 +0.085 ns          +0.078 ns
Hold, fast                  +0.049 ns          +0.053 ns
mclk port skew, slow        0.362 ns           0.325 ns
Clock slew, typical         43.5 ps            42.8 ps
Cell area                   405,640 um2        404,820 um2
Power                       90.84 mW           90.82 mW
Static IR drop, VDD / VSS   0.051% / 0.060%    0.051% / 0.059%
Rules script (top)          0 / 39 / 0         0 / 59 / 0
=========================== ================== ==================

Flat timing meets setup and hold in both modes (func slow +0.078 /
+0.085 ns, func fast +3.241 / +0.036 ns, shift slow +26.648 / +0.085 ns,
shift fast +27.943 / +0.036 ns), every scan chain of the final netlists
shifts, and the TopMetal2 check finds no shape.

What the repair left
--------------------

After the trunks' own route and its repair, 23 shapes on 13 trunks stand
as before in other trunks' fence openings, 21 of them at an
``sg13g2_buf_16`` pin, most in the north strip among the limit checks'
clock gates (17 above y 1,530 um). A third round of single routes on that
database, with grown guides, took none of the 13 trunks left (11 for
violations, 2 over the length bound: ``delaynet_25_mclk`` 70.7 um
against 46.3 um, ``clknet_0_hclk`` 223.6 against 183.4 um). The groups
that missed did so for violations on the blocked trunk itself or for a
partner routed over the bound.

The finishing route's 15 antenna nets, read on ``5_2_4_released.odb``
with the router's checker (``check_antennas``), all break the cumulative
area ratio by a little (207 to 259 against 200) on long signal nets
(group configuration write data, fanout buffers' inputs,
``log_high_data[10]``); the global route's diodes at 30% margin did not
reach them. Their 25 diodes and the route after them (671 violations)
took six trunks off the fence (13 shapes), and the repair after it put
two back.

Not checked in this run: the partition was not rebuilt (its r10 database
and sign-off stand), and the stage databases' counts other than the final
one come from the repair's own reports and from the rules script run on
``5_2_1_trunks.odb`` and ``5_2_route.odb`` by hand.

.. image:: r21_tigress_tmu_units.png
