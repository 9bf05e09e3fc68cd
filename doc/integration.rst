Integration notes
=================

``tigress_tmu`` is delivered as a hard block. Four hardened ``tmu_group``
partitions stand in a row over a south strip that holds the stream ports'
buffers and antenna diodes, and the north strip above them holds the top's
own logic and the two capture-log SRAMs. The block runs on one supply and
two clocks. It comes with its GDS, LEF, Liberty at three corners, netlists,
SPEF and one SDC for each mode. These notes give what the chip must provide
around it.

A figure measured on a layout names the run record under ``runs/`` that
holds it. Where the final databases have not produced a figure yet, the
notes say so instead of giving a number. The figures are release 1.0's
(r14 and r15, 029ab1f). The top has since been rebuilt with one clock gate
for each limit table (r17, r18), and its hand-off views have not been made
from that database.

Outline
-------

The outline is the freeze outline of the specification, on which r09
placed the revised top. Coordinates count from the block's lower left
corner.

======================== ======================================== ====================
Item                     Position (um)                            Source
======================== ======================================== ====================
block                    3154.56 x 1608.81, aspect 1.96           r09
south strip              y = 0 to 25.20                           r03
partition ``u_group<g>`` 759.84 x 1286.25, R0, lower left corner  r02 (size),
                         at x = 20.16 + 784.80 g, y = 25.20       r03 (row)
channels                 24.96 wide, between the partitions       r03
north strip              y = 1311.45 to 1608.81, about 297 high   r09
======================== ======================================== ====================

Group g serves chip pins 8g to 8g+7. The top routes its signals on Metal2
to TopMetal1 and the partitions on Metal2 to Metal5. The clock trunks run
on Metal5 and TopMetal1 at the top. Over the outline the chip may use
TopMetal2 and the reserved Metal5 tracks (see Reserved Metal5 tracks), and
nothing else.

Pins
----

Every signal and clock pin is on the south or the north edge, 528 on the
south edge and 169 on the north edge (r03). Signal pins stand at a pitch of 1.92 um and
alternate between Metal2 and Metal4. A port whose net reaches exactly one
partition pin stands straight across from that pin, on the edge that the
pin faces and on its layer. The streams and the partitions' scan chains are
placed this way. The other ports form one row at the middle of the north
edge, the centre row.

================ ========================================= ===== ========== ============================================
Interface        Ports                                     Edge  Layer      Order, west to east
================ ========================================= ===== ========== ============================================
drive stream g   ``drv<g>_valid``, ``drv<g>_ready``,       south Metal2,    under partition g, west of its centre line:
                 ``drv<g>_data[63:0]``                           Metal4     valid, ready, data[0] to data[63]
compare stream g ``cmp<g>_valid``, ``cmp<g>_ready``,       south Metal2,    under partition g, east of its centre line:
                 ``cmp<g>_data[63:0]``                           Metal4     valid, ready, data[0] to data[63]
partition chains ``scan_in[7g+6:7g]``,                     north as the     above partition g, straight across from its
                 ``scan_out[7g+6:7g]``                           partition  scan pins: scan_in, then scan_out, each
                                                                 pin        from the lowest bit
resets and test  ``mrst_n``, ``hrst_n``, ``test_mode``,    north Metal2,    centre row, first
                 ``scan_en``                                     Metal4
top chains       ``scan_in[34:28]``, ``scan_out[34:28]``   north Metal2,    centre row: scan_in[28] to [34], then
                                                                 Metal4     scan_out[28] to [34]
run control      ``run_start``, ``run_stop``               north Metal2,    centre row
                                                                 Metal4
AHB-Lite         ``ahb_*``                                 north Metal2,    centre row: haddr, hrdata, hready,
                                                                 Metal4     hreadyout, hresp, hsel, hsize, htrans,
                                                                            hwdata, hwrite, each bus from bit 0
interrupt        ``irq``                                   north Metal2,    centre row, last
                                                                 Metal4
clocks           ``hclk``, ``mclk``                        north TopMetal1  ``hclk`` at x = 1571.28, ``mclk`` at
                                                                            x = 1577.28
supplies         ``VDD``, ``VSS``                          face  TopMetal1  straps over the core (see Power)
================ ========================================= ===== ========== ============================================

* Partition g's centre line is at x = 400.08 + 784.80 g. The drive row ends
  and the compare row begins on either side of it, 3.84 um apart, in the
  order of the channel's timing generator and comparator.
