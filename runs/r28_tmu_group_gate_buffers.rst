r28: the partition's trunks at zero
===================================

r27 left 16 shapes off the trunk layers on 9 trunks, each a piece of Metal2
or Metal3 between a clock gate's output and the buffer it drives, or between
two gates' clock inputs. Its trunk repair ran only on the routed database,
where the signals hold Metal4 over the pins and a trunk routed again alone
cannot climb. r28 makes three changes, each built from the clock tree or the
detailed route on, eight threads on seven cores (0 to 2 and 11 to 14), in a
folder of its own while the top was routed in the main one.

* The trunk repair runs on the trunks' own route too, before the signals
  route (8cf6852), as at the top. On r27's own route it took the count
  from 28 to 2.
* A clock gate that drives one buffer gets that buffer in the next row
  with its input over the gate's output, or beside the gate where stacked
  gates fill the rows above and below (f2ef576, 4db993a,
  `flow/common/gate_buffers.tcl`, called after the tree repair's
  mirroring). The tree builder had left 15 of the 16 such buffers 0.4 to
  4.7 um to the side and 2.1 to 13.9 um above or below their gate's
  output. 14 moved; the buffer of `g_bin[2]` finds other tree buffers in
  every place tried and stays.
* The mclk port net, whose pin is on Metal5, routes with the trunks behind
  the fence and is held with them (05edd1e), as the top's clock port nets
  are.

========================== =========== ============ ============
Stage                      r27         first build  r28
                                       (8cf6852)    (05edd1e)
========================== =========== ============ ============
Trunks' own route          28          28           14
After its trunk repair     (none)      2            1
Main route                 27          8            1
Trunk cleanup              25          5            0
Trunk repair stage         16          1            0
Setup / hold (fast), flow  +0.072 /    +0.081 /     +0.052 /
                           +0.051 ns   +0.050 ns    +0.051 ns
========================== =========== ============ ============

The first build's last shape stood on ``u_pair_table.g_row[5].row_clock``,
whose buffer was 10.4 um below the gate. A second build with the buffers
moved but the mclk port net still routed with the signals stopped at the
trunk repair stage: the port net now had 4 shapes off Metal4 and Metal5,
and the fence of that stage takes no port net (``trunk_fence: not trunks``),
which the third build removes.

r28's repair rounds: round 1 from +0.327 ns setup and +0.032 ns hold (fast)
split one net of 10 loads and added 26 hold buffers, round 2 from
-0.127 ns added 4 buffers and sized 2 cells, and round 3 was clean at
+0.052 ns and +0.051 ns.

The rules script on the final database (``rules/tmu_group``)::

    padding 0 of 4597 listed instances
    trunks 0 shapes off ['Metal4', 'Metal5'] on 149 trunk nets
    reserved 0 of 9760 Metal5 shapes

``make SIGNOFF_ARGS=--record group-signoff`` on it::

    PASS  drc          3 of 3 items passed, 446 s
    SIGNOFF PASS tmu_group: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.052 ns (slow), hold +0.127 ns (slow) and +0.051 ns (fast), clock
slew 43.1 ps, port skew 0.031 ns, cell area 360,325 um2, power 19.24 mW,
static IR drop 0.111% (VDD) and 0.113% (VSS), DRC and router violations 0.
The TopMetal2 check finds no shape in its GDS.

Not checked in this run: as in r27, the merged routes of the trunk repair
get no route of the whole database after them, so a spacing that they
break and the router does not name would be seen only by the sign-off
command's routing check, which passed.

.. image:: r28_tmu_group_units.png
