r05: top clock tree
===================

``make top-cts`` takes the placed top of r03 (rebuilt at 1dd1237, 23,516
standard cells, mclk WNS -0.004 ns with ideal clocks) to ``4_cts.odb`` in two
sessions: ``flow/tigress_tmu/cts.tcl`` builds the trees and
``cts_repair.tcl`` reads the SDC again with ``::clock_tree_built`` set and
repairs. Both follow the partition's stage (``flow/tmu_group/cts.tcl``): the
log SRAMs come off mclk before the tree and hang on a leaf buffer's sibling
after it, mixed nets are split, and every clock net that drives a tree cell
carries ``clock_trunk`` and routes on Metal5 and TopMetal1.

The partitions' views were written from the placed partition, whose mclk is
one unbuffered net of about 6,000 pins. That gives two wrong figures, and
the stage works around both until the views come from the partition's tree:

* The clock tree path of the view reads 7.81 / 7.16 ns (rise / fall) at the
  slow corner, where the partition's own tree has 1.23 to 1.47 ns
  (``build/tmu_group/reports/4_cts_clock.txt``). The tree builder balanced
  the register tree against it with 433 delay buffers: the top's registers
  came 20.74 ns after the clock port and 18.71 ns of setup skew against the
  partitions' pins. With the tree built, slow setup read -14.378 ns and fast
  hold -26.075 ns, and hold repair stopped at 4,951 buffers (RSZ-0060).
  The view's timing arcs carry no tree latency at all, so the tree is now
  built with ``-no_insertion_delay``; ``TOP_CTS_INSERTION_DELAY`` turns the
  balancing back on once ``VIEWS_PARASITICS`` names a routed partition.
