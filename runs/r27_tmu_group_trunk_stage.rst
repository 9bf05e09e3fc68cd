r27: the partition rebuilt with the current flow and a trunk repair stage
=========================================================================

From 7bcc54c the rules script passes a trunk shape below the trunk layers
only if it lies within 1.5 um of the net's pins; before, a shape passed if
it only touched that margin, so a piece that began at a pin's via stack and
ran on along Metal2 or Metal3 went unreported (13.6 um of Metal2 in r10).
c4d0498 states the test point by point: every point of the shape must lie
within 1.5 um of one of the net's pins, so that a piece joining two pins
whose margins meet passes. On r10's signed-off database the script reads
0 / 30 / 0 by that test (37 by the single-pin test of 7bcc54c, 0 by the
test before it).

The partition had also not been routed since r10 with the flow changes it
shares with the top (the antenna rounds' lock, the repair rounds' fanout
split, the held trunks' patches). r27 builds it from synthesis with the
flow of c4d0498 (built from a side-branch commit that differs from it
only in the arguments of the partition's sign-off target, since the top was
being routed in the main folder), which adds a stage after the repair rounds
(``5_6_trunks``, 217a1ed): each trunk that the rules script names is routed
again alone behind the fence, with only its own pins open and every other
net held, and the new route is taken only if it is clean, has fewer shapes
off the trunk layers and is at most 10% or 20 um longer, as at the top
(``flow/common/trunk_repair.mk``). Eight threads on seven cores
(0 to 2 and 11 to 14), in a folder of its own.

A first build of the same flow with the single-pin test (217a1ed, folder
of its own) gave the same database up to the main route, byte for byte, and
23 shapes by that test at the end (16 by the point test). A sign-off run of
that first build, under a copy of the configuration that named its folder,
passed every check but the record, which has no row for the copy's name; it
was a trial, not a sign-off.

========================== ================================================
Stage                      Result
========================== ================================================
Synthesis to global route  18,811 cells at synthesis; the netlist and
                           the databases to global route byte for byte
                           those beside r10's final database
Main route (trunks first,  0 violations; rules script 0 / 27 / 0
held, the other nets,
finishing route)
Repair rounds              round 1 from +0.330 ns setup and +0.036 ns
                           hold (fast): 3 nets of 9 loads split, 10 hold
                           buffers; round 2 from -0.163 ns: one net of 14
                           loads split, 4 cells sized; round 3 clean at
                           +0.073 ns and +0.050 ns
Trunk cleanup (2 rounds,   27 shapes, then 25
routes among the others)
Trunk repair stage         25 shapes; round 1 took 8 of 17 trunks (17
                           shapes left), round 2 none, then 1 of 2 groups:
                           16 shapes
Final timing (flow)        func setup +0.072 ns (slow), hold +0.141 ns
                           (slow) and +0.051 ns (fast)
========================== ================================================

The 16 shapes stand on 9 trunks: the gated clocks of the bins
(``u_bin_array.g_bin[*].u_bin.bin_clock``, 5 trunks, 8 shapes) and of the
pair table's rows (3), and the leaf nets beside their clock gates
(``clknet_leaf_0_mclk``, ``clknet_leaf_2_mclk``), each a piece of Metal2 or
Metal3 of 1.2 to 5 um between a clock gate's output and the buffer beside
it, or between two gates' clock inputs. Routed again alone, 7 of these
trunks came back with violations, and ``clknet_leaf_2_mclk`` at 130.1 um
against 78.0 um.

Setup fell from r10's +0.320 ns to +0.072 ns: the repair rounds now take
hold at the fast corner to the 50 ps target (r10 signed off at +0.036 ns),
and the hold buffers of round 1 cost setup that round 2 gave back only to
+0.073 ns.

The rules script on the final database (``rules/tmu_group``)::

    padding 0 of 4597 listed instances
    trunks 16 shapes off ['Metal4', 'Metal5'] on 149 trunk nets
    reserved 0 of 9840 Metal5 shapes

Its views for the top have the same LEF geometry as r10's; 7 pins'
``ANTENNAGATEAREA`` differ (0.1092 against 0.3146 um2), since the cells
behind them differ.

The database was moved into ``build/`` in place of r10's, its views for the
top written again, and ``make SIGNOFF_ARGS=--record group-signoff`` run on
it::

    PASS  drc          3 of 3 items passed, 570 s
    SIGNOFF PASS tmu_group: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.072 ns (slow), hold +0.141 ns (slow) and +0.050 ns (fast), clock
slew 43.4 ps, port skew 0.033 ns, cell area 359,962 um2, power 19.20 mW,
static IR drop 0.108% (VDD) and 0.114% (VSS), DRC and router violations 0.
The TopMetal2 check finds no shape in its GDS, and its scan chains shift
(with the top, r26).

Not checked in this run: the partition's new trunk stage has no route of
the whole database after it, so a spacing that its merged routes break and
the router does not name (r26) would be seen only by the sign-off
command's routing check, which passed here.

.. image:: r27_tmu_group_units.png
