r01: bin count
==============

The number of bins per partition moves its size most, and any setting from
8 to 16 keeps the throughput, because every bin has its own update logic. We
synthesized the partition RTL with the flow's own script (delay mapping at
8.695 ns, ABC buffers kept) at both ends of the range and took each through
placement.

============================ ================== =================
Figure                       ``TMU_BINS`` = 16   ``TMU_BINS`` = 8
============================ ================== =================
synthesized cells            27,920             18,811
flops                        3,357              2,573
clock gates                  24                 16
synthesized cell area (um2)  368,570            263,466
placed standard cells        29,718             20,643
die height at 56% (um)       1482.81            1214.01
============================ ================== =================

Each bin costs about 98 flops and 740 cells, mostly its 40-bit sum and the
two 16-bit comparators. The plan's 16,000 instances a partition are not
reachable within the accepted range, so we set ``TMU_BINS`` to 8, the
setting nearest to it. The design then holds about 4 x 20,600 + 23,200 =
106,000 placed instances, against about 76,000 in the trial estimate. The
difference is mostly the delay-mapped adders and their buffers, which the
trial estimate did not include.

The 16-bin run used the partition RTL of commit b5245b1 and the 8-bin run
commit b7977ca. Timing of the 16-bin partition was not closed at placement.
