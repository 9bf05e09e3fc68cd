Integration notes
=================

``tigress_tmu`` is delivered as a hard block with its GDS, LEF, Liberty at
the slow, typical and fast corners, gate-level netlist, SPEF and SDC. These
notes list what the chip must provide around it.

Clocks
------

* ``mclk`` is 115 MHz and clocks the partitions, the top's measurement logic
  and all 18 SRAMs. ``hclk`` is the 50 MHz AHB clock. The two are
  asynchronous, and every crossing between them is inside the block.
* In scan shift both clock ports carry the 25 MHz shift clock.
* The block's Liberty gives the clock insertion delay of each port, which the
  chip's tree must balance against its own flops at the stream and AHB
  interfaces.

Resets
------

* ``mrst_n`` and ``hrst_n`` are asynchronous, low active and independent. Each
  must stay low for at least 16 hclk periods (320 ns), with both clocks
  running.
* While the hclk side is in reset, ``ahb_hreadyout`` is low, so the
  interconnect sees the slave as not ready and no transfer is taken. It rises
  at the third hclk edge after ``hrst_n`` rises.
* While the mclk side is in reset, every AHB transfer gets an ERROR response,
  and ``drv<g>_ready`` and ``cmp<g>_ready`` are low.
* ``test_mode`` high bypasses the reset synchronisers for scan.

Streams and run control
-----------------------

* The stream ports of group g (``drv<g>_*``, ``cmp<g>_*``) are on the south
  edge directly below partition g, in the order of the channel's timing
  generator and comparator. Each input sees a buffer and an antenna diode in
  the block's south strip.
* The input budget is 3.5 ns after the mclk edge, with an ``sg13g2_buf_4``
  driver and 10 fF of load assumed.
* The run as seen at the stream ports lags ``run_start`` and ``run_stop`` by
  three mclk edges. The pattern sequencer must allow for this lag when it
  places the first and last records of a run. ``run_start`` and ``run_stop``
  have a 4.7 ns input budget, because the sequencer is across the die.
* Compares that return after ``run_stop`` are still measured during the drain,
  which lasts until no drive is pending, or at most 1024 mclk cycles.

Host interface
--------------

* The AHB-Lite slave answers 32-bit accesses only. Each access crosses into
  mclk, so a transfer takes several hclk cycles. The register map is in
  :doc:`interface`.
* Deskew tables, bin maps and bins can be written only between runs. Writes
  during a run are answered with ERROR and change nothing.
* The capture log can be read only while its writer is idle. Reads during
  capture are answered with ERROR.
* ``irq`` is driven by an hclk flop and is high active.

Physical
--------

* Signal and clock routing of the top uses Metal1 to TopMetal1. TopMetal2 is
  left to the chip and has no shape inside the block.
* Every fourth Metal5 track (y = 0.21 + 1.68 k um from the block origin) is
  kept empty over the whole outline for the chip's timing-reference and
  calibration routing, with 0.31 um of clearance each side. The block must be
  placed at a y offset that keeps this grid on the chip's reserved tracks.
* The supply pins are the TopMetal1 straps of VDD and VSS. The static IR drop
  inside the block is held to 1.0% of the supply, so the chip grid has the
  other 1.0% of the 2% limit.
* The block has 35 scan chains. ``scan_in[7g+6:7g]`` and
  ``scan_out[7g+6:7g]`` are those of group g, bits 33:28 the top's mclk
  chains and bit 34 its hclk chain. ``scan_en`` and ``test_mode`` are high
  during shift.
