r37: the top with the block diodes and the fix stage's slew repair
==================================================================

r37 is the top at 2d4eeb5 on r36's partition, on twelve threads (cores 3
to 14)::

    make -o build/tmu_group/6_final.odb -o build/tmu_group/6_final.gds top-final

The partition's flow is the same at 8c83a15 and 2d4eeb5 (the fix stage,
``flow/common/route_fix.tcl``, is the top's alone), so r36's partition is
the one that main builds. The top's stages up to its fix stage had the
same inputs as r36's top and were not run again; the fix stage and every
stage after it were.

Fix stage
---------

At the slow corner, on the extracted routes with 5% more wire
capacitance, the stage now also reads the pins over their slew limit. It
found one, ``u_log_high.u_macro/A_REN``, whose net is driven by the
``sg13g2_nor2_1`` ``_20796_``, and inserted a ``sg13g2_buf_4`` at that
driver's output. With r36's two edits at the typical corner this made 3
edits and 6 nets routed again; the stage's route ended with 0 violations.
The flow's final report gives setup +0.050 ns (slow) and hold +0.051 ns
(fast), and its electrical report for the functional mode is empty.

Sign-off
--------

``make SIGNOFF_ARGS=--record top-signoff`` at 2d4eeb5: **SIGNOFF PASS**
tigress_tmu, 30 passed. Its figures (``runs/signoff.csv``): setup
+0.050 ns, hold +0.051 ns, power 90.94 mW, cell area 406,856 um2, wire
1.600 m, IR drop 0.048% (0.574 mV), mclk port skew 0.349 ns, clock slew
42.5 ps at the typical corner. r36's top, the same layout without the
buffer, had failed the electrical check on the A_REN pin alone (0.6735 ns
against 0.5952 ns at the slow corner).

Own checks on r37's top, each run on its final databases and all passing:

* ``make top-antenna``: the strict antenna deck reads 0 items, no net over
  a ratio;
* ``make final-flat-timing``: flat timing of both netlists meets setup and
  hold in both modes (func slow +0.050 ns setup, +0.165 ns hold; func fast
  hold +0.051 ns);
* ``make final-scan-shift``: every scan chain of both final netlists
  shifts;
* ``make final-macro-resets``: no flop with an asynchronous reset reaches
  an SRAM input;
* ``make four-state``: passes;
* ``make top-topmetal2``: the GDS has no TopMetal2 shape.

``make top-rules`` reads 0 / 48 / 0 (r36: 0 / 48 / 0; r34: 0 / 52 / 0),
the clock trunk shapes that ``signoff/pending`` lists.

The build folder of r37 did not outlast its session, so the strict deck's
report and the rules script's report of r37 are not in ``runs/``; the
figures above are those the commands printed, and ``runs/signoff.csv``
holds the sign-off command's own record of the run.

Picture: ``runs/r37_tigress_tmu_units.png`` (cells coloured by unit).

Left open by r37
----------------

The fix stage of 2d4eeb5 judges capacitance and slew at the slow corner
only, and leaves three kinds of pin over a slew limit as they are: a pin
on a net that its capacitance repair has just edited, a pin behind the
largest buffer, and a pin on a clock net. None of these arose in r37. The
SRAMs' input pins have tighter slew limits at the faster corners (0.5952
ns slow, 0.476 ns typical, 0.38 ns fast), which sign-off judges at each
corner and the stage did not.
