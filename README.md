# tigress-tmu

tigress-tmu is the propagation-delay measurement unit of a 32-channel tester
pin ASIC in IHP SG13G2. It pairs each compare edge from a comparator TDC with
the drive edge that caused it, removes the deskew of both paths and keeps
per-pin delay statistics, one measurement per 8.695 ns cycle in each of four
hardened partitions (`tmu_group`) under the top level `tigress_tmu`.

![Partition, cells coloured by unit](runs/r10_tmu_group_units.png)

The design is **not signed off**. The partition `tmu_group`, rebuilt by
the flow at d8e09ec, passes the sign-off command (SIGNOFF PASS, r10), and
the rules script reads 0 / 0 / 0 on it. A clean build of the partition in
a folder of its own at f16f730 gave the same final DEF, byte for byte, and
the same timing. The top's RTL changed
after the freeze (revision 1, see `doc/specification.rst`): the limits and
fail counters moved into the groups' limit checks, and the top went back to
the freeze outline. The revised top has been routed, extracted and run
through the sign-off command once on the rebuilt partition's views (r12 at
fef21b9): DRC, LVS, routing, antenna, IR and 23 more checks pass; setup
(-0.165 ns), hold (-0.074 ns), three SRAM output loads, the mclk port skew
and clock slew stay open, and the rules script finds 451 trunk shapes off
their layers. A build with the fixes for these (e54706f, f18582f) is
running and not yet recorded.

## Targets and results

