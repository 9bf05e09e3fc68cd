r07: top to GDS and its first sign-off run
==========================================

The top was routed again at 2729ecb, with the clock port nets free of the
trunk rule's double spacing (r06), and taken to GDS from its first detailed
route. The database of this record is the one that ``make top-final``
built at bffc46e. Every figure below comes from it, and the sign-off run
and the project's checks were made on it at the commit that records them.

Detailed route
--------------

The stage took 7 minutes of global route and 53 of detailed route on eight
cores. The first route fell from 14,971 violations to 0 in 14 passes. The
antenna check then found 19 nets, 37 diodes went in, and the second route
fell from 1,092 to 0. No antenna net was left.

Repair on the extracted routes
------------------------------

Extraction showed what the global route's estimates had hidden::

    detailed route, extracted
      setup slow wns  -2.095 ns  tns  -426.958 ns
      hold  slow wns  -0.489 ns  tns    -0.737 ns
      hold  fast wns  -0.211 ns  tns    -0.428 ns

At global route the same database read +0.124 ns of setup. The worst
paths run from the bridge's ``access_addr`` through the register file's read
mux to ``reply_data``, across the north strip. Their nets are long (the
a221oi output ``_11593_`` has 708 um: 232 on Metal3, 157 on Metal4 and
319 on Metal5), and extraction gives them about 40% more capacitance than
the platform's layer values (134 fF against about 96 fF at the nominal
corner, 150 fF at the slow one). So a221oi_1 and nand2_1 cells drive
0.15 to 0.22 pF, with slews up to 3 ns.

Three repair runs on the extracted routes were tried:

* Plain legalisation after repair moved the whole top a little (27,435
  cells, 1.1 um on average), so that the incremental global route took
  every touched trunk's rule off (GRT-0273). It was stopped, and the
  unchanged cells are now locked while the new and resized ones are
  legalised (1f78ac8). The round then routed 828 nets again.
* That round's detailed route stayed at one violation from its ninth pass
  to at least its 19th, and the stage would have lost its database at the
  64th. The repair rounds now route in 20 passes, rip up and route again the
  nets named in a violation, and write their database before they fail
  (391b610). The round then ended with 0 violations and 0 antenna nets.
* Extracted again, that round read -4.784 ns. The incremental global route
  had put the changed nets on detours: 24 nets run over twice their
  bounding box, against 13 before, and up to 7.5 times it (``net2962``,
  1,317 um wide, 9,918 um long). Resized cells that no longer fitted
  between locked neighbours were moved up to 147 um away, and hold buffers
  with them.

The repair rounds are therefore off at bffc46e, and the top is finished
from its first detailed route. Its timing misses are the work that follows
(see below).

Results
-------

``6_final.odb`` holds 28,288 cells of the top (458,751 um2, fill and
macros left out) with the four partitions and the two log macros, and
62,059 fill cells.

.. image:: r07_tigress_tmu_final.png

The picture is ``6_final.png`` of the run: the partitions stand as blocks,
the north strip holds the top's logic between and beside the log macros,
and the port cells stand in the south strip.

=================================== ============ ==================
Figure                              global route routed, extracted
=================================== ============ ==================
setup slow WNS, func (ns)           +0.124       -2.095
hold slow / fast WNS, func (ns)     +0.094 /     -0.489 / -0.211
                                    +0.050
setup slow WNS, flat (ns)           n/a          -2.191
hold slow / fast WNS, flat (ns)     n/a          -0.542 / -0.252
routing violations, antenna nets    n/a          0, 0
rules script: padding, trunk        n/a          0, 153, 0
shapes, reserved tracks
TopMetal2 shapes in the GDS         n/a          0
scan shift, 35 chains               n/a          pass
=================================== ============ ==================

The checks below ran through make's own recipes (``flat-timing``,
``group-scan-shift``, ``top-scan-shift``, ``top-rules``, ``top-topmetal2``)
with both levels' final databases given to make as up to date (``-o``),
because the shift SDC changed after the top's build; the flow reads that
SDC only in its reports.

Flat timing reads the top's and the partitions' final netlists with both
levels' SPEF (``make final-flat-timing``). It is 96 ps worse in setup and
53 ps worse in hold at the slow corner than the top's own timing with the
partitions' views. Its fault case (mclk at 5 ns) failed, as it must.

