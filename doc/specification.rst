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
                              deskew loader, run control, group bus, group ports,
                              limit checks with fail counters, group FIFOs, merge
                              stages, capture log, interrupt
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
6    fail counter, group FIFO           limit word select, limit compare
7    merge register                     OR of the two FIFO heads of one side,
                                        each gated by its valid bit
8    capture log                        OR of west and east, log write
==== ================================== =========================================

The compare-to-log latency is 8 cycles against the limit of 9. Edges 5 and 6
are in the group's own column of the north strip, edge 7 in the column of
group 1 (west) or group 2 (east), and edge 8 at the log macros, so one cycle
is left for a split pair stage or a longer channel crossing.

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

Top units
---------

The top's own logic stands in the north strip. The centre of the north
edge, between the log macros, holds the AHB-Lite slave, the bridge, the
register file, the deskew loader, the interrupt, the run control and the log
writer. Each group's column above its partition holds that group's port,
limit check and FIFO. The two merge stages stand in the columns of groups 1
and 2, next to the cut at the log macros.

=============================== ================== ======== ====================================
Instance                        Module             Placed   Contents
=============================== ================== ======== ====================================
``u_ahb_slave``                 tmu_ahb_slave      centre   address phase, decode, response
``u_bridge_hclk``               tmu_bridge_hclk    centre   hclk side of the bridge
``u_bridge_mclk``               tmu_bridge_mclk    centre   mclk side, access registers
``u_register_file``             tmu_register_file  centre   decode, local registers, access
                                                            sequencer, group bus request flops
``u_deskew_loader``             tmu_deskew_loader  centre   DESKEW_ADDR with auto-increment
``u_interrupt``                 tmu_interrupt      centre   IRQ_STATUS, IRQ_MASK, ``irq``
``u_run_control``               tmu_run_control    centre   run pins, run state, group stages
``u_log_writer``                tmu_log_writer     centre   CAPTURE, log count, timestamp,
                                                            log write, read flops
``u_log_low``, ``u_log_high``   tmu_sram_1p512x32  centre   capture log, 512 x 64 bits
``g_group[g].u_group_port``     tmu_group_port     group g  request stage, registered return
``g_group[g].u_limit_check``    tmu_limit_check    group g  top input register, 8 limit words,
                                                            8 fail counters
``g_group[g].u_capture_fifo``   tmu_capture_fifo   group g  one-entry FIFO
``u_merge_west``                tmu_merge          group 1  merge of groups 0 and 1
``u_merge_east``                tmu_merge          group 2  merge of groups 2 and 3
``u_group0`` to ``u_group3``    tmu_group          row      the partitions
=============================== ================== ======== ====================================

The register file holds no per-pin state. Run state, capture select and
mode, interrupt status and mask, the deskew loader address and the log read
stay at the centre, and every limit word and fail counter lives in its
group's limit check.

Group bus
~~~~~~~~~

The register file reaches the four groups over one group bus. A request
leaves from flops at the centre and is taken into the request stage of every
group port at the next edge, and only the port of the named group acts on
it.

=========== ==== ==============================================================
Field       Bits Meaning
=========== ==== ==============================================================
strobe      1    one-cycle request
group       2    group 0 to 3
target      2    0 partition window, 1 limit word, 2 fail counter
address     10   window: partition word address, limit and fail: pin in 2:0
write       1    write when 1
write data  32   write data
=========== ==== ==============================================================

The write flag and data come straight from the bridge's mclk access
registers, which hold them for the whole access, and the other fields from
request flops in the register file. Only repeaters stand between these flops
and the group ports. The wire to groups 0 and 3 is about 1.2 mm long, the
longest in the north strip, and it has the whole cycle.

The group port acts on a request in one of two ways:

* A window or DESKEW_DATA access goes out on the partition's ``cfg_*``
  ports straight from the request stage. The partition's ``cfg_ack``,
  ``cfg_error`` and ``cfg_rdata`` are taken into the port's return register.
* A LIMIT or FAIL access is served by the group's limit check. A write sets
  the limit word at the next edge, and a read loads the word, or the fail
  counter extended with zeros, into the return register.

The port does not look at the partition's ``drv_ready``. One ``mrst_n``
resets the top and every partition, every partition is ready three edges
after the reset is released, and the bridge cannot take its first access
before the sixth (see Resets in :doc:`interface`). So no request reaches a
partition that is leaving reset, and no net runs from the partition's south
edge up to its port.

The return register holds acknowledge, error and read word, all zero except
in the cycle of an acknowledge. The partition's error (a deskew access
refused during a run) becomes the AHB ERROR response, and the deskew loader
does not advance on it.

Merge stages
~~~~~~~~~~~~

