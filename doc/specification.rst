tigress-tmu specification
=========================

tigress-tmu is the propagation-delay measurement unit of a 32-channel tester
pin ASIC in IHP SG13G2. For every pin it pairs the compare edge returned by
the comparator TDC with the drive edge that caused it, subtracts the two
times, removes the deskew of both paths and folds the delay into per-pin
statistics. Each of the four partitions retires one measurement per 8.695 ns
cycle, which is 460 million measurements per second for the chip.

The ports, registers and every outcome that the testbench checks are given in
:doc:`interface`. This note gives the structure behind them, the floorplan,
the clocking and the budgets.

Levels
------

================ ============ ====================================================
Level            Instances    Contents
================ ============ ====================================================
``tmu_group``    4, hardened  stream inputs, deskew tables, pending store, pair
                              table, pair stage, bins, counters, configuration
                              slave, result output
``tigress_tmu``  1            AHB-Lite slave, clock-domain bridge, register file,
                              deskew loader, run control, limit checks with fail
                              counters, group FIFOs, capture log, interrupt
================ ============ ====================================================

The partition is hardened once and placed four times as ``u_group0`` to
``u_group3``. Group g serves chip pins 8g to 8g+7.

Partition pipeline
------------------

Edges are counted from the edge that accepts a compare record at the
partition's input register.

==== ================================== =========================================
Edge Register                           Work before the edge
==== ================================== =========================================
0    input registers                    stream handshake
1    store port A, both deskew macros   read addresses from the input registers
2    macro output flops                 SRAM clock-to-output and wire only
3    pair stage register                bypass, tag check, pending bit, corrected
                                        delay, clamp
4    bins, ``res_*`` register            min, max, sum and count update
5    top input register                 channel crossing to the top
6    limit check, group FIFO            limit compare, fail counter
7    capture log                        log write from the FIFO head
==== ================================== =========================================

The compare-to-log latency is 7 cycles against the limit of 9, so two cycles
are left for a split pair stage or a longer channel crossing.

A drive takes the same edges 0 to 3, so drives and compares meet in one pair
stage in acceptance order, and its store write is taken by port B at edge 4.
A compare reads the store at its edge 1, which holds only drives written at
that edge or earlier, so the drives accepted one, two and three edges before
a compare are taken from three bypass registers matched on the slot. The
youngest matching drive wins. The store data is never used while such a
drive is in flight, which also covers the read and write of one address at
one edge, for which the two-port macro gives no defined data.

Memories
--------

======================== ================================ ========= ===
Use                      Macro                            Partition Top
======================== ================================ ========= ===
pending store            RM_IHPSG13_2P_512x32_c2_bm_bist  2
drive deskew             RM_IHPSG13_1P_256x32_c2_bm_bist  1
compare deskew           RM_IHPSG13_1P_256x32_c2_bm_bist  1
capture log              RM_IHPSG13_1P_512x32_c2_bm_bist            2
======================== ================================ ========= ===

Each macro is used only through its wrapper (``tmu_sram_2p512x32``,
``tmu_sram_1p256x32``, ``tmu_sram_1p512x32``), with the delay inputs tied high
and BIST tied off. Every read output goes straight into a flop placed at the
macro's pins.

The read paths bind the cycle. The kit's slow-corner clock-to-output is
6.56 ns for the two-port 512x32, 5.13 ns for the 256x32 and 6.38 ns for the
512x32. With the 5% late derate and 0.261 ns of uncertainty the two-port read
leaves 8.695 - 0.261 - 1.05 x 6.56 = 1.54 ns for wire and setup, so its
output flops must stand at its pins. Address and data inputs have several
nanoseconds of slack, so the macro clock may be advanced by useful skew.

Clocks and resets
-----------------

======= ======== ========== ========== =====================================
Clock   Port     func       shift      Logic
======= ======== ========== ========== =====================================
mclk    ``mclk`` 8.695 ns   40 ns      partitions, top measurement logic,
                                       all macros
hclk    ``hclk`` 20 ns      40 ns      AHB slave, hclk side of the bridge,
                                       ``irq``