The rules script finds 153 trunk shapes off Metal5 and TopMetal1 on 94 of
the top's trunk nets, 108 of them on Metal4. Padding and reserved tracks
are clean. Its reports are in ``runs/rules/tigress_tmu/``.

The shift mode's first sign-off attempt reported 54 hold misses at the slow
corner, 49 of them on the bridge's and the interrupt's crossings, whose
D inputs scan_en deselects. The shift SDC now drops their hold check as the
functional one does (85289f3). It was read by the run below but not by the
flow, which repairs in the functional mode alone.

Sign-off run
------------

``signoff run signoff/tigress_tmu.toml --record`` ran at d8edfab on eight
cores, in about 27 minutes, most of them in DRC. Its figures are in
``runs/signoff.csv``. A first run at 85289f3 had also failed on 126
crossings with no entry, on the scan that the synthesised netlist lacks
(equivalence and RTL comparison) and on ``ahb_htrans[0]`` read by nothing.
The configuration now lists the bridge's and the interrupt's crossings with
their schemes (synchroniser, reset, qualified) and the partitions' reset as
``other``, the top's scan under ``[[inserted]]``, and ``ahb_htrans[0]``
under ``[[allow]]``, since NONSEQ and SEQ are taken alike.

The verdict::

    SIGNOFF OPEN tigress_tmu (not signed off): 27 passed; open: slack, clocks, electrical; not applicable: frozen, rebuilt, faults, record

Open, with their rows in ``signoff/pending``::

    fail setup/func/slow_1p08V_125C: -2.0947 ns (at least 0), access_addr[4]_reg/Q to reply_data[9]_reg/D; 1150 of 7173 endpoints miss, by 426.9 ns in all
    fail hold/func/slow_1p08V_125C: -0.48927 ns (at least 0), u_group1/drv_ready to u_register_file.cfg_wait_reg/D; 5 of 7162 endpoints miss, by 0.7368 ns in all
    fail slew/func/slow_1p08V_125C: 166 pins over; worst _31723_/A 4.113 ns (at most 2.507), _31722_/Y 4.112 ns (at most 2.507)
    fail fanout/func/slow_1p08V_125C: 2 pins over; worst wire7332/X 146 (at most 8), hold7517/X 23 (at most 8)
    fail port_skew/func/slow_1p08V_125C/mclk: 1.0758 ns (at most 0.5), fail_count[447]_reg/CLK at 1.667, mean 2.743; 14 of 14 port registers over

DRC (26 minutes, the main and the extra rules) and LVS pass. Both take
each partition and the log SRAMs as black boxes; the partition's own run
(r04) judged its inside. The kit's density rules were not part of the run,
which leaves them out unless asked. The antenna check cannot see
the partitions' inputs, whose abstract has no gate area.

Left open
---------

* Setup at the slow corner (-2.095 ns, 1,150 endpoints) on the register
  file's read paths across the north strip, and five hold misses from the
  partitions' outputs into the register file (-0.489 ns). The estimates
  before extraction must see these loads, so the layer values that the top
  uses before extraction need calibrating against its extraction, and the
  repair must come before the detailed route. A least-squares fit of the
  extracted capacitance (typical corner) against each layer's routed length
  over the 3,649 nets longer than 100 um gives 0.189 fF/um on Metal5,
  against the platform's 0.086, and 0.157 to 0.210 fF/um on Metal3 and
  Metal4, close to its values. The partition's estimates had held (r04);
  how much of its wiring runs on Metal5 was not measured.
  A trial of the top's global-route stage from the same clock tree, outside
  the flow, with only Metal5's value changed to 0.189 fF/um, read -0.740 ns
  before repair (-0.388 ns with the platform's value) and +0.103 ns after.
  The estimates also lack the 12% of capacitance that the slow corner's
  extraction adds, and the trial was not routed, so whether this closes the
  gap to -2.095 ns is not known. A register stage in the read
  mux is the other remedy, which would be a change to the frozen RTL with
  this record as its reason.
* The slew, capacitance and fanout misses of the same nets, and a repair
  buffer (``wire7332``) that drives 146 pins.
* The repair rounds on extracted routes: the incremental global route's
  detours in the north strip, and resized cells pushed far away by locked
  neighbours.
* Port skew of mclk: the port registers arrive up to 1.08 ns from their
  mean at the slow corner.
* The trunk shapes off their layers, at both levels.
