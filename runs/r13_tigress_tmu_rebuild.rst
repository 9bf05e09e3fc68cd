r13: the top rebuilt from its clock tree with r12's fixes
=========================================================

The top rebuilt in ``build/tigress_tmu`` from its placement (unchanged)
with the fixes that r12 found: port registers clustered by place
(e54706f), two repair rounds on the extracted routes that size for setup,
no trunk cleanup rounds and no fence openings round the macros (f18582f).
Eight threads on eight cores. The partition's views are r10's.

================================ ========= =======================================
Step                             minutes   result
================================ ========= =======================================
clock tree                       2         11 port register buffers, taps 5 to
                                           275 um away, 0.17 to 0.23 ns from the
                                           mean of 2.432 ns; +0.030 ns setup,
                                           +0.046 ns hold (fast)
global route with repair         4         no overflow, +0.113 ns setup, +0.050 ns
                                           hold (fast), 9 trunks lifted
trunks alone, behind the fence   51        24 violations; 236 trunk shapes off
                                           their layers (r12: 7 and 275)
other nets around held trunks    10        0 violations after 4 passes (r12: 4
                                           after 64 passes, 50 minutes)
finishing route                  13        0 violations
repair round 1, extraction and   3         see below
repair
repair round 1, route            57        10 violations left; the stage stops
repair rounds without the        7         0 violations; setup +0.074 ns, hold
wire-length bound (bd544f7),               +0.050 ns (fast)
fill, extraction, GDS
================================ ========= =======================================

Repair round 1
--------------

On the extracted routes before the round::

    detailed route, extracted
      setup slow wns  -0.220 ns  tns    -5.190 ns
      hold  fast wns  -0.033 ns  tns    -0.071 ns
    9 slew and 4 capacitance violations

The round resized 16 cells for setup, put 47 hold buffers in, and
``repair_design`` inserted 62 buffers in 76 nets, 60 of them for wires
longer than the 400 um that ``MAX_WIRE_LENGTH`` allows, not for a slew or
load. 251 nets were routed again. The route came down from 3,144 to 4
violations in 20 passes; the three retries, each routing the named nets
and their neighbours within 5 um again (193 and 194 nets), ended at 9, 9
and 10, and the stage stopped as it must with the database written:

* all ten lie over the south end of the high log macro (x 1,737 to
  1,762 um, y 1,398 to 1,425 um), where Metal5 is the only signal layer
  and half its bands carry the macro's straps;
* Metal5 shorts and spacing between the new nets of the round's buffers
  (``net5375``, ``net5473``, ``net5531``) and between them and a strap,
  and one Metal4 short with VDD at the macro's south edge.

Cause, as far as read: the round's 60 long-wire buffers split nets that
crossed the macro and put new pins at both sides of it, in the one region
where the route has no spare layer. The sign-off limits are slew and load;
the wire-length bound is the flow's own. From bd544f7 the top's rounds
keep no wire-length bound.

The rounds without the wire-length bound
----------------------------------------

The stage was run again from the same routed database (the route stages
before it unchanged). Round 1 resized 13 cells, inserted 1 buffer for load
and 47 hold buffers, and routed 124 nets again, with no violation in a few
minutes; none of the 88 of them over 20 um runs longer than 2.76 times its
span. Round 2 found setup and hold met and changed nothing. Extracted
timing after fill (``reports/6_final.txt``)::

    func, extracted
      setup slow wns   0.074 ns  tns     0.000 ns
      hold  slow wns   0.176 ns  tns     0.000 ns
      setup fast wns   3.152 ns  tns     0.000 ns
      hold  fast wns   0.050 ns  tns     0.000 ns

Both rounds' ``repair_design`` reported the load misses (14 with the 15%
margin) and fixed none: after the incremental global route it has no
estimated parasitics (EST-0027) and judges its repairs on wire-load models.
Three loads stay over their limits at sign-off (below).

Trunks off their layers
-----------------------

With the macros closed in the fence, the trunks' own route left no shape
along the macros' edges (r12: 19, up to 403 um long). Of the 236 left,
234 lie inside the fence opening of another trunk's pin, 2.8 um (tenth
percentile) to 32 um (ninetieth) from their own net's nearest pin, median
10 um, on 97 nets. Where Metal5 is full, a trunk steps down through a
neighbour's opening to pass. Two trials on side cores:

