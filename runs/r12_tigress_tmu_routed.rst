r12: the revised top routed, extracted and signed off once
==========================================================

The revised top (revision 1) on the signed-off partition's views (r10),
built by the flow at fef21b9 in ``build/tigress_tmu``: clock tree and
global route as in r11 (af87919), the trunks' own route of that build kept
(its inputs had not changed), then the route of the other nets around the
held trunks, the finishing route, two trunk cleanup rounds, fill,
extraction, GDS, and one run of the sign-off command on the result. The
repair rounds on the extracted routes were off at this commit
(``TOP_ECO_ROUNDS := 0``). Eight threads on eight cores.

=============================================== ========= ==================
Step                                            minutes   violations at end
=============================================== ========= ==================
trunks alone, behind the fence (r11's build)    64        7
other nets around the held trunks               50        4
finishing route, trunks released                16        0
trunk cleanup round 1 (106 trunks again)        12        0
trunk cleanup round 2 (81 trunks again)         7         0
fill, extraction, timing of both modes, GDS     8
sign-off command                                25
=============================================== ========= ==================

Extracted timing (``reports/6_final.txt`` of the build)::

    func, extracted
      setup slow wns  -0.165 ns  tns    -4.532 ns
      hold  slow wns   0.117 ns  tns     0.000 ns
      setup fast wns   3.061 ns  tns     0.000 ns
      hold  fast wns  -0.074 ns  tns    -0.468 ns

Sign-off
--------

``signoff run signoff/tigress_tmu.toml --out build/signoff/tigress_tmu``
on that database ended ``SIGNOFF FAIL``: 27 checks passed, ``record``
failed, and ``slack``, ``clocks`` and ``electrical`` stayed open on their
pending rows. Passed among them: DRC (0 markers from the 862 rules, 1,528
s), LVS, routing (0 opens, shorts and router violations over 23,460
nets), antenna, grid, IR, power, equivalence, gate-level simulation and the
bench.

========================================= =========================================================
Figure                                    sign-off's value
========================================= =========================================================
setup, slow corner                        -0.165 ns; 49 of 6,828 endpoints miss, 4.532 ns in all
hold, fast corner                         -0.074 ns; 21 of 6,817 endpoints miss, 0.468 ns in all
capacitance, slow corner                  3 log SRAM outputs over 64 fF (``A_DOUT[0]`` of the low
                                          log macro 69.97 fF, ``A_DOUT[27]`` of the high 68.69 fF)
mclk port skew, slow corner               0.585 ns against 0.5 ns, 3 of 14 port registers over
clock-pin slew, typical corner            368 ps against 150 ps, 6 of 2,979 pins over
static IR drop, VDD and VSS               0.075 %, 0.062 % (limit 1 %)
power at the workload's activity          91.66 mW, of which the two log SRAMs and the four
                                          partitions (19.19 mW each, r10) take 76.81 mW
wire length                               1.674 m (Metal2 0.419, Metal3 0.847, Metal4 0.170,
                                          Metal5 0.222, TopMetal1 0.017 m)
========================================= =========================================================

The IR drop figure covers the log macros with half their Metal5 bands
free of straps (r11): the highest VDD drop, 0.902 mV, stands at a leaf
buffer at (1384, 1383) um, south of the low log macro.

``record`` failed because ``runs/signoff.csv`` still held the figures of
the top before the revision (r07: setup -2.095 ns, 19,610 synthesised
cells, a die 121 um taller). These figures were not recorded with
``--record``, since the top is rebuilt below.

Causes
------

* Setup: all ten worst paths start at ``res_data_q`` of the limit checks of
  groups 1 and 2 and end at their capture FIFO heads and fail counters
  (``g_group[1].u_limit_check.res_data_q[1]_reg`` to
  ``g_group[1].u_capture_fifo.head[2]_reg``, -0.165 ns). The repair rounds
  on the extracted routes, which would size them, were off.
* Hold: the 21 misses are the return registers of group 3's port
  (``g_group[3].u_group_port.return_data[*]_reg``) behind the partition's
  ``cfg_rdata`` outputs, at the fast corner. Global route repair had met
  them on its estimates (+0.050 ns).
* Capacitance: three log SRAM data outputs, whose load the global route's
  estimate put under the limit.
* Port skew and clock slew: the 14 mclk port registers (ends of the scan
  chains and the run pins' registers) lie along the whole north strip. The
  clock tree stage gave them two buffers, seven registers each split by x,
  so each buffer drove 0.6 to 1.5 mm of clock wire; the register
  ``g_group[2].u_group_port.cfg_addr[7]_reg`` arrived at 3.002 ns against
  a mean of 2.417 ns, with 368 ps of slew at the typical corner.
* Trunks off their layers: the rules script read 0 padding, 0 reserved
  track and 451 trunk shapes on the final database. The trunks' own route
  left 275 shapes off Metal5 and TopMetal1, the finishing route 300, and the
  cleanup rounds, which route the named trunks again among the other nets
  without the fence, raised them to 462 after the first round. Of the 275
  after the trunks' own route, 19 lie within the 2 um that the fence left
  open round each macro (403 um of Metal3 along the north edge of the high
  log macro, 50 to 69 um of Metal4 down the log macros' west edges), and
  the rest in the openings round the trunk pins, most of them short Metal4
  jogs (median 1.7 um) within another trunk pin's opening.

Fixes taken into the next build
-------------------------------

* The port registers are clustered by place (150 um), each cluster behind
  a sibling of the nearest leaf buffer whose registers arrive within
  0.25 ns of the mean (e54706f). The clock tree stage now gives them 11
  buffers whose taps stand 5 to 275 um away, 0.17 to 0.23 ns from the mean
  of 2.432 ns.
* Two repair rounds on the extracted routes, sizing only for setup and
  buffering for hold and load (f18582f). On the r07 top, buffering for
  setup in these rounds had put new nets on detours through the north
  strip; that is not repeated here.
* No trunk cleanup rounds at the top, and no fence openings round the
  macros at the top (f18582f).

Not done on this database: flat timing, scan shift on the final netlist,
the hand-off views and the figure scripts.

Pictures: ``r12_tigress_tmu_units.png`` (cells coloured by unit, macros
outlined, no wires; ``scripts/floorplan_image.py``).
