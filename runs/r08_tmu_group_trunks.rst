r08: partition rebuilt with fitted wire parasitics and trunks routed first
=========================================================================

The partition was rebuilt from its floorplan with two changes to the flow
(5bda8bf to 3b52c7b): the wire parasitics that the stages use before
extraction are fitted to the partition's own extraction, and the clock
trunks are routed first and held while the other nets route. The RTL and
the outline are those of r04. The rebuild stopped in its finishing detailed
route, so r04 stays the partition's signed-off database.

Estimates against extraction
----------------------------

``scripts/rc_fit.py`` fits capacitance and resistance per layer to the
nominal extraction of a routed level, over every net of 100 um or more.
Run on the final databases of r04 and r07, it gave (fF/um and ohm/um; the
platform's own values in the last columns)::

    layer     partition C  top C   both R    platform C  platform R
    Metal2    0.178        0.099   0.44-0.45 0.169       2.54
    Metal3    0.189        0.210   0.45      0.183       1.54
    Metal4    0.193        0.158   0.44      0.166       0.63
    Metal5    0.151        0.187   0.43-0.44 0.086       0.68
    via       20 ohm                         2 ohm

The resistance is the kit's 0.103 ohm/sq at minimum width, and 20 ohm a
via is the kit's LEF value. The platform's resistances are five times too
high on Metal2 and Metal3, and its Metal5 capacitance is less than half of
the extraction's, which is what hid the top's long Metal5 nets in r07.

``scripts/rc_compare.py`` compares the estimate that a stage makes (written
with ``estimate_parasitics -spef_file``) with the extraction on the same
nets of at least 20 fF, both at the slow corner:

============================================ ===== ====== ==========
Estimate                                     total median 10% to 90%
============================================ ===== ====== ==========
partition, global route of r04, platform     0.845 0.868  0.73-1.04
partition, global route of r04, fitted       1.065 1.065  0.94-1.28
partition, placement of r04, fitted          0.933 0.935  0.80-1.12
top, global route of r07, platform           0.738 0.857  0.55-1.06
top, global route of r07, fitted             0.970 0.941  0.80-1.15
============================================ ===== ====== ==========

The partition's guides run 6.5% longer than its routed wires, so its layer
capacitance is taken 6% below the fit. ``flow/common/rc.tcl`` holds each
level's values and scales capacitance by 1.12 at the slow corner and 0.88
at the fast one, as the extraction does.

With wires of a fifth of the old resistance, ``repair_design`` found no slew
violation at the far end of long single-load wires and left them to weak
gates: a nor3_2 drove 167 fF over 800 um for 1.26 ns, and the global route
read -0.619 ns after repair. Repair now puts repeaters at least every 400
um, and the global route read -0.290 ns::

    global route, repaired
      setup slow wns  -0.290 ns  tns    -3.395 ns
      hold  fast wns   0.052 ns  tns     0.000 ns

The worst path is the pair stage's corrected-delay arithmetic from
``compare_deskew`` to ``result_data``, 7.5 ns of gates and almost no wire.
It read -0.311 ns at extraction in r04 too, before the repair rounds took it
to +0.068 ns, so detailed routing now starts from within 0.35 ns of setup.

Trunks routed first
-------------------

The detailed route now runs in five steps (``make`` target
``build/tmu_group/5_2_route.odb``):

1. ``scripts/trunk_fence.py`` covers Metal2 and Metal3 with boxes except
   within 1.4 um of a trunk pin and 2 um around the macros (1,406 boxes
   around 730 openings on 148 trunks).
2. ``flow/common/route_trunks.tcl`` routes the trunks alone behind the
   fence, the other nets made special for the run: 0 violations.
3. ``scripts/hold_trunks.py`` makes the trunks special, with their wires
   copied into special wires grown by the rule's extra 0.21 um on Metal4
   and Metal5 (1,819 shapes and 3,103 vias).
4. ``flow/common/detailed_route.tcl`` routes the other nets around them,
   and the trunks are released with their own wires.
5. A finishing route with the trunks as ordinary nets, antenna rounds with
   the tree cells held, and retries on the nets that the last violations
   name.

The clock port net ``mclk`` did not fit this. Routed with the trunks, it
kept one short against the reserved lane under its pin through all 64
passes::

    violation type: Short
        srcs: obstruction:  net:mclk
        bbox = (380.0200, 1285.3000) - (380.2200, 1285.5200) on Layer Metal5

The pin has only the lower half of a free Metal5 band inside the die, and
it stands straight over a Metal4 signal pin of the north row::

    cfg_rdata[4] Metal4 380.06 1285.53 380.26 1286.25
    mclk         Metal5 379.42 1285.73 380.42 1286.25

so no via can drop from it to Metal4 in place. In r04 the router
left it by a short Metal5 jog, a via stack and 4 um of Metal3, which the
cut-down guides and the fence no longer allow. The port net now routes with
the other nets and keeps its guides whole. The short stayed all the same:
the signals' route around the held trunks ended with this one violation,
and the finishing route with 2 to 6, all of them this short, after two
antenna rounds (30 diodes) and three retries that also routed again the 12
nets of the cells and pins within 5 um. A second router session that first
takes the wire off the named net, as the recipe now does, was still at one
violation when this record was written.

The rules script on the first session's database (not a final one) gives::

    padding 0 of 4597 listed instances
    trunks 5 shapes off ['Metal4', 'Metal5'] on 149 trunk nets
    reserved 1 of 13900 Metal5 shapes

against 0, 63 and 0 in r04. Three of the five are short Metal2 and Metal3
stubs beside pins, and two are trunks left without a wire
(``clknet_1_1__leaf_mclk``, ``clknet_leaf_2_mclk``), which the router's
violation report does not list. The reserved shape is the ``mclk`` short.

Not done
--------

* The partition's route did not finish, so its repair rounds, extraction,
  views, sign-off run, rules script on a final database and the estimate
  against extraction after the fit were not run. ``make`` from a clean
  checkout stops at this stage.
* Why the two trunks lost their wires is not known yet. The antenna rounds
  and the retries both remove wires, and neither should touch a trunk.
* The fix that the evidence points to, a gap of 7.68 um in the north row
  of signal pins under the ``mclk`` pin (``scripts/pins.py``), is in the
  flow from 662ee5e and passes the floorplan check. A rebuild with it went
  through placement and the clock tree and then crashed OpenROAD in the
  global route's second round of setup repair, in the removal of chained repair
  buffers::

      [WARNING RSZ-0062] Unable to repair all setup violations.
      Signal 11 received
       2# grt::GlobalRouter::removeNet(odb::dbNet*)
       5# rsz::UnbufferMove::removeBuffer(sta::Instance*)
       7# rsz::remove_buffers_cmd(...)

  The same script passed on r08's placement, so the crash depends on the
  buffers that a repair leaves, and the partition has not been rebuilt with
  the gap yet.