Only one register access is outstanding and only one group is captured at a
time, so the two groups on each side of the log macros are merged before
the cut. ``u_merge_west`` in group 1's column merges groups 0 and 1, and
``u_merge_east`` in group 2's column merges groups 2 and 3. Each stage holds:

* a return register, the AND-OR merge of its two groups' returns, each gated
  by its own acknowledge;
* a head register of one entry, loaded at every edge with the OR of its two
  FIFO heads, each gated by its valid bit, and one bit that names the group
  of the pair;
* a registered copy of the two groups' limit-fail events, which the centre
  collects for IRQ_STATUS.

The capture path never holds more than one entry in any stage. The capture
select names one group, so at most one FIFO of the four is written at a
check edge. The log writer writes whatever reaches it and stops only when
the log is full, since the host cannot read the log during capture. An
entry thus moves on by one stage at every edge (FIFO at its check edge,
merge register one edge later, log one edge after that), and the entry
checked at the next edge, from whichever group, follows one stage behind.
So each group FIFO and each merge register is one entry deep, nothing is
granted or popped, and a result is lost only when the log fills (see
Capture log in :doc:`interface`). The log writer writes the OR of the two
merge heads, of which at most one is valid.

The centre sees two returns and two merge heads, and the register file
takes the return of the side that acknowledges. Every flop-to-flop path in
the north strip stays within one group's column or crosses at most one
column:

* a FIFO head and valid bit, a return register and a fail event of group 0
  or 3 into the merge stage in the neighbouring column;
* a merge head register through the log writer to the log macros' inputs,
  and a merge fail event into IRQ_STATUS, from next to the cut to the
  centre;
