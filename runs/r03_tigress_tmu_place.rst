r03: top placement
==================

The top is built around the partition's abstract of r02 (759.84 x 1286.25
um). The four partitions stand in a row at y = 25.20 um (15 x 1.68 um) with
plain channels of 24.96 um, above a south strip of five rows that holds a
``sg13g2_buf_4`` and an ``sg13g2_antennanp`` for each of the 528 stream
ports. The two log macros stand at the north edge with their pins to the
south, 240 um apart, and the AHB slave, bridge and register file sit between
them.

============================== =================
Figure                         Value
============================== =================
die (um)                       3154.56 x 1608.81
aspect                         1.96
pins south / north             528 / 169
north strip utilization        50.4%
placed standard cells          23,227
mclk WNS (ns)                  +0.039
hclk WNS (ns)                  +6.481
IR drop estimate VDD / VSS     0.07% / 0.08%
============================== =================

Region fences pushed the central logic to the die edges (mclk slack -27 ns),
because the log writer and the register file talk to all four groups. The
floorplan seeds each group's cells above its partition instead, and 84 to 91%
of them stay there. The first IR estimate read 1.83% on VSS, because rail
segments beside the macro halos ended short of a Metal4 strap. With the
Metal4 straps twice as dense as the partition's it reads 0.08%.

The worst mclk paths::

    g_group[3].u_capture_fifo.slot_valid[0]_reg -> g_group[2].u_capture_fifo.slot_data[44]_reg  0.039
    access_addr[2]_reg -> g_group[3].u_cfg_port.cfg_addr[9]_reg                                 0.045

.. image:: r03_tigress_tmu_place.png

Not checked at this stage: the partition views are from the placed
partition with ideal clocks, so paths into the partitions will move once the
partition is routed. The six mclk chains hold 511 flops each, a little over
the planned 500.
