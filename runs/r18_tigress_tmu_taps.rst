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

The fix stage had put a buffer at the output of ``_15041_`` for a load over
its limit at the slow corner, east of the high log macro (2,153.8, 1,457.2
um), and the route of the net between them ran 1,298 um for a span of
268 um. So this run has no final database, extraction or sign-off, and the
port skew that the new taps give is not measured yet.
