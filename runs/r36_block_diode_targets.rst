r36: a diode serves the target it was added for
===============================================

From 8c83a15 each diode that the block diode pass adds
(``flow/common/block_diodes.tcl``) names its target, as instance/pin, in
the property ``block_diode_for``, and serves that target wherever the
legaliser puts it. A later pass then adds a diode only to a target that
has none of its own and none within reach: a new gate behind a block, or
a gate that a repair put in place of another. The pass prints, after each
legalisation, the targets with no diode (none in this run) and those
served only by their own diode from beyond reach.

r36 is the partition and then the top at 8c83a15, the partition on eight
threads (cores 0 to 7) from r35's tree database (the stages up to the tree
have the same inputs), the top on twelve (cores 3 to 14).

Partition
---------

================================ ============== ==============
Stage                            r35            r36
================================ ============== ==============
Block diodes (first pass, later) 309; 56, 34,   309; 27, 0, 0
                                 32
Targets served only from beyond  32 (counted    28 after the
reach                            as unserved)   first pass, 33
                                                after the last
Global route, diodes added       +0.061 ns      +0.064 ns
Final setup (slow), hold (fast)  +0.418,        +0.428,
                                 +0.051 ns      +0.051 ns
Rules (padding, trunks, lanes)   0 / 0 / 0      0 / 0 / 0
Strict antenna deck              0 nets over    0 nets over
                                 a ratio        a ratio
================================ ============== ==============

The 27 diodes of the second pass are for gates that the global route's
repair put behind the blocks; the ECO and fix stages added none.

``make GROUP_CPUS=0-2 SIGNOFF_ARGS="--record -j 3" group-signoff`` at
8c83a15: SIGNOFF PASS tmu_group, 29 passed; setup +0.428 ns, hold
+0.051 ns, power 19.259 mW, cell area 367,086 um2, wire 1.283 m
(``runs/signoff.csv``). The rules script reads 0 / 0 / 0
(``runs/rules/tmu_group``), the GDS has no TopMetal2 shape, and the strict
antenna deck reads 0 items (``runs/antenna/tmu_group.txt``).

Picture: ``runs/r36_tmu_group_units.png`` (cells coloured by unit).

Top
---

================================ ============== ==============
Stage                            r35            r36
================================ ============== ==============
Block diodes (first pass, later) 734; 106, 73,  734; 33, 14,
                                 62, 61, 60     1, 1, 0
Global route, repaired           +0.101,        +0.106,
                                 +0.050 ns      +0.050 ns
Fix stage                        5 edits, 69    2 edits, 4
                                 nets routed    nets routed
                                 again          again
Fix stage's route                2 violations   0 violations
                                 (stopped)
Final setup (slow), hold (fast)  none           +0.050,
                                                 +0.051 ns
================================ ============== ==============

After the first ECO round's diode pass one target had no diode
(``g_group[0].u_group_port.cfg_rdata[30]``, a gate that the round had put
in place of another), and the second round's pass gave it one; every
later pass reports none. 75 targets are served only by their own diode
from beyond reach, most of them gates behind the partitions' read data
and behind the log SRAMs' outputs, where the rows are full.

``make SIGNOFF_ARGS=--record top-signoff`` at 8c83a15: **SIGNOFF FAIL**
tigress_tmu, 29 passed, electrical failed on one pin::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst
      u_log_high.u_macro/A_REN 0.6735 ns (at most 0.5952)

That pin's net is driven by a ``sg13g2_nor2_1`` some 60 um south of the
pin, with the pin's block diode a further 19 um south of the driver. The
flow's own final report shows the same miss
(``6_final_func_electrical.txt``: limit 0.60, slew 0.67); the fix stage
judged capacitance at the slow corner but not slew. Every other sign-off
figure: setup +0.050 ns, hold +0.051 ns, power 90.94 mW, cell area
406,841 um2, wire 1.600 m; routing, DRC, LVS, IR and antenna (the
command's own) pass. The figures are left out of ``runs/signoff.csv``,
which keeps r34's signed-off top.

Own checks on r36's top, all passing: the strict antenna deck reads 0
items (``runs/antenna/tigress_tmu_8c83a15.txt``; r34's GDS was not read
with it); flat timing of both netlists meets setup and hold in both modes
(func slow +0.050 / +0.165 ns, func fast hold +0.051 ns); every scan chain
of both final netlists shifts; no flop with an asynchronous reset reaches
an SRAM input; the four-state run passes; the GDS has no TopMetal2 shape.
The rules script reads 0 / 48 / 0 (r34: 0 / 52 / 0).

Picture: ``runs/r36_tigress_tmu_units.png`` (cells coloured by unit).

From 2d4eeb5 the fix stage also takes, at the slow corner, each pin over
its slew limit with 5% more wire capacitance: the net's driver is sized
up if it is a buffer, and any other gets a buffer at its output. Run on
r36's fix database it inserts a ``sg13g2_buf_4`` at the A_REN net's
driver and nothing else.
