Interface of tigress-tmu
========================

tigress-tmu pairs each compare edge of a pin with the drive edge that caused
it and keeps per-pin delay statistics. The top level ``tigress_tmu`` holds four
copies of the partition ``tmu_group`` (``u_group0`` to ``u_group3``). Group g
serves chip pins 8g to 8g+7. This note gives what is seen at the ports and
registers of both levels. It is the reference for the testbench and for the
Python model in ``model/``.

All times below are counted in rising edges of ``mclk`` unless a sentence
names ``hclk``. "Edge e" is the edge that samples a port or takes a register
write.

Records
-------

Drive and compare records share one 64-bit layout.

====== ========== ==============================================
Bits   Field      Meaning
====== ========== ==============================================
63:59  pin        chip pin, a partition reads bits 61:59 only
58     polarity   1 for a rising edge
57:54  tset       timing set
53:38  vector     vector number
37:8   coarse     tester clock periods
7:0    fine       1/256 of a tester clock period
====== ========== ==============================================

The time of a record is the 38-bit value {coarse, fine} in fine units. All
time arithmetic is taken modulo 2^38. Deskew entries are signed 32-bit
values in fine units and are sign-extended to 38 bits.

* Corrected drive time: (drive time - drive deskew) mod 2^38.
* Corrected compare time: (compare time - compare deskew) mod 2^38.
* Raw delay: (corrected compare time - corrected drive time) mod 2^38, read as
  a signed 38-bit number.
* Delay: the raw delay clamped to 0 to 65535. A raw delay outside that range
  sets the range flag of the measurement.

The drive deskew entry is read at index {pin[2:0], polarity, tset} of the
drive record, and the compare deskew entry at the same index of the compare
record.

A measurement with the range flag set is not folded into any bin. It still
leaves on ``res_*``, counts as a limit fail at the top and can be logged.

Runs
----

A run is opened by a one-cycle pulse on ``run_start`` and closed by one on
``run_stop``, both sampled by ``mclk``. Let t be the edge that samples
``run_start`` high and u the edge that samples ``run_stop`` high. If both are
high at one edge, ``run_stop`` is ignored. A pulse of ``run_start`` during a
run starts a new run. A pulse of ``run_stop`` outside a run does nothing.

The run state reaches the partitions three edges later than the run pins,
so the run as seen at the stream ports is shifted by three edges:

* A drive record accepted at edge e belongs to the run when t+3 <= e <= u+2.
  Other drives are accepted and dropped.
* A compare record belongs to the run when t+3 <= e, up to the end of the
  drain that follows the run. Other compares are accepted and dropped.
* The drain starts at edge u+3. It ends at the first edge, no earlier than
  u+6, that finds no pending bit set in the pair table, and at the latest at
  edge u+3+1024. A drain that lasts to edge u+1027 ends there by its time
  limit, even when that edge finds no pending bit. A compare accepted at an
  edge before the drain ends belongs to the run. If no drive is left
  pending at ``run_stop``, the drain ends at edge u+6, so compares accepted
  up to edge u+5 are measured.
* A compare clears its pending bit three edges after it is accepted, so a
  drain whose last pending drive is matched by a compare accepted at edge m
  ends no earlier than edge m+4.
* When the drain ends by its time limit at edge D, the partition looks at
  the pair table at edge D+3, by which every compare of the run (accepted
  up to D-1) has cleared its bit. If a drive of the run is still pending
  there, the sticky status bit ``pending_left`` is set at that edge. Those
  drives are not counted as missing edges. A run start sampled by the
  partition at edge D, D+1 or D+2 cancels the decision.

