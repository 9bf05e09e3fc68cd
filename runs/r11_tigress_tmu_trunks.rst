r11: the top's trunks routed first
===================================

r09 ran the revised top to global route. A first detailed route with the
trunks first, in a folder of its own on r04's partition views, left 189
violations after the trunks' own route behind the fence and took 49
minutes for it::

    105 Short          Metal4     with the fence
     42 Metal Spacing  Metal5     with a reserved lane
     15 Short          Metal5     with a reserved lane
     27 others         Metal2, Metal4, Metal5, TopMetal1

This record finds the two causes, the fix of each, the trial route with
them, and what the top's builds on the rebuilt partition's views (r10) met
after them.

Tree cells under the Metal5 straps
----------------------------------

At the top a trunk must reach Metal5 from its cell's pin within 1.5 um of
the pin (the rules script's allowance for via stacks; the fence opens
1.4 um). With a reserved lane every 1.68 um and the trunk rule's double
spacing, a trunk's Metal5 shape fits only on the middle track of a free
band, y = 1.05 + 1.68 k, and the core grid's Metal5 straps fill that track
in one band in six. Every Metal4 short above lies 1.25 to 2.5 um from its
net's pin, where the router reached past the opening for the next free
band, and every lane violation beside a pin sits next to a band that a
strap fills.

Counted on the placed trial, 121 of the 1,116 trunk pins had no strap-free
band within reach. ``flow/tigress_tmu/strap_rows.tcl`` now moves each such
tree cell by one to three rows to where its pins reach one, after the clock
tree is legalised, holds the tree cells while the other cells make room,
and holds them again in the later legalisations of the clock tree stage.
The stage reports the count left::

    tree cells with trunk pins under Metal5 straps: 121, moved 121, left 0
      setup slow wns   0.023 ns    hold  fast wns   0.050 ns

Trunks into the clock gates
---------------------------

The global router gives the clock layers only to a clock net that clocks
no register, and it counts a clock gate's clock pin as a register's. The
trunks from the mclk tree into the limit checks' 64 gates therefore came
out on Metal2 to Metal4, and the stage kept their guides whole (9 trunks,
such as ``clknet_leaf_7_mclk``). Each guide of a trunk below the trunk
layers that meets none of its pins is now lifted onto Metal5 and TopMetal1
in the same gcells (``lift_low_trunk_guides`` in
``flow/common/trunks.tcl``), and the guides are then cut down to the pins
as for every other trunk::

    trunks below the trunk layers away from their pins: 9
    trunks lifted onto the trunk layers: 9
    trunks below the trunk layers away from their pins after lifting: 0

Trial route
-----------

On the trial's clock tree with the tree cells moved (the lift was not yet
in its global route), the trunks' own route went from 189 to 11
violations:

============================= ============ =============
Trunks alone, at iteration    before       tree cells moved
============================= ============ =============
0                             2,712        2,283
9                             564          358
64 (end)                      189          11
============================= ============ =============

The eleven left are eight Metal5 shorts across reserved lanes, two Metal4
shorts with the fence and one TopMetal1 short between two gated trees, all
at the limit checks' gated trees, where the finishing route takes them
over without the fence. The route of the other nets around the held
trunks was at 17 violations and falling when the trial was stopped to free
its cores.

On the rebuilt partition's views
--------------------------------

On the views of r10's first build the top placed, got its clock tree
(+0.095 ns, +0.045 ns, 106 tree cells moved off the straps, none left) and
stopped in the global route's ``repair_design``::

    [ERROR GRT-0232] Routing congestion too high.

The first route had no overflow. Three builds of the stage followed:

================================================ ==================================
Global route stage                               result
================================================ ==================================
congestion allowed through every repair round,   52 overflows left (35 on Metal5,
then a second route from scratch                 17 on TopMetal1), one at the lower
                                                 west corner of the upper log macro
congestion allowed in ``repair_design`` only     +0.109 ns, +0.050 ns, no overflow,
                                                 13 trunks lifted
the same, on the views of r10's second build     GRT-0232 in the next setup round
================================================ ==================================

The build that passed stopped the trunks' own route at once::

    [ERROR DRT-0218] Guide is not connected to design for net clknet_5_30_0_mclk_regs

The lifted guides met no guide at the trunk's pins, where only the lower
layers had been routed. The pin gcells of a lifted trunk now get every
layer up to the trunk layers. On the trial's database the router then took
the guides of all nine lifted trunks, and the trunks' own route came down
to 21 violations in 53 passes before it was stopped.

Over an upright macro the grid put a Metal5 strap in every free band, so
Metal5 carried nothing across the log macros, where the one overflow that
the second route reported stands. That this is the whole cause is not shown
yet. The grid now leaves one pair of
bands in two free over an upright macro (``flow/common/pdn.tcl``); the
partition's macros are turned and keep their own straps.

With the freed bands the top built again from its floorplan on the views
of r10's second build (af87919). Its clock tree moved 121 of 122 tree cells
off the straps (one had no free row within three), and its global route
passed repair with no overflow and no congestion stop::

    global route
      setup slow wns  -0.653 ns     hold  fast wns  -0.082 ns
    global route, repaired
      setup slow wns   0.102 ns     hold  fast wns   0.050 ns
    trunks lifted onto the trunk layers: 9

The nets across the cuts at the log macros (``scripts/cut_nets.py``) stay
where r09 had them:

============================ ========= ========= ========= =========
Database                     low west  low east  high west high east
============================ ========= ========= ========= =========
r09, global route (guides)   322       265       334       351
r11, placed                  296       210       259       300
r11, global route (guides)   334       275       337       352
============================ ========= ========= ========= =========

Not done
--------

* In that build the trunks' own route ended at 7 violations (five Metal5
  shorts across reserved lanes, one Metal4 short and one Metal3 spacing
  with the fence) after 64 minutes; the route of the other nets around
  them was running when this record was written.
* The trunks' finishing route, the repair rounds, the trunk cleanup, the
  rules script and the sign-off have not run on the revised top.
* The IR drop over the log macros with half their Metal5 straps has not
  been measured.
