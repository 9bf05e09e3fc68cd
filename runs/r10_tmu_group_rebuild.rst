r10: the partition rebuilt with the pin gap under mclk
=======================================================

r08 left the partition's finishing route on one short of the ``mclk`` port
net, whose Metal5 pin stood over the Metal4 pin of ``cfg_rdata[4]``. The
north pin row now leaves a gap of 7.68 um under ``mclk`` (662ee5e), and the
partition was built again from its floorplan with it. This record follows
that build and the four faults of the flow that it found on the way. The
figures are from the build at the commit named in the run table.

The global route's crash
------------------------

The first build with the gap crashed OpenROAD in the second setup round of
the global route::

    Signal 11 received
     2# grt::GlobalRouter::removeNet(odb::dbNet*)
     5# rsz::UnbufferMove::removeBuffer(sta::Instance*)
     7# rsz::remove_buffers_cmd(...)

The round's chained repair buffers were handed to one ``remove_buffers``
call. Given the same list one buffer a call, the round runs through, so the
crash comes from two neighbours of one chain in one call, where the first
removal destroys the net that the second one still holds.
``remove_buffer_chains`` (``flow/common/repair.tcl``) now removes one
buffer a call. Wrapping the call in an incremental global route, or routing
the round's new nets first, did not avoid it.

Trunks in the repair rounds
---------------------------

With the crash gone, the stage stopped on its own check::

    FLOW CHECK FAILED: 4 trunks leave the trunk layers away from their pins,
    such as clknet_0_u_pair_table.g_row[6].row_clock ...

A probe after each step found no such trunk after the first global route
and four after the first legalisation: the incremental route of a repair
round routes again nets in its way, and a trunk routed there leaves its
layers. As at the top, the trunks and their tree cells are now held
through the repair rounds (``hold_trunks`` in ``flow/common/trunks.tcl``),
and made special for antenna repair. A clock gate is held in place but
stays sizable, since a dont-touch gate stopped ``repair_design`` on its
enable (RSZ-3006). The check then reads 0 after the repair rounds and 0 at
the end of the stage.

The second setup round
----------------------

With the trunks held, the second round's buffering strung more than a
dozen ``sg13g2_buf_1`` on the worst path, from ``compare_deskew`` to
``result_data``:

======================================== ============== ===============
Second setup round                       after repair   end of stage
======================================== ============== ===============
buffering, its chains removed            -0.464 ns      -0.451 ns
buffering, its chains kept               -0.329 ns      -1.597 ns
sizing only (kept)                       -0.423 ns      -0.418 ns
======================================== ============== ===============

The kept chains lost 1.3 ns in a legalisation that moved no cell more than
18 um. The second round now sizes only. The worst path is the pair stage's
corrected-delay arithmetic, some 45 gates with little wire, which read
+0.019 ns after the clock tree. r04 took the same path from -0.311 ns at
extraction to +0.068 ns on the extracted routes, so the detailed route now
starts from within 0.45 ns of setup (0.35 before, with r08 at -0.290)::

    global route, antenna diodes
      setup slow wns  -0.418 ns  tns    -5.693 ns
      hold  fast wns   0.050 ns  tns     0.000 ns

Detailed route
--------------

============================== ========== =====================
Step                           violations note
============================== ========== =====================
trunks alone behind the fence  0          148 trunks
signals around held trunks     0
finishing route                0          1 antenna round
============================== ========== =====================

The ``mclk`` short of r08 did not come back, and no second router session
was needed.

In r08 two trunks came out of the finishing route without a wire. The
held database still had them routed, and the released one too, but the
release had left every trunk without guides (the router refuses guides on a
special net), so a trunk whose wire the antenna rounds took off was never
routed again. ``scripts/hold_trunks.py`` now copies each trunk's guides
back with its wire (4,101 guides on 148 trunks when tried on r08's
databases).

Repair on the extracted routes
------------------------------

===== =============== ============== ===== =================
Round extracted setup extracted hold slews nets routed again
===== =============== ============== ===== =================
1     +0.125 ns       +0.051 ns      7     36
2     -0.272 ns       +0.051 ns      4     14
3     +0.049 ns       +0.051 ns      2     3
===== =============== ============== ===== =================

The extraction after the detailed route reads 0.54 ns better than the
global route's estimate. After the first round, which repaired the seven
slew violations and routed 36 nets again, setup read 0.4 ns worse, and the
second round took it back. Which change of the first round cost the 0.4 ns
was not traced. No net routed again came out longer than 2.4 times its
span. The third round stopped in its setup repair on a net it had not
touched::

    [WARNING RSZ-0075] makeBufferedNet failed for driver compare_deskew\[4\]_reg/Q
    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_22581_/Y'
    and net '_02618_' at grid (500400, 399600): found route to 1 pins, expected 3