Every per-run statistic (pending bits, bins, missing-edge and
unmatched-compare counters, the top's fail counters and the log timestamps)
starts afresh with the run. The bins are kept instead when the partition's
``keep_bins`` control bit is set. Each is cleared at the edge at which a
record accepted at t+3 would reach it, whether or not one comes (the pending
bits and the partition's counters at t+6, the bins at t+7, FAIL at t+9), so
a statistic holds exactly the records of its own run. The host must read
the statistics of a run before it starts the next one. A new ``run_start``
during a drain ends the drain at once.

Pairing
-------

Each partition keeps a pending store with one slot for each {pin[2:0],
vector[5:0]}, which is 64 vectors a pin, and one pending bit a slot.

Within one partition, records take effect in acceptance order, and within
one edge the compare is taken before the drive.

* A drive of the run writes its slot: vector[15:6], the corrected drive time,
  its polarity and its tset. If the slot's pending bit was already set, the
  older drive is a missing edge and the pin's missing-edge counter counts it.
  The pending bit is then set.
* A compare of the run looks at its slot. If the pending bit is set and the
  stored vector[15:6] equals the compare's vector[15:6], the compare is
  matched, the pending bit is cleared and one measurement is made from the
  stored drive. Otherwise the compare is unmatched. The pin's
  unmatched-compare counter counts it, no measurement is made and the pending
  bit is left as it was.

A compare therefore pairs with the youngest drive to its slot accepted at an
earlier edge. This holds whatever the distance between them.

* A compare accepted at the same edge as a drive to its slot is taken first
  and does not see that drive.
* A compare accepted one edge or more after the drive sees it. There is no
  shortest distance, so a compare one edge behind its drive is measured.
* A second drive to a slot before the compare of the first overwrites it, so
  the first is counted missing and the compare finds the second drive's
  vector. If the vectors differ in bits 15:6 the compare is unmatched and the
  second drive stays pending.

Every drive of the run is thus either measured, counted missing, or still
pending at the end of the drain, and never more than one of these.

Accumulator bins
----------------

A measurement without the range flag goes to the bin given by the bin map at
{pin[2:0], drive polarity}. A partition has ``TMU_BINS`` bins (8 in this
build, set in ``rtl/tmu_pkg.sv``). The bin map has 16 entries of 4 bits, and
entry i resets to (i mod ``TMU_BINS``), which is (2 x pin + polarity) mod
``TMU_BINS``. A measurement whose map entry is ``TMU_BINS`` or more goes to no
bin.

Each bin holds:

============ ======= ============================================
Field        Bits    Update by a measurement of delay d
============ ======= ============================================
min          16      min(min, d), cleared to 65535
max          16      max(max, d), cleared to 0
sum          40      sum + d modulo 2^40, cleared to 0
count        24      count + 1, cleared to 0
overflow     1       set when count reaches 2^24-1, cleared to 0
============ ======= ============================================

When count reads 2^24-1, sum and count hold and the overflow flag is set,
so the mean sum / count stays exact for the measurements that were counted.
min and max go on being updated. A bin can take a measurement at every edge.

Partition ports
---------------

============== ===== ===== ====================================================
Port           Dir   Width Meaning
============== ===== ===== ====================================================
mclk           in    1     measurement clock
mrst_n         in    1     asynchronous reset, low active
scan_en        in    1     scan shift enable
test_mode      in    1     bypasses the reset synchroniser
scan_in        in    7     scan chain inputs
scan_out       out   7     scan chain outputs
drv_valid      in    1     drive record valid
drv_data       in    64    drive record
drv_ready      out   1     high when the partition is out of reset
cmp_valid      in    1     compare record valid
cmp_data       in    64    compare record
cmp_ready      out   1     high when the partition is out of reset
run_start      in    1     run start, three edges behind the top's pin
run_stop       in    1     run stop, three edges behind the top's pin
cfg_req        in    1     configuration request, one cycle
cfg_write      in    1     write when 1
cfg_addr       in    10    word address
cfg_wdata      in    32    write data
cfg_ack        out   1     one-cycle acknowledge
cfg_error      out   1     error flag, valid with cfg_ack
cfg_rdata      out   32    read data, valid with cfg_ack
res_valid      out   1     measurement valid
res_data       out   41    measurement
============== ===== ===== ====================================================

A record is accepted at an edge where valid and ready are both high. Ready
is a registered output. It falls at the first mclk edge after ``mrst_n``
falls (at power-up, it is undefined until the first mclk edge), stays low
while the partition is in reset and rises within three edges after
``mrst_n`` rises.

The partition's ``run_start`` and ``run_stop`` come from the top, which
registers the pins and passes them over one more stage, so the partition
samples them at edges t+2 and u+2.

The configuration bus carries one request at a time. ``cfg_req`` is high for
one cycle with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata``. ``cfg_ack`` is
high for exactly one cycle, one to four edges after the edge that samples
the request, with ``cfg_error`` and ``cfg_rdata``. ``cfg_rdata`` is zero on
a write or an error. The master sends no new request before the
acknowledge, and none to a partition whose ``drv_ready`` is low, except
that a request taken by the top at the first mclk edge after ``mrst_n``
falls reaches ``cfg_req`` one cycle later, when ``drv_ready`` is already
low. The partition, then in reset, drops it.

``res_data`` carries one measurement at an edge where ``res_valid`` is high.
There is no back-pressure. The compare accepted at edge e gives its result
at edge e+4.

======== ======= ===========================================
Bits     Field   Meaning
======== ======= ===========================================
40       range   raw delay was outside 0 to 65535
39:24    vector  compare vector
23:8     delay   clamped delay
7:4      tset    drive timing set
3        pol     drive polarity
2:0      pin     pin within the group
======== ======= ===========================================

Partition configuration space
-----------------------------

============= ====== =========================================================
Word address  Access Contents
============= ====== =========================================================
0x000-0x0FF   RW*    drive deskew table, entry {pin, polarity, tset}
0x100-0x1FF   RW*    compare deskew table, same index
0x200-0x20F   RW*    bin map, entry {pin, polarity}, bits 3:0
0x240-0x27F   RW*    bin b at 0x240 + 4b, words 0 to 3 as below
0x280-0x287   RO     missing-edge counter of pin 0 to 7, bits 15:0,
                     saturating at 65535
0x288-0x28F   RO     unmatched-compare counter of pin 0 to 7, bits 15:0,
                     saturating at 65535
0x290         RO     status
0x291         RW*    control
============= ====== =========================================================

Accesses marked RW* are accepted only while the partition is idle: no run,
no drain, and no accepted record of the run still to read a table. Bin and
counter reads are accepted at any time. At other times, and at any other
address, and for a write to an RO word, the acknowledge carries
``cfg_error`` and nothing changes.

A bin with b of ``TMU_BINS`` or more does not exist, so its words give an
error.

==== ========================================================================
Word Bin contents
==== ========================================================================
0    bit 31 overflow, bits 23:0 count
1    bits 31:16 max, bits 15:0 min
2    sum bits 31:0
3    sum bits 39:32 in bits 7:0
==== ========================================================================

A read of word 0 copies the whole bin into a snapshot register in the same
edge, and words 1 to 3 read that snapshot. So words 0 to 3 read in that
order always belong together, even while the bin is being updated. The
snapshot holds the bin as it stood before any update taken at the same edge.
The partition has one snapshot register for all bins, so words 1 to 3 read
the bin whose word 0 was read last. It resets to zero. A write to word w
sets those bits of the bin (word 0 sets overflow and count) and does not
touch the snapshot.

Status word:

==== ============= ==========================================================
Bit  Name          Meaning
==== ============= ==========================================================
0    running       the partition's run state
1    draining      the drain after a run
2    idle          RW* accesses are accepted
3    pending_left  sticky, set three edges after a drain ends by its time
                   limit with a drive of the run still pending, cleared at
                   run start
==== ============= ==========================================================

After a drain that ends by its time limit, ``idle`` rises at the edge that
decides ``pending_left``, so a status word that reads idle shows the final
``pending_left``. For example, with one drive of pin 2, vector 5, accepted
at t+3 and still pending at ``run_stop``, its compare accepted at u+1024,
u+1025 or u+1026 is measured, and group 0's status word (byte address
0x1A40) reads 0x4 after the drain. With the drive left unmatched it reads
0xC.

Control word, reset 0:

==== ============= ==========================================================
Bit  Name          Meaning
==== ============= ==========================================================
0    keep_bins     run start leaves the bins as they are, so they go on
                   accumulating over several runs
==== ============= ==========================================================

With ``keep_bins`` set, a bin can also be preloaded between runs through its
words, for example to bring its count near 2^24-1.

Table access at run start and run stop
--------------------------------------

A deskew table is single-port and is read by every record of a run, so a
table access through the configuration bus goes ahead only while the
partition is idle. The partition, not the top, decides this.

* With the last run over, a request sampled by the partition at edge t+2 or
  earlier is still accepted. One sampled at edge t+3 or later gets an error
  until the run and its drain are over. Every RW* write accepted at edge t+2
  or earlier takes effect as if it were made before ``run_start``.
* After ``run_stop`` with no drive left pending, the drain ends at edge u+6.
  A request sampled by the partition at the second edge after the drain
  ends, or at the third after a drain that ends by its time limit, or later,
  is accepted (u+8 when the drain ends at u+6).

At the top, a window or DESKEW_DATA access that the mclk side takes at edge
A (see Register access timing) is sampled by the partition at edge A+3.
Through the clock-domain bridge the host sees this as: an access that gets
an OKAY response has taken effect, an access that the partition refuses
gets an ERROR and has changed nothing, and every measurement of the run
used the entries as they stood at its start. An ERROR can also end an
access during an mclk reset, and such a write may have taken effect (see
Resets).

Top ports
---------

============== ===== ===== ====================================================
Port           Dir   Width Meaning
============== ===== ===== ====================================================
mclk           in    1     measurement clock, 115 MHz
hclk           in    1     AHB clock, 50 MHz, asynchronous to mclk
mrst_n         in    1     mclk domain reset, asynchronous, low active
hrst_n         in    1     hclk domain reset, low active, asynchronous
                           assertion, released synchronously to hclk
scan_en        in    1     scan shift enable
test_mode      in    1     bypasses the mclk reset synchronisers
scan_in        in    35    scan chain inputs
scan_out       out   35    scan chain outputs
drv<g>_valid   in    1     group g drive stream, g = 0 to 3
drv<g>_data    in    64
drv<g>_ready   out   1
cmp<g>_valid   in    1     group g compare stream
cmp<g>_data    in    64
cmp<g>_ready   out   1
run_start      in    1     run start pulse
run_stop       in    1     run stop pulse
ahb_hsel       in    1     AHB-Lite slave select
ahb_haddr      in    16    byte address
ahb_htrans     in    2
ahb_hwrite     in    1
ahb_hsize      in    3
ahb_hwdata     in    32
ahb_hready     in    1
ahb_hreadyout  out   1
ahb_hresp      out   1
ahb_hrdata     out   32
irq            out   1     interrupt, high active, hclk domain
============== ===== ===== ====================================================

The stream ports of group g connect straight to partition g, so the stream
handshake and timing are those of the partition. ``scan_in[7g+6:7g]`` and
``scan_out[7g+6:7g]`` are the chains of group g, bits 33:28 the top's mclk
chains and bit 34 the top's hclk chain.

AHB-Lite slave
--------------

The slave accepts 32-bit accesses only. A transfer (``ahb_hsel`` high,
``ahb_htrans`` NONSEQ or SEQ, ``ahb_hready`` high) with ``ahb_hsize`` other
than 2, an address not word aligned, an unmapped address, or a write to a
read-only register gets an ERROR response and changes nothing. IDLE and BUSY
transfers get a zero-wait OKAY. A transfer whose address phase is sampled
at any hclk edge at which ``hrst_n`` is high, the first edge after its
release included, is taken like any other, so the interconnect needs no
special ``ahb_hready`` handling after a reset.

Every register lives in the mclk domain, so each valid transfer crosses the
clock-domain bridge and ``ahb_hreadyout`` is low in its data phase until the
answer is back. An ERROR response is the usual two cycles, ``ahb_hresp``
high with ``ahb_hreadyout`` low and then high. ``ahb_hrdata`` is zero except
in the cycle that ends a read with OKAY.

Register access timing
~~~~~~~~~~~~~~~~~~~~~~

The mclk side takes a transfer at an mclk edge called A below and has its
answer at edge A+n. The bridge takes one transfer at a time, so no two
accesses ever overlap on the mclk side. n depends only on the access:

=================================================== ===
Access                                              n
=================================================== ===
ID, CAPTURE, STATUS, IRQ_STATUS, IRQ_MASK,          1
DESKEW_ADDR
capture log read while the writer is busy (ERROR)   1
capture log read                                    3
LIMIT, FAIL                                         5
group window, DESKEW_DATA                           9
=================================================== ===

The figure of 9 holds with the partition's acknowledge three edges after it
samples a request, as in this build. Edge A comes after the AHB address
phase, and the response after edge A+n, each through the bridge's
synchronisers, so AHB sees n only as wait states. A LIMIT or FAIL access
waits about four mclk periods (35 ns) longer than a local register, and a
window access about eight (70 ns) longer.

A write to a local register (CAPTURE, IRQ_STATUS, IRQ_MASK, DESKEW_ADDR)
takes effect at edge A+1.

Register map, byte addresses:

=============== ====== ====================================================
Address         Access Register
=============== ====== ====================================================
0x0000          RO     ID, 0x746D01 in bits 31:8, ``TMU_BINS`` in bits 7:0
0x0004          RW     CAPTURE
0x0008          RO     STATUS
0x000C          W1C    IRQ_STATUS
0x0010          RW     IRQ_MASK, bits 2 and 0, reset 0
0x0014          RW     DESKEW_ADDR
0x0018          RW     DESKEW_DATA
0x0100-0x017C   RW     LIMIT of pin p at 0x0100 + 4p
0x0200-0x027C   RO     FAIL counter of pin p at 0x0200 + 4p, bits 23:0
0x1000-0x4FFF   cfg    group g window at 0x1000 + 0x1000 g, word address
                       haddr[11:2] of that partition's configuration space
0x8000-0x8FFF   RO     capture log, entry i word w at 0x8000 + 8i + 4w
=============== ====== ====================================================

Bits outside the listed fields of a register or configuration word read as
zero, and writes to them are ignored.

An access to a group window is passed to that partition's configuration bus
and answered with its ``cfg_error`` and ``cfg_rdata``. The reset order
keeps requests away from a partition that is leaving reset (see Resets and
Partition ports).

CAPTURE, reset 0:

==== =========== ============================================================
Bit  Name        Meaning
==== =========== ============================================================
0    enable      results of the selected group go to the log
2:1  group       selected group
3    fails_only  log only results that fail their limit check
==== =========== ============================================================

STATUS:

====== ============ ==========================================================
Bits   Name         Meaning
====== ============ ==========================================================
0      running      the top's run state, from t+1 to u
1      capturing    enable is set and the log is not full
2      full         the log holds 512 entries
3      idle         the log writer is idle, so the log can be read
13:4   count        entries written since capture was enabled, 0 to 512
19:16  reserved     read as zero
====== ============ ==========================================================

Every other bit of STATUS reads as zero.

IRQ_STATUS and IRQ_MASK have one bit for each event. A status bit is set by
its event and cleared by writing 1 to it.

==== ============ ============================================================
Bit  Name         Event
==== ============ ============================================================
0    full         the log became full, set at the edge of its 512th write
1    reserved     reads as zero in both registers, a write has no effect
2    fail         a result failed its limit check, set two edges after its
                  check edge (e+8 for a compare accepted at edge e)
==== ============ ============================================================

A bit whose event comes at the edge of a write that clears it stays set.
``irq`` is an hclk flop, high while any bit of IRQ_STATUS AND IRQ_MASK is
set. It changes at the third or fourth hclk edge after the mclk edge that
follows a change of IRQ_STATUS AND IRQ_MASK, or after ``mrst_n`` falls.

LIMIT of pin p, reset 0xFFFF0000: bits 31:16 high, bits 15:0 low. A result
fails when its range flag is set, or delay < low, or delay > high. The
check edge of a result is e+6 for its compare accepted at edge e, and the
result is checked against its pin's word as it stood before that edge. A
LIMIT write taken at edge A is written at edge A+3, so every result checked
at edge A+4 or later uses the new word and every result checked earlier the
old one. Both halves come from one word, so a result never sees a mix of
old and new halves. A run start leaves the limits as they are.

FAIL of pin p counts the results of the run that fail their limit check, in
bits 23:0, and bits 31:24 read as zero. It saturates at 2^24-1
(16,777,215), where further failing results leave it. The counter counts a
result at its check edge. Every FAIL counter is cleared at edge t+9. No
result is checked at that edge: the previous run's last result is checked
at edge t+8 at the latest (its compare accepted at t+2) and the new run's
first at edge t+10 at the earliest (its compare accepted at t+4, one edge
after the run's first drive). A counter that stood at 2^24-1 therefore
reads 0 after edge t+9 until the new run's first failing result.
A FAIL read taken at edge A returns the count as it stood after edge A+2,
which includes every result checked at edge A+2 or earlier and none checked
later. A read with A+2 before t+9 therefore returns the previous run's
count, including a result checked at t+8, and one with A+2 at t+9 or later
the new run's. FAIL is read-only,
so a write gets an ERROR from the slave and never reaches the counter, at
a run start as at any other time.

DESKEW_ADDR, reset 0: bits 7:0 entry, bit 8 table (0 drive, 1 compare),
bits 10:9 group. A read or write of DESKEW_DATA is passed to that table
entry of that group and, when it is answered OKAY, the entry field counts up
by one at edge A+9, wrapping from 255 to 0. An ERROR leaves DESKEW_ADDR as
it was.

Capture log
-----------

The log holds 512 entries of 64 bits.

====== ====== ==============================================================
Word   Bits   Field
====== ====== ==============================================================
0      31:16  vector
0      15:0   delay
1      31:12  timestamp, edges from t to the edge that wrote the entry
1      11     fail
1      10     range
1      9:6    tset
1      5      polarity
1      4:0    pin, 8g + pin within the group
====== ====== ==============================================================

Writing CAPTURE with enable set, when it was clear, empties the log (count
0, full 0). Writing it with enable set when it was already set changes group
and mode and keeps the log. A CAPTURE write taken at edge A takes effect at
edge A+1, and every result checked at edge A+2 or later is taken under the
new value. Each result of the selected group (or each failing one, with
fails_only) is taken into that group's FIFO at its check edge. The two
groups on each side of the log macros share a merge register (groups 0 and
1 west, groups 2 and 3 east), and the log writer writes the entry that
reaches it into the log at the next free index.

Since only one group is selected, at most one result is taken at an edge.
The writer never waits, because the log cannot be read during capture. So
every stage of the path holds at most one entry and passes it on at the
next edge: each FIFO and each merge register is one entry deep, and no
result is held back. A taken result is lost only when the log fills
before it is written.

==== ==========================================================
Edge Capture path of a compare accepted at edge e
==== ==========================================================
e    compare accepted by the partition
e+4  result on ``res_*``
e+5  top input register of the group's limit check
e+6  check edge: limit compare, FAIL counter, FIFO write
e+7  merge register of the group's side
e+8  log write
==== ==========================================================

* A result taken at its check edge c is written to the log at edge c+2,
  unless the log is full by then. A compare accepted at edge e is thus
  written at edge e+8, and its timestamp is e+8-t, modulo 2^20. An entry
  written at edge t+11 or later counts from t, and one written earlier still
  counts from the previous run's start.
* The log holds its entries in the order of their check edges. After a
  change of group, the old group's results taken up to edge A+1 are still
  written, ahead of the new group's.
* When the log becomes full at edge F, with the result checked at edge F-2,
  it freezes. Nothing more is written until capture is enabled again.
  Results taken at edges F-1 and F are lost, and no result checked at edge
  F+1 or later is taken.
* Clearing enable stops new results from edge A+2 on. Results taken up to
  edge A+1 are still written, the last of them at edge A+3.
* Writing CAPTURE with enable set when it was clear empties the log at edge
  A+1. Every entry of an earlier capture has been written or lost by then,
  so the new log holds only results checked at edge A+2 or later.
* The log writer is idle when the log is full or enable is clear. A read of
  the log is answered only then. A read while the writer is busy gets an
  ERROR, so the host can never slow the writer. A read never meets a write,
  because the last entry after enable is cleared is written at edge A+3 of
  the clearing write, and the bridge takes its next transfer at edge A+5 at
  the earliest.

Resets
------

Each domain has its own reset, low active and asserted asynchronously.
``mrst_n`` resets every mclk register of the top and every partition. It is
released through a two-flop synchroniser in the top and in each partition,
which ``test_mode`` high bypasses. ``hrst_n`` resets every hclk register
directly and must be released synchronously to ``hclk``, as AHB-Lite
requires of HRESETn. The flops that drive SRAM macro inputs, and the top's
flops that drive a partition's request inputs, clear from an edge reset: a
flop behind the synchroniser with no asynchronous clear, which falls at the
first mclk edge that sees the reset, so that they are cleared at the edge
after it. The flops that feed them are cleared at an mclk edge too. So an
mclk reset never changes a macro input between clock edges, and the first
edge after ``mrst_n`` falls either performs a write whole or presents none.
SRAM contents (deskew tables, pending store data and the log)
are kept through a reset, and every entry written before an mclk reset reads
back as written. The bin map, limits and registers take their reset values.

A reset of the mclk domain alone:

* clears the run, the pending bits, the bins, the counters, the FAIL
  counters, the FIFOs and the merge registers, and drops every record and
  result in flight;
* lowers ``drv<g>_ready`` and ``cmp<g>_ready`` at the first mclk edge after
  ``mrst_n`` falls and holds them low until it is released;
* answers every AHB transfer with an ERROR as soon as the hclk side sees the
  reset, and ends a transfer that is waiting for the mclk side with an
  ERROR. No write is ever performed twice or at another address.

A table write that meets an mclk reset needs care. A window or DESKEW_DATA
write taken by the mclk side at edge A is sampled by the partition at edge
A+3 and reaches the table's macro at edge A+4. An mclk reset asserted before
edge A+2 leaves the entry unchanged, and one asserted after edge A+2, which
the edge reset first sees at edge A+3, leaves it written. A reset asserted
at edge A+2 itself does one or the other, and never changes another entry. The transfer ends with an ERROR in both cases when the reset
comes before the answer leaves the mclk side at edge A+9, and DESKEW_ADDR is
reset. A window write to a bin, the bin map or the control word reaches its
register at edge A+5, which the reset clears in any case. The host must
read back or rewrite the entry of a deskew write that an mclk reset ended
with an ERROR.

A reset of the hclk domain alone:

* leaves the run, the statistics and every mclk register alone;
* holds ``ahb_hreadyout`` high and ``ahb_hresp``, ``ahb_hrdata`` and
  ``irq`` low while ``hrst_n`` is low;
* drops a transfer in progress. A write that had reached the mclk side takes
  effect, one that had not does not, and no access is performed twice or at
  another address.

Each side of the bridge sees the other side's reset through a synchroniser
of its own, so no register of one domain is cleared asynchronously by the
other domain's reset. While a side sees the other in reset, it takes no
request and keeps its handshake toggles equal to the other side's reset
values. The hclk side's synchroniser is not reset by ``hrst_n``, so a
transfer taken right after an hclk reset sees the mclk side as it is. It
gets an ERROR only while the mclk side is in reset.

The minimum length of each reset is 16 hclk periods (320 ns, which is 37
mclk periods), for both ``mrst_n`` and ``hrst_n``, alone or together. It
covers the other side's synchroniser (three cycles of its clock), the
longest mclk access (ten mclk cycles, a window access) and the release of
the mclk reset synchroniser, with margin. Both clocks must run during a
reset. Outside a reset either clock may stop, and an AHB transfer waits
until both run.

``mrst_n`` resets the top and every partition together, and nothing else
lowers ``drv<g>_ready``. Let r be the first mclk edge after ``mrst_n``
rises. Every partition's ``drv_ready`` is high by edge r+3, and the first
stream record is taken at the first edge at which ready is high. A pulse on
``run_start`` or ``run_stop`` before edge r+3 may be ignored. The bridge's
mclk side, which must first see its own release and then a request toggle
through its synchroniser, takes its first access at edge A = r+6 at the
earliest. That access reaches the partition's ``cfg_req`` at edge A+2,
when its ``drv_ready`` has been high for at least five edges.

Requests that meet
------------------

==================================== ============================================
Case                                 Outcome
==================================== ============================================
drive and compare to one slot at one compare first, then drive
edge
drive to a pending slot              old drive counted missing, new one pending
compare 0 edges after its drive      does not see it (see Pairing)
compare 1 or more edges after its    sees it, measured when the vectors agree
drive
deskew access against a run          accepted only while idle, else ERROR, entry
                                     and DESKEW_ADDR unchanged
bin read during its update           word 0 snapshot before that edge's update
bin, bin map or table write in a run ERROR, nothing changes
two register accesses                never overlap, the bridge takes one at a
                                     time
LIMIT write while results flow       results checked at A+4 or later use the new
                                     word, earlier ones the old, never a mix of
                                     halves
LIMIT write at a run start           takes effect, a run start leaves the limits
                                     alone
FAIL read while its counter counts   the count after edge A+2
FAIL read at a run start             previous run's count when A+2 is before t+9,
                                     else the new run's
FAIL write, at any time              ERROR, counter unchanged
failing result at a FAIL counter of  counter stays at 2^24-1
2^24-1
old run's last result, checked at     counted in the old run's count, which a
t+8                                  read with A+2 = t+8 returns
new run's first result, checked at   counted from zero
t+10
FAIL counter at 2^24-1 at a run      reads 0 from t+9 until the new run's first
start                                failing result
IRQ_STATUS clear and an event of     bit stays set
that bit at one edge
log read during capture              ERROR
results of two groups at             each written two edges after its check
consecutive check edges              edge, in check order
change of capture group              old group's results taken up to A+1 are
                                     written, ahead of the new group's
CAPTURE write while results flow     results checked at A+2 or later under the
                                     new value
capture enabled again                log emptied at A+1, holds only results
                                     checked at A+2 or later
results taken at F-1 and F, log full never written
at F
log read after enable is cleared     answered, every entry already written
mclk reset during a window or        ERROR, entry written when the reset comes
DESKEW_DATA write                    after A+2, unchanged when it comes before
reset of one domain during a bridge  see Resets
transfer
run_start and run_stop at one edge   run_stop ignored
run_start during a drain             drain ends, new run starts
==================================== ============================================
