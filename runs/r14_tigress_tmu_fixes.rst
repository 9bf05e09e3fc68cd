r14: the top's last electrical misses fixed, flat timing against the top's reference
===================================================================================

r13 left the top with two clock pins 0.6 ps over the clock-pin slew limit,
three loads over their limits and flat timing of the whole block missing
setup and hold. This run adds a fix stage to the top's routing (029ab1f) and
corrects the flat timing script (83874eb). The top was routed again in
``build/tigress_tmu`` from its routed database before the repair rounds
(r13's, unchanged inputs), eight threads on eight cores. The partition's
views are r10's.

Fix stage
---------

``flow/common/route_fix.tcl`` runs after the repair rounds, once at each
corner where sign-off judges a miss, on the routes extracted again:

* typical corner: a clock pin over 95% of the 150 ps limit, with its leaf's
  sinks within 150 um of it, gets a buffer of its own on the same leaf net
  at their centre;
* slow corner, with 5% more wire capacitance than the extraction: an output
  over its capacitance limit has its buffer sized up, or, where the driver
  is an SRAM, a buffer at its pin.

Unchanged cells stay locked while the new ones are legalised, and only the
nets whose pins changed lose their wires and are routed again. The stage's
report (``reports/5_6_fix_typ.txt`` and ``5_6_fix_slow.txt``)::

    2 clock pins over 142.5 ps
      g_group[1].u_group_port.cfg_wdata[18]_reg/CLK 150.6 ps on clknet_leaf_20_mclk_regs, 454 um from its buffer
      g_group[1].u_group_port.cfg_wdata[21]_reg/CLK 150.3 ps on clknet_leaf_20_mclk_regs, 445 um from its buffer
      clknet_leaf_20_mclk_regs: 2 sinks within 150 um of those get a sg13g2_buf_8 at (1015.7, 1462.9): ...
    4 outputs over their capacitance limit with 5% more wire capacitance
      fanout2260/X: sg13g2_buf_1 sized to sg13g2_buf_2
      u_log_high.u_macro/A_DOUT[15]: sg13g2_buf_4 inserted at its pin (1876.6, 1398.7) on high_rdata\[15\]
      u_log_low.u_macro/A_DOUT[0]: sg13g2_buf_4 inserted at its pin (1051.4, 1398.7) on low_rdata\[0\]
      u_log_low.u_macro/A_DOUT[1]: sg13g2_buf_4 inserted at its pin (1062.6, 1398.7) on low_rdata\[1\]

The leaf's buffer stands south of the low log macro; its two registers west
of the macro hung 450 um from it, its six east of the macro 150 to 170 um.
The fourth load (``A_DOUT[1]``) is within its limit on the extraction and
over it with the 5% margin. The detailed route of the 10 changed nets ended
with 0 violations and no antenna net, none longer than 1.56 times its span
(``reports/5_6_detours.txt``).

============================== ========== =========================================
Step                           minutes    result
============================== ========== =========================================
repair rounds 1 and 2          8          as r13: 13 cells resized, 47 hold
                                          buffers, 1 load buffer, 124 nets routed
                                          again, 0 violations
extraction and fixes           1          1 clock buffer, 1 buffer sized, 3 SRAM
                                          output buffers
route of the changed nets      10         0 violations, 10 nets
fill, extraction, timing, GDS  1          setup +0.073 ns, hold +0.050 ns (fast)
============================== ========== =========================================

Flat timing
-----------

``scripts/flat_timing.tcl`` read the kit's standard-cell Liberty (revision
0.1.4) where the flow and sign-off read the platform's (0.1.3): on r13, the
same path into group 1's limit check took 0.17 ns longer there. And read
flat, the SDC's ``at_mean_arrival`` took the partitions' 10,292 registers
into the mean, 1.68 ns against 2.46 ns for the top's own at the slow
corner, so every port budget counted from 0.75 ns earlier than at the top's
sign-off. The script now reads the platform's views, reads the SDC first at
the top's own level with the partitions by their views, writes it out with
the reference registers chosen there, and times the flat block against
that (``doc/specification.rst``, Budgets). The 5 ns fault case still fails.

On r14's final netlists with their extracted parasitics
(``build/flat_timing_final``, run by hand with the partition's final
database, since its build stamps are older than the shared scripts)::

    FLAT TIMING PASS func slow setup 0.0733 hold 0.0853
    FLAT TIMING PASS func fast setup 3.1533 hold 0.0362
    FLAT TIMING PASS shift slow setup 26.5318 hold 0.0853
    FLAT TIMING PASS shift fast setup 27.9321 hold 0.0363

