# tigress-tmu

tigress-tmu is the propagation-delay measurement unit of a 32-channel tester
pin ASIC in IHP SG13G2. It pairs each compare edge from a comparator TDC with
the drive edge that caused it, removes the deskew of both paths and keeps
per-pin delay statistics, one measurement per 8.695 ns cycle in each of four
hardened partitions (`tmu_group`) under the top level `tigress_tmu`.

![Routed partition](runs/r04_tmu_group_route.png)

![Routed top](runs/r07_tigress_tmu_final.png)

The design is **not signed off**. Both levels are routed to GDS. The
partition's sign-off run gives SIGNOFF PASS. The top's run gives SIGNOFF
OPEN: timing at the slow corner, slew, capacitance and fanout on the same
nets, and mclk port skew miss, and are listed in `signoff/pending`. Its
other 27 checks pass, DRC, LVS, equivalence and IR drop among them. The
rules script finds clock trunk wiring off its layers at both levels. The
RTL is frozen (see `doc/specification.rst`, section RTL freeze).

## Targets and results

Figures are from the routed partition of 53c60b2 and the routed top of
bffc46e, with the sign-off run of the top at d8edfab, unless a row names
another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Measurement rate | at least 460.0 Msps | 460.03 Msps | bench `+test=workload` |
| Compare-to-log latency | at most 9 cycles | 7 cycles | bench `+test=workload` |
| `signoff`, partition | SIGNOFF PASS | SIGNOFF PASS, 28 checks | [r04](runs/r04_tmu_group_route.rst) |
| `signoff`, top | SIGNOFF PASS | SIGNOFF OPEN, 27 checks pass; slack, clocks and electrical open | [r07](runs/r07_tigress_tmu_final.rst) |
| Setup (slow) and hold (fast), partition, extracted | met | +0.068 ns, +0.051 ns | [r04](runs/r04_tmu_group_route.rst) |
| Setup (slow) and hold (slow, fast), top, extracted | met | -2.095 ns, -0.489 ns, -0.211 ns | [r07](runs/r07_tigress_tmu_final.rst) |
| Flat timing across the levels, func (slow setup, slow and fast hold) | met | -2.191 ns, -0.542 ns, -0.252 ns | [r07](runs/r07_tigress_tmu_final.rst) |
| Routing violations and antenna nets, partition and top | 0, 0 | 0, 0 and 0, 0 | [r04](runs/r04_tmu_group_route.rst), [r07](runs/r07_tigress_tmu_final.rst) |
| Static IR drop, partition and top share | 1.0% each | within the limit (sign-off `ir` passes at both levels) | [r04](runs/r04_tmu_group_route.rst), [r07](runs/r07_tigress_tmu_final.rst) |
| Rules script, partition (padding, trunks, reserved tracks) | 0, 0, 0 | 0, 63, 0 | [r04](runs/r04_tmu_group_route.rst), `runs/rules/tmu_group/` |
| Rules script, top | 0, 0, 0 | 0, 153, 0 | [r07](runs/r07_tigress_tmu_final.rst), `runs/rules/tigress_tmu/` |
| TopMetal2 in the GDS, partition and top | none | none | `make group-topmetal2`, `make top-topmetal2` |
| Scan shift of the routed netlists | every chain | 7 chains of the partition, 35 of the top | `make final-scan-shift` |
| Partition utilization at global placement | 56% | 55.7% | [r02](runs/r02_tmu_group_place.rst) |
| Partition outline | fixed at RTL freeze | 759.84 x 1286.25 um | [r02](runs/r02_tmu_group_place.rst) |
| Top outline | about 2:1 | 3154.56 x 1729.77 um (1.82) | [r06](runs/r06_tigress_tmu_route.rst) |
| Channels between partitions | at most 25 um | 24.96 um | [r03](runs/r03_tigress_tmu_place.rst) |
| Top global route overflow | 0 | 0 | [r06](runs/r06_tigress_tmu_route.rst) |

## What is closed and what is open

Closed:

* Specification, interface, integration notes and design review in `doc/`.
* Python reference model (`model/`) with its tests.
* RTL of both levels, with `TMU_BINS` = 8 ([r01](runs/r01_bin_count.rst)),
  frozen from 53c60b2 with the outline as a goal on die area.
* Self-checking testbench (`tb/`), twelve runs, all passing on the RTL and,
  for the partition, on its synthesized and final netlists. Coverage is
  99.6% of lines and branches. The partition's mutant draws catch 28 of 30
  and 19 of 20.
* The partition, routed to GDS with views for the top (LEF, Liberty at
  three corners each written in a session of its own, netlist, SPEF), and
  signed off by the `signoff` command.
* The top, routed to GDS with 0 routing violations and 0 antenna nets. In
  its sign-off run the bench on its netlists, equivalence with the
  synthesized netlist and the RTL, crossings, DRC, LVS, IR drop, power and
  the levels check pass.