======= ======== ========== ========== =====================================

The clocks are asynchronous. Setup uncertainty is 3% of each period (0.261,
0.6 and 1.2 ns) and hold uncertainty 0.05 ns. The two modes are ``func``
(``scan_en`` and ``test_mode`` low) and ``shift`` (both high, both clock
ports carrying the 25 MHz shift clock).

Clock gates are ``sg13g2_slgcp_1`` cells inside ``tmu_clock_gate``, with the
test enable on ``scan_en``. Every bin, every pair-table row and every table
of the top has its own gate.

The only crossings are in the bridge and the interrupt. The bridge carries
one request at a time with a request toggle and an acknowledge toggle, each
through three flops, while address, data and answer are held stable in
their source domain. Each side also passes its own reset state to the other
through a two-flop synchroniser, which is shorter than the toggle path, so
the far side sees a reset no later than the cleared toggle. It then stops
taking requests and keeps its toggles equal to the reset values, and no
register of one domain is ever cleared asynchronously by the other domain's
reset.

The minimum reset length of 16 hclk periods (320 ns) is derived from the
slowest chain that a reset must clear: the far side's synchroniser (3 hclk
periods, 60 ns), the longest mclk access already taken by the mclk side
(8 mclk periods, 70 ns), the request toggle being held at its reset value
for the far side's three flops (3 hclk periods, 60 ns) and the own
synchroniser's release (2 periods of the own clock). That is 230 ns, and
320 ns leaves margin for a metastable stage in each synchroniser.

Scan is full. Each chain holds one clock domain and at most about 500 flops.
The partition has 7 chains. The top has 6 mclk chains and 1 hclk chain of
its own and brings the partitions' 28 chains to its ports, 35 in all.

Sizing
------

The number of bins per partition, ``TMU_BINS``, moves the partition size
most. It may be set from 8 to 16 without changing the throughput, because
every bin has its own update logic. Each bin costs about 98 flops and 740
cells, so 16 bins gave 29,718 placed cells a partition and 8 bins give about
20,600. We use 8, the setting nearest the planned 16,000 (run r01). With
about 23,200 placed cells at the top, the design holds about 106,000 placed
instances.

The partition outline follows from its cell area at global placement.

* Cells at global placement take 315,000 um2, which is 1.27 times the
  synthesized area without buffers, because scan flops, placement repair and
  the restored buffers add to it.
* At 56%, that needs 563,000 um2 of free core area. The four macros take
  400,277 um2, so the core needs about 963,000 um2.
* At a width of 759.84 um (a multiple of the 0.48 um site) and a core margin
  of one row and ten sites, the height is 1286.25 um, which is 1.05 um modulo
  1.68 um as the Metal5 band rule needs. The partition outline is 759.84 x
  1286.25 um.

The top outline follows from the partitions. Four partitions with three
channels of 24.96 um and margins of 20.16 um make the width 3154.56 um. The
height is the 25.20 um south strip, the partition and a north strip of
about 297 um, which holds the log macros at its north edge above the top's
cells. The height is 1608.81 um and the aspect ratio 1.96.

The first routed top needed a north strip 121 um taller (1729.77 um, aspect
1.82) before global routing converged, because 400 to 580 nets of the
register file crossed each vertical cut at the log macros. Revision 1 moves
the limits and fail counters into the groups' limit checks and brings the
top back to the freeze outline.

RTL freeze
----------

The RTL is frozen from commit 53c60b2 on. The partition's routed sign-off
run and the top's placement and clock tree called for no RTL change. The
netlist failures that the partition's run found were in the testbench
(515858c). The outline is fixed as follows, and the sign-off limits of each
level hold it as a goal on die area.

============ ====================== ============
Level        Outline (um)           Area (um2)
============ ====================== ============
tmu_group    759.84 x 1286.25       977,344
tigress_tmu  3154.56 x 1608.81      5,075,087
============ ====================== ============

A later RTL change needs a reason from a report, a review or a failing
test.

Floorplan
---------

