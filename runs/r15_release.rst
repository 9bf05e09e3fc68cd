r15: release 1.0, make signoff from a clean checkout
=====================================================

``make signoff`` ran end to end from a clean clone of 029ab1f, in a folder
of its own under ``/var/cache`` (``build/`` a plain folder there), with an
empty ``HOME``, eight threads pinned to cores 3 to 10, from 17:21 to 20:16 UTC on
2026-12-26 (10,503 s). It built both levels from RTL to GDS, ran the sign-off
command at each level and the project's own checks on the final
databases, and wrote the hand-off views. Its log's verdict lines::

    SIGNOFF PASS tmu_group: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    RULES PASS
    SIGNOFF PASS tigress_tmu: 30 passed; not applicable: lock, frozen, rebuilt, faults
    trunks 325 shapes off ['Metal5', 'TopMetal1'] on 278 trunk nets
    RULES FAIL 325
    FAILED top-rules
    12 passed, 1 failed

The sign-off command passes at both levels. The one step that failed is
the project's rules script at the top, whose trunk count stands in
``signoff/pending`` (``rules_routed``). The top's ``lock`` check reads N/A
in this clone: no locked copy stands beside a folder outside the
project's own, so there was nothing to compare; in the project's own
folder it passes (r14).

Steps
-----

===================== ======== ==================================================
Step                  finished result
===================== ======== ==================================================
partition to GDS      17:53    trunks alone 1 min, other nets 14, finishing
                               route 9, repair rounds 4; setup +0.320 ns, hold
                               +0.036 ns (fast)
group-signoff         18:01    SIGNOFF PASS, 29 checks
group-rules           18:01    0 / 0 / 0
group-topmetal2       18:01    no TopMetal2 shape; a planted square fails it
top to GDS            19:41    trunks alone 52 min, other nets 12, finishing
                               route 12, repair rounds 7, fix stage and its
                               route 9; setup +0.073 ns, hold +0.050 ns (fast)
top-signoff           19:59    SIGNOFF PASS, 30 checks
top-rules             20:00    0 / 325 / 0: fails
top-topmetal2         20:00    no TopMetal2 shape
final-flat-timing     20:03    setup +0.073 ns, hold +0.085 ns (slow), +0.036 ns
                               (fast), shift mode alike; the 5 ns case fails
final-scan-shift      20:05    every chain of both final netlists shifts (the
                               partition's 7, the top's 35); a copy with chain 0
                               cut fails
four-state            20:05    passes; an unreset interrupt status fails it
figures               20:08    utilization 56.0%, clocks at three corners, cut
                               nets and detours; each fault case fails
handoff               20:10    every view of both levels written and read back;
                               a LEF cut short and antenna data removed fail
formal                20:15    both read-enable proofs and the res_valid proofs
                               pass, each bad variant fails
limit-saturation      20:16    the 24-bit fail counter saturates; the wrong
                               expectation fails
===================== ======== ==================================================

Repeatability
-------------

The run's final DEFs are byte for byte those of the signed-off builds in
the project's own build folder: the partition's that of r10 (d8e09ec), the
top's that of r14 (built there in stages from r13's routed database), and
every figure of both sign-off reports is equal to those runs'. The flow is
repeatable at eight threads, so the figures of r10 and r14 are also this
commit's. The final DEFs being those of r10 and r14, their floorplan
pictures are ``runs/r10_tmu_group_units.png`` and
``runs/r14_tigress_tmu_units.png``.

Figures
-------

========================================= =================== ===================
Figure                                    tmu_group           tigress_tmu
========================================= =================== ===================
setup (slow), hold (fast), extracted      +0.320, +0.036 ns   +0.073, +0.050 ns
power at the workload (typ)               19.19 mW            91.73 mW
static IR drop, worst rail                0.114%              0.069%
mclk port skew (slow)                     0.033 ns            0.245 ns
clock-pin slew (typ), worst               43.3 ps             84.8 ps
placed cells                              22,263              23,647
cell area                                 359,612 um2         417,602 um2
wire length                               1,267 mm            1,667 mm
DRC, LVS, routing violations              0, match, 0         0, match, 0
rules script                              0 / 0 / 0           0 / 325 / 0
========================================= =================== ===================

What the run did not cover
--------------------------

* The rules script's trunk count at the top is the one miss left; it
  stands in ``signoff/pending`` with its figure, cause and the attempts
  made (r13, r14).
* The run's timings are from the mtimes of its stage logs, to the minute.
* A reset landing 0.2 to 0.4 ns after a deskew write edge (DR-24) is not
  covered by any check; the fix is a partition RTL change, not made.