* The project's own checks, each seen to fail on a bad input, run on the
  final databases of both levels: the scan shift simulation through all 35
  chains of the top with its four partitions and all 7 of the partition,
  the four-state simulation, the rules script, the TopMetal2 check and flat
  timing with both levels' SPEF. The floorplan and scan check runs on each
  placed level.
* CI runs the model tests, the bench with coverage and mutants, the
  four-state simulation, the partition through placement with its floorplan
  fault cases and scan shift, early sign-off at both levels and the top
  through placement with its scan shift.

Open, with the items listed in `signoff/pending`:

* Setup at the slow corner of the top: -2.095 ns on 1,150 endpoints, the
  register file's read paths from the bridge's address across the north
  strip to `reply_data`. Their long nets extract about 40% above the
  estimates that global routing repaired against, so the same nets also
  miss slew and capacitance, and a repair buffer drives 146 pins. Five
  hold misses (-0.489 ns at the slow corner) run from the partitions'
  outputs into the register file. Flat timing shows the same paths
  ([r07](runs/r07_tigress_tmu_final.rst)).
* The repair rounds on the top's extracted routes are off. Their
  incremental global route put the changed nets on detours of up to 7.5
  times their bounding box in the north strip, and setup fell to -4.784 ns
  ([r07](runs/r07_tigress_tmu_final.rst)).
* mclk port skew at the top: the 14 port registers arrive up to 1.076 ns
  from their mean at the slow corner, against 0.5 ns.
* The rules script finds clock trunk shapes off their layers: 63 in the
  partition, on the pair-table row trees where every Metal4 track carries a
  signal ([r04](runs/r04_tmu_group_route.rst)), and 153 at the top, 108 of
  them on Metal4. In a trial on the partition outside the flow, the tree
  cells were held during the global route's legalisations and its antenna
  repair, which kept every trunk's guides on Metal4 and Metal5, and the
  detailed route still left 42 trunk shapes where those layers were full.
  Routing the trunks first, alone, and holding them while the rest routed
  left none, with 0 router violations and 0 antenna nets, but two
  checker markers on one signal net and -0.344 ns of setup before any
  repair round. It is not in the flow yet. Note that tree cells held
  through the global route keep the mirroring that `optimize_mirroring`
  gave them at the clock tree, and a later legalisation flips them back
  under their routed wires (DRT-0206 on 27 clock nets in the trial), so they
  must stay held to the end of routing.
* The clock port nets of the top route without the trunk rule's double
  spacing, since the top's Metal5 clock pins have only half a free band
  inside the die ([r06](runs/r06_tigress_tmu_route.rst)).
* The top's aspect ratio is 1.82, against about 2:1: the north strip grew by
  121 um so that global routing converges, and with it the floorplan check
  now asks 65% of a group's cells above its partition, against 75% before.
* Surviving mutants of the partition's draw, also drawn at the top. A
  deskew macro's read enable during a write (drive and compare tables)
  changes only the macro's output register, and every use of that register
  follows a fresh read; no port is expected to see it, but no proof was
  run. `res_valid` without its reset is not seen at the top's pins, since
  `result_valid` is reset and the top's input register is held in reset
  while it differs. One survivor of the control draw is equivalent (a value
  stuck at the 0 it is assigned).
* The two levels' `route_repair.tcl`, the trunk guide clipping in their
  `global_route.tcl`, and the partition's `detailed_route.tcl` against
  `flow/common/detailed_route.tcl` (which the top's repair rounds use)
  repeat each other. They are to move to `flow/common` at the next rebuild
  of both levels, which the move forces.
* The sign-off command's antenna check does not see the partition's inputs
  (no ANTENNAGATEAREA in the abstract). The top has diodes at the
  partitions' pins, but no stricter antenna deck was run on its GDS.
* The SDCs set no clock-path slew limit, so no clock-pin slew measurement of
  our own is needed.

## Building and testing

The project needs the installed `signoff` command (the sign-off),
OpenROAD, Yosys, Verilator, Icarus Verilog and KLayout, the IHP SG13G2 kit in
`$PDK_ROOT`, the OpenROAD flow's platform files in `$FLOW_HOME` and a Python
with the klayout module in `$PYTHON_EXE`.

    make test

is what CI runs (`.ci/run`): the model tests, the testbench with coverage
and mutants through `signoff run signoff/tigress_tmu.toml --only
lock,design,bench,coverage,mutants`, the four-state simulation, the
partition flow through placement with its floorplan checks and their fault
cases, scan shift, and early sign-off at both levels. `make group-final` and
`make top-final` build each level to GDS, and `make signoff` builds both
from this checkout and runs the sign-off command and the project's own
checks on the final databases. `make signoff` has not yet run end to end
in one go: the top's database of r07 was built by `make top-final`, and its
sign-off run, flat timing, rules script, TopMetal2 check and scan shift were
run one by one on it, at the commits that r07 names. A full run of `make
signoff` on the committed files would rebuild the top, since the shift SDC
changed after its build (85289f3).

`build/` holds every result and is rebuilt by make from committed files.
