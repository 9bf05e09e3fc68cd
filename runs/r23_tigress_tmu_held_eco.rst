r23: the repair rounds routed around the held trunks
=====================================================

r22's repair rounds took four trunks off the fence (33 shapes off Metal5
and TopMetal1 before them, 59 after), and its probe of the first round
routed around the held trunks left 34. From a7ce1ec each round's route and
the fix stage's route are made as the main route is (``route.mk``,
``top_eco_route``, ``TOP_ECO_HOLD_TRUNKS = 1``): ``hold_trunks.py hold``
(``--unwired`` leaves a trunk whose wire a repair took to the other nets'
route), ``detailed_route.tcl`` with ``ROUTE_AROUND_TRUNKS=1``, the release,
then the usual route with antennas and last violations. 71eb433 mended the
file names of a round's held route (``${round}``), which the first attempt
shared between its steps and stopped on.

The top was taken from r22's routed database (``5_2_route.odb``, r21's
main route) through the repair rounds, the fix stage, the trunk repair and
the final stage in a folder of its own, eight threads on eight cores, 50
minutes. Not signed off: the final stage missed setup.

======================== ============ ============== ========= ==========
Route                    Violations   Violations at  Diodes    Setup, slow
                         around the   the route      after it  after it
                         held trunks  after release            (ns)
======================== ============ ============== ========= ==========
Round 1 (39 nets)        329          6              3         -0.098
Round 2                  70           2              2         n/a
Fix stage (4 buffers)    119          1              0         -0.073
Round 3                  27           1              2         -0.587
Round 4                  57           1              3         -0.497
======================== ============ ============== ========= ==========

Setup is read on the extracted routes at the start of the next repair
(after round 4, by the final stage); the fix stage reports no slack.
Every route ended at 0 violations and 0 antenna nets. The rules script
read 34 shapes off the trunk layers after the rounds (r22: 59 after the
same rounds routed without the hold); the trunk repair after them took
one trunk (``clknet_5_14_0_mclk_regs``) back, 33 at the end, the
figure of the main route before the rounds. Hold at the fast corner stayed
at +0.052 ns and the detours of the rerouted nets at most 1.56 times their
span.

Setup
-----

The final stage read setup -0.497 ns at the slow corner and one output
over its fanout limit, ``fanout5683/X`` with 11 loads against 8
(``reports/6_final_func_electrical.txt``). The worst path runs from
``g_group[2].u_group_port.request_target[1]_reg`` through twelve buffers
to ``g_group[2].u_group_port.return_data[6]_reg``. The main route left
that select net's buffer ``fanout1937`` with 10 loads against 8. Each
round's ``repair_design`` found one fanout miss and mended it with one
buffer that took all but three or four of the loads, so the miss moved to
the new buffer: after four rounds the chain under ``fanout1937`` was
``fanout5671``, ``fanout5677``, ``fanout5682`` and ``fanout5683`` (11
loads). In r22 the same repair left the chain at two buffers with 8 loads
on the last, by the count of its loads, and passed.

Two probes on r23's final database, in scratch folders, not on main:

============================================= ===========================
Probe                                         Result
============================================= ===========================
Rounds 5 and 6 as the flow makes them         -0.497 ns, then -0.747 ns;
                                              one more buffer each round,
                                              the last again with 11
                                              loads
Round 5 with the loads split by the flow's    the chain's last buffer at
own fanout split (b8865bd) before             8 loads, a new one with 4;
``repair_design``                             the round's repair met
                                              +0.108 ns, and the extracted
                                              routes after its route read
                                              +0.107 ns setup, +0.052 ns
                                              hold: clean
============================================= ===========================

So the repair rounds now split a net over its fanout limit themselves
(``eco_split_fanout`` in ``flow/common/eco.tcl``, b8865bd) and count
fanout misses in their verdict; r24 and r25 run with it.

Not checked in this run: sign-off (the final stage missed setup, so the
command was not run); flat timing and scan shift; the stages before the
repair rounds are r21's.

.. image:: r23_tigress_tmu_units.png