============================================ ==========================================
Trial                                        result
============================================ ==========================================
fence openings 0.7 um round each pin          3,428 to 1,728 violations in 9 passes
instead of 1.4 um, on this build's global     (1.4 um: 1,698 to 366); stopped: too few
route                                         pins reach a free Metal5 band
the 97 leaking trunks routed again alone,     47 violations after 64 passes, and 163
the other 178 held, with openings only at     shapes still off the trunk layers
their own pins                                (234 before)
============================================ ==========================================

Neither is taken into the flow. Both say the same: round the limit checks'
clock gates, the trunk layers have too little room for 275 trunks at the
rule's double spacing when each Metal5 band holds one trunk track. A
colouring of the trunks into batches routed one after another, such that
no pin opening of a trunk lies inside the pin box of another trunk of its
batch, needs 17 batches (the 97 leaking trunks alone: 16), so batching was
not tried.

The partition at this commit
----------------------------

The flow's shared scripts changed for the top (``route_repair.tcl``,
``trunk_fence.py``), so a clean build of the partition from synthesis in a
folder of its own at 8d11885 checked that its result stands: the final DEF
is identical byte for byte to the signed-off one (r10), and its extracted
timing the same (+0.320 ns setup, +0.036 ns hold).

Sign-off
--------

``signoff run signoff/tigress_tmu.toml --record --out build/signoff/tigress_tmu``
on the final database: 27 checks passed (DRC with 862 rules in about 20
minutes, LVS, routing with 0 opens, shorts and violations over 23,553 nets,
antenna, IR, power, equivalence, gate-level simulation, the bench), and the
15 figures were recorded in ``runs/signoff.csv``. Left:

========================================= =========================================================
Item                                      sign-off's value
========================================= =========================================================
slack                                     every item passes; the check failed only because the
                                          pending row ``tigress_tmu:slack`` had nothing left under
                                          it. With the row removed, ``--only slack`` passes (39 of
                                          39 items)
clock-pin slew, typical corner            150.6 ps against 150 ps at 2 of 2,979 pins
                                          (``g_group[1].u_group_port.cfg_wdata[18]_reg/CLK``)
mclk port skew                            within 0.5 ns at every corner (r12: 0.585 ns)
capacitance, slow corner                  3 pins over: ``fanout2260/X`` 314.9 fF (at most 300),
                                          ``u_log_high.u_macro/A_DOUT[15]`` 65.25 fF (at most 64)
                                          and one more SRAM output
static IR drop, VDD and VSS               0.073 %, 0.059 %
power at the workload's activity          91.73 mW
========================================= =========================================================

Checks of the project on this build
-----------------------------------

* Rules script: 0 padding, 269 trunk shapes, 0 reserved-track shapes
  (``runs/rules/tigress_tmu``; r12: 451). The TopMetal2 check finds no
  shape.
* Scan shift through every chain of the final netlists: each of the
  partition's chains and all 35 chains of the top shift (longest 478
  flops), and the cut chain fails as it must.
* Flat timing of the final netlists with their extracted parasitics
  (``make flat-timing`` with the final netlists): setup -0.123 ns (slow),
  hold -0.263 ns (slow) and -0.187 ns (fast), where the top's own sign-off
  passes. The hold misses are at the top's mclk port registers
  (``g_group[1].u_limit_check.g_fail[1].counter[10]_reg/SCD``,
  ``u_run_control.start_q_reg/D``). The SDC's port budgets count from
  ``at_mean_arrival``, and flat that mean takes in the partitions'
  registers too: its reference pin, a partition register, arrives at
  1.684 ns, against 2.432 ns for the mean of the top's own registers, so
  every input budget starts 0.75 ns earlier than at the top's sign-off.
  The setup miss, from ``res_data_q`` to a fail counter of group 1, has a
  capture clock 0.72 ns earlier than its launch clock; why the flat
  analysis differs there from the top's by 0.2 ns was not traced.

Not done
--------

* The hand-off views and the figure scripts on this build.
* The three load misses and the two clock pins 0.6 ps over the slew limit
  (sign-off, above). The loads need a repair that judges extracted loads.
  The two clock pins are ``g_group[1].u_group_port.cfg_wdata[18]_reg`` and
  ``cfg_wdata[21]_reg``: their leaf buffer ``clkbuf_leaf_20_mclk_regs``
  (``sg13g2_buf_16``) drives eight registers 170 to 457 um away from it,
  these two the furthest; why the tree's 60 um clusters ended so wide was
  not traced.
* Which mean the chip's registers are clocked at, the top's registers' or
  the whole block's, decides which of the two port analyses binds; the
  specification does not say yet.

Pictures: ``r13_tigress_tmu_units.png`` (cells coloured by unit, macros
outlined, no wires; ``scripts/floorplan_image.py``).
