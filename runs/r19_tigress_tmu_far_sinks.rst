r19: far sinks join a nearer leaf
=================================

In r17 and r18 the fix stage split one or two clock leaves whose registers
stood 312 to 335 um from their leaf buffer, across the channels under the
log macros: their clock pins missed the slew limit on the extracted
routes, and the fix stage's buffer beside the leaf's own put the parent
trunk through a route without the trunks' fence (136 shapes off the trunk
layers in r17, 25 in r18). The tree builder's clusters had left them so,
on leaves of three to eight sinks whose buffer stood between the two sides
of a channel.

From 60254d8 the tree stage moves each sink more than 200 um
(``CTS_LEAF_REACH``) from its leaf buffer to the nearest leaf of the same
clock gate (or of the port, ungated) whose buffer is within that reach of
it and has room under the fanout limit of 8; where no such leaf exists, the
far sinks of a leaf get a sibling of its buffer at their centre, and a leaf
left with no sinks is removed. On the r18 placement (``logs/4_1_tree.log``)::

    far sink log_high_data\[31\]_reg/CLK, 321 um from the buffer of clknet_leaf_90_mclk_regs, joins clknet_leaf_34_mclk_regs at 114 um
    far sink u_merge_west.head\[16\]_reg/CLK, 328 um from the buffer of clknet_leaf_99_mclk_regs, joins clknet_leaf_15_mclk_regs at 58 um
    far sinks: 7 joined a nearer leaf, 3 leaf buffers got a sibling, 0 left, 1 empty leaves removed

The top was built again from its tree stage, eight threads (first on seven
cores, the finishing route and what follows on eight), in a second work
tree on the same placement, and its results copied into ``build/``; its
flow files are those of 60254d8.

========================== ==================================================
Stage                      Result
========================== ==================================================
Tree and its repair        setup +0.040 ns, hold +0.044 ns (fast), 575 cells
                           added by repair
Global route, repaired     setup +0.124 ns, hold +0.050 ns, no overflow
Trunks' own route          1 violation after 55 passes
Other nets around them     0 violations
Finishing route            0 violations after 18 passes
Repair rounds              round 1: setup -0.257 to +0.064 ns (9 cells
                           sized, 6 hold buffers); round 2 clean
Fix stage                  no clock pin over 142.5 ps at the typical
                           corner, so no clock split; one load buffer at a
                           log SRAM output
Final, extracted           setup +0.064 ns, hold +0.187 ns (slow),
                           +0.054 ns (fast)
========================== ==================================================

The main route has eight nets more than three times their span
(``reports/5_2_detours.txt``), round the outer corners of the log macros
as in r18, one of them a trunk, ``clknet_5_25_0_mclk_regs`` (1,291 um for
a span of 345 um).

``signoff run signoff/tigress_tmu.toml --record`` on the final database::

    PASS  clocks       16 of 16 items passed
    SIGNOFF PASS tigress_tmu: 30 passed; not applicable: frozen, rebuilt, faults, record

=========================== ================== ==================
Figure (sign-off command)   r18 (8b6f693)      r19 (60254d8)
=========================== ================== ==================
Setup, slow                 +0.062 ns          +0.064 ns
Hold, fast                  +0.004 ns          +0.054 ns
mclk port skew, slow        0.311 ns           0.341 ns
Clock slew, typical         129.2 ps           45.2 ps
Cell area                   405,137 um2        404,711 um2
Power                       90.79 mW           90.83 mW
Static IR drop, VDD / VSS   0.058% / 0.058%    0.051% / 0.060%
Rules script (top)          0 / 106 / 0        0 / 140 / 0
=========================== ================== ==================

Flat timing meets setup and hold in both modes (func slow +0.064 /
+0.085 ns, func fast +3.261 / +0.036 ns), every scan chain of the final
netlists shifts, and the TopMetal2 check finds no shape.

The rules script finds 140 trunk shapes off Metal5 and TopMetal1
(``rules/tigress_tmu``). Counted on the stage databases with the same
test: 80 after the trunks' own route (``5_2_1_trunks.odb``), 137 after
the finishing route (``5_2_route.odb``) and as many at the end, plus 3 on
the clock port nets. So none comes from the fix stage now (25 in r18), and
57 come from the finishing route, which r18's did not add: in its antenna
rounds 26 diodes went in, the route that followed began at 540
violations, and in repairing them it routed pieces of eleven trunks again
without the fence, most of them on five trunks (``clknet_5_24_0_mclk_regs``
1 to 15 shapes, ``clknet_3_6_1_mclk_regs`` 7 to 20,
``clknet_3_7_0_mclk_regs`` and ``clknet_3_7_1_mclk_regs`` 0 to 7 each,
``clknet_1_1_1_mclk_regs`` 1 to 6). The legaliser after the diodes holds
only the tree cells; a trial of the finishing route from r19's released
database with every other cell locked as well (21,975 cells) began its
route after the diodes at the same 540 violations and was stopped, so the
cells' moves are not the cause. A second trial ran the antenna rounds in
the route of the other nets around the held trunks instead (a third work
tree, from r19's global route, the trunks' own route as r19's): the same
15 antenna nets took 26 diodes, the route after them went 638, 275 and 290
violations over three passes of about ten minutes each, and then stopped
with ``DRT-0206 checkConnectivity error``, four nets left open
(``_08062_``, ``_12909_``, ``_12916_``, ``_12926_``) near (2,367, 1,476)
um. What the 540 are, and how the trunks can be kept out of their repair,
is the next question for this class.

Trials that missed: trunks routed in batches
--------------------------------------------

The trunks' own route leaves short pieces below the trunk layers wherever a
trunk passes the fence's opening at another trunk's pin (79 of r18's 106
shapes, each within 1 um of another trunk's pin). Two trials routed the
trunks in batches, each batch alone with the fence open only at its own
trunks' pins and the batches before it held as special nets, on r19's
global route (second work trees, not on main):

* By the parity of a trunk's depth in the tree, so that no tree cell has
  both its pins in one batch: the first batch (130 trunks) routed with 0
  violations and 16 shapes off the trunk layers, where the same trunks had
  42 in the single route; the second (84 trunks) stayed at 100 to 120
  violations after 40 to 50 passes, shorts on Metal4 and Metal5 and
  Metal5 spacing beside the first batch's held via stacks. Held grown by
  the trunk rule's extra spacing, as the signal route holds them, it
  stayed at about the same count.
* By a greedy colouring of the trunks, two trunks apart when a cell has a
  pin on each or their pins lie within 4 um (4 batches of 57, 107, 43 and
  7): the first batch routed with 0 violations and 4 shapes (38 in the
  single route), the second stayed at 83 to 85 violations after 22
  passes.

Both were stopped at their second batch. A batch routed alone is nearly
clean, but the next one cannot reach pins beside the held via stacks of
the first; the single route, which routes both pins of a cell together,
stays on main.

Not checked in this run: the partition was not rebuilt (its r10 database
and sign-off stand).

.. image:: r19_tigress_tmu_units.png