A round now sizes only when buffering stops so
(``flow/common/route_repair.tcl``), and the first build finished with it at
+0.056 ns of setup and +0.051 ns of hold at extraction. That build ran from
3a81620 with this change, which d8e09ec commits.

First sign-off
--------------

The sign-off command failed that database on one item::

    FAIL  electrical   13 of 19 items passed
      fail slew/func/slow_1p08V_125C: 2 pins over; worst
      u_store_low.u_macro/A_BM[23] 0.8637 ns (at most 0.5952),
      u_store_low.u_macro/A_DIN[25] 0.8549 ns (at most 0.5952)

Both pins are tied. Their tie cells stood 480 um from the macro, where the
placer had left them, and the repair does not buffer a tie net. The rules
script read 32 trunk shapes off Metal4 and Metal5: 10 of the ``mclk`` port
net, whose guides were kept whole, 11 from the trunks' own route, which
left a trunk's cut-down guides through a neighbour's opening in the fence,
and 11 from the finishing route.

Second build
------------

Three changes went into a second build from placement:

* The tie cells on SRAM inputs are put beside their pins like the read
  flops (743 moved, ``flow/tmu_group/place.tcl``).
* The clock port nets' guides are cut down to their pins like every other
  trunk's, now that no Metal4 pin stands under the ``mclk`` pin.
* After the repair rounds, every trunk that the rules script names loses
  its wire and is routed again with the other nets in place, for at most
  two rounds (``flow/common/trunk_cleanup.tcl``). Tried on the first
  build, one round took the 32 shapes to 18.

========================================= ================ ================
Step                                      first build      second build
========================================= ================ ================
global route, setup / hold                -0.418 / +0.050  -0.299 / +0.053
detailed route violations, antenna nets   0, 0             0, 0
extracted setup / hold, first round       +0.125 / +0.051  +0.320 / +0.036
repair rounds                             3                0 (clean)
trunk shapes off their layers             32               5, then 0
sign-off                                  FAIL electrical  PASS
========================================= ================ ================

The second build's extracted routes needed no repair round. One cleanup
round routed the four trunks with five stray shapes again, and the rules
script then read 0 on the database and 0 / 0 / 0 on the final one
(``runs/rules/tmu_group``)::

    padding 0 of 4597 listed instances
    trunks 0 shapes off ['Metal4', 'Metal5'] on 149 trunk nets
    reserved 0 of 9702 Metal5 shapes
    RULES PASS

.. image:: r10_tmu_group_units.png

The partition: the pair table and pair stage (blue) between the store
macros, the bin array (green) above them between the deskew macros, the
partition's own logic (ochre) around both, and the clock tree (red)
throughout.

Sign-off
--------

``signoff run signoff/tmu_group.toml --record`` on the second build::

    SIGNOFF PASS tmu_group: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

========================== ==================
Figure                     second build
========================== ==================
setup, slow corner         +0.320 ns
hold, fast corner          +0.036 ns
IR drop, VDD / VSS         0.108% / 0.114%
power (workload)           19.19 mW
cell area                  359,612 um2
wire length                1.267 m
DRC, LVS, routing, antenna 0
========================== ==================

The ``record`` item compares a run with ``runs/signoff.csv``, so it was not
applicable on the run that wrote the file. Its views for the top were
written from this database, one corner a session.

Hand-off views
--------------

The partition's part of ``make handoff`` ran on the second build, each view
read back by the tool that uses it (``build/handoff/tmu_group/check.txt``)::

    HANDOFF LEF tmu_group.lef: 759.84 x 1286.25 um, 272 signal pins, 183 with gate data
    HANDOFF Liberty tmu_group_slow.lib: 282 pins
    HANDOFF GDS build/handoff/tmu_group/tmu_group.gds: 759.84 x 1286.25 um, 338 cells
    HANDOFF netlist tmu_group.v: 22267 instances of 48 cells, 272 ports
    HANDOFF timing func slow: setup wns 0.320 ns, hold wns 0.085 ns
    HANDOFF timing func fast: setup wns 3.681 ns, hold wns 0.036 ns
    HANDOFF timing shift fast: setup wns 34.047 ns, hold wns 0.036 ns

A clean build from synthesis in a folder of its own at f16f730, with the
same thread count, gave a final DEF identical byte for byte to the signed-off
one, and the same setup and hold at extraction.

Not done
--------

* The partition's hold slack at the fast corner is 36 ps, against the
  50 ps that the global route's repair keeps. The flat timing of the whole
  chip block has not been run on it.
* The first build's 0.4 ns loss in its first repair round was not traced.
* The trunks left the fence through a neighbour's opening in their own
  route. The cleanup rounds mend the result; the cause is not removed.
