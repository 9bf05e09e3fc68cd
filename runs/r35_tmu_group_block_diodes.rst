r35: block diodes at both levels
================================

check_antennas reads an SRAM or a partition by its LEF and sees none of
the metal inside it. From af931b2 each input of an SRAM or a partition
gets a diode beside its pin, and each gate that one drives gets one beside
it, before the global route and again after every repair that adds cells
(``flow/common/block_diodes.tcl``). From 42e34a6 ``make group-antenna``
and ``make top-antenna`` read each level's GDS with a strict copy of the
kit's antenna deck, made at run time, in which a driver or a diode counts
only from the layer that joins it to the gate (``scripts/antenna_report.py``;
a metal ratio up to 220 against 200 may stand).

r35 is the partition and then the top at af931b2, the partition on eight
threads (cores 0 to 7) from the tree database of a rebuild of dcdab06 in
a folder of its own, the top on twelve (cores 3 to 14). The rebuild of
dcdab06 gave r32's final figures (+0.228 ns setup, +0.021 ns hold).

Partition
---------

================================ ============== ==============
Stage                            dcdab06        r35
================================ ============== ==============
Block diodes (first pass, later) none           309; 56, 34, 32
Global route, repaired           +0.088 ns      +0.061 ns
Final setup (slow), hold (fast)  +0.228,        +0.418,
                                 +0.021 ns      +0.051 ns
Rules (padding, trunks, lanes)   0 / 0 / 0      0 / 0 / 0
Strict antenna deck              3 nets over    0 nets over
                                 220, 1 at 205  a ratio
================================ ============== ==============

The strict deck on the two GDS files (``runs/antenna``)::

    dcdab06: 38 items, 4 nets over a ratio; 3 failing, 1 standing
      Ant.b_Metal3 224.0, Ant.b_Metal3 223.2, Ant.b_Metal4 223.0 (SRAM
      address pins), Ant.b_Metal3 204.9
    r35:     0 items, 0 nets over a ratio

``make GROUP_CPUS=0-2 SIGNOFF_ARGS="--record -j 3" group-signoff`` at
af931b2: SIGNOFF PASS tmu_group, 29 passed; setup +0.418 ns, hold
+0.051 ns, power 19.267 mW, cell area 367,700 um2, wire 1.285 m
(``runs/signoff.csv``). The rules script reads 0 / 0 / 0
(``runs/rules/tmu_group``) and the GDS has no TopMetal2 shape.

Top
---

The top's global route met timing (+0.101 ns setup, +0.050 ns hold after
repair), with 734 block diodes in the first pass. It stopped in the fix
stage's route with two Metal4 spacing violations between ``high_rdata[31]``
(a log SRAM's output) and VDD (``5_6_route_drc.rpt``), so it has no final
database, GDS or sign-off run.

The cause lies in the diode pass: a diode that the legaliser puts beyond
the reach of its target does not serve it, so every later pass adds
another to the same nets and their wires are routed again. After the first
pass the top's passes added 106, 73, 62, 61 and 60 diodes, with 60 to 68
targets unserved after each, among them the log SRAMs' read data; in the
partition the repair rounds added 34 and 32 to the same 32 read-data nets.
The next step is a pass that counts a diode placed for a target as
serving it wherever the legaliser took it, and a top run on it.
