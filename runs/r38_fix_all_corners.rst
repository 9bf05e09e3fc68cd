r38: both levels from 88190f1, the fix stage at every corner
============================================================

From 88190f1 the top's fix stage (``flow/common/route_fix.tcl`` with
``flow/common/electrical_fix.tcl``) judges slew and capacitance at the
slow, typical and fast corners, each on its extraction with 5% more wire
capacitance, and mends three kinds of pin that 2d4eeb5 left: a pin on a
net that the capacitance fix has just edited (its new driver is sized
up), a pin behind the largest buffer (the pins over their limit move to a
buffer of their own at their centre) and a pin on a clock net behind the
largest buffer (a clock buffer beside the leaf's, on the same parent). A
buffer is sized up until its pins meet their limits; a net that an edit
changed is judged again on the placement's estimate of its wire.

A block diode adds wire to its net but no fanout, since sign-off counts
no antenna diode into a fanout; fanout stays with the repair rounds'
split.

The tests in ``tests/test_electrical_fix.py`` run the fixes on a small
case (``tests/cases/electrical_case.py``) and list two weaknesses seen
there: the clock split lengthens the parent trunk, which then drives the
far sinks' wire (0.18 pF against the case's 0.17), and a buffer sized up
at a weak gate's output loads that gate. A report line that the fixes
cannot read stops them.

r38 is the partition and the top built from a new build folder at
88190f1, the partition on eight threads (cores 3 to 10), the top on
twelve (cores 3 to 14).

Partition
---------

The partition's flow is the same as at 8c83a15 (the fix stage is the
top's alone), and r38's partition comes out as r36's: setup +0.428 ns
(slow), hold +0.051 ns (fast) in the flow's final report, its picture
byte for byte ``runs/r36_tmu_group_units.png``.

``make GROUP_CPUS=0-2 SIGNOFF_ARGS="--record -j 3" group-signoff``:
**SIGNOFF PASS** tmu_group, 29 passed; setup +0.428 ns, hold +0.051 ns,
power 19.259 mW, cell area 367,086 um2, wire 1.283 m, every figure in
``runs/signoff.csv`` as r36 wrote it. ``make group-rules``::

    reserved 0 of 9733 Metal5 shapes
    RULES PASS

``make group-antenna``::

    strict antenna deck on the GDS: 0 items, 0 nets over a ratio, 0 other
    rules broken; 0 failing, 0 standing

Top
---

The top from 88190f1 had routed to its finishing route
(``5_2_5_finish.odb``) when this record was written; its repair rounds,
fix stage and sign-off had not run. As a probe, the fix stage ran on a
copy of that database, extracted at the three corners, outside the build
(cores 0 to 2), in the flow's order of corners. Its reports:

==== ===================================== ==================================
typ  0 clock pins over 142.5 ps; 7 outputs  7 edits: a ``sg13g2_buf_4`` at
     over their capacitance limit, 0 pins   each pin (five log SRAM data
     over their slew limit                  outputs, one gate)
slow 2 outputs over their capacitance      3 edits: a buffer at each, and
     limit, 1 pin over its slew limit      ``u_log_high.u_macro/A_REN``:
                                           driver ``_20796_``
                                           (``sg13g2_nor2_1``) gets a
                                           ``sg13g2_buf_4`` at its output,
                                           which meets the limit unsized
fast 0 and 0                               0 edits
==== ===================================== ==================================

This database precedes the repair rounds, which the flow runs before the
fix stage, so the counts are not those of a finished run; the probe shows
the stage running on the full top at each corner and finding the A_REN
miss that r36 carried to sign-off.
