r16: the fix stage's clock buffer beside the leaf's own
=======================================================

After release 1.0. In r14 and r15 the fix stage put its clock buffer on
the leaf net whose two registers west of the low log macro were over the
clock-pin slew limit. That net then drove six registers and a buffer, a mix
that the clock tree stage refuses, and, without the trunk rule, it was
routed again on Metal2 to Metal4: 56 of the rules script's 325 trunk shapes.
From de914cb the new buffer stands beside the leaf's own, on the same
parent trunk (``clknet_5_12_0_mclk_regs``, 6 of its 8 loads), so every clock
net drives either tree cells or sinks, and only the parent, a trunk with
its rule, is routed again. Its guides below the trunk layers are cut down
to its pins after the incremental global route, as after the global route
(``flow/common/trunks.tcl``).

The top was routed again in ``build/tigress_tmu`` from its routed database
before the repair rounds (unchanged since r13), eight threads on eight
cores. The partition's views are r10's.

Fix stage report (``reports/5_6_fix_typ.txt``)::

    2 clock pins over 142.5 ps
      g_group[1].u_group_port.cfg_wdata[18]_reg/CLK 150.6 ps on clknet_leaf_20_mclk_regs, 454 um from its buffer
      g_group[1].u_group_port.cfg_wdata[21]_reg/CLK 150.3 ps on clknet_leaf_20_mclk_regs, 445 um from its buffer
      clknet_leaf_20_mclk_regs: 2 sinks within 150 um of those get a sg13g2_buf_8 at (1015.7, 1462.9)
        beside clkbuf_leaf_20_mclk_regs, on clknet_5_12_0_mclk_regs: ...
    1 edits, 3 nets to route again

The slow corner's load fixes are r14's. The route of the 11 changed nets
ended with 0 violations and no antenna net; the parent trunk runs 663 um,
1.15 times its span, and the leaf ``clknet_leaf_20_mclk_regs`` 487 um, 1.81
times (``reports/5_6_detours.txt``).

Results
-------

========================================== ================= =================
Item                                       r14 (r15)         r16
========================================== ================= =================
sign-off command                           SIGNOFF PASS      SIGNOFF PASS, 31
setup (slow), hold (fast), extracted       +0.073, +0.050 ns +0.074, +0.050 ns
clock-pin slew (typ), worst                84.8 ps           84.8 ps
mclk port skew (slow)                      0.245 ns          0.244 ns
top registers' mclk arrival (slow), latest 2.854 ns          2.768 ns
IR drop VDD, VSS                           0.069%, 0.059%    0.069%, 0.059%
rules script                               0 / 325 / 0       0 / 310 / 0
flat timing, setup and hold (slow)         +0.073, +0.085 ns +0.074, +0.085 ns
flat timing, hold (fast)                   +0.036 ns         +0.036 ns
========================================== ================= =================

The two registers now arrive with their leaf's siblings: the latest of the
top's registers at the slow corner is ``access_wdata[26]_reg`` again, at
2.768 ns (r13: 2.767 ns), where r14's series buffer had put the two at
2.854 ns (``make figures``). Every scan chain of the top's final netlist
shifts, the TopMetal2 check passes, and the record check finds every main
figure within 2% of ``runs/signoff.csv``.

The rules script's 310 shapes are r13's 269 from the trunks' own route and
41 on the parent trunk, which the detailed route of the changed nets took
onto Metal3 and Metal4 for a few um at a time, west of the low log macro
near the new buffer (x 1,010 to 1,040 um, y 1,438 to 1,464 um) and south of
it (x 1,112 to 1,132 um): routed again without the trunks' fence, a trunk
still leaves its layers where Metal5 is full, as in the trunks' own route.
``runs/rules/tigress_tmu`` held this run's reports at 45425d0; r17's replace them.

Not run on this database: the hand-off views and the partition's checks
(unchanged from r15).