* a merge return register through the register file to the bridge;
* the flop-to-flop wires from the centre to the group ports, FIFOs and
  limit checks of groups 0 and 3 (the group bus, the capture select and
  mode, the run's clear and the run stages), which cross the column of group
  1 or 2 with repeaters only.

No path runs out to a group and back in one cycle.

Register access
~~~~~~~~~~~~~~~

Edges are counted from edge A, at which the bridge's mclk side takes a
transfer into its access registers. The partition acknowledges three edges
after it samples a request.

==== =========================== ============================================
Edge LIMIT and FAIL              Window and DESKEW_DATA
==== =========================== ============================================
A    access registers            access registers
A+1  group bus request flops     group bus request flops
A+2  group port request stage    group port request stage, ``cfg_req``
A+3  limit word written, group   partition samples the request
     return register
A+4  merge return register       partition stage 1, deskew table write
A+5  answer to the hclk side     partition stage 2
A+6                              ``cfg_ack`` register
A+7                              group return register
A+8                              merge return register
A+9                              answer to the hclk side
==== =========================== ============================================

Local registers answer at A+1 and a log read at A+3, as before. LIMIT and
FAIL accesses take four mclk cycles more than before and window accesses
two more. The hclk side waits with ``ahb_hreadyout`` low, so AHB sees only
more wait states.

Limit check
~~~~~~~~~~~

Each limit check holds its group's 8 limit words (reset 0xFFFF0000) and 8
fail counters of 24 bits. The 8 words share one clock gate and each has its
own write enable, and each counter has its own gate. The words' flops stand
interleaved across the check's bit slices, so a gate for each word gave 32
clock trees that crossed one another over the whole check (r17). The result in the top input register selects its pin's word, and both
compares follow in the same cycle, because the words are now local to the
column. A limit write at edge A+3 therefore applies to every result checked
from edge A+4. One word holds both limits, so a result never sees a mix of
old and new halves. A fail counter saturates at 2^24-1 like a bin's count,
so a pin's fail count can be set against its measurement count over a whole
run (146 ms of failing results at one per cycle). The run's clear reaches
the counters at edge t+9, between the check edges of the previous run's
last possible result (t+8) and the new run's first (t+10), so no result is
ever checked at the clear edge and every counter restarts from zero.

Size of the top
~~~~~~~~~~~~~~~

The revision adds the group ports, the merge stages and 8 bits to each fail
counter, and removes the central read multiplexer and the limit
pre-selection registers. Its first synthesis still had four-entry FIFOs and
two-entry merge buffers, and the current one has one-entry FIFOs and merge
registers. The last column has one clock gate for each group's limit table
in place of one for each word. The figures are Yosys's at the slow corner,
with the partitions as black boxes, and the cell count and area include the
flops, gates and buffers but not the log macros.

============== ================ ========================== ============ ============
Figure         First synthesis  Revision 1, four entries   Revision 1   Table gates
============== ================ ========================== ============ ============
flops          3,181            3,612                      2,979        2,979
mclk flops                                                 2,864        2,864
hclk flops                                                 115          115
clock gates    5                64                         64           36
buffers        2,334            2,557                      1,942        1,859
cells          19,610           22,051                     17,209       16,828
cell area um2  293,461          338,495                    273,305      270,221
============== ================ ========================== ============ ============

Each group column holds 615 flops (limit check 491, group port 81, FIFO
43), each merge stage 79 and the centre 361, of which 115 are hclk flops.
The 2,864 mclk flops give at most 478 flops on each of the six mclk
chains, within the 500 planned, and the hclk chain holds 115.

Revision 1
~~~~~~~~~~

The first routed top missed setup at the slow corner by 2.1 ns on the
register file's read paths, and global routing converged only with a north
strip 121 um taller than the freeze outline (1729.77 um, aspect 1.82). Both
came from the register file at the middle of the north edge. It held the
32 x 32-bit LIMIT table behind one clock gate and read the 32 fail counters
through one 64-to-1 multiplexer, so 384 bits of each group ran between the
centre and the group's limit check, on nets of up to 708 um. Between 400
and 580 nets crossed each vertical cut at the log macros. The clock tree
behind the single gate of the 1,024 limit flops also arrived up to 5.7 ns
late.

Revision 1 moves the limit words and the fail counters into each group's
limit check, reaches them and the partitions over one group bus, and merges
the two groups on each side before the cut. Each cut then carries about 135
nets: the group bus (48), one return (34), one merge head with its valid
and group bits (44), the capture selects and mode, the fail event and the
run control. The top returns to the freeze outline with a north strip of
about 297 um.

A second look at the capture path showed that it never holds more than one
entry in a stage (see Merge stages). The group FIFOs and merge stages are
therefore one entry deep, with no grant, pop, round-robin or overflow
logic, and the overflow bits of STATUS, IRQ_STATUS and IRQ_MASK are
reserved. The group ports no longer sample ``drv_ready``, because the reset
order keeps requests away from a partition that is leaving reset, and a
partition in reset drops a request itself (see the interface, Partition
ports). Together
this removes 633 flops (see Size of the top).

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
test enable on ``scan_en``. Every bin, every pair-table row and every fail
counter has its own gate, and so has each group's limit table.

The only crossings are in the bridge and the interrupt. The bridge carries
one request at a time with a request toggle and an acknowledge toggle, each
through three flops, while address, data and answer are held stable in
their source domain. Each side also passes its own reset state to the other
through a two-flop synchroniser, which is shorter than the toggle path, so
the far side sees a reset no later than the cleared toggle. It then stops
taking requests and keeps its toggles equal to the reset values, and no
register of one domain is ever cleared asynchronously by the other domain's
reset.

Only ``mrst_n`` has reset synchronisers, ``u_mclk_reset_sync`` in the top
and one in each partition, which ``test_mode`` bypasses. AHB-Lite releases
HRESETn synchronously to HCLK and expects a transfer to be taken in the
first cycle after the release, so ``hrst_n`` resets the hclk flops directly
and the ``func`` SDC times it as an AHB input. The hclk side's synchroniser
of the mclk reset flag has no reset. A transfer in the first cycle after an
hclk reset therefore sees the mclk side as it is.

No flop with an asynchronous reset drives an SRAM macro input, because an
asynchronous clear just after a clock edge would move the macro's address,
data or enable inside its hold window. Nor does a flop that drives one take
its data, enable or clear from the reset or from a flop that the reset
clears asynchronously, because the reset reaches such inputs at different
times, so that at the first edge after ``mrst_n`` falls some flops of one
macro input would take their cleared value and others their next one.

Each reset synchroniser therefore has one more flop, the edge reset, with
no asynchronous clear. It falls at the first mclk edge that sees the
synchronised reset low and rises one edge after it, and STA times it as any
other flop. These flops clear from it, at the edge after it falls:

* in the partition, the configuration request register, the stream inputs'
  record-accepted flags, the pair stage's store write enable and the run
  state (running, draining and the flops that delay idle);
* at the top, the log writer's capture enable, entry count and timestamp,
  the merge stages' head valid, the bridge's ``access_start`` and each group
  port's request stage, which drives the partition's request register.

The flops that feed them are cleared at an mclk edge by the synchronised
reset, with no asynchronous clear: in the partition the ready flops, the
run port samples, the drain count, the pair stage's record valids and the
pair table's pending bits; at the top the capture FIFOs' head valid, the
group bus strobe, the bridge's request level, busy flag and acknowledge
toggle, and the second stage of its hclk reset synchroniser. So every macro
input changes only at clock edges, and at the first edge after ``mrst_n``
falls the flops of one macro's enable, address and data all take their next
values. At the next edge they are all cleared, and no write is presented
with part of its address or data cleared.

The flow check ``scripts/check_macro_resets.py`` (make targets
``group-macro-resets`` and ``top-macro-resets``) traces every macro input,
and at the top every request input of the partitions, back through
combinational cells, and then the data and enable inputs of every flop that
it reached, again through combinational cells. It fails on a flop with a
live asynchronous reset or set, on a reset port and on an untraced partition
output in either trace.

The minimum reset length of 16 hclk periods (320 ns) is derived from the
slowest chain that a reset must clear: the far side's synchroniser (3 hclk
periods, 60 ns), the longest mclk access already taken by the mclk side
(10 mclk periods, 87 ns, a window access), the request toggle being held at
its reset value for the far side's three flops (3 hclk periods, 60 ns) and
the release of the mclk reset synchroniser (2 mclk periods, 17 ns). That is
224 ns, and 320 ns leaves margin for a metastable stage in each
synchroniser.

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

