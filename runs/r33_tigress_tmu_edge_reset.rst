r33: the top on the edge-reset RTL, and a trunk routed blind
============================================================

r33 is the top built from synthesis at f320bec's RTL and flow, on r32's
partition views (the routed partition at f320bec), twelve threads on cores
3 to 14. b0fe115 changes one comment of the top's RTL and keeps its line
count: its synthesised netlist is byte-identical to r33's (``cmp``), and
``make top-final`` at b0fe115 synthesised again and remade nothing else.

================================ ================
Stage                            r33
================================ ================
Placed standard cells            21,721
Placement, setup (estimated)     +0.049 ns
Global route, repaired           +0.102, +0.050 ns
Trunks' own route, its repair    116, 51
Finishing route, its repair      49, 44
Repair rounds                    3: -0.211, +0.046,
                                 +0.050 ns
Trunk repair after the rounds    47, 44
Final setup (slow), hold (fast)  +0.050, +0.051 ns
Rules (padding, trunks, lanes)   0 / 44 / 0
================================ ================

The repair rounds converged in three (``5_3_repair_3.txt``)::

    detailed route, extracted
      setup slow wns   0.050 ns  tns     0.000 ns
      hold  slow wns   0.212 ns  tns     0.000 ns
      setup fast wns   3.251 ns  tns     0.000 ns
      hold  fast wns   0.050 ns  tns     0.000 ns

The rules script on the final database::

    padding 0 of 4609 listed instances
    trunks 44 shapes off ['Metal5', 'TopMetal1'] on 216 trunk nets
    reserved 0 of 23479 Metal5 shapes
    RULES FAIL 44

The 44 shapes stand on 21 trunks, all in the north strip (r29: 55 on 28).

``make SIGNOFF_ARGS=--record top-signoff`` at b0fe115 (figures not kept)::

    FAIL  routing      4 of 6 items passed, 386 s
            fail shorts: 1 shorts: clknet_1_0_2_mclk_regs to
            clknet_3_4__leaf_g_group[1].u_limit_check.limit_clk on
            TopMetal1 at 886.280 1390.410 um
    FAIL  lvs          10 of 11 items passed, 662 s
    PASS  drc          3 of 3 items passed, 1328 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail tmu_group: build/signoff/tmu_group/report.json says PASS,
            but changed since: rtl/tigress_tmu.sv
    SIGNOFF FAIL tigress_tmu (not signed off): 27 passed; failed: routing,
    lvs, levels

Every other check passed: setup +0.050 ns, hold +0.051 ns, mclk port skew
0.312 ns, clock slew 41.5 ps, IR drop 0.045%, power 90.66 mW, cell area
405,260 um2. ``levels`` fails because the partition's sign-off report
predates b0fe115's comment; the partition is signed off again at the
commit of the next top.

The short: both trunks run on one TopMetal1 track (x = 885.46 to
887.10 um), ``clknet_1_0_2_mclk_regs`` from y = 1381.19 to 1392.91 um and
the limit check's trunk from 1387.91 to 1438.27 um. The trunk repair after
the repair rounds took both nets' new routes in its first round, the limit
check's trunk first. Its scratch database for ``clknet_1_0_2_mclk_regs``
holds no wire or cell further than ``--reach`` (20 um) from that trunk's
guides, which lie east of x = 921.6 um; the router left the guides by
35 um, where the scratch held nothing, and named no violation. The
router's own report of the finished route is empty, and no later route
ran over the repaired trunks. 71ccdfd makes the merge keep the first
route when a new shape lies beyond that reach; on r33's routed database
it names 5 such shapes of ``clknet_1_0_2_mclk_regs`` and none of the
other trunk.

The project's own checks on r33's final databases, with r32's partition:
TopMetal2 none; SRAM inputs 0 asynchronous sources at both levels; every
scan chain of the final netlists shifts (``SCAN PASS`` for the partition
and for the top with its four partitions), and a chain cut at its input
fails; the four-state run passes and fails on its unreset copy; flat
timing::

    FLAT TIMING PASS func slow setup 0.0500 hold 0.1031
    FLAT TIMING PASS func fast setup 3.2527 hold 0.0212
    FLAT TIMING PASS shift slow setup 26.3216 hold 0.1031
    FLAT TIMING PASS shift fast setup 27.8216 hold 0.0212

The fast hold of +0.021 ns is inside the partition, as at r32.

.. image:: r33_tigress_tmu_units.png
