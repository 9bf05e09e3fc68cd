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

The top at 8c83a15 had not finished when this record was written; its
figures stay r34's until it has.
