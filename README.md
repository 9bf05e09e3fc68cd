# tigress-tmu

tigress-tmu is the propagation-delay measurement unit of a 32-channel tester
pin ASIC in IHP SG13G2. It pairs each compare edge from a comparator TDC with
the drive edge that caused it, removes the deskew of both paths and keeps
per-pin delay statistics, one measurement per 8.695 ns cycle in each of four
hardened partitions (`tmu_group`) under the top level `tigress_tmu`.

![Top with its four partitions and two log SRAMs, cells coloured by unit (r37, at 2d4eeb5)](runs/r37_tigress_tmu_units.png)

Both levels on the current RTL, built with the block diodes, are
**SIGNOFF PASS** by the installed `signoff` command: the partition r36 at
8c83a15 (29 checks) and the top with its four partitions r37 at 2d4eeb5
(30 checks), built on r36's partition; the partition's flow is the same at
both commits. The design is **not closed**: the rules script finds 48
clock trunk shapes off their layers at the top (0 / 48 / 0), where the
requirements ask for zero; the partition is at 0 / 0 / 0. The flow puts a
diode beside each input of an SRAM or a partition and beside each gate
that one drives, each diode serving the target it was added for, since
the sign-off command's antenna check sees no metal inside a macro; a
strict copy of the kit's antenna deck reads each GDS in its place (`make
group-antenna`, `make top-antenna`, a `tool:` row in `signoff/pending`)
and finds no net over a ratio on either level's GDS
([r36](runs/r36_block_diode_targets.rst),
[r37](runs/r37_tigress_tmu_slew_fix.rst)); dcdab06's GDS, without the
diodes, had three over 220 at the partition and one at the top. The fix
stage of 2d4eeb5 buffers the driver of a pin over its slew limit at the
slow corner (r36's top missed one, a log SRAM's A_REN, 0.674 ns against
0.595 ns). From 88190f1 the fix stage judges slew and capacitance at
every corner and also mends a pin on a net that its capacitance fix
edited, behind the largest buffer or on a clock net
([r38](runs/r38_fix_all_corners.rst)); the partition built at 88190f1 is
r36's again (SIGNOFF PASS, every figure equal), and the top has **not yet
been built to the end with that fix stage**, so r37 at 2d4eeb5 is the
signed-off top. The RTL carries three repairs from 941f12f: the
AHB-Lite slave is ready in an hclk reset and takes a transfer in the first
cycle after it, `pending_left` counts the compares accepted before the
drain ended, and no flop with an asynchronous reset drives an SRAM input.
On top of them the flops that drive SRAM inputs clear from an edge reset
that changes only at mclk edges (DR-27), and the pair stage decides its
range flag from the carry into bit 16 (f320bec). The rules script passes a
trunk's shape below the trunk layers only if every point of it lies within
1.5 um of one of the net's pins (c4d0498). Before 7bcc54c a shape passed if
it only touched that margin, so pieces that began at a pin's via stack and
ran on along a lower layer went unreported: by the point test r25's top
reads 0 / 122 / 0 where the older test read 28. Trunk figures of runs before
r26 below are the older test's.

On main (figures from r37, built at 2d4eeb5, and r36, built at 8c83a15,
on the current RTL with the block diodes; from r34, commit 71ccdfd, and
r32, commit f320bec, on the current RTL without them; from r33, r31 and
r30 on earlier states of the flow or the repaired RTL, and from r28,
commit 05edd1e, and r29, commit a5f38ab, on the earlier RTL):

* The top on the current RTL is r37: **SIGNOFF PASS** with 30 checks at
  2d4eeb5, setup +0.050 ns, hold +0.051 ns, mclk port skew 0.349 ns,
  clock slew 42.5 ps, routing, DRC, LVS and IR clean (0.048%), 90.94 mW;
  rules **0 / 48 / 0**; no net over an antenna ratio by the strict deck.
  Flat timing of the whole block meets setup and hold in both modes (func
  +0.050 / +0.165 ns slow, +0.051 ns fast hold), every scan chain of both
  final netlists shifts, no flop with an asynchronous reset reaches an
  SRAM input at either level, the four-state run passes and neither GDS
  has a TopMetal2 shape.
* The partition on the current RTL is r36: **SIGNOFF PASS** with 29
  checks at 8c83a15, setup +0.428 ns, hold +0.051 ns, rules **0 / 0 / 0**,
  no net over an antenna ratio by the strict deck.
* Without the block diodes the top was r34: **SIGNOFF PASS** with 30
  checks at 71ccdfd, setup +0.059 ns, hold +0.051 ns (fast), mclk port
  skew 0.331 ns, rules 0 / 52 / 0; its GDS was not read with the strict
  deck.
* r33, the same top before 71ccdfd, failed the sign-off command's routing
  and LVS checks on one short between two trunks on TopMetal1: the trunk
  repair had taken a route made beyond the reach of its scratch database,
  where that database held no other wire. The merge now keeps such a route
  out (r33 read 0 / 44 / 0 with it).
* Without the block diodes the partition was r32: **SIGNOFF PASS** with 29 checks
  (and again at 71ccdfd, every figure equal), setup
  +0.228 ns and hold +0.021 ns (fast) on the extracted routes with no
  repair round needed, route and antenna clean, rules **0 / 0 / 0**, die
  759.84 x 1286.25 um, the frozen outline.
* r31, on the edge-reset RTL before f320bec, missed setup by 0.181 ns on
  the pair stage's delay paths, which ran through the full carry of its
  clamped difference and then the OR of 22 upper sum bits.
* The partition on 941f12f's RTL is r30: every sign-off check passes but
  the die area goal (**SIGNOFF FAIL**, 986,280 um2 against 977,345 um2: the
  floorplan sized the height from the grown netlist, 759.84 x 1298.01 um
  against the frozen 759.84 x 1286.25 um), setup +0.145 ns after the ECO
  stage of b86d3ae, hold +0.052 ns, rules 0 / 1 / 0. The top was not
  built on it.
* On the earlier RTL the partition `tmu_group` is r28: **SIGNOFF PASS** with 29 checks,
  setup +0.052 ns, hold +0.051 ns, rules **0 / 0 / 0** (r27: 16). Its
  trunk repair now runs on the trunks' own route too, the clock gates'
  buffers stand over the gates' outputs, and its mclk port net routes with
  the trunks.
* On the earlier RTL the top is r29, built from its floorplan at a5f38ab on r27's partition
  views and signed off on r28's partition: **SIGNOFF PASS** with 30
  checks, setup +0.057 ns, hold +0.051 ns, mclk port skew 0.359 ns, clock
  slew 43.4 ps, DRC, LVS and IR clean; rules 0 / 55 / 0 (r26: 103). The
  clock gates' buffers stand over the gates' outputs, which took the 33
  shapes that r26 had there.
* On the earlier RTL, flat timing of the whole block met setup and hold in
  both modes, every scan chain shifted and neither GDS had a TopMetal2
  shape (r29).

The top's RTL changed after the freeze (revision 1 and the limit tables'
gates, see `doc/specification.rst`).

## Release 1.0

Release 1.0 is the tag `v1.0`, on the commit that records its run. Its
`make signoff` ran end to end from a clean clone of 029ab1f with an empty
`HOME` in 2 h 55 min ([r15](runs/r15_release.rst)): **SIGNOFF PASS** at
both levels (partition 29 checks, top 30), the rules script 0 / 0 / 0 at
the partition and 0 / 325 / 0 at the top, which is the one step that
failed; flat timing, scan shift through every chain, the four-state
simulation, the TopMetal2 check, the figures, the hand-off views, the
formal proofs and the fail counter's unit bench pass. Its final DEFs are
byte for byte those of r10 and r14, and every sign-off figure equals
theirs. The commits from 029ab1f to `v1.0` change only documents, run
records and the wording of the project's own row in `signoff/pending`.
The design is therefore not signed off as a whole: the trunk shapes stand
in `signoff/pending` with their figure, cause and the attempts made.

## Targets and results

Figures name the run and commit behind them.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Measurement rate | at least 460.0 Msps | 460.03 Msps | bench `+test=workload`, 70759cf |
| Compare-to-log latency | at most 9 cycles | 8 cycles | bench `+test=workload`, 70759cf |
| Bench, coverage, mutants (top's draw) | pass, 90%, 85% and 70% | 12 runs pass, 100% lines and 99.6% branches, 30 of 30 and 20 of 20 | `signoff --only lock,design,bench,coverage,mutants`, 4ce8c23; r17's sign-off run, 114ef0f |
| `signoff`, partition | SIGNOFF PASS | SIGNOFF PASS (29 checks) at r36 on the current RTL with the block diodes; SIGNOFF PASS (29 checks) at r32 on the current RTL without them, and again at 71ccdfd; not signed off at r31 on the edge-reset RTL before f320bec (setup -0.181 ns); SIGNOFF FAIL at r30 on 941f12f's RTL, on the die area goal alone (28 checks pass); SIGNOFF PASS (29 checks) at r28 on the earlier RTL; at r27 (29 checks); before them, on r10, SIGNOFF PASS (29 items), again from a clean clone, and again on the r10 database after the top's RTL change (30 checks) | [r36](runs/r36_block_diode_targets.rst), 8c83a15; [r32](runs/r32_tmu_group_range_flag.rst), f320bec; [r31](runs/r31_tmu_group_edge_reset.rst), 51c40c2; [r30](runs/r30_tmu_group_reset_repairs.rst), b86d3ae; [r28](runs/r28_tmu_group_gate_buffers.rst), 05edd1e; [r27](runs/r27_tmu_group_trunk_stage.rst), c4d0498; [r10](runs/r10_tmu_group_rebuild.rst), d8e09ec; [r15](runs/r15_release.rst), 029ab1f; [r18](runs/r18_tigress_tmu_taps.rst), 0524405 |
| `signoff`, top | SIGNOFF PASS | SIGNOFF PASS (30 checks) at r37 on the current RTL with the block diodes, with r36's partition; SIGNOFF FAIL at r36 (electrical: one slew miss at a log SRAM's A_REN, 0.6735 ns against 0.5952 ns); SIGNOFF PASS (30 checks) at r34 without the diodes, with r32's partition; SIGNOFF FAIL at r33 (routing and LVS: one short between two trunks, taken by the trunk repair from beyond its reach; levels: the partition's report predated a comment change); SIGNOFF PASS (30 checks) at r29 on the earlier RTL, with r28's partition; SIGNOFF PASS (30 checks) at r26, with r27's partition (a first run failed its routing check, two trunks 0.64 um apart on TopMetal1, and LVS, a GDS streamed with r10's partition); SIGNOFF PASS (30 checks) at r25; SIGNOFF PASS (31 checks) at r24 (setup +0.080 ns, hold +0.051 ns, port skew 0.317 ns, clock slew 44.5 ps, IR 0.051% and 0.059%, 90.83 mW); SIGNOFF PASS (30 checks) on main at r22, r21, r20, r19 and r18; r23 missed setup (-0.497 ns) before sign-off; r17 missed the mclk port skew (0.600 ns) and levels; SIGNOFF PASS at r14, r15 and r16 on the RTL of release 1.0 | [r37](runs/r37_tigress_tmu_slew_fix.rst), 2d4eeb5; [r34](runs/r34_tigress_tmu_reach.rst), 71ccdfd; [r33](runs/r33_tigress_tmu_edge_reset.rst), b0fe115; [r29](runs/r29_tigress_tmu_gate_buffers.rst), a5f38ab; [r26](runs/r26_tigress_tmu_strict_repair.rst), 7bcc54c, 0138a2e; [r25](runs/r25_tigress_tmu_held_antennas.rst), 6d62d32; [r24](runs/r24_tigress_tmu_held_patches.rst), b8865bd; [r22](runs/r22_tigress_tmu_eco_repair.rst), 5f265b4; [r21](runs/r21_tigress_tmu_grown_guides.rst), 418f4c9; [r20](runs/r20_tigress_tmu_trunk_repair.rst), 50120bb; [r16](runs/r16_tigress_tmu_sibling.rst), de914cb |
| `make signoff` from a clean checkout | every step passes | 12 of 13 steps pass; the top's rules script fails (325 trunk shapes) | [r15](runs/r15_release.rst), 029ab1f |
| Setup (slow) and hold (fast), partition, extracted | met | +0.428 ns, +0.051 ns at r36 with the block diodes; +0.228 ns, +0.021 ns at r32 on the current RTL, with no repair round; -0.181 ns, +0.051 ns at r31 after its ECO stage; +0.145 ns, +0.052 ns at r30 after its ECO stage (its repair rounds ended at -0.017 ns); r28: +0.052 ns, +0.051 ns (r27: +0.072 ns, +0.050 ns; r10: +0.320 ns, +0.036 ns) | [r36](runs/r36_block_diode_targets.rst), 8c83a15; [r32](runs/r32_tmu_group_range_flag.rst), f320bec; [r31](runs/r31_tmu_group_edge_reset.rst), 51c40c2; [r28](runs/r28_tmu_group_gate_buffers.rst), 05edd1e; [r27](runs/r27_tmu_group_trunk_stage.rst), c4d0498 |
| Setup and hold, top, at global route | met | +0.102 ns, +0.050 ns on r32's views (r33, r34), as on r10's (r11) | [r33](runs/r33_tigress_tmu_edge_reset.rst), 15c7aff; [r11](runs/r11_tigress_tmu_trunks.rst), af87919 |
| Setup (slow) and hold (fast), top, extracted | met | +0.050, +0.051 ns at sign-off at r37 with the block diodes; +0.059, +0.213 (slow), +0.051 ns at r34 without them (r33: +0.050, +0.212, +0.051 ns; r29 on the earlier RTL: +0.057, +0.207, +0.051 ns) | [r37](runs/r37_tigress_tmu_slew_fix.rst), 2d4eeb5; [r34](runs/r34_tigress_tmu_reach.rst), 71ccdfd; [r29](runs/r29_tigress_tmu_gate_buffers.rst), a5f38ab |
| Flat timing, setup (slow) and hold (slow, fast) | met | +0.050, +0.165, +0.051 ns at r37 with r36's partition; +0.059, +0.103, +0.021 ns at r34 with r32's partition (the fast hold inside the partition); r29 with r28's: +0.052, +0.127, +0.051 ns | [r37](runs/r37_tigress_tmu_slew_fix.rst), 2d4eeb5; [r34](runs/r34_tigress_tmu_reach.rst), 71ccdfd; [r29](runs/r29_tigress_tmu_gate_buffers.rst), a5f38ab |
| Load, top | Liberty limits | 0 over; worst 61.2 fF of 64 fF at a log SRAM output (r13: 3 over) | [r14](runs/r14_tigress_tmu_fixes.rst), 029ab1f |
| mclk port skew (slow) and clock slew (typ), top | 0.5 ns, 150 ps | 0.349 ns and 42.5 ps at r37; 0.331 ns and 41.5 ps at r34; 0.312 ns and 41.5 ps at r33; 0.359 ns and 43.4 ps at r29; 0.331 ns and 45.0 ps at r26; 0.324 ns and 44.5 ps at r25; 0.317 ns and 44.5 ps at r24; 0.325 ns and 42.8 ps at r22 and r21; 0.362 ns and 43.5 ps at r20; 0.341 ns and 45.2 ps at r19; 0.311 ns and 129.2 ps at r18; 0.600 ns (2 of 14 port registers over) and 83.4 ps at r17 (r12: 0.585 ns, 368 ps) | [r37](runs/r37_tigress_tmu_slew_fix.rst), 2d4eeb5; [r34](runs/r34_tigress_tmu_reach.rst), 71ccdfd; [r29](runs/r29_tigress_tmu_gate_buffers.rst), a5f38ab; [r26](runs/r26_tigress_tmu_strict_repair.rst), 7bcc54c, 0138a2e; [r25](runs/r25_tigress_tmu_held_antennas.rst), 6d62d32; [r19](runs/r19_tigress_tmu_far_sinks.rst), 60254d8; [r18](runs/r18_tigress_tmu_taps.rst), 8b6f693 |
| Routing violations, DRC and LVS, top | 0, 0, match | 0, 0, match at r37 and r34 (r33: 1 short, seen by the sign-off command's routing and LVS checks) | [r37](runs/r37_tigress_tmu_slew_fix.rst), 2d4eeb5; [r34](runs/r34_tigress_tmu_reach.rst), 71ccdfd; [r33](runs/r33_tigress_tmu_edge_reset.rst), b0fe115 |
| Top global route overflow on the freeze outline | 0 | 0 after repair, with no adjustment on Metal5 (26 with 0.05 on the new RTL) | [r17](runs/r17_tigress_tmu_table_gate.rst), d613fa9; [r19](runs/r19_tigress_tmu_far_sinks.rst), 60254d8 |
| Routing violations and antenna nets, partition | 0, 0 | 0, 0 | [r28](runs/r28_tmu_group_gate_buffers.rst), 05edd1e |
| Static IR drop, partition (VDD, VSS) | 1.0% | 0.111%, 0.113% (r27: 0.108%, 0.114%) | [r28](runs/r28_tmu_group_gate_buffers.rst), 05edd1e |
| Static IR drop, top (VDD, VSS) | 1.0% | worst 0.048% at r37; 0.042%, 0.045% at r34; r29: 0.050%, 0.057% (r26 to r21: 0.051%, 0.059%) | [r37](runs/r37_tigress_tmu_slew_fix.rst), 2d4eeb5; [r34](runs/r34_tigress_tmu_reach.rst), 71ccdfd; [r29](runs/r29_tigress_tmu_gate_buffers.rst), a5f38ab |
| Power at the workload's activity, top with its partitions | none | 90.94 mW at r37; 90.67 mW at r34 (r29: 91.02 mW; r26: 90.87 mW) | [r37](runs/r37_tigress_tmu_slew_fix.rst), 2d4eeb5; [r34](runs/r34_tigress_tmu_reach.rst), 71ccdfd; [r29](runs/r29_tigress_tmu_gate_buffers.rst), a5f38ab |
| Power at the workload's activity, partition | none | 19.24 mW (r27: 19.20 mW; r10: 19.19 mW) | [r28](runs/r28_tmu_group_gate_buffers.rst), 05edd1e |
| Rules script, partition (padding, trunks, reserved tracks) | 0, 0, 0 | 0, 0, 0 at r32 on its final database (`runs/rules/tmu_group`) and at r31; 0, 1, 0 at r30; r28: 0, 0, 0 by the point test (r27: 0, 16, 0; r10's database: 0, 30, 0 by it, 0, 0, 0 by the test before 7bcc54c) | [r32](runs/r32_tmu_group_range_flag.rst), f320bec, `runs/rules/tmu_group`; [r28](runs/r28_tmu_group_gate_buffers.rst), 05edd1e |
| Rules script, top | 0, 0, 0 | 0, 48, 0 at r37 and r36 with the block diodes; 0, 52, 0 at r34 on the current RTL (`runs/rules/tigress_tmu`; r33: 0, 44, 0 with the trunk repair's routes from beyond its reach); 0, 55, 0 at r29 on the earlier RTL by the point test of c4d0498 (r26: 0, 103, 0, of which 86 before the route of `rip_nets.txt`; r25: 0, 122, 0 by it, 0, 126, 0 by the single-pin test); by the test before 7bcc54c r25 read 0, 28, 0 (r24: 0, 77, 0; r23 after its repair rounds: 33 shapes; r22: 0, 58, 0; r21: 0, 59, 0; r20: 0, 39, 0; r19: 0, 140, 0; r18: 0, 106, 0; r17: 0, 242, 0; r16: 0, 310, 0; release 1.0, r14 and r15: 0, 325, 0; r12: 0, 451, 0) | [r37](runs/r37_tigress_tmu_slew_fix.rst), 2d4eeb5; [r34](runs/r34_tigress_tmu_reach.rst), 71ccdfd, `runs/rules/tigress_tmu`; [r29](runs/r29_tigress_tmu_gate_buffers.rst), a5f38ab; [r26](runs/r26_tigress_tmu_strict_repair.rst), 7bcc54c, 0138a2e; [r25](runs/r25_tigress_tmu_held_antennas.rst), 6d62d32 |
| Scan chains of the top, longest | about 500 | 478 flops (r14); every chain of the final netlists shifts (r14, r17 to r22, r24 to r26, r29, r33, r34, r36, r37) | [r37](runs/r37_tigress_tmu_slew_fix.rst), 2d4eeb5; [r14](runs/r14_tigress_tmu_fixes.rst), 029ab1f; [r34](runs/r34_tigress_tmu_reach.rst), 71ccdfd |
| Partition utilization at global placement | 56% | 56.0% (`make figures` on the r10 partition; r02: 55.7%) | [r10](runs/r10_tmu_group_rebuild.rst), d8e09ec |
| Outline, partition and top | fixed at RTL freeze | 759.84 x 1286.25 um, 3154.56 x 1608.81 um (1.96); r31 and r32 hold the partition's outline (56.6% with growth); r30 came out 759.84 x 1298.01 um, over the frozen outline | [r09](runs/r09_tigress_tmu_revision1.rst); [r32](runs/r32_tmu_group_range_flag.rst), f320bec; [r30](runs/r30_tmu_group_reset_repairs.rst), b86d3ae |
| Channels between partitions | at most 25 um | 24.96 um | [r03](runs/r03_tigress_tmu_place.rst) |

## What is closed and what is open

Closed:

* Specification, interface, integration notes and the design review with
  its reviews (DR-1 to DR-27) in `doc/`; the interface states the
  run pins after an mclk reset, the one snapshot register, the drain end
  after a last match, the sum modulo 2^40, unlisted bits, access after a
  drain, stopped clocks outside a reset, the per-run clear edges and the
  irq timing (cfd56e0), and the one request that reaches `cfg_req` while
  `drv_ready` is low, at the start of an mclk reset, which the partition
  drops (b0fe115).
* Python reference model (`model/`) with 160 tests; it counts missing
  edges and unmatched compares three edges after acceptance and clears
  those counters at t+6, one edge before the bins, as the partition does.
* RTL of both levels, with `TMU_BINS` = 8 ([r01](runs/r01_bin_count.rst)).
  The top's RTL carries revision 1 (70759cf), with the reasons of r06 and
  r07. Both levels carry the repairs of 941f12f: `hrst_n` resets the hclk
  registers directly (AHB-Lite releases HRESETn synchronously) and
  `ahb_hreadyout` is high in reset; `pending_left` is decided three edges
  after a drain ends by its time limit and idle waits for it (DR-24 to
  DR-26). The flops that drive SRAM inputs, and the top's request stage
  to each partition, clear from an edge reset, one flop behind each reset
  synchroniser with no asynchronous clear, and the flops that feed them
  are cleared at an mclk edge, so that the first edge after `mrst_n` falls
  performs a macro write whole or presents none (DR-27).
* A flow check on the SRAM inputs (`make macro-resets`,
  `scripts/check_macro_resets.py`): no flop with an asynchronous reset,
  and no reset port, reaches an SRAM input through logic alone, nor the
  data, enable or clear of a flop that does; at the top the partitions'
  request inputs count as SRAM inputs. On 1d3d750's RTL it finds 586
  sources in the placed partition and 298 in the synthesised top, none on
  the current RTL's netlists, placed in CI and final at both levels (r34). Its tests see it fail on a flop
  reset from a port, on the port itself, on a flop one stage behind, on a
  clear straight from the reset port and on a named endpoint.
* Self-checking testbench (`tb/`), twelve runs, all passing on the RTL, and
  a unit bench that drives a fail counter past 2^24-1 (`make
  limit-saturation`). The bench's interconnect drives HREADY from a default
  slave, and the runs `hrst`, `both`, `runs` and `access` hold the cases of
  the three repairs, which fail on 1e61638's RTL (fa45559). `access` puts
  an mclk reset after edges A+1, A+2 and A+3 of a DESKEW_DATA write and
  of a window write to a table, and a monitor sees the ready outputs
  change only at mclk edges; both fail on 1d3d750's RTL.
* Formal proofs (SBY) that the deskew tables' read-enable mutants cannot be
  seen at any partition port, and that the unreset `res_valid` shows only in
  the first cycle of a reset at the partition's port and never at the top's
  limit check (`make formal`, `doc/specification.rst`). A SAT proof that
  the pair stage's clamped difference, whose range flag is decided from
  the carry into bit 16 and a carry-free test of the upper bits, equals
  the plain subtraction clamped by the OR of its upper bits for every
  input, with a copy that drops the bit 16 term seen to fail (`make
  formal-range`).
* Layer resistance and capacitance fitted to each level's own extraction
  (`flow/common/rc.tcl`, [r08](runs/r08_tmu_group_trunks.rst)): the
  global route's estimates now read 0.97 to 1.0 of the extraction, against
  0.74 to 0.85 with the platform's values.
* Clock trunks routed first, alone behind a fence on the lower layers,
  held while the other nets route and then released with their guides;
  trunks and tree cells held through the global route's repair rounds and
  every legalisation; in the partition, after the repair on the extracted
  routes, every trunk that the rules script names is routed again among
  the other nets, and then alone behind the fence, as at the top
  (217a1ed, `flow/common/trunk_repair.mk`, r27), and the trunks' own
  route gets the same repair before the signals route (8cf6852, r28). One
  detailed route, one
  repair-round and one cleanup script serve both levels, and each repair
  round reports the detour of every net it routed again and fails above
  three times its span, unless the main route had routed the net so and
  the round's route does not lengthen it (8b6f693).
* The partition (r10): rebuilt from its floorplan with the pin gap under
  `mclk`, its tie cells beside the SRAM pins they drive, SIGNOFF PASS and
  rules 0 / 0 / 0 by the looser test of the rules script (0 / 30 / 0 by
  the point test). It was built again from synthesis with the current
  flow as r27 (c4d0498), whose netlist and databases to global route are
  r10's byte for byte: SIGNOFF PASS, rules 0 / 16 / 0. As r28 (05edd1e)
  it passes the rules script: SIGNOFF PASS, rules 0 / 0 / 0. The floorplan
  picture of each routed level, cells coloured by unit
  (`scripts/floorplan_image.py`, `6_units.png`).
* A clock gate that drives one buffer has that buffer in the next row with
  its input over the gate's output, or beside the gate where stacked gates
  fill the rows above and below, so that the short trunk between them
  stays within 1.5 um of a pin (a5f38ab, f2ef576, 4db993a,
  `flow/common/gate_buffers.tcl`): all 36 such pairs at the top and 15 of
  16 in the partition, and the 33 shapes of r26 on those outputs are gone
  (r29). The partition's mclk port net, whose pin is on Metal5, routes with
  the trunks behind the fence (05edd1e), as the top's clock port nets do.
* The top's clock pins are on TopMetal1, so its clock port nets take the
  trunk rule. The SDCs set the fanout limit of 8.
* The revised top routed to GDS three times (r12, r13, r14). At r14
  (029ab1f) the sign-off command passes all 31 of its checks: setup and
  hold at every corner on the extracted routes, clock-pin slew and port
  skew, loads, DRC, LVS, routing, antenna, IR (0.069% and 0.059%), power
  and the rest. A fix stage after the repair rounds
  (`flow/common/route_fix.tcl`) mends the last clock-pin slew and load
  misses, each judged at sign-off's corner on the extracted routes. Every
  scan chain of the final netlists shifts.
* Flat timing of the whole block meets setup and hold at both corners in
  both modes (r14). Port budgets count from the mean arrival at the top's
  own registers, in the top's sign-off and flat alike
  (`doc/specification.rst`, Budgets).
* Hand-off views (`make handoff`: GDS, LEF with antenna data on the
  partition's pins and the reserved Metal5 lanes open in the top's LEF,
  Liberty at three corners, netlists, SPEF, SDC by mode), each read back by
  the tool that uses it, and the figure scripts (`make figures`:
  utilization, clock insertion and skew, cut nets and detours), each seen to
  fail on a bad input. Both ran on r14's final databases.
* One clock gate for each group's limit table, each word keeping its write
  enable (r17, 4ce8c23): 40 trunk nets and 8.6 mm of trunk wire in the
  limit checks, against 64 and 22.9 mm. The top's global route gives up no
  Metal5 tracks, whose rounding took the only track of the gcells over the
  log macros (d613fa9). The repair rounds run again after the fix stage
  (114ef0f).
* The top on main signed off again after the limit tables' gates (r18,
  8b6f693, and r19, 60254d8): SIGNOFF PASS with 30 checks, the port
  registers' clock taps within 300 um of them (0524405) giving a port skew
  of 0.311 and 0.341 ns, flat timing met, every scan chain shifting and
  TopMetal2 clean. From 60254d8 the tree stage moves a sink more than
  200 um from its leaf buffer to a nearer leaf, and the fix stage finds no
  clock pin to split (r19). r20 (50120bb) signs off the same way with
  setup +0.085 ns and hold +0.049 ns.
* At the top, each trunk that the rules script finds off its layers after
  the trunks' own route, and again after the finishing route, is routed
  again alone with the fence open only at its own pins and every other
  routed net held, and the new route is taken only if it is clean, on the
  trunk layers and within 10% or 20 um of its length
  (`scripts/trunk_repair.py`); the clock port nets route behind the fence
  with the trunks; the global route's antenna repair places diodes only
  (50120bb). In r20 the repair took 23 of 45 trunks clean after the
  trunks' own route and 4 of 26 after the finishing route, and the clock
  port nets left no shape: 140 shapes to 39.
* The trunks' guides on Metal5 and TopMetal1 grow by one gcell for their
  own route and each repair route, and a trunk that the repair cannot
  route alone for other trunks in its way is routed again with them
  (418f4c9): in r21 the trunks' route left 74 shapes (r20: 82) and its
  repair 23 (38); after the finishing route and its repair 33 (39). The
  repair runs once more after the repair rounds (5f265b4, r22).
* The repair rounds' and the fix stage's routes are made as the main
  route is, around the held trunks and finished after their release
  (a7ce1ec, `TOP_ECO_HOLD_TRUNKS`): r23's rounds left 34 shapes where
  r22's left 59.
* The held trunks keep the router's patches (253b028): r21's 216 trunks
  had 1,841 that the held copy left out, and 85 of the 91 violations that
  the route after the release began with stood on one; r24's began at 6.
* The repair rounds split each net over its fanout limit themselves,
  before `repair_design` and after timing repair, and count fanout misses
  in their verdict (b8865bd, 6e5398b, `flow/common/eco.tcl`):
  `repair_design` had grown a chain of one buffer a round under a net of
  10 loads, and r23 missed setup by 0.497 ns on it. r24's rounds split
  three such nets in their first round and converged in three rounds
  (SIGNOFF PASS), and r25's the same.
* The main route's antenna rounds run around the held trunks, with every
  cell that was there before the diodes locked for their legalisation and
  a stop if one moves (69985d0, 6d62d32, `TOP_AROUND_ANTENNAS`): in r25
  the finishing route after the release needed no antenna round, and the
  top signed off with 28 trunk shapes.
* The rules script's trunk test is point by point (c4d0498): a shape below
  the trunk layers passes only if every point of it lies within 1.5 um of
  one of its net's pins. Its cases: a run of 10 um from a pin's via stack
  fails, and a piece between two pins whose margins meet passes
  (`tests/cases/rules_case.py`).
* The top's repair on the routed database ends by routing again the
  trunks that `flow/tigress_tmu/rip_nets.txt` names, alone behind the
  fence if that comes clean and otherwise among the other nets (0138a2e).
  The list names nets of one database and is empty from a5f38ab.
* The trunk repair takes a trunk's new route only if every shape lies
  within the reach of the trunk's guides that its scratch database holds
  (71ccdfd, `scripts/trunk_repair.py`); a test sees a route 40 um off its
  guide kept out at a reach of 20 um (`tests/test_trunk_repair.py`).
* CI runs the model tests, the bench with coverage and mutants, the fail
  counter's unit bench, the four-state simulation, the range flag proof,
  the partition through
  placement with its floorplan fault cases and scan shift, early sign-off
  at both levels, the top through placement with its scan shift, and the
  SRAM input check on both placed databases.
* The partition's flow ends with an ECO stage on the trunk-repaired
  database (`5_7_eco`, b86d3ae): one more repair round, whose hook buffers
  a driver with no larger size in the kit on a path that still misses
  setup (r30: -0.017 to +0.145 ns). The formal miter leaves the first
  edge's SRAM writes out of its match, since the flops that drive them
  have no reset before it (5aa17e0); `make formal` passes its 9 runs on
  941f12f's RTL. The top's flow runs on twelve threads (16becb4).

Open, with the items listed in `signoff/pending`:

* Trunks off their layers at the top by the point test of the rules
  script: 52 shapes on 24 trunks on the current RTL (r34), all in the
  north strip: 30 on the register tree's trunks, 8 on the limit checks'
  gated clocks, 5 on the tree's delay chain, 4 on hclk's root and 5 on the
  upper mclk nets and the port net. The trunks' own route left 116, its
  repair 61, the finishing route's repair 52. Over its three runs the
  trunk repair's verdicts kept routes out 30 times for leaving the 20 um
  reach of their scratch database; r33, which took such routes, ended at
  44 with one short. On the
  earlier RTL: 55 shapes on 28 trunks (r29; r26: 103), all in the north strip:
  29 on the register tree's trunks, 9 on the tree's delay chain, 6 on the
  limit checks' subtrees, 6 on the upper mclk nets and a leaf, 5 on hclk
  and its root. The trunks' own route left 145, its repair 62 and the
  repair after the repair rounds 55. In its last round 26 of these trunks,
  routed again alone, came back with violations, most against the fence or
  the reserved Metal5 lanes beside their pins, and 2 over the length
  bound. Their causes are those below.
* The trunk repair's merged routes are not checked by a route of the whole
  database at the partition, and at the top only where a repair round
  follows: the TopMetal1 spacing of r26 and the short of r33 were seen by
  the sign-off command alone. From 71ccdfd a route with a shape beyond the
  reach of its scratch database, which holds nothing there, is kept out;
  a route within the reach is still judged by the router's report of the
  scratch database alone.
* The top of r34 was built on the views of the partition it was signed off
  with, and its stages before the detailed route are r33's, run at
  15c7aff on the same inputs. A `make` on main builds both levels from
  synthesis; that this gives r34's databases byte for byte was not
  checked (the partition's stages from its detailed route did give r32's
  again at 71ccdfd).
* Trunks off their layers at the top by the looser test: 28 shapes
  (r25; r24: 77; r22: 58; r21: 59; r20: 39; r19: 140; r18: 106; r17: 242; r16: 310; release
  1.0: 325; r12: 451). 23 are left by the trunks' own route after its
  repair, each in the fence's opening at another trunk's pin (21 at an
  `sg13g2_buf_16` pin, 17 in the north strip among the limit checks'
  clock gates), on 13 trunks that the router could not route again alone
  or with the trunks in their way, or only over the length bound. In
  r21 the route after the release added 13 on 6 trunks, on the patches
  that the held copy had left out (a probe, r24), and its repair took 3
  back; with the patches held (r24) that route began at 6 violations, but
  the finishing route's antenna round (18 diodes) began at 555 and left
  86, and its repair 80. The flow now runs the main route's antenna
  rounds around the held trunks with every other cell locked (69985d0);
  the first such run (r25) stopped where `repair_antennas` had left two
  held clock gates movable and the legaliser moved one 10 um (DRT-0206 on
  its trunks), which is also what left four nets open in r19's trial.
  6d62d32 locks every cell that was there before the diodes and fails if
  one moves: in r25 the finishing route then needed no antenna round and
  added 5 shapes on 3 trunks clearing its 6 violations, its repair took 3
  back, the repair rounds added one and the repair after them took one:
  28. At double spacing a
  trunk fills a 1.68 um band of Metal5 between reserved tracks, so one
  that changes band steps north or south, and in the case described in
  r20 three tree cells in adjacent rows sit under other trunks' TopMetal1
  runs. The finishing route's antenna rounds still come (15 nets after
  the detailed route, as in r19 and r21, each just over the cumulative
  area ratio: 207 to 259 against 200). Trials that missed: smaller openings and the leaking
  trunks routed again with only their own pins open (r13), the fix
  stage's trunk routed behind the fence (r14), clock gate copies, isolated
  batches of the leaking trunks and tree cells kept apart (r17), the
  trunks routed in batches by depth or by a colouring of their pins, the
  antenna rounds' legaliser with every other cell locked, the antenna
  rounds run around the held trunks (r19), openings cut to the middle
  2 um of large pins, a trunk routed again with its blocking neighbour
  taken away, and tree cells moved out of adjacent rows (96 shapes after
  the trunks' own route, 60 after the repair's first round, against 82
  and 38) (r20), guides grown by two gcells (74 shapes, as with one) and
  a third round of single routes after the groups (none taken) (r21).
* The top's main route leaves nets over the fanout limit of 8 (three in
  r24 and r25, at 10, 9 and 9 loads, two in r26, four in r29 at 9 to 11
  loads, three in r27's partition and one in r28's at 10); the repair
  rounds' split mends them. The loads over 8 are
  antenna diodes: in r25 `fanout1937` drove 8 loads after the clock tree
  and 10 after the global route, two of them `sg13g2_antennanp`, and the
  diode placement does not look at the fanout limit.
* Seven to nine nets (9 in r21 and r26, 7 in r29) of the top's main route
  run more than three times their span (r18 to r21, r26, r29,
  `reports/5_2_detours.txt`), among them in r26 and r29 a trunk,
  `clknet_5_25_0_mclk_regs` (1,221.4 and 1,190.1 um for a span of
  344.8 um), round the outer
  corners of the log macros, since the channel under them is full on its
  horizontal layers.
  A repair round may route such a net again on its old path, but not
  lengthen it (8b6f693).
* The repair rounds judge hold against zero, so its margin at the top's
  fast corner varies from run to run: +0.004 ns in r18, +0.054 ns in r19,
  +0.049 ns in r20, +0.053 ns in r21 and r22, +0.051 ns in r24 to r26 and
  r29 (r27's partition: +0.050 ns, r28's: +0.051 ns).
* Hold at the top: r07's 2,508 hold buffers came from the single-gated
  limit table (668), the partitions' outputs (579) and the stream ports of
  groups 0 and 3 (248). With revision 1 the clock tree takes 555. Clocking
  the registers that take the partitions' outputs early made hold worse and
  was dropped ([r09](runs/r09_tigress_tmu_revision1.rst)).
* The nets across the cuts at the log macros are 265 to 351 at global
  route and 254 to 329 on the routed top (r14, `make figures`), above the
  plan's 140: the partitions' north pins stand under the macros, so groups
  1 and 2's own nets cross those lines too. Global
  routing converges all the same, at a placement density of 0.5, and only
  58% and 59% of groups 1 and 2's units stand above their partitions.
* The pair stage's delay paths are the partition's closest: ABC maps the
  whole flattened partition at once, so a change elsewhere in the RTL
  moved them from -0.023 ns to -0.345 ns at placement (r31). With the
  range flag decided early they read +0.163 ns at placement and +0.228 ns
  routed (r32).
* One mutant of the top's draw survives (29 of 30): read enable held on
  during a deskew table write, which shows the written word on an output
  that nothing reads.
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
four-state simulation, the range flag proof, the partition flow through placement with its
floorplan checks and their fault cases, scan shift, early sign-off at
both levels, the top through placement with its scan shift, and the check
that no asynchronously reset flop reaches an SRAM input, nor the inputs of
a flop that does (`make macro-resets`), on both placed databases. `make group-final` and `make top-final` build each level to
GDS, and `make signoff` builds both from this checkout and runs the
sign-off command, the project's own checks (rules, TopMetal2, flat timing,
scan shift, four-state, figures, formal proofs, the unit bench) and the
hand-off views. It ran end to end from a clean clone at 029ab1f
([r15](runs/r15_release.rst)): 12 steps passed and the top's rules script
failed. A clean build of the partition at 8d11885 in a folder of its own
also gave the signed-off final DEF byte for byte.

`build/` holds every result and is rebuilt by make from committed files.
