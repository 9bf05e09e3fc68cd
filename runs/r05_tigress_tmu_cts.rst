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
  ``::clock_arrival``, until the partitions lead by no more than 0.1 ns::

    delay chain of 0 cells: partitions ahead of the registers by 0.480 ns slow, 0.267 ns fast
    delay chain of 1 cells: partitions ahead of the registers by 0.276 ns slow, 0.216 ns fast
    delay chain of 2 cells: partitions ahead of the registers by 0.084 ns slow, 0.137 ns fast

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

Run at 927ec02, ``build/tigress_tmu/reports/4_cts.txt``::

    tree built
      setup slow wns  -0.194 ns  tns    -3.681 ns
      hold  slow wns  -1.642 ns  tns  -168.311 ns
      setup fast wns   3.144 ns  tns     0.000 ns
      hold  fast wns  -1.243 ns  tns  -398.714 ns
    repaired, legalised
      setup slow wns  -1.879 ns  tns  -774.514 ns
      ...
    repaired, placed
      setup slow wns   0.005 ns  tns     0.000 ns
      hold  slow wns   0.092 ns  tns     0.000 ns
      setup fast wns   3.119 ns  tns     0.000 ns
      hold  fast wns   0.021 ns  tns     0.000 ns

=================================== ============= ============= =============
Figure                              placed (r03)  insertion     927ec02
                                                  delay on
=================================== ============= ============= =============
slow setup WNS (ns)                 -0.004 ideal  -14.378 tree  +0.005
fast hold WNS (ns)                  n/a           -26.075 tree  +0.021
balancing delay cells               n/a           433           2
tree cells, all                     0             not counted   629
repair buffers, net                 n/a           stopped       1,587
standard cells                      23,516        n/a           25,732
standard-cell area (um2)            374,421       n/a           427,596
mclk setup skew, slow (ns)          n/a           18.71         2.46
hclk setup skew, slow (ns)          n/a           0.63          0.65
=================================== ============= ============= =============

.. image:: r05_tigress_tmu_cts.png

The 629 cells of the tree are 596 from the tree builder, 20 fanout splits,
4 partition pin buffers, a chain of two delay cells and its end buffer, 4
feed buffers for mixed nets and 2 SRAM siblings.

Left open or unchecked:

* mclk skew is 1.12 ns at the slow corner, 0.78 ns at the fast one, and the
  gated limit registers arrive up to 4.05 ns (``limit[80]_reg``): the tree
  builder balances the 1,024-flop tree behind ``u_register_file``'s gate
  against the free branches only coarsely. Timing closes with it, but the
  hold buffers follow from it.
* Fast hold ends at +0.021 ns, under the 0.05 ns margin asked of repair.
* ``report_check_types`` lists the four partition pin buffers at 6.72 pF
  against 4.8 pF and slew 2.56 against 2.51 ns, both from the view's pin,
  and three data slews (``_17103_/A`` 2.76 ns; ``u_log_low.u_macro/A_DIN``
  0.75 against 0.60 ns).
* The partition pin buffers and the delay chain are sized for the placed
  views. With views from the partition's tree the stage should run with
  ``TOP_CTS_INSERTION_DELAY=1`` and the chain measured again.
* Not checked here: shift mode, the rules script, scan chain order after
  the new cells, and antenna cells at the partitions' inputs.