The partition is a rectangle with the four macros turned by 90 degrees in
two columns along its west and east edges. Each pending-store half stands at
the south with a deskew table above it, and every macro's pin edge faces the
centre column. The stream pipelines, the pair table and the store output
flops take the lower centre between the store halves. The bins take the
upper centre between the deskew tables and the strip north of the macro
columns, together with the counters and the ``res_*`` and ``cfg_*``
registers. Stream pins are in the middle of the south edge, drive to the west
and compare to the east. All other pins are on the north edge.

The partition height is chosen so that its north edge lies in the middle of
a free Metal5 band, which makes the height 1.05 um modulo 1.68 um. The
``mclk`` pin is on Metal5 in the lower half of that band, and the top's
trunk reaches it in the upper half.

The top is a rectangle of about 2:1. The partitions stand in a row with
plain channels of at most 25 um, above a south strip of standard-cell rows
about 25 um high that holds a buffer and an antenna diode for each of the
528 stream ports. The stream ports are on the south edge directly below
their partition pins. The north strip holds each group's input registers,
limit check and FIFO above its partition, the two log macros in the middle
with their pins to the south, and the AHB slave, bridge and register file at
the middle of the north edge, where the AHB, run, clock and reset pins are.

Manufacturability rules
-----------------------

The flow applies three rules by script from the kit's files, and the rules
script reports each on every routed level. All three counts must be zero.

* Every instance of a cell whose LEF has five or more signal pins gets one
  site (0.48 um) of placement padding on each side.
* Every clock net above the leaf buffers routes on Metal4 and Metal5 in the
  partition and on Metal5 and TopMetal1 at the top, with a non-default rule of
  double spacing.
* Metal5 track n, at y = 0.21 + 0.42 n um, is reserved when n mod 4 = 0. No
  Metal5 shape of the block may come within 0.31 um of a reserved
  centreline, so the flow makes the Metal5 tracks on this grid and puts a
  routing obstruction 0.22 um wide along every reserved centreline. The
  router's own 0.21 um spacing to it keeps every wire edge 0.32 um from the
  centreline, so the tracks 0.42 um either side stay usable. An obstruction
  as wide as the 0.62 um keep-out would take those tracks too. Partitions are placed at
  y offsets that are multiples of 1.68 um, so the rule reads the same in
  partition and top coordinates.

A free Metal5 band between two reserved keep-outs is 1.68 - 0.62 = 1.06 um
wide, so a Metal5 power strap is at most 1.0 um wide and is centred at
y = 1.05 + 1.68 k.

Power grid
----------

Both levels use Metal1 rails, Metal4 vertical straps, Metal5 horizontal
straps inside the free bands and TopMetal1 vertical straps, which are the
level's supply pins. The macros' supply pins (Metal4 stripes, horizontal
after the turn) are strapped with Metal5 inside free bands. At the top the
TopMetal1 straps continue over the partitions onto the partitions' TopMetal1
pins. TopMetal2 is never drawn, because it belongs to the chip.

The static IR-drop limit of 2% per rail is shared between the levels because
their drops add: 1.0% in the partition and 1.0% at the top.

Budgets
-------

Timing is closed at the slow corner (1.08 V, 125 C) with 5% OCV, and hold
also at the fast corner.

* The mclk cycle is 8.695 ns, less 0.261 ns of uncertainty and the 5% derate.
* The stream inputs have 3.5 ns of input delay at the top, so about 4.9 ns
  remain to the partition's input register. The partition's own budget is
  4.2 ns for the stream inputs and ``drv_ready`` and ``cmp_ready``, which
  leaves 0.7 ns for the south-strip buffer and the wire into the partition.
* ``run_start`` and ``run_stop`` have 4.7 ns at the top and are registered at
  once. Inside the partition, ``run_*`` and ``cfg_*`` inputs and the
  ``cfg_*`` and ``res_*`` outputs have 2.5 ns each, since both ends are flops
  in the strip above the partition.
* AHB inputs and outputs have 10 ns of the 20 ns hclk period, so the slave
  registers its inputs in the address phase and drives its outputs from
  flops.
