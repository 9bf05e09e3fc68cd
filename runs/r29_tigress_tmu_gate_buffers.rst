r29: the top rebuilt with the clock gates' buffers over their outputs
======================================================================

In r26, 33 of the 103 shapes off the trunk layers stood on the limit
checks' gated clocks. Each clock gate there drives one buffer, which the
tree builder put in the next row with its input 2.4 um to the side of the
gate's output, or two and more rows away. The route between the two pins
then ran on Metal2 to Metal4 beyond 1.5 um of both, and routed again on the
trunk layers it either had violations (the buffer's own trunk takes the
Metal5 band above both pins) or ran 31 to 53 um for a net of 7 to 10 um.

From a5f38ab the tree stage moves each such buffer to the row above or
below its gate with its input over the gate's output, so that the
connection lies within 1.5 um of one pin or the other. The other tree cells
stay where they are and a legalisation with them held follows. Of the 36
gates that drive one buffer at the top, 35 buffers moved and one was already
in reach. The tree repair's mirroring flipped 16 of them, and the global
route's first legalisation turned them back, so all 36 stand in reach at
global route. The list of nets that the repair routes again at the end
(`flow/tigress_tmu/rip_nets.txt`) names nets of one database and starts
empty.

r29 is a build of the top from its floorplan with that commit, on the views
of r27's partition (the databases of r26 had been placed on r10's), eight
threads on cores 3 to 10.

============================== ============ ============
Point in the route             r26          r29
============================== ============ ============
Trunks' own route              180          145
After its trunk repair         81           62
Finishing route, its repair    n/a          62, 59
Repair rounds, trunk repair    86           57, 55
Route of ``rip_nets.txt``      103          (empty list)
============================== ============ ============

The repair rounds converged in three: round 1 from -0.273 ns setup and
+0.030 ns hold (fast) split four nets of 9 to 11 loads and added 12 hold
buffers, round 2 ended at +0.057 ns, round 3 was clean at +0.058 ns and
+0.051 ns. The trunk repair after them took one trunk alone and none of 19
groups, so no trunks routed together entered the database.

The 55 shapes stand on 28 trunks, all in the north strip above the
partitions: 29 on the register tree's trunks (``clknet_*_mclk_regs``), 9 on
the tree's delay chain, 6 on the limit checks' subtrees below the moved
buffers, 6 on the tree's upper mclk nets and leaf 2, and 5 on hclk and its
root. None is on a clock gate's output. In the last round of the trunk
repair after the repair rounds, 26 of these trunks routed again alone came
back with violations, most against the fence or the reserved Metal5 lanes
beside their pins, and 2 over the length bound.

The top was then moved onto r28's partition: its views written again from
r28 and the GDS streamed again with r28's GDS. The rules script on the
final database (``rules/tigress_tmu``)::

    padding 0 of 4685 listed instances
    trunks 55 shapes off ['Metal5', 'TopMetal1'] on 216 trunk nets
    reserved 0 of 24428 Metal5 shapes

``make SIGNOFF_ARGS=--record top-signoff``::

    PASS  routing      6 of 6 items passed, 245 s
    PASS  lvs          11 of 11 items passed, 549 s
    PASS  drc          3 of 3 items passed, 1081 s
    SIGNOFF PASS tigress_tmu: 30 passed; not applicable: frozen, rebuilt, faults, record

Setup +0.057 ns (slow), hold +0.207 ns (slow) and +0.051 ns (fast), mclk
port skew 0.359 ns, clock slew 43.4 ps, cell area 405,957 um2, power
91.02 mW, static IR drop 0.050% (VDD) and 0.057% (VSS). Flat timing with
r28's partition: func +0.052 / +0.127 ns (slow setup / hold) and +3.265 /
+0.051 ns (fast), shift +26.609 / +0.127 ns and +27.930 / +0.051 ns. Every
scan chain of the final netlists shifts, and the GDS has no TopMetal2
shape.

Not checked: the top was routed and repaired on r27's views and signed off
with r28's, so a `make` on this commit builds the top again from its
floorplan. The one buffer that stayed beside its gate at the top was in
reach already; no gate at the top was left apart.

.. image:: r29_tigress_tmu_units.png