* The centre row holds 111 pins from x = 1471.68 to 1682.88 um, centred on
  the block, in the order of the table and starting on Metal2.
* The clock pins are 1.64 um wide and reach 3.28 um into the block from the
  north edge, in the channel between ``u_group1`` and ``u_group2``. On
  TopMetal1 the clock port nets keep the trunk rule (double spacing on
  Metal5 and TopMetal1) up to their pins.
* The exact pin shapes are those of the hand-off LEF. The partition chain
  ports follow the partition's own north pins, so their x positions come
  from the partition's LEF.

Clocks
------

``mclk`` (115 MHz) clocks the partitions, the top's measurement logic and
all 18 SRAMs. ``hclk`` (50 MHz) clocks the AHB-Lite slave, the hclk side of
the clock-domain bridge and ``irq``. The two clocks are asynchronous, and
every crossing between them is inside the block, in the bridge and the
interrupt. In scan shift both ports carry the 25 MHz shift clock. They stay
two clocks with no phase relation, because the tester drives them from two
pins.

======== ============ ============ ================== ===========
Clock    func period  shift period Setup uncertainty  Hold
                                   (func, shift)      uncertainty
======== ============ ============ ================== ===========
``mclk`` 8.695 ns     40 ns        0.261 ns, 1.2 ns   0.05 ns
``hclk`` 20 ns        40 ns        0.6 ns, 1.2 ns     0.05 ns
======== ============ ============ ================== ===========

The SDCs set no clock latency and no source latency. Every port budget
counts from the mean clock arrival at the top's own registers, with the
partitions and SRAMs left out of the mean. The block therefore assumes that
the chip's registers facing its ports are clocked at that mean arrival, and
any skew between the two comes out of the chip's share of the cycle. The
uncertainty above is the block's own margin. It is not written into the
Liberty view, so the chip sets its own.

The insertion delay of each clock pin is in the top's Liberty view (written
by ``make handoff``) as the ``min_clock_tree_path`` and
``max_clock_tree_path`` of ``mclk`` and ``hclk``. Every setup, hold and
clock-to-output arc of the view counts from the clock pin through the built
tree. The chip's tree must balance the registers facing the ports against that
delay.

================= ================================================ =================
Figure            Value                                            Source
================= ================================================ =================
insertion delay   ``mclk``, slow / typ / fast: 0.611 to 0.705 /    r14, 029ab1f,
                  0.376 to 0.458 / 0.245 to 0.317 ns to the        ``make figures``
                  partitions' pins; 1.986 to 2.854 / 1.288 to      (extracted, no
                  1.828 / 0.890 to 1.271 ns to the top's 2,864     derate)
                  registers, mean 2.459 / 1.579 / 1.095 ns, whose
                  tree is delayed to meet the partitions' own
                  tree; ``hclk``: 0.504 to 0.515 / 0.324 to 0.331
                  / 0.217 to 0.224 ns
partition tree    1.226 to 1.298 ns slow, 0.527 to 0.565 ns fast   r10 partition,
                  from its own clock pin, inside the top's arcs;   ``make figures``
                  flat, the partitions' registers arrive at 1.652
                  to 1.820 ns at the slow corner
port registers    the top's 14 mclk port registers up to 0.585 ns  r12, fef21b9
                  from the mean arrival at the slow corner,
                  against the sign-off limit of 0.5 ns, behind
                  two buffers with 0.6 to 1.5 mm of clock wire
port clock taps   from e54706f the port registers are clustered    r13, bd544f7,
                  by place behind 11 buffers, each a sibling of    sign-off
                  a leaf 5 to 275 um away whose registers arrive
                  0.17 to 0.23 ns from the mean; every port
                  register within 0.5 ns of the mean at every
                  corner
================= ================================================ =================

Port budgets
------------

The budgets are those the block is closed to. Both modes use the same
numbers, and the shift mode takes them against its 40 ns period. Each is
given as the maximum and minimum delay outside the block, after the mean
arrival of the clock named. The sign-off configuration holds the same
values (``signoff/tigress_tmu.limits.toml`` for ``func``,
``signoff/tigress_tmu.toml`` for ``shift``).

