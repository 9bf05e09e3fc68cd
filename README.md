# tigress-tmu

tigress-tmu is the propagation-delay measurement unit of a 32-channel tester
pin ASIC in IHP SG13G2. It pairs each compare edge from a comparator TDC with
the drive edge that caused it, removes the deskew of both paths and keeps
per-pin delay statistics, one measurement per 8.695 ns cycle in each of four
hardened partitions (`tmu_group`) under the top level `tigress_tmu`.

![Placed top level](runs/r03_tigress_tmu_place.png)

The design is **not signed off**. Both levels are placed on the designed
floorplan and have a clock tree; routing, GDS and the sign-off run are the
work in progress.

## Targets and results

Figures are from commit c7ed2e6 unless a row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Measurement rate | at least 460.0 Msps | 460.03 Msps | bench `+test=workload` |
| Compare-to-log latency | at most 9 cycles | 7 cycles | bench `+test=workload` |
| mclk setup, partition, placed | WNS no worse than -0.43 ns | +0.048 ns | [r02](runs/r02_tmu_group_place.rst) |
| mclk setup, top, placed | WNS no worse than -0.43 ns | -0.004 ns | `make top-place` at 5d95d85 |
| Setup (slow) and hold (fast), partition after the clock tree | met | +0.085 ns, +0.046 ns | `make group-cts` at 1dd1237 |
| Setup (slow) and hold (fast), top after the clock tree | met | -0.010 ns, +0.038 ns | [r05](runs/r05_tigress_tmu_cts.rst) |
| Partition utilization at global placement | 56% | 55.7% | [r02](runs/r02_tmu_group_place.rst) |
| Top outline | about 2:1 | 3154.56 x 1608.81 um (1.96) | [r03](runs/r03_tigress_tmu_place.rst) |
| Channels between partitions | at most 25 um | 24.96 um | [r03](runs/r03_tigress_tmu_place.rst) |
| Static IR drop, partition share | 1.0% | 0.21% (estimate at activity 0.2) | [r02](runs/r02_tmu_group_place.rst) |
| Static IR drop, top share | 1.0% | 0.08% (estimate at activity 0.2) | [r03](runs/r03_tigress_tmu_place.rst) |
| Rules script (padding, trunks, reserved tracks) | 0, 0, 0 | not yet run on a routed level | |
| `signoff` at both levels | SIGNOFF PASS | not yet run in full | |

## What is closed and what is open

Closed:

* Specification, interface, integration notes and design review in `doc/`.
* Python reference model (`model/`) with its tests.
* RTL of both levels, with `TMU_BINS` = 8 ([r01](runs/r01_bin_count.rst)).
* Self-checking testbench (`tb/`), twelve runs, all passing, with line and
  branch coverage of 99.6% and 29 of 30 drawn mutants caught.
* Both levels placed on the designed floorplan within the 5% timing
  criterion, with early sign-off at SIGNOFF PARTIAL on each.
* The project's own checks: the floorplan and scan check of each placed level,
  the scan shift simulation through all 35 chains of the placed top, the
  four-state simulation of the control outputs after reset, and the rules
  script (so far run only on its own test cases). Each is seen to fail on a
  faulty input.

Open, with the items listed in `signoff/pending`:

* Routing, GDS and the full sign-off run at both levels. The top's clock
  tree misses setup by 10 ps at `drv1_ready` and was balanced against views
  of the placed partition, whose clock has no tree yet; a trial global route
  of the top overflows over the partitions ([r05](runs/r05_tigress_tmu_cts.rst)).
* One mutant survives. It turns on the drive deskew macro's read enable during
  a write in one partition, which changes only the macro's output register,
  and every use of that register follows a fresh read. No port is expected to
  see it, but no proof of that was run. The counter saturation run reaches
  65,535 only on the pins it drives, so a later draw on another pin can
  survive.
* RTL freeze and the outline as a locked goal.
* Flat timing across the levels, and the rules script on a routed level.
* The SDCs set no clock-path slew limit, so no clock-pin slew measurement of
  our own is needed.

## Building and testing

The project needs the installed `signoff` command (the sign-off), OpenROAD,
Yosys, Verilator and KLayout, and the IHP SG13G2 kit in `$PDK_ROOT`.

    make test

runs the model and rules-script tests, the testbench with mutants through
`signoff run signoff/tigress_tmu.toml --only lock,design,bench,mutants`, the
partition flow through placement with its floorplan checks and their fault
cases, and early sign-off at both levels. `make group-place` and
`make top-place` build the levels through placement.

`build/` holds every result and is rebuilt by make from committed files.
