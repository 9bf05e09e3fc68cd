# tigress-tmu

tigress-tmu is the propagation-delay measurement unit of a 32-channel tester
pin ASIC in IHP SG13G2. It pairs each compare edge from a comparator TDC with
the drive edge that caused it, removes the deskew of both paths and keeps
per-pin delay statistics, one measurement per 8.695 ns cycle in each of four
hardened partitions (`tmu_group`) under the top level `tigress_tmu`.

![Routed partition](runs/r04_tmu_group_route.png)

The design is **not signed off**. The partition's routed database of r04 passes the
sign-off command, but it was built by the flow before the wire parasitics
were fitted and the trunks routed first, and its trunks break the rules
script. The partition rebuilt with those changes (r08) stopped in its
detailed route on one short of the `mclk` port net. The top's RTL changed
after the freeze (revision 1, see `doc/specification.rst`): the limits and
fail counters moved into the groups' limit checks, and the top went back to
the freeze outline. The revised top is placed, has its clock tree and routes
globally with no overflow on that outline, but it has not been routed in
detail or signed off; its earlier routed database (r07) belongs to the RTL
before the revision.

## Targets and results

Figures name the run and commit behind them. The top's revised figures
come from r09, which ran with the partition views of r04.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Measurement rate | at least 460.0 Msps | 460.03 Msps | bench `+test=workload`, 70759cf |
| Compare-to-log latency | at most 9 cycles | 8 cycles | bench `+test=workload`, 70759cf |
| Bench, coverage, mutants (top's draw) | pass, 90%, 85% and 70% | 12 runs pass, 100% lines and 99.2% branches, 30 of 30 and 20 of 20 | `signoff --only lock,design,bench,coverage,mutants`, 70759cf |
| `signoff`, partition | SIGNOFF PASS | SIGNOFF PASS on r04's database, built by the flow before r08's changes; the rebuild (r08) did not finish | [r04](runs/r04_tmu_group_route.rst), [r08](runs/r08_tmu_group_trunks.rst) |
| `signoff`, top | SIGNOFF PASS | not run on the revised top; SIGNOFF OPEN on the r07 top before the revision | [r07](runs/r07_tigress_tmu_final.rst) |
| Setup (slow) and hold (fast), partition, extracted | met | +0.068 ns, +0.051 ns (r04); r08 read -0.290 ns and +0.052 ns at global route | [r04](runs/r04_tmu_group_route.rst), [r08](runs/r08_tmu_group_trunks.rst) |
| Setup and hold, top, at global route | met | +0.111 ns, +0.050 ns (estimates fitted to extraction) | [r09](runs/r09_tigress_tmu_revision1.rst) |
| Setup (slow) and hold (slow, fast), top, extracted | met | not yet for the revised top (r07 before it: -2.095, -0.489, -0.211 ns) | [r07](runs/r07_tigress_tmu_final.rst) |
| Top global route overflow on the freeze outline | 0 | 0 | [r09](runs/r09_tigress_tmu_revision1.rst) |
| Routing violations and antenna nets, partition | 0, 0 | 0, 0 (r04); r08 stopped at 1 violation | [r04](runs/r04_tmu_group_route.rst), [r08](runs/r08_tmu_group_trunks.rst) |
| Static IR drop, partition and top share | 1.0% each | 0.114% (r04) and 0.045% (r07 top) from the sign-off's `ir` check | [r04](runs/r04_tmu_group_route.rst), [r07](runs/r07_tigress_tmu_final.rst) |
| Rules script, partition (padding, trunks, reserved tracks) | 0, 0, 0 | 0, 63, 0 (r04); 0, 5, 1 on r08's unfinished route | [r04](runs/r04_tmu_group_route.rst), [r08](runs/r08_tmu_group_trunks.rst) |
| Rules script, top | 0, 0, 0 | not yet for the revised top (r07: 0, 153, 0) | [r07](runs/r07_tigress_tmu_final.rst) |
| TopMetal2 in the GDS | none | none (r04) | `make group-topmetal2` |
| Scan chains of the top, longest | about 500 | 478 flops | [r09](runs/r09_tigress_tmu_revision1.rst) |
| Partition utilization at global placement | 56% | 55.7% | [r04](runs/r04_tmu_group_route.rst), [r08](runs/r08_tmu_group_trunks.rst) |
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
  held while the other nets route and then released; tree cells held
  through every legalisation. One detailed route and one repair-round
  script serve both levels, and each repair round reports the detour of
  every net it routed again and fails above three times its span.
* The top's clock pins are on TopMetal1, so its clock port nets take the
  trunk rule. Its mclk port registers take their clock from buffers of
  their own near the mean arrival. The SDCs set the fanout limit of 8.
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

* The revised top has not been routed in detail, extracted or signed off.
  A detailed route with the trunks first ran only as a trial on r04's
  partition views: the trunks alone kept 189 violations behind the fence at
  the top (113 on Metal4, mostly at the trees of the limit checks' gated
  clocks).
* The partition's rebuild with fitted parasitics and trunks routed first
  stopped in its finishing detailed route: the `mclk` port net keeps a short
  against the reserved lane under its pin, which stands straight over the
  Metal4 pin of `cfg_rdata[4]`, and two trunks were left without wires
  ([r08](runs/r08_tmu_group_trunks.rst)). The north pin row now leaves a
  gap under `mclk` (662ee5e). A rebuild with it crashed OpenROAD (signal
  11 in the global router's net removal under `remove_buffers`) in the
  global route's repair, so nothing shows yet that a clean `make` gets past
  these stages. r04's
  database, built by the earlier flow, still passes the sign-off command, but
  its trunks leave 63 shapes off Metal4 and Metal5 in the rules script.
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
hand-off views. `make signoff` has not run end to end: the revised top has
not been routed, and the partition's checks ran one by one at the commits
that [r04](runs/r04_tmu_group_route.rst), [r08](runs/r08_tmu_group_trunks.rst) names.

`build/` holds every result and is rebuilt by make from committed files.