=============== ======================================== ===== ========== =========== ================================
Interface       Ports                                    Clock Input (ns) Output (ns) Note
=============== ======================================== ===== ========== =========== ================================
stream inputs   ``drv<g>_valid``, ``drv<g>_data``,       mclk  3.5 / 0.0              through the south strip to
                ``cmp<g>_valid``, ``cmp<g>_data``                                     partition g's input register
stream outputs  ``drv<g>_ready``, ``cmp<g>_ready``       mclk             3.5 / 0.0   registered in the partition
run control     ``run_start``, ``run_stop``              mclk  4.7 / 0.0              registered at once, since the
                                                                                      pattern sequencer is across
                                                                                      the die
mclk chains     ``scan_in[33:0]``, ``scan_out[33:0]``    mclk  2.5 / 0.0  2.5 / 0.0   timed in both modes
hclk chain      ``scan_in[34]``, ``scan_out[34]``        hclk  2.5 / 0.0  2.5 / 0.0   timed in both modes
AHB inputs      ``ahb_hsel``, ``ahb_haddr``,             hclk  10.0 / 0.0             registered in the address phase
                ``ahb_htrans``, ``ahb_hwrite``,
                ``ahb_hsize``, ``ahb_hwdata``,
                ``ahb_hready``
AHB outputs     ``ahb_hreadyout``, ``ahb_hresp``,        hclk             10.0 / 0.0  driven from flops
                ``ahb_hrdata``, ``irq``
=============== ======================================== ===== ========== =========== ================================

The resets and test controls are constrained by mode:

============================= ========================== ==========================
Ports                         ``func``                   ``shift``
============================= ========================== ==========================
``mrst_n``                    max delay 8.695 ns, no     max delay 40 ns, no hold
                              hold check                 check
``hrst_n``                    AHB input budget, 10.0 /   max delay 40 ns, no hold
                              0.0 ns after ``hclk``,     check
                              recovery and removal
                              checked
``scan_en``, ``test_mode``    held at 0                  held at 1
============================= ========================== ==========================

* Every input, the clock ports included, is driven by an ``sg13g2_buf_4``
  and every output carries 10 fF, in both modes. The fanout limit is 8.
* Timing uses a 5% derate, early and late, on cells and nets.
* Every input is registered and every output comes from a register, so no
  path runs combinationally through the block.
* No capture mode is constrained. ``func`` holds ``test_mode`` low and
  ``shift`` holds ``scan_en`` high, so a capture cycle with ``test_mode``
  high and ``scan_en`` low is timed by neither SDC.

Resets
------

Both resets are low active and assert asynchronously. ``mrst_n`` is
released through a two-flop synchroniser, in the top and in each partition.
``hrst_n`` resets the hclk registers directly and must be released
synchronously to ``hclk``, as AHB-Lite requires of HRESETn. The resets are
independent, and each may be applied alone or together with the other.

========== ========================== =================== ===============================================
Reset      Resets                     Shortest low time   After release
========== ========================== =================== ===============================================
``mrst_n`` every mclk register of the 16 hclk periods     ``drv<g>_ready`` and ``cmp<g>_ready`` rise
           top and every partition    (320 ns, 37 mclk    within three mclk edges, and the bridge takes
                                      periods)            its first access no earlier than the sixth.
``hrst_n`` every hclk register        16 hclk periods     a transfer whose address phase is sampled at the
                                      (320 ns)            first hclk edge after the release, or at any
                                                          later one, is taken.
========== ========================== =================== ===============================================

* Both clocks must run during a reset. Outside a reset either clock may
  stop, and an AHB transfer waits until both run.
* While ``hrst_n`` is low, ``ahb_hreadyout`` is high and ``ahb_hresp``,
  ``ahb_hrdata`` and ``irq`` are low. No special HREADY handling is needed,
  so a standard AHB-Lite interconnect that drives HREADY from its default
  slave after reset works.
* From the first mclk edge after ``mrst_n`` falls until the release,
  ``drv<g>_ready`` and ``cmp<g>_ready`` are low, and every AHB transfer gets
  an ERROR response once the hclk side sees the reset.
* ``test_mode`` high bypasses the mclk reset synchronisers for scan.
* The SRAM contents (deskew tables, pending store and log) are kept through
  a reset. The flops that drive the macros' inputs clear from an edge
  reset, one flop behind the synchroniser with no asynchronous clear, and
  the flops that feed them are cleared at an mclk edge too, so a macro input
  changes only at clock edges and every entry written before an mclk reset
  reads back as written. A deskew write that an mclk reset ends with an ERROR may or may
  not have taken effect, so the host must read back or rewrite that entry.
