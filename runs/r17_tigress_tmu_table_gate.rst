r17: one clock gate for each limit table
========================================

Until r16 each of a limit check's 8 words had its own clock gate. The
words feed the check's and the read port's word multiplexers, so the placer
puts bit k of all 8 words together, and each word's 32 flops stand spread
over its limit check, 300 to 450 um wide and 100 to 180 um high. Behind
each gate the tree builder made a root buffer and 8 leaf buffers of 4 flops
each across that area, so 32 trees crossed one another over the limit
checks: 22.9 mm of the top's 70.3 mm of trunk wire, on 64 of its 277 trunk
nets (r16's trunk route, ``5_2_1_trunks.odb``). That is where Metal5 was
full and where 194 of the 236 shapes that the trunks' own route left off the
trunk layers lay (y 1,350 to 1,450 um).

From 4ce8c23 the 8 words of a group share one gate, whose enable is any
limit write, and each word keeps its own write enable in front of its
flops, as the plan has it (each table of the top has its own gate). The
table's 256 flops then form one tree with leaves of 8 neighbouring flops.
The fail counters keep a gate each. The function is unchanged: the bench
(16 items), coverage and mutants (30 of 30, 20 of 20) pass on the new RTL,
and so does the fail counter's unit bench.

Synthesis (``reports/1_synth.txt``)::

    flops           2979    145937.6
    clock gates       36      1110.4
    buffers         1859     15529.4
    cells          16828    270220.9

Global route
------------

The first build of the new RTL stopped in the global route stage: after
the first repair round the incremental route left overflow round the high
log macro (GRT-0232). A route from scratch of that database kept 26
overflows there after 100 rounds, 21 of them on Metal5, mostly in gcells
over the macro with a capacity of 0 and a usage of 1. Metal5 has one track
in 1.68 um, so a gcell edge holds at most four, and one or two over the log
macros' supply straps. The router rounds an adjusted capacity down, so the
adjustment of 0.05 took 10.5% of Metal5 (186,901 of 206,558) and the only
track of each such gcell. With no adjustment on Metal5 (d613fa9) the same
database routes to 0 overflows, and the stage converges (14 extra rounds at
the first route, 0 overflows after repair; setup +0.101 ns, hold +0.050 ns).

Trunks
------

========================================== ================ ================
Trunks' own route                          r16              r17
========================================== ================ ================
trunk nets, pins                           277, 1,124       216, 875
trunk wire                                 69.5 mm          51.8 mm
limit words' or tables' trunks             64 nets, 22.9 mm 40 nets, 8.6 mm
violations after the first pass            1,698            1,053
passes, violations left, time              64, 24, 51 min   37, 0, 12 min
shapes off the trunk layers                236              76
========================================== ================ ================

The 76 are spread over the north strip, with no place holding more than 7.
Nearly all are short Metal4 pieces (0.4 to 2 um) where two tree cells
stand side by side, so that one trunk's via stack runs into the fence
opening at its neighbour's pin.

Two trials on this route missed and are not in the flow:

* Copies of each clock gate for each leaf's worth of its flops (160 copies,
  before the tree): each copy still had 8 flops spread over 100 um, and
  with 707 trunk nets the trunks' route started at 2,738 violations against
  1,698. It was stopped after 5 passes.
* The 51 trunks with shapes off their layers routed again in 9 batches of
  trunks whose boxes do not overlap, each with fence openings at its own
  pins only and every other trunk held: the first batch of 16 stayed at 19
  to 31 violations from its 10th pass to its 45th, and the trial was
  stopped.
* Tree cells kept 4 sites from their neighbours through the tree stage's
  legalisation: the trunks' route again ended clean, with 74 shapes off the
  trunk layers. Neighbouring tree cells are not what puts them there.

Routed top
----------

The top was built again from synthesis in ``build/tigress_tmu``, eight
threads on eight cores, on r10's partition views. After the repair rounds
(setup -0.251 ns in the first round, +0.039 ns after the second) the fix
stage buffered four log SRAM outputs and two other loads at the slow corner,
and at the typical corner two registers 312 and 330 um from their leaf
buffer (205.8 ps against 150 ps) and one at 142.5 ps got buffers of their
own beside their leaves, on the parent trunks ``clknet_5_25_0_mclk_regs``
and ``clknet_5_12_0_mclk_regs``. The second of those also clocks the low log
SRAM, whose clock then arrived later, and the SRAM's address and data inputs
missed hold at the fast corner by up to 63 ps. From 114ef0f the repair
rounds run again after the fix stage: the third round put in 31 hold
buffers and the fourth found the routes clean.

Fix stage report (``reports/5_6_fix_typ.txt``)::

    3 clock pins over 142.5 ps
      log_high_data[31]_reg/CLK 205.5 ps on clknet_leaf_90_mclk_regs, 330 um from its buffer
      u_log_writer.timestamp[19]_reg/CLK 205.8 ps on clknet_leaf_90_mclk_regs, 312 um from its buffer
      u_merge_west.head[16]_reg/CLK 142.5 ps on clknet_leaf_99_mclk_regs, 335 um from its buffer

Sign-off (``signoff run signoff/tigress_tmu.toml --record``) failed two
checks of 30::

    FAIL  clocks  port_skew/func/slow_1p08V_125C/mclk: 0.59992 ns (at most 0.5),
          g_group[3].u_limit_check.g_fail[0].counter[18]_reg/CLK at 2.689, mean 2.089; 2 of 14 port registers over
    FAIL  levels  tmu_group: build/signoff/tmu_group/report.json says PASS, but changed since: rtl/tmu_limit_check.sv

The port register's buffer hangs on a leaf whose registers arrived 0.226 ns
from the mean at the tree stage, but 1,017 um away: the tree stage took the
nearest tap within 0.25 ns of the mean, and the parent trunk's run out to
the register added the rest. The partition's own sign-off predates the RTL
change, although the limit check is not part of the partition.

========================================== ================= =================
Item                                       r16               r17
========================================== ================= =================
sign-off command                           SIGNOFF PASS, 31  FAIL: clocks, levels
setup (slow), hold (fast), extracted       +0.074, +0.050 ns +0.052, +0.051 ns
clock-pin slew (typ), worst                84.8 ps           83.4 ps
mclk port skew (slow)                      0.244 ns          0.600 ns
IR drop VDD, VSS                           0.069%, 0.059%    0.051%, 0.060%
power                                      91.73 mW          90.84 mW
cell area                                  417,602 um2       406,333 um2
rules script                               0 / 310 / 0       0 / 242 / 0
flat timing, setup and hold (slow)         +0.074, +0.085 ns +0.052, +0.085 ns
flat timing, hold (fast)                   +0.036 ns         +0.036 ns
========================================== ================= =================

Of the rules script's 242 shapes, 136 lie on the two parent trunks that the
fix stage's buffers join, which the route of the changed nets took again
without the trunks' fence; 75 on trunks as the trunks' own route left them;
22 on ``clknet_leaf_8_mclk`` and ``delaynet_23_mclk``, which the finishing
route took again; and 5 on the clock ports' nets, which route with the
other nets. Every scan chain of the final netlist shifts, DRC, LVS,
routing, antenna and IR pass, and the TopMetal2 check finds no TopMetal2
shape in its GDS. ``runs/rules/tigress_tmu`` holds this run's reports.
