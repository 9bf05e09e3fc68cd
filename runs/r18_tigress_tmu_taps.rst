r18: port register taps near their registers
============================================

In r17 the sign-off command found two of the top's 14 mclk port registers
more than 0.5 ns from the mean at the slow corner (0.600 ns), and the
partition's sign-off older than the RTL. The tree stage hangs each cluster
of port registers on a buffer of its own, a sibling of a leaf buffer whose
registers arrive near the mean, placed at the registers. It took the
nearest such leaf within 0.25 ns of the mean, which for
``g_group[3].u_limit_check.g_fail[0].counter[18]_reg`` stood 1,017 um away,
so the parent trunk ran out 1 mm to the new buffer.

From 0524405 a tap within 300 um comes first (``PORT_TAP_REACH``): the
nearest within 0.25 ns of the mean, else the one closest to the mean within
0.35 ns (``PORT_TAP_LIMIT``). Every cluster now finds one within 300 um, at
0.226 to 0.266 ns from the mean at the tree stage (``logs/4_1_tree.log``)::

    port register buffer 3: 1 registers, tap clknet_leaf_69_mclk_regs 287 um away, 0.266 ns from the mean of 2.164 ns
    port register buffer 5: 1 registers, tap clknet_leaf_42_mclk_regs 300 um away, 0.256 ns from the mean of 2.164 ns
    port register buffer 8: 1 registers, tap clknet_leaf_85_mclk_regs 206 um away, 0.226 ns from the mean of 2.164 ns

The partition's sign-off ran again on its r10 database
(``signoff run signoff/tmu_group.toml``) and passed: SIGNOFF PASS, 30
checks, so it is now newer than the top's RTL.

The top was built again from its tree stage in ``build/tigress_tmu``,
eight threads on eight cores. The trunks' own route ended with 1 violation
after 55 passes and 82 shapes off the trunk layers, the other nets' route
and the finishing route with none. The stage then stopped at the detour
check of the fix stage's route (``reports/5_6_detours.txt``)::

    nets routed again 9, of at least 20 um 7, over 3.0 times their span 1, unrouted 0
    ratio  length_um  span_um  net
     4.85     1297.8    267.5  _00431_

The net that the check named is the one between the new buffer and its
load, ``wire4629``, a repair buffer in the channel under the high log macro
at (1,977.1, 1,368.4) um. The main route had already routed the net from
``_15041_`` to that buffer round the north side of the macro, 1,304.8 um
for a span of 262.5 um (``5_2_route.odb``), and the fix stage's route kept
the path. The global route's guides run up the east side of the macro,
along its north edge at y = 1,591 um and down its west side: the channel
under the macro is full on its horizontal layers: in 20 um squares of the
routed channel between x = 1,960 and 2,120 um, Metal3 carries wire on 58
to 89% of its tracks and Metal5 on 38 to 60%, and 258 nets cross the line
x = 1,900 um in the channel. Seven
nets of the main route run more than three times their span, all round the
log macros' outer corners (``reports/5_2_detours.txt``)::

    routed nets 23005, of at least 20 um 11329, over 3.0 times their span 7
     4.97     1304.8    262.5  _00431_
     3.64     1270.1    349.3  net4279
     3.60     1113.1    309.2  _00398_
     3.53     1318.7    373.7  net2246
     3.43     1102.9    321.8  _00511_
     3.35     1167.4    348.9  _05680_
     3.05     1192.3    391.3  net5389

The detour check now tells these apart (8b6f693): it reads the database
that the round's edits were made on, and a net already over three times its
span there may keep its length, 2% growth allowed, listed as kept; a
detour that grows, or that the round makes, still fails. Its tests build
both databases and see it pass a kept detour and fail a grown and a new
one (``tests/test_detours.py``). The main route's detours stay open, with
the channel's capacity under the log macros as their cause.

The stage ran again from the main route's database (``make`` at 8b6f693;
the tree, global route and main route are r18's). The fix stage made the
same three edits and one clock split (``u_merge_west.head[16]_reg``, 335 um
from its leaf buffer, given a buffer beside it on
``clknet_5_12_0_mclk_regs``); the check listed ``_00431_`` as kept at
1,297.8 um (before 1,304.8 um). The round after the fix stage found nothing
to repair.

Results of ``signoff run signoff/tigress_tmu.toml --record`` on this
database: 29 checks pass and clocks fails on one item only, the pending
row for the mclk port skew, which no longer fails (0.311 ns against
0.5 ns, 0.600 ns in r17). With the row removed from ``signoff/pending`` the
run was repeated on the same database::

    PASS  clocks       16 of 16 items passed, 217 s
    PASS  ir           2 of 2 items passed, 643 s
    SIGNOFF PASS tigress_tmu: 30 passed; not applicable: frozen, rebuilt, faults, record

The figures below are that run's (``runs/signoff.csv``).

=========================== ================== ==================
Figure (sign-off command)   r17 (114ef0f)      r18 (8b6f693)
=========================== ================== ==================
Setup, slow                 +0.052 ns          +0.062 ns
Hold, worst corner          +0.051 ns          +0.004 ns (fast)
mclk port skew, slow        0.600 ns           0.311 ns
Cell area                   406,333 um2        405,137 um2
Power                       90.84 mW           90.79 mW
Wire length                 1.595 m            1.594 m
Clock slew, typical         83.4 ps            129.2 ps
Static IR drop, VDD / VSS   0.051% / 0.060%    0.058% / 0.058%
Rules script (top)          0 / 242 / 0        0 / 106 / 0
=========================== ================== ==================

Flat timing (``make flat-timing`` on the final databases) meets setup and
hold in both modes: func slow +0.062 / +0.085 ns, func fast +3.247 /
+0.004 ns. Every scan chain of the final netlists shifts (``make
top-scan-shift``), and the TopMetal2 check finds no shape.

Hold at the fast corner is +0.004 ns, against +0.051 ns in r17: the round
after the fix stage judges hold against zero and found nothing to repair.
It passes, with little margin.

The rules script finds 106 trunk shapes off Metal5 and TopMetal1
(``reports/rules``): 25 on ``clknet_5_12_0_mclk_regs``, the parent trunk
that the fix stage's clock split joined and routed again without the fence;
two on the clock port nets (``mclk`` 134 um of Metal4 and ``hclk``
23.7 um), which route with the signals; the other 79 are short pieces,
0.3 to 24 um, most under 2 um, every one within 1 um of a pin of another
trunk and 1.5 um or more from its own: the trunks' own route, with the fence open
round every trunk pin, drops to Metal3 or Metal4 in the opening at the
other pin of a tree cell it passes.

Not checked in this run: the partition was not rebuilt (its r10 database
and sign-off stand). The layout picture is ``r18_tigress_tmu_units.png``,
the rules script's reports are in ``rules/tigress_tmu``.

.. image:: r18_tigress_tmu_units.png
