r30: the partition on the repaired RTL
======================================

941f12f changes the partition's RTL in two places. The pair table is read
for ``pending_left`` three edges after a drain ends by its time limit, so
that the compares accepted in the drain's last edges have cleared their
bits first, and idle waits for that decision. The flops whose outputs reach
an SRAM input (the configuration request, the run state, the
record-accepted flags and the store write enable, 19 in all) lose their
asynchronous reset and are cleared at the next mclk edge instead. The flow
check ``make group-macro-resets`` lists those 19 flops on 1e61638's
placed netlist and none on this one::

    macros 4
    macro inputs traced 920
    asynchronous sources 0

r30 is a build from synthesis at 941f12f, eight threads on cores 3 to 10,
followed by the ECO stage of b86d3ae on its trunk-repaired database.

========================== ============ ============
Stage                      r28          r30
========================== ============ ============
Synthesised cells          18,811       19,530
Die (um)                   759.84 x     759.84 x
                           1286.25      1298.01
Trunks' own route, repair  14, 1        13, 1
Trunk cleanup              0            4, 2
Trunk repair stage         0            1
Repair rounds, setup       +0.052 ns    -0.017 ns
After the ECO stage        (none)       +0.145 ns
========================== ============ ============

Repair round 1 began at +0.072 ns with one net over its fanout limit,
split it, buffered 23 long nets and added 5 hold buffers. Its routes put
round 2 at -0.848 ns on the path from ``compare_deskew[1]_reg`` to
``result_bin_valid_reg``, which 19 resizes took to -0.017 ns. Round 3
could not buffer (RSZ-0074, a global route that reaches one pin of three)
and found nothing to size. The last stage of that path that is too slow is
a ``sg13g2_nand3_1``, which has no larger size in the kit, driving 60 fF at
a slew of 0.83 ns. The ECO stage (``5_7_eco``) runs one more repair round
with a hook that puts an ``sg13g2_buf_4`` beside such a driver
(``flow/tmu_group/repair_hooks.tcl``). It buffered ``_25206_`` alone, routed
2 nets again with no violation, and the final timing reads +0.145 ns setup
and +0.052 ns hold at the fast corner.

The rules script on the final database (``rules/tmu_group``)::

    padding 0 of 4696 listed instances
    trunks 1 shapes off ['Metal4', 'Metal5'] on 152 trunk nets
    reserved 0 of 10514 Metal5 shapes

The shape is 3.08 um of Metal3 on ``clknet_leaf_1_mclk``, from the clock
pin of bin 5's gate eastward. Routed again alone behind the fence, the
trunk shorted with the fence on Metal3 at bin 4's gate pin, so the trunk
repair kept the first route.

``make SIGNOFF_ARGS=--record group-signoff``::

    PASS  slack        39 of 39 items passed, 952 s
    PASS  drc          3 of 3 items passed, 2030 s
    PASS  gatesim      24 of 24 items passed, 2288 s
    PASS  mutants      2 of 2 items passed, 2595 s
    FAIL  goals        0 of 1 items passed, 0 s
            fail die_area_um2: 9.8628e+05 (at most 9.7734e+05)
    SIGNOFF FAIL tmu_group (not signed off): 28 passed; failed: goals

The floorplan sizes the partition's height from the synthesised cell area
at 56% utilization, and the synchronous clears grew the netlist, so the die
came out 11.76 um taller than the outline frozen at RTL freeze. The next
build must hold the frozen outline (759.84 x 1286.25 um) and take the
higher utilization instead. Every other check passes: setup +0.145 ns,
hold +0.052 ns (fast) and +0.169 ns (slow), port skew 0.084 ns, clock slew
56.3 ps, cell area 364,397 um2, power 19.31 mW, static IR drop 0.106%,
DRC 0. The GDS has no TopMetal2 shape.

Not done in this run: the top was built on these views as far as its main
route and stopped there, since the partition's outline must change first.
No top database of this RTL is finished, so neither level is signed off on
it.

.. image:: r30_tmu_group_units.png
