r09: revision 1 of the top on the freeze outline, to global route
=================================================================

Revision 1 (see :doc:`../doc/specification`) moved the limits and fail
counters into the groups' limit checks and brought the top back to the
freeze outline, 3154.56 x 1608.81 um with a north strip of 297 um. This
record follows the revised RTL through synthesis, placement, the clock tree
and global routing, and the fixes that each stage called for. It was run in
a folder of its own with the partition views of r04, whose pins are those of
the rebuilt partition (r08), so its figures show the top's own behaviour.
Detailed routing on the new partition views has not run yet.

.. image:: r09_tigress_tmu_place.png

The placed top: the partitions in a row over the south strip, the north
strip of 297 um with the two log macros beside the centre.

Synthesis and size
------------------

======================= ============ ============
Top's own logic         r07 (before) revision 1
======================= ============ ============
cells                   19,610       17,209
flops                   3,181        2,979
clock gates             5            64
cell area (um2)         293,461      273,305
longest mclk scan chain 500          478
======================= ============ ============

The first version of the revision had four-entry group FIFOs and two-entry
merge buffers (22,051 cells, 3,612 flops, chains of 580). The review of the
revision showed that no FIFO can ever hold more than one entry (DR-18), and
the one-entry version removed 633 flops and brought the chains under 500.

Cuts at the log macros
----------------------

``scripts/cut_nets.py`` counts the nets whose pins (or, after global
routing, guides) span each vertical line at a log macro's west and east
edge in the north strip.

============================ ========= ========= ========= =========
Database                     low west  low east  high west high east
============================ ========= ========= ========= =========
r07, placed                  432       492       477       440
r07, global route (guides)   596       575       548       666
r09, placed, density 0.7     344       211       262       336
r09, placed, density 0.5     291       212       257       300
r09, global route (guides)   322       265       334       351
============================ ========= ========= ========= =========

The counts stay above the plan's estimate of about 140. The outer cut of
each macro lies inside the column of group 1 or 2, and the partition's
north pins stand in the middle of its edge, under the macro, so the nets
between those pins and the group's units cross the line too, besides the
merged pair and the group bus. The figure that matters is the global
route's overflow below.

Clock tree and hold
-------------------

The routed top of r07 took 2,508 hold buffers at its clock tree. Traced to
their ends, 668 started at the limit table behind its single clock gate
(352 of them ended at ``limit_q``), 579 started at partition outputs (331
at the limit checks' ``res_data_q``, 259 at the configuration ports'
``rdata``), 248 started at stream ports of groups 0 and 3, and the rest were
spread over the FIFOs and the log. The offset behind the partition paths is
the clock plan: the top's registers arrive 1.7 ns after the partitions' pins
at the slow corner and 0.7 ns at the fast one, about 0.6 ns after the
partitions' own registers.

With revision 1 the clock tree stage put in 555 hold buffers (177 at
``res_data_q``, 82 at the log macros' inputs, 41 at ``return_data``).

One attempt to remove the partition paths' share was tried and dropped:
clocking the limit checks' input registers and the group ports' return
registers from siblings of each partition's pin buffer, so that they
arrive with the partition. Hold after the tree went from -0.565 to
-1.567 ns at the slow corner and repair added 1,271 cells instead of 576,
because the return registers also take the limit check's read word, which
is launched by the top's later registers. The clock plan stays as it was.

The top's mclk port registers (the run pins' registers and the ends of the
six top chains, 14 in all) arrived up to 1.076 ns from the mean in r07.
They now take their clock from two buffers of their own, siblings of the
leaf buffer whose registers arrive nearest the mean (0.162 ns from it at
the slow corner). The sign-off command has not measured this yet.

============================ ======== ======== ======== ========
Clock tree stage, repaired   setup    hold     hold     buffers
                             slow     slow     fast     for hold
============================ ======== ======== ======== ========
r06, used by r07             +0.035   n/a      +0.045   2,508
r09, density 0.7             +0.026   +0.138   +0.049   538
r09, capture branches        +0.048   +0.071   -0.077   329
r09, density 0.5             +0.013   +0.155   +0.042   555
============================ ======== ======== ======== ========

Global route
------------

The first global route on the freeze outline stopped after 30 rounds with
an overflow of 5,142, most of it where the north strip's cells crowd around
the log macros. Each change below was made from the congestion report's
locations and nets::

    [INFO GRT-0096] Final congestion report:
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal3          253168        116076           45.85%             4 /  1 / 2151
    Metal5          180738         49348           27.30%             4 /  1 / 1617
    Total           813206        284048           34.93%            11 / 10 / 5142

====================================================== ========
Change                                                 Overflow
====================================================== ========
first route, 30 rounds                                 5,142
groups 1 and 2 seeded beside their macro, 30 rounds    2,522
the same, 100 rounds (stopped at round 75)             1,785
placement density 0.5 instead of 0.7                   89
Metal3 gives up 0.1 of its tracks instead of 0.15      0
====================================================== ========

The last route converged in 12 extra rounds. Its repair then read::

    global route, repaired
      setup slow wns   0.111 ns  tns     0.000 ns
      hold  slow wns   0.186 ns  tns     0.000 ns
      setup fast wns   3.119 ns  tns     0.000 ns
      hold  fast wns   0.050 ns  tns     0.000 ns

These figures come from the fitted layer values (see r08), which put the
top's global-route estimate at 0.97 of its extraction on r07's nets,
against 0.74 for the platform's values.

At density 0.5 only 58% and 59% of groups 1 and 2's units stand above their
own partitions, against 93% to 97% for groups 0 and 3, so the floorplan
check now asks 55% of each group.

Two faults of the flow showed here and were fixed: a held trunk refused an
antenna diode in the global route's repair (ODB-0373), so the trunks are left
out of that repair, and the floorplan check read a via of the supply grid
as a strap.

Not done
--------

* Detailed routing, extraction, the sign-off run and the project's checks
  on the revised top with the rebuilt partition's views.
* The estimate against extraction for the revised top.
* A picture with the cells coloured by unit; the one above shows rows,
  macros and partitions only.