* The Liberty view gives ``mrst_n`` and ``hrst_n`` recovery and removal
  checks. The SDC settings of both are in the table under Port budgets.

The minimum length is derived in the specification (Clocks and resets), and
the behaviour at each edge is given in the interface (Resets).

Streams and run control
-----------------------

* The stream ports of group g connect straight to partition g, with a
  buffer and an antenna diode in the south strip. A record is accepted at
  an edge where valid and ready are both high.
* The run as seen at the stream ports lags ``run_start`` and ``run_stop``
  by three mclk edges. The pattern sequencer must allow for this lag when
  it places the first and last records of a run.
* Compares that return after ``run_stop`` are still measured during the
  drain. It starts three edges after ``run_stop`` and ends once no drive is
  pending, at the latest 1024 mclk cycles later.

Host interface
--------------

* The AHB-Lite slave answers 32-bit accesses only. Each access crosses into
  mclk, so a transfer takes several hclk cycles of wait states. NONSEQ and
  SEQ transfers are taken alike, and ``ahb_htrans[0]`` is not read. The
  register map is in the interface (AHB-Lite slave).
* Deskew tables, bin maps and bins can be written only between runs. Writes
  during a run are answered with ERROR and change nothing.
* The capture log can be read only while its writer is idle. Reads during
  capture are answered with ERROR.
* ``irq`` is driven by an hclk flop and is high active.

Scan
----

Scan is full, with 35 chains, and each chain holds one clock domain. In
shift ``scan_en`` and ``test_mode`` are high and both clock ports carry the
25 MHz shift clock.

============================================= ====== ===== ============================= ======
Ports                                         Chains Clock Flops a chain                 Source
============================================= ====== ===== ============================= ======
``scan_in[7g+6:7g]``, ``scan_out[7g+6:7g]``   7 each mclk  365 to 368                    r02
``scan_in[33:28]``, ``scan_out[33:28]``       6      mclk  474 to 478                    r13
``scan_in[34]``, ``scan_out[34]``             1      hclk  115, every hclk flop of the   r13
                                                           top
============================================= ====== ===== ============================= ======

* The layout flow replaces every flop with a scan flop and stitches the
  chains in placement order. The chain order is therefore in the netlists
  only, since the RTL ties every scan output low. No scan DEF is among the
  hand-off views.
* No chain ends on the first stage of a synchroniser.
* A shift simulation of all 35 chains passes on the final netlists of
  r13 and r14 (``make final-scan-shift``); the partition's check fails on
  a copy with chain 0 cut at its first cell.

Power
-----

The block has one supply domain. Its supply pins are the TopMetal1 straps
of ``VDD`` and ``VSS``, 2.2 um wide and running north to south over the
core. Above each partition they lie on the partition's own straps, with VDD
and VSS alternating every 18.72 um. The SRAMs' ``VDD!``, ``VDDARRAY!`` and
``VSS!`` are joined to VDD and VSS inside the block. TopMetal2 is free over
the whole outline, so the chip's grid reaches the straps from TopMetal2.

The static IR-drop limit is 2% of the supply per rail. The drops of the two
levels add, so the limit is shared between them.

=============== ===== ================================ ========================================= ===========
Level           Share Measured from                    Figure                                    Source
=============== ===== ================================ ========================================= ===========
``tigress_tmu`` 1.0%  the top's TopMetal1 pins         sign-off, static, at the workload's       r14,
                                                       activity: 0.069% VDD, 0.059% VSS          029ab1f
``tmu_group``   1.0%  the partition's TopMetal1 pins   sign-off, static, at the workload's       r10,
                                                       activity: 0.108% VDD, 0.114% VSS          d8e09ec
both            2.0%  the block's TopMetal1 pins       the sum of the two: 0.177% VDD,           r10, r14
                                                       0.173% VSS
=============== ===== ================================ ========================================= ===========

Each level's figure is the sign-off command's static analysis from that
level's own TopMetal1 pins, with ideal supplies there. The chip's own drop
up to the block's TopMetal1 pins is outside both shares. The top's figure
covers the log macros, over which the grid leaves half the Metal5 bands
free of straps (r11).

Power at the sign-off workload, at the typical corner, is 19.19 mW for the
partition (r10) and 91.73 mW for the top with its four partitions and two
log SRAMs (r13 and r14; the partitions enter with their own 19.19 mW).

