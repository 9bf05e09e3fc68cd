Runs
====

Each row is one flow run that decided something. Slack is at the slow corner
(1.08 V, 125 C) with 5% OCV and the specification's uncertainty, from
parasitics estimated at placement until routing exists. Hold is not judged
before the clock tree. Area is the standard-cell area without fill and macros.

=== ============ ============ ======== ======= ====== ======== ===== ============ =======
Run Level        Stage        WNS (ns) TNS     Hold   Overflow DRC   Area (um2)   Commit
=== ============ ============ ======== ======= ====== ======== ===== ============ =======
r01 tmu_group    synthesis    n/a      n/a     n/a    n/a      n/a   368,570      b5245b1
r01 tmu_group    synthesis    n/a      n/a     n/a    n/a      n/a   263,466      b7977ca
r02 tmu_group    placement    +0.016   0.000   n/a    n/a      n/a   316,156      b7977ca
r02 tmu_group    placement    +0.048   0.000   n/a    n/a      n/a   315,247      a83191e
r03 tigress_tmu  placement    +0.039   0.000   n/a    n/a      n/a   360,784      ebd0b1a
r04 tmu_group    route        +0.068   0.000   +0.051 0        0     350,230      53c60b2
r05 tigress_tmu  clock tree   +0.005   0.000   +0.021 n/a      n/a   427,596      927ec02
r05 tigress_tmu  clock tree   -0.010   -0.010  +0.038 n/a      n/a   420,906      53c313b
r06 tigress_tmu  clock tree   +0.035   0.000   +0.045 n/a      n/a   441,776      cc87381
r06 tigress_tmu  global route +0.124   0.000   +0.050 0        n/a   458,550      cc87381
r06 tigress_tmu  route        n/a      n/a     n/a    0        2     n/a          cc87381
r07 tigress_tmu  route        -2.095   -426.96 -0.211 0        0     458,751      bffc46e
r07 tigress_tmu  repair rnd 1 -4.784   -332.59 +0.043 0        0     n/a          391b610
r08 tmu_group    placement    +0.054   0.000   n/a    n/a      n/a   n/a          5bda8bf
r08 tmu_group    global route -0.290   -3.395  +0.052 0        n/a   n/a          5bda8bf
r08 tmu_group    route        n/a      n/a     n/a    0        6     n/a          3b52c7b
r09 tigress_tmu  placement    +0.002   0.000   n/a    n/a      n/a   n/a          3b52c7b
r09 tigress_tmu  clock tree   +0.013   0.000   +0.042 n/a      n/a   n/a          3b52c7b
r09 tigress_tmu  global route +0.111   0.000   +0.050 0        n/a   n/a          3b52c7b
r10 tmu_group    global route -0.418   -5.693  +0.050 0        n/a   n/a          3a81620
r10 tmu_group    route        +0.056   0.000   +0.051 0        0     363,020      3a81620
r10 tmu_group    global route -0.299   -3.359  +0.053 0        n/a   n/a          d8e09ec
r10 tmu_group    route        +0.320   0.000   +0.036 0        0     359,612      d8e09ec
r11 tigress_tmu  clock tree   +0.023   0.000   +0.050 n/a      n/a   n/a          872233e
r11 tigress_tmu  clock tree   +0.055   0.000   +0.045 n/a      n/a   n/a          af87919
r11 tigress_tmu  global route +0.102   0.000   +0.050 0        n/a   n/a          af87919
r12 tigress_tmu  route        -0.165   -4.532  -0.074 0        0     415,560      fef21b9
r13 tigress_tmu  clock tree   +0.030   0.000   +0.046 n/a      n/a   n/a          e54706f
r13 tigress_tmu  global route +0.113   0.000   +0.050 0        n/a   n/a          e54706f
r13 tigress_tmu  repair rnd 1 n/a      n/a     n/a    0        10    n/a          f18582f
r13 tigress_tmu  route        +0.074   0.000   +0.050 0        0     417,530      bd544f7
r14 tigress_tmu  route        +0.073   0.000   +0.050 0        0     417,602      029ab1f
r15 tmu_group    route        +0.320   0.000   +0.036 0        0     359,612      029ab1f
r15 tigress_tmu  route        +0.073   0.000   +0.050 0        0     417,602      029ab1f
r16 tigress_tmu  route        +0.074   0.000   +0.050 0        0     417,602      de914cb
r17 tigress_tmu  global route +0.101   0.000   +0.050 0        n/a   n/a          d613fa9
r17 tigress_tmu  route        +0.052   0.000   +0.051 0        0     406,333      114ef0f
r18 tigress_tmu  route        +0.062   0.000   +0.004 0        0     405,137      8b6f693
r19 tigress_tmu  global route +0.124   0.000   +0.050 0        n/a   n/a          60254d8
r19 tigress_tmu  route        +0.064   0.000   +0.054 0        0     404,711      60254d8
r20 tigress_tmu  global route +0.124   0.000   +0.050 0        n/a   n/a          50120bb
r20 tigress_tmu  route        +0.085   0.000   +0.048 0        0     405,640      50120bb
r21 tigress_tmu  route        +0.078   0.000   +0.053 0        0     404,820      418f4c9
r22 tigress_tmu  route        +0.078   0.000   +0.053 0        0     404,820      5f265b4
r23 tigress_tmu  route        -0.497   -1.745  +0.052 0        n/a   n/a          71eb433
r24 tigress_tmu  route        +0.080   0.000   +0.051 0        0     404,802      b8865bd
r25 tigress_tmu  route        +0.098   0.000   +0.051 0        0     404,769      6d62d32
r26 tigress_tmu  route        +0.087   0.000   +0.051 0        0     404,871      7bcc54c
r27 tmu_group    route        +0.072   0.000   +0.050 0        0     359,962      c4d0498
r28 tmu_group    route        +0.052   0.000   +0.051 0        0     360,325      05edd1e
r29 tigress_tmu  route        +0.057   0.000   +0.051 0        0     405,957      a5f38ab
r30 tmu_group    route        +0.145   0.000   +0.052 0        0     364,397      b86d3ae
r31 tmu_group    placement    -0.345   -2.817  n/a    n/a      n/a   n/a          045ec8c
r31 tmu_group    global route -0.863   -12.372 +0.055 0        n/a   n/a          045ec8c
r31 tmu_group    route        -0.181   -0.580  +0.051 0        0     371,097      51c40c2
r32 tmu_group    placement    +0.163   0.000   n/a    n/a      n/a   n/a          f320bec
r32 tmu_group    global route +0.088   0.000   +0.052 0        n/a   n/a          f320bec
r32 tmu_group    route        +0.228   0.000   +0.021 0        0     364,553      f320bec
r33 tigress_tmu  placement    +0.049   0.000   n/a    n/a      n/a   n/a          15c7aff
r33 tigress_tmu  global route +0.102   0.000   +0.050 0        n/a   n/a          15c7aff
r33 tigress_tmu  route        +0.050   0.000   +0.051 0        0     405,260      b0fe115
r34 tigress_tmu  route        +0.059   0.000   +0.051 0        0     405,420      71ccdfd
r35 tmu_group    global route +0.061   0.000   +0.051 0        n/a   n/a          af931b2
r35 tmu_group    route        +0.418   0.000   +0.051 0        0     367,700      af931b2
r35 tigress_tmu  global route +0.101   0.000   +0.050 0        n/a   n/a          af931b2
r36 tmu_group    global route +0.064   0.000   +0.051 0        n/a   n/a          8c83a15
r36 tmu_group    route        +0.428   0.000   +0.051 0        0     367,086      8c83a15
r36 tigress_tmu  global route +0.106   0.000   +0.050 0        n/a   n/a          8c83a15
r36 tigress_tmu  route        +0.050   0.000   +0.051 0        0     406,841      8c83a15
r37 tigress_tmu  route        +0.050   0.000   +0.051 0        0     406,856      2d4eeb5
r38 tmu_group    route        +0.428   0.000   +0.051 0        0     367,086      88190f1
=== ============ ============ ======== ======= ====== ======== ===== ============ =======