========================== ================= =================
Flat timing                r13, old script   r14
========================== ================= =================
setup, slow                -0.123 ns         +0.073 ns
hold, slow                 -0.263 ns         +0.085 ns
hold, fast                 -0.187 ns         +0.036 ns
========================== ================= =================

The reference registers chosen at the top's level were
``g_group[2].u_limit_check.g_limit[4].word[25]_reg`` (mclk, mean 2.456 ns at
slow) and ``ahb_hrdata[20]_reg`` (hclk). The fast corner's hold, +0.036 ns,
is the partition's own SRAM input hold, as in r10. The same script run on
r13's databases gave the same figures within 1 ps. Every scan chain of
both final netlists shifts (``make group-scan-shift top-scan-shift`` on
them).

Sign-off
--------

``signoff run signoff/tigress_tmu.toml --out build/signoff/tigress_tmu``
(``make top-signoff``) on the final database: **SIGNOFF PASS**, 31 checks
passed (DRC with 862 rules, LVS, routing, antenna, IR, power, bench,
equivalence, gate-level simulation and the rest), and the record check
finds every main figure within 2% of r13's in ``runs/signoff.csv``.

================================ ============================ ============================
Item                             r13                          r14
================================ ============================ ============================
clock-pin slew, typical          150.6 ps at 2 pins (fail)    84.8 ps, ``access_wdata[26]_reg``
capacitance, slow                314.9 fF against 300 fF,     0 over; worst ``u_log_low``
                                 2 SRAM outputs at 65.2 fF    ``A_DOUT[23]`` 61.2 fF of 64
                                 against 64 (fail)
setup (slow), hold (fast)        +0.074 ns, +0.050 ns         +0.073 ns, +0.050 ns
mclk port skew, slow             within 0.5 ns                0.245 ns
IR drop VDD, VSS                 0.073%, 0.059%               0.069%, 0.059%
power at the workload            91.73 mW                     91.73 mW
verdict                          SIGNOFF FAIL (clocks,        SIGNOFF PASS
                                 electrical, the stale slack
                                 row)
================================ ============================ ============================

The project's own checks on the same database: the TopMetal2 check passes,
and the hand-off views are written and read back (``make handoff``). The
rules script reads 0 / 325 / 0 (r13: 0 / 269 / 0): the fix stage routed its
two changed leaf nets, which carry the trunk rule, without the trunks'
fence, and their 56 shapes on Metal2 to Metal4 add to the 269. See below.

Trunk shapes of the fix stage
-----------------------------

``clknet_leaf_20_mclk_regs`` (now the 20 um net from the new buffer to its
two registers) and the new net from the leaf's buffer carry the trunk rule
like every other net of the tree, and the fix stage's route left them on
the lower layers. The new buffer turns the leaf's net into one that drives
a tree cell, which the rules script counts as a trunk; the short net from
the new buffer to its two registers is a leaf net. The leaf's net now
drives six registers and a buffer, a mix that the clock tree stage itself
refuses (``cts.tcl``: a clock net may drive tree cells or sinks, not both),
and it carries no trunk rule, so the incremental global route gave it
guides on Metal1 to Metal3. A buffer beside the leaf's own, on the same
parent trunk (which drives 6 of its 8 allowed), would keep every net pure:
the parent stays a trunk, with its rule, and only it would need a route on
the trunk layers. Built from de914cb (r16).

A trial on r14's database before the fix stage's route, in a folder of its
own, routed the changed trunks first, alone behind a fence built by
``scripts/trunk_fence.py`` as in the trunks' own route, then the other
changed nets. The trunks' route ended at 8 violations after its 64 passes
(35 minutes; a first attempt stopped at the end with DRT-0300 on the
preferred access points left on the other nets' pins, which were cleared
for the second). The route of the other changed nets that followed started
from 2,835 violations (2,081 after its second pass): the trunks' route had
moved routed wires round the fix, and it was stopped. Not taken into the
flow.

What was not checked
--------------------

* The fix stage's clock buffer moves two registers' clock later; the
  effect is seen only through the sign-off's slack and skew checks, which
  pass, not reported on its own.
* The fix stage has no fault case of its own: on r14's routed database it
  finds nothing to do (0 pins, 0 edits), which was run, but no database
  with a planted miss was.