* The view's mclk pin has 6.18 pF, so the pin's own wire delay is 1.2 to
  2.6 ns. On a leaf buffer that put the partition pins 2.4 ns after the
  registers (fast hold -1.68 ns into the partitions). Each partition pin now
  has an ``sg13g2_buf_16`` of its own on the root net, and a delay chain
  between the root net and the rest of the tree is grown one
  ``sg13g2_dlygate4sd1_1`` at a time, with the mean latencies measured by
  ``::clock_arrival``::

    delay chain of 0 cells: partitions ahead of the registers by 0.480 ns slow, 0.267 ns fast
    delay chain of 2 cells: partitions ahead of the registers by 0.084 ns slow, 0.137 ns fast
    delay chain of 10 cells: partitions ahead of the registers by -1.448 ns slow, -0.496 ns fast

  (The figure is the partitions' latency less the registers' mean, so a
  negative one means the partitions' pins come first.)

At 927ec02 the chain stopped at two cells, with the partitions 0.1 ns
behind. The stream inputs then missed hold by up to 0.369 ns at 504
partition pins: their budget counts from the registers' mean arrival, and
port, port buffer and pin add only 0.05 ns. Hold repair put its buffers at
the partitions' south edge, the lift took 895 cells to the row above the
partitions, and each such stream net climbed 1,286 um and came back. Global
route read a demand of 543,827 against 757,684 with 229,459 of overflow
after two rounds. At 53c313b the chain grows until the partitions lead by
0.45 ns at the fast corner (ten cells): the stream inputs need no buffers,
16 cells are lifted, and the demand falls to 289,612.

Two more findings:

* Below about 200 sinks the tree builder clusters no leaves, so the trees
  behind the four counter gates and the hclk tree each had a net of 32
  pins. The stage splits every clock net over 8 pins into groups of 8 from
  west to east, each behind an ``sg13g2_buf_8`` (20 buffers), and fails if
  one is left: 636 clock nets, none over 8, 141 with the trunk rule.
* The flow's multicycle hold on ``scan_en`` (``-hold 3``, in mclk edges)
  asked 32.37 ns of hold at the hclk registers. ``scan_en`` is held in both
  sign-off modes, so the stage scripts add
  ``set_false_path -hold -from scan_en -to hclk``. That belongs in the
  flow-only part of ``func.sdc``.

Hold repair then put 1,116 buffers mostly on the partitions' inputs and the
gated limit registers, and legalising them moved cells of the long
group-to-group paths by up to 197 um (slow setup -1.879 ns). A second round
of setup and hold repair on the legal placement recovered it. Cells placed
in the south strip or over a partition are lifted to the row above the
partitions before each legalisation, as in ``place.tcl``, and a check fails
on any other cell left in the strip.

Run at 53c313b, ``build/tigress_tmu/reports/4_cts.txt``::

    tree built
      setup slow wns  -0.194 ns  tns    -3.669 ns
      hold  slow wns  -1.642 ns  tns  -290.199 ns
      setup fast wns   3.078 ns  tns     0.000 ns
      hold  fast wns  -1.243 ns  tns  -227.389 ns
    repaired, legalised
      setup slow wns  -0.794 ns  tns    -5.807 ns
      ...
    repaired, placed
      setup slow wns  -0.010 ns  tns    -0.010 ns
      hold  slow wns   0.037 ns  tns     0.000 ns
      setup fast wns   2.212 ns  tns     0.000 ns
      hold  fast wns   0.038 ns  tns     0.000 ns

The one failing endpoint is ``drv1_ready``, from ``u_group1``: the stream
outputs now miss hold instead, by the partitions' lead, and the 16 lifted
cells are their hold buffers, whose detour costs the 10 ps.

=================================== ============ ============ ============ ============
Figure                              placed (r03) insertion    927ec02      53c313b
                                                 delay on
=================================== ============ ============ ============ ============
slow setup WNS (ns)                 -0.004 ideal -14.378 tree +0.005       -0.010
fast hold WNS (ns)                  n/a          -26.075 tree +0.021       +0.038
balancing delay cells               n/a          433          2            10
tree cells, all                     0            not counted  629          637
hold buffers                        n/a          stopped      1,118        602
cells lifted over the partitions    n/a          n/a          895          16
standard cells                      23,516       n/a          25,732       25,277
standard-cell area (um2)            374,421      n/a          427,596      420,906
mclk setup skew, slow (ns)          n/a          18.71        2.46         2.46
global route demand, 2 rounds       n/a          n/a          543,827      289,612
global route overflow, 2 rounds     n/a          n/a          229,459      65,154
=================================== ============ ============ ============ ============

The picture is of 927ec02; the two databases differ only in the hold
buffers and the chain.

.. image:: r05_tigress_tmu_cts.png

The 637 cells of the tree at 53c313b are 596 from the tree builder, 20
fanout splits, 4 partition pin buffers, a chain of ten delay cells and its
end buffer, 4 feed buffers for mixed nets and 2 SRAM siblings; 149 nets
carry the trunk rule.

Global route was not
reached. A probe on 53c313b with the partition's layer adjustments and two
rounds (``build/tigress_tmu_scratch/grt_probe1.log``) leaves 65,154 of
overflow, 61,000 of it over the partitions, where the abstract leaves only
TopMetal1 (vertical) and no horizontal track. Those edges lie 90 to 250 um
below the partitions' north edge, on nets of the north strip such as the
``cfg_rdata`` buses, so we read them as the north strip's horizontal demand
spilling over; that is a floorplan question, not one of the tree. A full run on 927ec02 went
through three sets of 50 extra rounds in ten minutes and took the trunk rule
off 21 clock nets (GRT-0273) before we stopped it.

Left open or unchecked:

* mclk skew is 1.29 ns at the slow corner, and the gated limit registers
  arrive up to 5.73 ns (``limit[80]_reg``): the tree builder balances the
  1,024-flop tree behind ``u_register_file``'s gate against the free
  branches only coarsely. The hold buffers follow from it.
* The stream ports have no place for hold buffers but the south strip, which
  the flow keeps for port cells. Inputs and outputs pull the partitions'
  clock in opposite directions, and of the two leads we ran neither meets
  both: either the strip takes those buffers, or the stream budgets need a
  minimum delay.
* Fast hold ends at +0.038 ns, under the 0.05 ns margin asked of repair.
* ``report_check_types`` lists the four partition pin buffers at 6.72 pF
  against 4.8 pF and slew 2.56 against 2.51 ns, both from the view's pin,
  and ``u_log_low.u_macro/A_DIN[11]`` at 0.76 against 0.60 ns.
* The partition pin buffers and the delay chain are sized for the placed
  views. With views from the partition's tree the stage should run with
  ``TOP_CTS_INSERTION_DELAY=1`` and the chain measured again.
* Not checked here: shift mode, the rules script, scan chain order after
  the new cells, and antenna cells at the partitions' inputs.