Reserved Metal5 tracks
----------------------

Every fourth Metal5 track is kept for the chip's timing-reference and
calibration routing. The reserved centrelines run east to west across the
whole outline, at y = 0.21 + 1.68 k um from the block origin for k = 0 to
957. No Metal5 shape of the block (wire, via landing, strap, pin or fill)
may come within 0.31 um of a reserved centreline, at either level.

* The top's LEF leaves a gap 0.62 um wide open in its Metal5 obstruction
  along every centreline.
* Inside the block the flow draws a 0.22 um obstruction on each centreline,
  and the router's own 0.21 um spacing keeps every wire edge 0.32 um from
  the centreline. The Metal5 straps are 1.0 um wide and centred at
  y = 1.05 + 1.68 k um, so their edges stand 0.34 um from the nearest
  centreline.
* A chip wire on a reserved track must be centred on the centreline at the
  kit's minimum Metal5 width of 0.20 um. Its edges then stand 0.21 um from
  the nearest block shape and 0.24 um from the straps, which are the kit's
  spacings to a narrow and to a wide wire. A wider wire breaks them.
* The block must be placed so that its centrelines fall on the chip's
  reserved tracks. With the chip's tracks on the same grid from its own
  origin, R0 and MY need a y offset that is a multiple of 1.68 um, and MX
  and R180 an offset of 1.05 um modulo 1.68 um.
* The north edge lies in the middle of a free Metal5 band, 0.84 um above the
  last centreline.
* The rules script finds no shape within the keep-out on the final
  databases: 0 of 9,702 Metal5 shapes in the partition and 0 of 25,297 at
  the top (r15, 029ab1f; ``runs/rules``).

TopMetal2 belongs to the chip. The block draws no shape on it in any
datatype, which ``scripts/check_topmetal2.py`` checks in the GDS: the
final GDS of each level holds none (r15, 029ab1f), and a planted square
fails the check.

Antenna data at the pins
------------------------

Both levels' LEFs carry antenna data on every signal pin, in the kit's own
form. ``ANTENNAGATEAREA`` (under ``ANTENNAMODEL OXIDE1``) and
``ANTENNADIFFAREA`` give the gate and diffusion areas of the cell terminals
on the pin's net, summed over the net and stated on the pin's layer. The
writer fails when a cell on such a net has no antenna data or a pin has no
net, and ``make handoff`` checks that it fails on a case of each.

* In the top's LEF the first cell behind a port is its port buffer
  (``sg13g2_buf_4``) next to the pin, or the clock tree's first buffers for
  ``mclk`` and ``hclk``. An input pin therefore carries the gate area of
  those buffers and an output pin the diffusion area of its buffer. The
  stream ports' diodes stand behind the buffer, on the net to the partition,
  and protect the block's own wire only.
* The partition's LEF, with which the top is built, carries the same data
  for the partition's pins.
* Neither LEF states the block's own metal on a pin's net
  (``ANTENNAPARTIALMETALAREA``). That metal is judged by the block's own
  antenna check, which finds no antenna net on the final databases (r10,
  r14). The chip's check adds its own wire to the gate area that the LEF
  gives.
* The antenna check of the databases reads an SRAM or a partition by its
  LEF alone, which states none of the metal inside it. Each input of an
  SRAM or a partition therefore has a diode beside its pin, and so has
  each gate that one drives (``flow/common/block_diodes.tcl``), and each
  level's GDS, with the metal and gates inside its macros, is read by a
  strict copy of the kit's antenna deck in which a driver or a diode
  counts only from the layer that joins it to the gate (``make
  group-antenna``, ``make top-antenna``): the partition's GDS of r36
  (8c83a15) and the top's of r37 (2d4eeb5), both signed off, have no net
  over a ratio.

Metal density
-------------

The block's DRC run (the kit's main and extra rules) leaves out the kit's
density rules, and the flow places plain standard-cell fill only
(``sg13g2_fill_1`` to ``sg13g2_fill_8``) with no metal, Activ or poly
fill. The density of every layer inside the outline is therefore not
checked, and it is left to the chip's fill on the merged GDS. Fill that the
chip adds on Metal5 over the block must keep out of the reserved lanes in
the same way as the block's own shapes.

Estimates
---------