Records:

* :doc:`r01_bin_count`, the setting of ``TMU_BINS``.
* :doc:`r02_tmu_group_place`, the partition outline and its placement.
* :doc:`r03_tigress_tmu_place`, the top floorplan and its placement.
* :doc:`r04_tmu_group_route`, the partition's routing and its sign-off run.
* :doc:`r05_tigress_tmu_cts`, the top clock tree.
* :doc:`r06_tigress_tmu_route`, the top's floorplan for routing and its
  routing.
* :doc:`r07_tigress_tmu_final`, the top to GDS and its first sign-off run.
* :doc:`r08_tmu_group_trunks`, wire parasitics fitted to extraction and the
  partition's trunks routed first.
* :doc:`r09_tigress_tmu_revision1`, revision 1 of the top on the freeze
  outline, to global route.
* :doc:`r10_tmu_group_rebuild`, the partition rebuilt with the pin gap under
  ``mclk``, its trunks on their layers and its sign-off.
* :doc:`r11_tigress_tmu_trunks`, the top's tree cells off the Metal5 straps
  and its trunks into the clock gates lifted onto the trunk layers.
* :doc:`r12_tigress_tmu_routed`, the revised top routed, extracted and
  signed off once: what it missed and why.
* :doc:`r13_tigress_tmu_rebuild`, the top rebuilt with r12's fixes: timing
  met at the top, the repair rounds without a wire-length bound, flat
  timing, and two trials on the trunks.