Revision 1 changed the top's RTL after the freeze, for the reasons in the
run records r06 (the north strip that global routing needed) and r07 (the
slow-corner setup miss on the register file's read paths). It left the
partition's RTL unchanged. The fixes of DR-24 to DR-26 (see
:doc:`design_review`) change the reset logic of both levels and the
partition's drain control.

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
their partition pins. The north strip holds each group's port, limit check
and FIFO above its partition, the merge stages in the columns of groups 1
and 2, the two log macros in the middle with their pins to the south, and
the AHB slave, bridge and register file at the middle of the north edge,
where the AHB, run, clock and reset pins are.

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

* Every port budget counts from the mean clock arrival at the top's own
  registers, the partitions' registers and the SRAMs left out: those are
  the registers that face the chip, and the chip's tree balances its own
  registers against them. The top's sign-off, where the partitions are
  views, takes that mean by itself. Flat timing reads the top's SDC once at
  the top's level and times the whole block against the reference
  registers chosen there (``scripts/flat_timing.tcl``); read flat, the SDC
  would take the partitions' 10,292 registers into the mean, 0.75 ns
  earlier at the slow corner.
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
* In the north strip a combinational path crosses at most about one group's
  width. The only longer nets are the flop-to-flop wires from the centre to
  the group ports and FIFOs of groups 0 and 3, about 1.2 mm with repeaters
  and nothing else.

Formal proofs of surviving mutants
----------------------------------

Three mutants of the partition survive the benches, and we prove that the
chip cannot see them. Each proof is a miter of the partition RTL against a
copy with the mutation. Both copies get the same inputs, and the miter
asserts that every output is equal at every mclk cycle. The SRAMs are
behavioural models in ``formal/``: a write or a read takes the edge and the
output holds between reads. A read and a write at one edge leave the output
undefined, so in the mutated copy it may take any value. The proof script
keeps one copy of everything the mutation cannot reach and one array per
SRAM, and the miter asserts that both copies write the same words.

The proofs assume the rules of :doc:`interface` (partition ports and
resets). The partition runs in functional mode, with ``test_mode`` and
``scan_en`` low. ``mrst_n`` is low from power-up and for at least 37 mclk
cycles each time. The configuration bus carries one request at a time, the
next no earlier than the cycle of ``cfg_ack``, and none while ``drv_ready``
is low. The design's own assertions are left out. Two internal facts are
asserted and proved as well, so that induction closes: the bins and their
snapshot are equal in both copies, and the configuration slave holds one
request at a time.

=============================== ================================= ====== ======================
Mutant                          Scope                             Result Engine, time
=============================== ================================= ====== ======================
``A_REN`` = enable, compare     partition                         PASS   abc pdr, 63 s
table
``A_REN`` = enable, drive table partition                         PASS   abc pdr, 136 s
``res_valid`` never reset       partition ports                   FAIL   first cycle of a reset
``res_valid`` never reset       partition ports, that cycle free  PASS   k-induction, 4 s
``res_valid`` never reset       with the top's limit check input  PASS   k-induction, 5 s
=============================== ================================= ====== ======================

The table mutants need the whole partition. The table output reaches
``res_data`` through the pair stage and ``cfg_rdata`` through the bins and
the configuration slave, and whether a stale output is ever used depends on
the run control and the configuration slave. The unreset ``res_valid``
shows at the partition port in the first mclk cycle of each reset, at
power-up or when ``mrst_n`` falls just after a result, and nowhere else. The
top reads ``res_valid`` and ``res_data`` only through the input registers of
``tmu_limit_check``, which are reset by the top's own mclk synchroniser.
One ``mrst_n`` and one mclk drive both synchronisers, so they release at the
same edge as the partition, and there the copies never differ.

Each proof has a mutant that must fail under the same setup: the read enable
stuck at 0 on each table (counterexamples at cycles 45 and 44), and
``res_valid`` reset to 1 (cycle 1 at the port, cycle 40 at the limit
check). ``make formal`` runs all nine in about six minutes on two cores and
fails when a proof does not pass or a bad case does not fail. Not covered:
shift mode, resets longer than the minimum, and a cover check of each
proof's reach beyond the failing bad cases.
