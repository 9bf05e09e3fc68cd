r02: partition placement
========================

The outline is sized by ``scripts/floorplan.py`` from the synthesized cell
area, a growth factor and the 56% target, at a width of 759.84 um and a
height of 1.05 um modulo 1.68 um.

The first run with eight bins used a growth factor of 1.15 and reached 61.8%
at global placement, against the 56% target. The growth from the synthesized
netlist comes from three places: the scan flops (49 to 64 um2 each), the ABC
buffers that the flow removes and placement repair puts partly back, and the
timing-driven repair during global placement. Measured over the run, cells at
global placement were 1.27 times the synthesized area without buffers, so we
set the growth factor to 1.27 and added a check that fails the placement
stage when the utilization at global placement is more than two points off
56%.

================================ ============ ============
Figure                           growth 1.15  growth 1.27
================================ ============ ============
die (um)                         759.84 x     759.84 x
                                 1214.01      1286.25
utilization at global placement  61.8%        55.7%
placed standard cells            20,643       20,583
WNS slow corner (ns)             +0.016       +0.048
static IR drop estimate VDD      0.22%        0.21%
================================ ============ ============

The worst paths after the change::

    mclk u_pair_stage.drive_record_stage2[40]_reg u_counters.counter[236]_reg 0.048
    mclk u_config.request_addr[9]_reg u_bin_array.g_bin[2].u_bin.sum[25]_reg 0.070

The pins are 132 on the south edge (the two streams, drive to the west and
compare to the east, each in bit order at a 1.92 um pitch) and 142 on the
north edge, with ``mclk`` on Metal5 in the lower half of the free band at the
north edge. None is on the east or west edge.

The region report (``reports/3_4_checks.txt``) puts 69% of the lower centre's
row area, 67% of the upper centre's and 59% of the north strip's under cells.
All seven scan chains hold 365 to 368 flops, and the floorplan check reports
no fault.

.. image:: r02_tmu_group_place.png

Not checked at this stage: hold, the fast corner, routability beyond a trial
global route (1,868 overflows with the closing notes' layer adjustments, none
with the platform's own), and the IR drop at the workload's activity (the
figure assumes an activity of 0.2).