* :doc:`r14_tigress_tmu_fixes`, the fix stage for the top's last clock-pin
  slew and load misses, flat timing against the top's own reference
  registers, and the top's first SIGNOFF PASS.
* :doc:`r15_release`, release 1.0: ``make signoff`` end to end from a clean
  clone, SIGNOFF PASS at both levels, the top's rules script the one step
  that failed.
* :doc:`r16_tigress_tmu_sibling`, after release 1.0: the fix stage's clock
  buffer beside the leaf's own, the top's trunk shapes from 325 to 310.
* :doc:`r17_tigress_tmu_table_gate`, one clock gate for each limit table:
  the trunks' own route clean in 12 minutes with 76 shapes off the trunk
  layers (236 before), Metal5 without a global-route adjustment, and
  repair rounds again after the fix stage.
* :doc:`r18_tigress_tmu_taps`, port register taps within 300 um and the
  partition signed off again; the detour check told the main route's
  detours from a round's own, and the top passed the sign-off command
  again (port skew 0.311 ns), with 106 trunk shapes left.
* :doc:`r19_tigress_tmu_far_sinks`, far sinks moved to a nearer leaf at the
  tree stage: no clock split left for the fix stage, SIGNOFF PASS with hold
  +0.054 ns, 140 trunk shapes (57 from the finishing route's antenna
  rounds); two trials of the trunks routed in batches that missed.
* :doc:`r20_tigress_tmu_trunk_repair`, each trunk off its layers routed
  again alone, the clock port nets behind the fence and diodes only at the
  global route: 39 trunk shapes, what holds them, and two trials that
  missed.
* :doc:`r21_tigress_tmu_grown_guides`, the trunks' guides grown by a
  gcell for their own route and blocked trunks routed again with the
  trunks in their way: 23 trunk shapes after the trunks' route (r20: 38)
  and 33 after the finishing route (39), then 59 after repair rounds whose
  routes took four trunks off the fence; SIGNOFF PASS.
* :doc:`r22_tigress_tmu_eco_repair`, the trunk repair once more after the
  repair rounds: 1 trunk of 21 taken, 58 shapes; a probe of the first
  round routed around the held trunks: 34 shapes against 59.
* :doc:`r23_tigress_tmu_held_eco`, the repair rounds' routes made around
  the held trunks: 34 shapes after the rounds (r22: 59), 33 after the
  trunk repair; the rounds then missed setup (-0.497 ns) on a chain of
  fanout buffers that ``repair_design`` grew one buffer a round, which the
  flow's own fanout split mends (probe).
* :doc:`r24_tigress_tmu_held_patches`, the held trunks keep the router's
  patches: the route after the release begins at 6 violations (r21: 91),
  but the finishing route's antenna round left 80 shapes; the repair
  rounds with the fanout split converge (setup +0.080 ns, hold +0.051 ns).