The flow times both levels with the kit's slow and fast SRAM views, and the
sign-off and the hand-off views add the typical one. The figures below rest
on a typical-only model or on an abstract, and they are estimates.

==================== =============================================== ===================================
Figure               Rests on                                        Note
==================== =============================================== ===================================
power                the typical corner alone, the SRAMs by the      r10 and r14, slow and fast are not
                     kit's scalar power tables, and at the top each  run
                     partition by its own run's power
sign-off IR drop     the power above                                 measured on the final databases
                                                                     (r10, r14)
IR drop at placement a uniform activity of 0.2 at the slow corner.   r02 and r03
                     The top's estimate counts its own cells only,
                     since the partition views carry no power.
top timing           each partition by its Liberty abstract, in the  flat timing of r14 reads the top's
                     flow, the sign-off and the top's Liberty        setup slack (+0.073 ns, slow) and
                                                                     +0.036 ns of hold (fast, the
                                                                     partition's own SRAM input)
slow and fast SPEF   the nominal extraction scaled by 1.12 and 0.88
fast corner          cells at -40 C against SRAMs at -55 C, the
                     kit's only fast SRAM view
top DRC and LVS      the partitions and SRAMs as black boxes         the partition's own run judges its
                                                                     inside (r10)
top antenna check    the partitions and SRAMs by their LEF data      the strict antenna deck reads the
                                                                     whole GDS (``make top-antenna``)
==================== =============================================== ===================================

Hand-off views
--------------

``make handoff`` (``flow/handoff.mk``) writes the views of each level from
its final database into ``build/handoff/tigress_tmu/`` and
``build/handoff/tmu_group/``. It reads each view back with the tool that
will use it, and writes ``check.txt`` only when every read succeeds. The
top's netlist instantiates ``tmu_group``, so a flat netlist or flat timing
needs the partition's views as well.

======== =========================== ============================================= ===============================
View     Files                       Content                                       Read back by
======== =========================== ============================================= ===============================
GDS      ``tigress_tmu.gds``         the final GDS with the kit's cells, the log   KLayout: one top cell
                                     SRAMs and the partition's GDS                 ``tigress_tmu`` and its size
LEF      ``tigress_tmu.lef``         abstract with every occupied layer covered,   OpenROAD with the technology
                                     the Metal5 lanes open and antenna data on     LEF: size, signal pins and
                                     every signal pin                              pins with gate data
Liberty  ``tigress_tmu_slow.lib``,   timing model of the ``func`` clocks through   OpenROAD: a library
         ``tigress_tmu_typ.lib``,    the built tree, the partitions by their own   ``tigress_tmu_<corner>`` with
         ``tigress_tmu_fast.lib``    views, recovery and removal on the resets,    the cell ``tigress_tmu``
                                     no uncertainty and no port budgets
netlists ``tigress_tmu.v``,          netlist without and with ``VDD`` and          OpenSTA: every cell has a
         ``tigress_tmu_power.v``     ``VSS``, fill and decap cells left out        Liberty view, supply ports
                                                                                   present
SPEF     ``tigress_tmu_slow.spef``,  parasitics of the top's nets at each corner   OpenSTA: annotation report
         ``tigress_tmu_typ.spef``,
         ``tigress_tmu_fast.spef``
SDC      ``tigress_tmu_func.sdc``,   each mode as sign-off reads it, written out   OpenSTA: ``check_setup`` and
         ``tigress_tmu_shift.sdc``   resolved to the netlist's objects             worst slack at slow and fast
======== =========================== ============================================= ===============================

========== ================== ================== ==================
Corner     Standard cells     SRAMs              SPEF
========== ================== ================== ==================
slow       1.08 V, 125 C      1.08 V, 125 C      extraction x 1.12
typ        1.20 V, 25 C       1.20 V, 25 C       extraction
fast       1.32 V, -40 C      1.32 V, -55 C      extraction x 0.88
========== ================== ================== ==================

* Each corner's Liberty is written with that corner alone loaded, so that
  every view gets its own corner's clock-to-output. The clock ports have no
  driving cell in the model, and the other inputs an ``sg13g2_buf_4``.
* The SDC copies name the block's own register pins as the reference of
  each port budget. They serve timing of the block alone or flat, and the
  chip times the block by its Liberty view.
* The partition's LEF cut to half its length must fail the read-back, and
  ``make handoff`` checks that it does.
* ``make handoff`` ran on r14's final databases (029ab1f), and every view
  read back.