Figures name the run and commit behind them.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Measurement rate | at least 460.0 Msps | 460.03 Msps | bench `+test=workload`, 70759cf |
| Compare-to-log latency | at most 9 cycles | 8 cycles | bench `+test=workload`, 70759cf |
| Bench, coverage, mutants (top's draw) | pass, 90%, 85% and 70% | 12 runs pass, 100% lines and 99.2% branches, 30 of 30 and 20 of 20 | `signoff --only lock,design,bench,coverage,mutants`, 70759cf |
| `signoff`, partition | SIGNOFF PASS | SIGNOFF PASS (29 items) | [r10](runs/r10_tmu_group_rebuild.rst), d8e09ec |
| `signoff`, top | SIGNOFF PASS | SIGNOFF FAIL: 27 checks pass, slack, clocks and electrical open, record fails (the recorded figures are the r07 top's) | [r12](runs/r12_tigress_tmu_routed.rst), fef21b9 |
| Setup (slow) and hold (fast), partition, extracted | met | +0.320 ns, +0.036 ns | [r10](runs/r10_tmu_group_rebuild.rst), d8e09ec |
| Setup and hold, top, at global route | met | +0.102 ns, +0.050 ns on r10's views | [r11](runs/r11_tigress_tmu_trunks.rst), af87919 |
| Setup (slow) and hold (slow, fast), top, extracted | met | -0.165, +0.117, -0.074 ns (r07 before the revision: -2.095, -0.489, -0.211 ns) | [r12](runs/r12_tigress_tmu_routed.rst), fef21b9 |
| mclk port skew (slow) and clock slew (typ), top | 0.5 ns, 150 ps | 0.585 ns, 368 ps | [r12](runs/r12_tigress_tmu_routed.rst), fef21b9 |
| Routing violations, DRC and LVS, top | 0, 0, match | 0, 0, match | [r12](runs/r12_tigress_tmu_routed.rst), fef21b9 |
| Top global route overflow on the freeze outline | 0 | 0 after repair | [r11](runs/r11_tigress_tmu_trunks.rst), af87919 |
| Routing violations and antenna nets, partition | 0, 0 | 0, 0 | [r10](runs/r10_tmu_group_rebuild.rst), d8e09ec |
| Static IR drop, partition (VDD, VSS) | 1.0% | 0.108%, 0.114% | [r10](runs/r10_tmu_group_rebuild.rst), d8e09ec |
| Static IR drop, top (VDD, VSS) | 1.0% | 0.075%, 0.062% | [r12](runs/r12_tigress_tmu_routed.rst), fef21b9 |
| Power at the workload's activity, top with its partitions | none | 91.66 mW | [r12](runs/r12_tigress_tmu_routed.rst), fef21b9 |
| Power at the workload's activity, partition | none | 19.19 mW | [r10](runs/r10_tmu_group_rebuild.rst), d8e09ec |
| Rules script, partition (padding, trunks, reserved tracks) | 0, 0, 0 | 0, 0, 0 | [r10](runs/r10_tmu_group_rebuild.rst), `runs/rules/tmu_group`, d8e09ec |
| Rules script, top | 0, 0, 0 | 0, 451, 0 | [r12](runs/r12_tigress_tmu_routed.rst), `runs/rules/tigress_tmu`, fef21b9 |
| Scan chains of the top, longest | about 500 | 478 flops | [r09](runs/r09_tigress_tmu_revision1.rst) |
| Partition utilization at global placement | 56% | 55.7% | [r02](runs/r02_tmu_group_place.rst) |
| Outline, partition and top | fixed at RTL freeze | 759.84 x 1286.25 um, 3154.56 x 1608.81 um (1.96) | [r09](runs/r09_tigress_tmu_revision1.rst) |
| Channels between partitions | at most 25 um | 24.96 um | [r03](runs/r03_tigress_tmu_place.rst) |

## What is closed and what is open

Closed:

* Specification, interface, integration notes and the design review with
  its three reviews (DR-1 to DR-24) in `doc/`.
* Python reference model (`model/`) with 138 tests.
* RTL of both levels, with `TMU_BINS` = 8 ([r01](runs/r01_bin_count.rst)).
  The partition's RTL is frozen from 53c60b2. The top's RTL carries
  revision 1 (70759cf), with the reasons of r06 and r07.
* Self-checking testbench (`tb/`), twelve runs, all passing on the RTL, and
  a unit bench that drives a fail counter past 2^24-1 (`make
  limit-saturation`).
* Formal proofs (SBY) that the deskew tables' read-enable mutants cannot be
  seen at any partition port, and that the unreset `res_valid` shows only in
  the first cycle of a reset at the partition's port and never at the top's
  limit check (`make formal`, `doc/specification.rst`).
* Layer resistance and capacitance fitted to each level's own extraction
  (`flow/common/rc.tcl`, [r08](runs/r08_tmu_group_trunks.rst)): the
  global route's estimates now read 0.97 to 1.0 of the extraction, against
  0.74 to 0.85 with the platform's values.
* Clock trunks routed first, alone behind a fence on the lower layers,
  held while the other nets route and then released with their guides;
  trunks and tree cells held through the global route's repair rounds and
  every legalisation; in the partition, after the repair on the extracted
  routes, every trunk that the rules script names is routed again. One
  detailed route, one
  repair-round and one cleanup script serve both levels, and each repair
  round reports the detour of every net it routed again and fails above
  three times its span.
* The partition (r10): rebuilt from its floorplan with the pin gap under
  `mclk`, its tie cells beside the SRAM pins they drive, SIGNOFF PASS and
  rules 0 / 0 / 0. The floorplan picture of each routed level, cells
  coloured by unit (`scripts/floorplan_image.py`, `6_units.png`).
* The top's clock pins are on TopMetal1, so its clock port nets take the
  trunk rule. The SDCs set the fanout limit of 8.
* The revised top routed to GDS and signed off once (r12): DRC, LVS,
  routing, antenna, IR (0.075% and 0.062%), power and the rest pass.
* Hand-off views (`make handoff`: GDS, LEF with antenna data on the
  partition's pins and the reserved Metal5 lanes open in the top's LEF,
  Liberty at three corners, netlists, SPEF, SDC by mode), each read back by
  the tool that uses it, and the figure scripts (`make figures`:
  utilization, clock insertion and skew, cut nets and detours), each seen to
  fail on a bad input. Both have run on the r04 and r07 databases only.
* CI runs the model tests, the bench with coverage and mutants, the fail
  counter's unit bench, the four-state simulation, the partition through
  placement with its floorplan fault cases and scan shift, early sign-off
  at both levels and the top through placement with its scan shift.

Open, with the items listed in `signoff/pending`:

* The top is not signed off ([r12](runs/r12_tigress_tmu_routed.rst),
  fef21b9). With the repair rounds on the extracted routes off, setup
  missed by 0.165 ns in two limit checks, hold by 0.074 ns at group 3's
  return registers, and three log SRAM outputs carried 69 to 70 fF against
  64 fF. The 14 mclk port registers hung on two buffers with 0.6 to 1.5 mm
  of clock wire each: port skew 0.585 ns and clock slew 368 ps. The
  sign-off's record check fails until the revised top's figures are
  recorded. The fixes (port registers clustered by place behind 11
  buffers, e54706f; two repair rounds that size for setup, f18582f) are in
  a build that has not finished.
* Trunks off their layers at the top: the rules script reads 451 shapes
  (r12). The trunks' own route leaves 275, mostly short Metal4 jogs inside
  other trunk pins' fence openings, where a pin has no free Metal5 band in
  reach; routing the named trunks again among the other nets made it worse
  (462), so the top no longer does.
* Flat timing, scan shift, the four-state simulation, the hand-off views
  and the figure scripts have not run on the routed revised top.
* Hold at the top: r07's 2,508 hold buffers came from the single-gated
  limit table (668), the partitions' outputs (579) and the stream ports of
  groups 0 and 3 (248). With revision 1 the clock tree takes 555. Clocking
  the registers that take the partitions' outputs early made hold worse and
  was dropped ([r09](runs/r09_tigress_tmu_revision1.rst)).
* The nets across the cuts at the log macros are 265 to 351 at global
  route, above the plan's 140: the partitions' north pins stand under the
  macros, so groups 1 and 2's own nets cross those lines too. Global
  routing converges all the same, at a placement density of 0.5, and only
  58% and 59% of groups 1 and 2's units stand above their partitions.
* A reset that lands 0.2 to 0.4 ns after a deskew write edge can change the
  macro's address inside its hold window (DR-24). The fix is a partition
  RTL change, not made yet.
* The sign-off command cannot reach a fail counter's saturation through the
  ports in its bench time, so it is covered by the unit bench and the
  model, not by the sign-off's bench.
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
lock,design,bench,coverage,mutants`, the fail counter's unit bench, the
four-state simulation, the partition flow through placement with its
floorplan checks and their fault cases, scan shift, and early sign-off at
both levels. `make group-final` and `make top-final` build each level to
GDS, and `make signoff` builds both from this checkout and runs the
sign-off command, the project's own checks (rules, TopMetal2, flat timing,
scan shift, four-state, figures, formal proofs, the unit bench) and the
hand-off views. `make signoff` has not run end to end. A run from a clean
clone at fef21b9 built and signed off the partition (SIGNOFF PASS, the same
timing as r10) and was stopped in the top's trunk route, once the top built
from the same inputs (r12) had shown the misses that its fixes address; the
partition's and the top's checks ran one by one at the commits that
[r10](runs/r10_tmu_group_rebuild.rst) and
[r12](runs/r12_tigress_tmu_routed.rst) name.

`build/` holds every result and is rebuilt by make from committed files.