* :doc:`r25_tigress_tmu_held_antennas`, the main route's antenna rounds
  around the held trunks, every earlier cell locked for the diodes'
  legalisation: 28 trunk shapes after the main route (r21: 33) and at the
  end (r22: 58); SIGNOFF PASS.
* :doc:`r26_tigress_tmu_strict_repair`, the top's trunk repair judged by
  the rules script's strict test: 81 shapes after the trunks' repair and 86
  after the main route and the repair rounds by the point test, against
  r25's 112 and 122; the sign-off command then found two of the repair's
  trunks 0.64 um apart on TopMetal1, and routing one of them again among the
  other nets took the top to 103.
* :doc:`r27_tmu_group_trunk_stage`, the partition built from synthesis with
  the current flow and a trunk repair stage on its routed database: 16
  shapes by the point test (r10: 30), setup +0.072 ns and hold +0.050 ns;
  SIGNOFF PASS.
* :doc:`r28_tmu_group_gate_buffers`, the partition's trunk repair on the
  trunks' own route, the clock gates' buffers moved over the gates'
  outputs and the mclk port net routed with the trunks: rules 0 / 0 / 0,
  setup +0.052 ns and hold +0.051 ns; SIGNOFF PASS.
* :doc:`r29_tigress_tmu_gate_buffers`, the top built from its floorplan on
  r27's views with the clock gates' buffers over their outputs: 145 shapes
  after the trunks' own route (r26: 180) and 55 at the end (r26: 103), none
  on a clock gate's output; SIGNOFF PASS with r28's partition.
* :doc:`r30_tmu_group_reset_repairs`, the partition on the repaired RTL
  (synchronous clears at the SRAM inputs, ``pending_left`` after the
  drain's last compares) with an ECO stage that buffers a slow driver:
  setup +0.145 ns, rules 0 / 1 / 0, SIGNOFF FAIL on its die area, 11.76 um
  taller than the frozen outline.
* :doc:`r31_tmu_group_edge_reset`, the partition on the edge-reset RTL at
  the frozen outline: route clean, rules 0 / 0 / 0, setup -0.181 ns on the
  pair stage's delay paths after the repair rounds and the ECO stage.
* :doc:`r32_tmu_group_range_flag`, the partition with the pair stage's
  range flag decided from the carry into bit 16: setup +0.228 ns routed
  with no repair round, rules 0 / 0 / 0, SIGNOFF PASS with 29 checks.
* :doc:`r33_tigress_tmu_edge_reset`, the top on the edge-reset RTL: setup
  +0.050 ns and hold +0.051 ns, rules 0 / 44 / 0 (r29: 55), SIGNOFF FAIL on
  one short between two trunks that the trunk repair had routed again, one
  of them beyond the reach of its scratch database.
* :doc:`r34_tigress_tmu_reach`, the top with the trunk repair's routes held
  to the reach of their scratch database: setup +0.059 ns and hold
  +0.051 ns, rules 0 / 52 / 0, SIGNOFF PASS with 30 checks, with the
  partition signed off again at the same commit.
* :doc:`r35_tmu_group_block_diodes`, diodes beside every SRAM and partition
  input and every gate behind one: the partition SIGNOFF PASS with no net
  over an antenna ratio by the strict deck; the top stopped in its fix
  stage's route on two spacing violations.
* :doc:`r36_block_diode_targets`, a diode that serves the target it was
  added for wherever the legaliser puts it: the partition SIGNOFF PASS with
  29 checks, setup +0.428 ns, hold +0.051 ns and no net over an antenna
  ratio by the strict deck; the top routed clean with no net over an
  antenna ratio by the strict deck, and is SIGNOFF FAIL on one slew miss
  at a log SRAM's A_REN (0.674 ns against 0.595).
* :doc:`r37_tigress_tmu_slew_fix`, the fix stage's slew repair on the top
  with the block diodes: a buffer at the A_REN net's driver, the top
  SIGNOFF PASS with 30 checks, setup +0.050 ns, hold +0.051 ns and no net
  over an antenna ratio by the strict deck.
* :doc:`r38_fix_all_corners`, the fix stage at every corner with the
  three kinds of pin that 2d4eeb5 left: the partition from 88190f1 is r36's
  again, SIGNOFF PASS with every figure equal.
