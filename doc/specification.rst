Ledbury-CEE specification
=========================

Ledbury-CEE is the stateless TCP connection emulation engine of one 400GbE
port. It answers each received segment from the keyed hash of its tuple and
echoed counter, and opens connections on its own from a timer wheel. What is
seen at the ports and registers is specified in the interface specification.
This note gives the structure, pipeline and partition ports, and derives the
sizes, clocking, reset, outlines and power plan that follow from them. The
floorplan as built and its measured figures are in the floorplan note.

Structure
---------

=========================== ========== =============================================
Unit                        Level      Function
=========================== ========== =============================================
``cee_rx_classifier``       cee_top    Receive port, slot marks and egress credit,
                                       index and stray check, profile SRAM
``cee_crossbar``            cee_top    Hub with request counts and tokens, stations,
                                       merge, egress FIFO, transmit port
``cee_stats``               cee_top    Two statistics SRAMs, one update per merge slot
``cee_config``              cee_top    Top registers, answers for top targets
``cee_hash_lane``           cee_part   HalfSipHash-1-3, one operation per cycle
``cee_bitmap_ctrl``         cee_part   Four bitmap SRAMs, read-modify-write
``cee_timer_scan``          cee_part   Timer wheel SRAM, scanner visits, sends
``cee_tx_queue``            cee_part   Holding queue, token reservation
``cee_part``                cee_part   Partition registers, reply build
=========================== ========== =============================================

SRAMs sit behind ``cee_sram_profile`` (64 x 256), ``cee_sram_counter``
(256 x 64, statistics and timer wheel) and ``cee_sram_bitmap`` (256 x 128).
Clock gates sit behind ``cee_clock_gate``.

Pipeline
--------

Cycle numbers count from the cycle c0 in which a segment is taken at the receive
port. Each line is one register stage.

===== ======================= ==================================================
Cycle Where                   Stage
===== ======================= ==================================================
c1    classifier              port register, stray check, profile SRAM address
c2    classifier              profile SRAM read data, index and fields
c3    crossbar                hub station, token steering
c4    crossbar                detour station
c5    crossbar                partition-edge station, drives ``seg_in``
c6    partition               input register (P0)
c7    partition               hash lane stage 1 (message XOR and first half-round)
...   partition               one half-round per stage
c22   partition               stage 16, last half-round, digest and ACK compares,
                              bitmap read address
c23   partition               bitmap read data, next phase, bitmap write, reply
                              flags and event code, silent outcome to the queue
c24   partition               output register: quiet outcome, reply fields and
                              the reply flags and event code
c25   partition               reply laid over the quiet outcome into the output
                              station at the side B pins, drives ``seg_out``
c26   crossbar                hub station, merge into the egress FIFO
c27   crossbar                egress FIFO entry
c28   crossbar                transmit port register, ``tx_valid``
===== ======================= ==================================================

The reply latency L is therefore 28 cycles for every partition, one cycle inside
the specification's limit of 29. The detour station at c4 is needed only on the
route to the north-east partition, around the monitor keep-out, and every route
has it so that L is the same everywhere.

The bitmap SRAMs stand in the partition's outer corner and its side B pins at
the inner corner, so the reply's late selects and the bus to the pins do not
fit one cycle together. The partition therefore registers its reply twice,
once near the SRAM channels (c24) and again at the side B pins (c25), and the
hub takes each partition's output in one station of its own (c26), where the
earlier plan had an edge station and a detour station on this side.

In c23 the phase arrives late, after the SRAM's clock-to-output with its
derate and a 64:1 selection in every bank: about 450 ps into the cycle at SS
on the routed partition of b2673d9, an estimate that rests on the SRAM's
typical view with 10% either way. That partition built the whole reply behind
the phase in the same cycle and missed setup by 213 ps at SS into the output
register (its sign-off's ``timing/func/SS/setup.rpt``). So c23 now only does
what needs the phase:

* the read-modify-write merges the next phase into the read word and writes
  it back in the same cycle, as before;
* the phase of the segment's bank sets the reply flags (reply at all, and the
  SYN_SENT, CLOSED or OPEN, and FIN acknowledgment selects) and the event
  code, about twenty bits that copies of the segment's bank register select;
* a segment without a reply is silent, and its merge slot may take the
  holding queue's head, whose register takes that in this cycle as before.

The output register (c24) holds the quiet outcome, the reply's fields (index,
acknowledgment, both acknowledgment candidates, timestamps, request) and the
c23 flags and event code. Every field of a reply is the same for every phase
except the acknowledgment, of which both candidates are registered. In c25 the
registered flags lay the reply over the quiet outcome on the way into the
output station, so the queue and the overlay act on the same decision. The
station's inputs come from registers only, so the overlay and the bus across
the partition share c25. The partition's ports change in neither content nor
cycle: ``seg_in`` is taken in c6 and ``seg_out`` driven from c25, as before,
and the reply latency stays 28 at every partition. The run record of the
rebuilt partition gives the slack of both c23 paths that remain, the
write-back into the SRAM and the silent outcome into the holding queue.

The hash lane takes one half-round per stage. A HalfSipRound is two dependent
32-bit additions with their XORs, and synthesis at the slow corner put a whole
round at about 900 ps before scan, uncertainty and OCV, so a full round per
cycle does not fit 840 ps. Sixteen half-round stages hold the eight rounds of
HalfSipHash-1-3 (five compression rounds for four message words and the length
word, three finalization rounds). The ACK compares fit in the last stage,
because its half-round ends in parallel additions and a compare needs no carry
chain. It tests whether digest plus offset equals ``ack_in`` from the operand
bits and ``ack_in`` alone. There are three compares, for the offsets 1,
``1 + R`` and ``2 + R``, and the two offsets with R are added before the lane.
CLOSED and FIN_SENT share the offset ``2 + R`` and so share one compare.

The bench's latency run measures L at each partition, and the floorplan note
gives the figures.

Egress FIFO depth
-----------------

The receive port takes one egress credit in every accept cycle in which
``rx_ready`` is high, before it knows whether a descriptor comes, and the credit
returns once the entry that it reserved has been read into the transmit port
register. With one admission per slot and ``tx_ready`` high, the FIFO must hold
every credit in flight. In the top's RTL a credit makes this round trip:

===== ======================================================================
Cycle Step
===== ======================================================================
c0    Accept cycle with ``rx_ready`` high, the credit is taken
c26   The merge writes the reply or answer into the FIFO at the end of the cycle
c27   The entry is read into the transmit port register at the end of the cycle
c28   ``tx_valid`` is high, and the registered read leaves the east arm
c29   The read passes one more station to the receive port, and the credit
      counter adds it at the end of the cycle
c30   Accept cycle in which the returned credit can raise ``rx_ready``
===== ======================================================================

A credit is therefore out for 30 cycles, or 15 slots. A read of a statistics
counter writes its answer one cycle later, in c27, so its credit is back at
the end of c30 and the first accept cycle that can use it is c32, 32 cycles
or 16 slots after admission. A slot that writes nothing (a silent outcome, or
a grantable slot that no partition took) returns its credit through its own
station no later than a FIFO read does.

============================== ========== ======= ===========================
Traffic                        Round trip Entries Margin at ``EGRESS_DEPTH``
                                          needed  = 18
============================== ========== ======= ===========================
Replies, sends and answers     30 cycles  15      3
Statistics counter reads       32 cycles  16      2
============================== ========== ======= ===========================

``EGRESS_DEPTH`` is 18 in ``cee_top``, which leaves two to three entries of
margin. The bench's workload run holds ``tx_ready`` high and admits 2,400
descriptors in 4,800 cycles, while the transmit port sends 3,424 replies and
sends in 6,848 cycles, 595.2 Mpps each way (``signoff run
signoff/cee_top.toml --only bench`` on commit 85a673e, figures
``bench_rx_segments``, ``bench_rx_window_cycles``, ``bench_tx_segments`` and
``bench_tx_window_cycles``).

Holding-queue depth
-------------------

The holding queue takes the sends that the scanner starts in hash-lane cycles
that no descriptor uses, when no token is there to carry them. They wait until
a token or the merge slot of a silent outcome takes them. The queue has
``QUEUE_DEPTH`` + 8 entries, which queued and in-flight items share. The
scanner starts such a send only while two entries are free, or three while a
visit is asked for or in progress, so that the next visit always finds an
entry for its timeout report and held sends never hold back the next word.

The eight entries are for sends in the lane. Under receive traffic in every
accept cycle, a send starts at most once a slot, in the free lane cycle, and
holds its entry for about ten slots: the 16 lane stages, the digest's cycle and
the wait for a silent merge slot. Eight entries beside a depth of at least 4
keep a hashed send at the head for nearly every silent slot. A token starts a
fresh send at its own stage whenever the scanner offers one and takes a queued
item only when the oldest unreserved item is a timeout report, the scanner
has none to offer, or four tokens in a row have passed over that item
since the head last left, because a reserved item holds its entry for the 17 cycles to the token's merge
slot, and a silent slot takes the head only while no reservation is
outstanding. So with receive idle every token yields a send, with silent
receive traffic every merge slot takes the queue's head, and with the two
mixed both do, whatever the depth. The count of passing tokens starts again
whenever the head leaves, so under mixed traffic the silent slots keep it
low. An item reserved earlier leaves up to 17 cycles after the next item
becomes the oldest unreserved one, so a busy scanner that offers a send to
every token still lets the queue's sends out, one every 17 cycles and five
tokens at worst.

``QUEUE_DEPTH`` (4, and every depth from 4 to 7 builds) sets how many hashed
sends can wait while received traffic holds every slot with replies,
``QUEUE_DEPTH`` + 7 in all. That is burst absorption. The queue that holds them
has ``QUEUE_DEPTH`` + 8 entries, 12 at the default depth and 15 at depth 7,
where the requirements bound the holding queue at 4 to 7 entries, so the
queue as built misses that bound (README, table of targets).

We measured one partition sending alone at each accepted depth with the rate
scenario of the partition testbench (``python3 tests/unit/part/part_check.py
--scenario rate --depth N`` in CI's run at commit b0d547c). The scenario makes two groups
of CLOSED connections due and leaves every slot free.

===== ======= ======= ==============
Depth Sends   Slots   Sends per slot
===== ======= ======= ==============
4     2,048   2,048   1.000
5     2,048   2,048   1.000
6     2,048   2,048   1.000
7     2,048   2,048   1.000
===== ======= ======= ==============

Under silent receive traffic the bench's ``silent_rate`` run gives the same
rates at every depth from 4 to 7 (``tests/run_depth.sh`` in CI's run at commit b0d547c),
as SYNs of the sending partition a slot:

==================================================== ===================
Receive traffic                                      SYNs a slot (Mpps)
==================================================== ===================
Silent segments to the sending partition, 1,300      0.982 (584.7)
slots
Silent segments spread at random over four sending   0.989 (588.8)
partitions
Silent segments with one slot in 2 idle              0.989 (588.8)
Silent segments with one slot in 8 idle              0.989 (588.8)
Silent segments with 10% of slots idle at random,    0.995 to 0.996
3,300 slots                                          (592.4 to 592.7)
==================================================== ===================

No send starts in the cycle in which a visit counts its timeouts, and under
silent traffic in every slot such a cycle is often the slot's only free lane
cycle (design review, R4-2), so a silent stream stays just under one a slot.

With receive idle and a group due in every wheel slot, the scanner offers a
send to every token. The bench's ``held_send_wait`` run then measures the
longest wait of a held send, from the first later send's SYN to its own: 584,
640, 704 and 760 cycles at depths 4 to 7 against the run's bound of 1,024
(the same runs).

At the top, the bench's ``send_alone`` run sends 2,048 in 4,096 cycles at the
default depth, 595.2 Mpps. The partition's default comes from the macro
``CEE_QUEUE_DEPTH``, which is 4 unless the build defines it. The hardened
partition and the top's own synthesis never define it, so the partitions stand
at 4 as a hardened block must; the top-level depth run (``tests/run_depth.sh``)
defines it for its bench build alone.

An entry holds 50 bits rather than a descriptor: the report flag, the send
kind, the index, and the digest or a report's timeout count. Three flags mark
it held, its value present and its digest hashed before an address write.
Each step of depth therefore costs 53 flops. An entry keeps no counter value.
The held sends carry increasing counter values, and each entry keeps a skip of
two bits, the number of sends that tokens started between it and the held send
before it. The queue keeps the counter value of the last send that left and
adds one and the head's skip. A counter write, a key write or a fourth send
started by a token while sends are held breaks that sequence, and then the
scanner starts no send into the queue until they have left. The plan's estimate of
25,000 cells a partition came nearest at depth 4, and the rate runs above read
one send a slot at 4 as at 6, so the default is 4. That is two fewer sends
that can wait while received traffic holds every slot; no bench run measures
that burst absorption. The partition stops elaboration at a depth outside 4
to 7.

Partition ports
---------------

``seg_in_data`` and ``seg_out_data`` are the partition's own formats. Every
``seg_in`` descriptor yields exactly one ``seg_out`` descriptor 20 cycles later
(c5 to c25), and a partition never drives ``seg_out_valid`` otherwise.

======================= ===== ===== ================================================
Port                    Dir   Width Function
======================= ===== ===== ================================================
``clk``                 in    1     Clock
``rst_n``               in    1     Synchronous reset from the top's reset tree
``seg_in_valid``        in    1     Descriptor or token from the hub
``seg_in_data``         in    256   See below
``seg_out_valid``       out   1     Descriptor to the merge
``seg_out_data``        out   256   See below
``seg_out_req``         out   1     One pulse per announced send or timeout report
``scan_en``             in    1     Scan shift enable
``scan_in``             in    M     Scan chain inputs
``scan_out``            out   M     Scan chain outputs
======================= ===== ===== ================================================

``seg_in_data``:

======= ============== ================================================
Bits    Field          Meaning
======= ============== ================================================
255:254 type           0 segment, 1 configuration, 2 token
253:238 connection     ``index[15:0]``
237:222 request_length R from the profile
221:190 seq            Segment fields as received
189:158 ack
157:126 tsval
125:94  tsecr
93:78   length
77:72   flags          URG, ACK, PSH, RST, SYN, FIN
71:0    --             Zero
======= ============== ================================================

For a configuration packet the fields are ``[253]`` write, ``[247:240]`` tag,
``[239:224]`` address and ``[127:0]`` data, as in the receive descriptor. A token
carries only its type.

``seg_out_data``:

======= ============== ================================================
Bits    Field          Meaning
======= ============== ================================================
255     egress         A segment for the transmit port (reply or send)
254     supplied       The slot serves one announcement (send or timeout report)
253     answer         A configuration answer
252     event_valid    A receive outcome is counted
251:248 event          Receive event code
247     send_kind      0 ``syn``, 1 ``syn_resend`` (with supplied and egress)
246:240 timeouts       Count of a timeout report, 0 when none (with supplied)
239:224 connection     ``index[15:0]`` of the segment
223:192 seq            Segment fields for transmit
191:160 ack
159:128 tsval
127:96  tsecr          For a send, ``remote`` of its tuple
95:80   length
79:74   flags
73:48   local          For a send, ``local[31:6]`` of its tuple, else undefined
47:42   lport          For a send, ``lport[15:10]`` of its tuple, else undefined
41:26   rport          For a send, ``rport`` of its tuple, else undefined
25:0    --             Zero
======= ============== ================================================

A send carries the address values that its ISN was hashed with, and the merge
builds its tuple from them with a zero ``tsecr``. A reply's tuple comes from
the top's registers, as the merge held them when the reply's segment was
admitted.

For a configuration answer ``[247:240]`` is the tag, ``[239:224]`` the address,
``[223]`` the write bit, ``[199:192]`` the status and ``[127:0]`` the data, and only
``answer`` of bits 255:252 is set.

The hub decrements a partition's count when it sends a token and when a merge
slot owned by a received segment arrives with ``supplied`` set, and increments
it again when a token's merge slot arrives without ``supplied``. A token can
find nothing to serve when a silent slot has just served the item it was
granted for. The count is signed and can stand below zero until that token's
slot returns, and a token is granted only while the count is above zero. A
count clamped at zero would instead lose one announcement whenever a new one
reached the hub before the silent supply did, and that item would wait for an
unrelated later announcement.

Decisions in the model and RTL
------------------------------

The reference model works at descriptor level. It has no slots, tokens,
holding queue or reset timing, so the slot, token and reset rules are checked
by the top-level bench alone. The model and the RTL settle these points, which
the interface leaves to the implementation or states only by its outcome:

* A send takes the counter's present value, and the counter then advances.
  The first send after a counter write therefore carries the value written,
  with the key-select bit in bit 31.
* CLOSED and FIN_SENT check against the same offset, ``2 + R``, and share one
  compare in the hash lane.
* The address and tick registers store their full width and read back what
  was written, even where only some bits are used (``local_base`` keeps bits
  7:0, ``lport_base`` bits 9:0 at the top and in every partition, and a
  partition's ``local_address`` bits 5:0).
* A read of a target or address that does not exist answers status 1 with
  zero data. A write to one changes nothing and its answer returns the written
  data with status 1. Targets 8 to 15 are answered by the top's decoder.
* The top keeps two copies of its address registers. The classifier's copy
  changes in the write packet's own c1, so the next admitted segment is checked
  against the new value. The copy that builds reply tuples changes when the
  write's answer leaves the merge, so replies already in flight keep the tuple
  under which their segments were admitted.
* A scanner visit takes the words of a group in order, word w in bank
  ``w[1:0]``, and waits while a segment holds that bank. Continuous segment
  traffic in one bank therefore holds the scan back. At most one tick is held,
  so the wheel slows and never skips a slot.

Clocking and modes
------------------

There is one clock, port and SDC clock ``clk``. Mode ``func`` runs it at
840 ps and mode ``shift`` at 10 ns with ``scan_en`` held at 1. There are no
other clocks and no asynchronous inputs, so the design has no clock-domain
crossing. Both modes carry 25 ps of setup and 8 ps of hold uncertainty and a
5% derate either way. The SRAM models have a typical view only, so their own
arcs take 10% either way. Setup is timed at the slow corner (SS, 0.63 V,
100 C) and hold at the slow and fast corners.

In mode ``func`` both levels hold ``scan_en`` at 0 by case analysis, so no
scan input or scan enable path is a port path of the partition. Shift paths
get their hold repair in a pass of their own under the shift SDC. ``scan_en``
is a constant in both modes, so its own net to the scan flops and clock gates
is not timed in either; the flow buffers it for slew with the case taken off.

Every register group with a common load enable is clocked through
``cee_clock_gate``, which wraps the kit's ICGx1 cell. Its test enable is
``scan_en``, so every gate is open during shift. The latest synthesis of the
partition has 66 clock gates
(``build/cee_part/reports/asap7/cee_part/base/synth_cells.rpt``) and the top's
placement on the partition's first abstract has 50.

The clock tree builder would give the SRAMs, and at the top the partitions, a
tree of their own clocked well ahead of the registers. Their clock pins are
therefore taken off the clock net before the tree is built:

* In the partition each SRAM then joins the nearest ungated leaf of the
  register tree. Its read data leaves 240 ps after its clock, so after the
  tree it may move to another ungated clock net within 30 um. It tries the
  four nets whose drivers' arrivals come closest to splitting the difference
  between its input and read slack, and moves to the one that brings the
  arrival at its own pin, wire included, closest to that point, if that is
  closer than on its own net and the slew at the pin stays under 80 ps.
* At the top each SRAM joins the nearest ungated leaf of the top's register
  tree. The four partition clock pins are driven from one buffer at the hub,
  and delay buffers are added at the root of whichever side is earlier until
  the partitions' registers (pin arrival plus the view's insertion delay) and
  the top's registers arrive within 10 ps of each other at the slow corner.

On the routed partition the registers' clock arrivals at SS run from 312.0 to
606.8 ps (``make targets``), a spread of 294.7 ps that one leaf of the tree
causes by joining clock gates in both SRAM channels across the macros.

Reset and initialization
------------------------

``rst_n`` is synchronous and active low, and the whole engine is one clock
domain, so a reset always resets all of it. The top registers ``rst_n`` next to
its pin, and that pin register clears ``rx_ready`` and the port handshake
registers directly. It also clears a four-stage stretch, which holds the
internal reset low for four cycles after the pin register rises again, so
even a one-cycle pulse at the pin holds the tree low for longer than the tree
takes. The stretched reset and the classifier's own branch also clear
``rx_ready``, so after a one-cycle pulse it cannot rise while the tree is low.
The stretched reset feeds a two-stage registered tree with one branch
per partition and one branch for each top unit (classifier, crossbar,
statistics, configuration). A partition's branch has its first stage at the
top and its second at the partition's ``rst_n`` pin, inside the partition, so
that the reset reaches the partition's logic from a register and not from a
port (the partition's port skew counted every register that ``rst_n`` reached
before, its sign-off of b2673d9). The branch keeps its two cycles, so each
partition starts its sweep in the same cycle as before. The port handshake
registers are cleared by the pin register and by the stretched reset
together, so after a one-cycle pulse neither ``rx_ready`` nor ``tx_valid``
rises while the tree is low. Synthesis keeps every branch register apart, since
it had merged them into one register that drove all the reset loads (commit
e38bd3d).

When its branch releases, each partition sweeps its 256 bitmap rows and wheel
slots, and the classifier counts 272 cycles. The classifier's branch has the
same depth as the partitions', and the 16 extra cycles cover the partitions'
own reset registers. The same count clears the profile SRAM in its first 64
cycles and both statistics SRAMs in 256. ``rx_ready`` stays low until the count
ends and then rises on the slot phase, as section Reset and initialization
of the interface specification gives. The merge takes partition outputs only in slots that the
receive port marked after the reset, so nothing admitted before it reaches the
egress FIFO.

Outlines
--------

Utilization is standard-cell area over the core less the SRAMs and their 2 um
halos, and the partition is sized for 54% at RTL freeze. The first synthesis
of the partition placed 4,638 um2 of cells in the 6,881 um2 of free core of that
outline, 67% (run record *Partition outline from the first synthesis*). At 54%
the same cells need about 8,590 um2 of free core (4,638 / 0.54, computed).

We first grew the outline by about 6.2% in each direction, keeping its aspect
ratio, to 143.424 x 124.200 um. Global routing never converged in it: the five
SRAMs block M1 to M4 over most of the core's width in its lower 86 um and M5
runs north and south, so every east-west wire runs in the band north of the
macros, which was 36 um tall there (run record *Partition reply station, local
bank logic and a taller outline*). The outline is therefore 129.600 x
142.560 um, taller than wide, with a 52 um band and 13 um channels. Both sides
lie on the site and row grid and are multiples of the M4 and M5 pitch, and the
core keeps a 2.16 um margin on every side, so the SRAM pins sit on M4 tracks.
The free core is 9,451 um2, and the RTL of 9a1df95 placed there at 52.1%
(4,924 um2), which leaves room for the clock tree and hold buffers on the way
to 54%.

The specification's partition area is at most 18,200 um2, the 129.600 x
140.130 um that 54% gave at freeze. At 129.600 x 140.400 um, the tallest
multiple of 2.16 um within it, the band is 50 um, and global routing of the
third review's RTL ended with 2,486 overflowed edges, on M2 and M4 over the
SRAMs west of the wheel (run record *Partition rebuild of the third review*).
The partition is therefore 127.440 x 142.560 um (18,168 um2): the band keeps
its 52 um and the core loses 2.16 um east of the wheel SRAM. There the flow of
7e33319 places 4,842 um2 of cells in 9,153 um2 of free core, 52.9% (``make
part-check-floorplan`` on its placed database), and global routing ends
without overflow.

The top follows from the partition. Its width is two partitions and an arm of
at most 12 um, rounded down to whole sites (0.054 um), and its height is two
partitions and a spine of 60 um, rounded down to whole rows (0.27 um):

========= ============================ ================ =================
Level     Rule                         Planned          Built
========= ============================ ================ =================
cee_part  54% of measured cell area    135 x 117 um     127.440 x 142.560 um
cee_top   width 2 x part + 12 um       282 um           266.868 um
cee_top   height 2 x part + 60 um      289 um           345.060 um
========= ============================ ================ =================

The first top floorplan was built on the planned partition at
281.988 x 289.170 um, and the top on the partition's first abstract at
298.836 x 303.210 um (run records *Top floorplan, first build* and *Top
placement on the partition's first abstract*). With the taller partition the
top is 266.868 x 345.060 um and no longer near square, its height 1.29 times
its width. We accept this, because the plan's near-square die rested on a
partition outline that cannot be routed on M1 to M5. With this partition the
monitor keep-out needs a horizontal spine of at least 50 um or a vertical one
of at least 60 um, and the only near-square die within 93,000 um2 is about
319.7 x 290.8 um with the vertical spine; built to global routing, it
overflowed and missed setup on the port paths (run record *Near-square
top*).

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit 439cff4, and the five cases of the second plan
review needed no change at freeze: each is shown by its bench test, which
fails on a copy of the RTL with the case put back (section Second review of
the design review). The third review (section Third review of the design
review) changed the RTL after freeze, each change for a line of a sign-off
report of the routed partition of b2673d9:

======================================= ==============================================================
Change                                  Report line
======================================= ==============================================================
Reply laid over the quiet outcome a     ``slack``, ``timing/func/SS/setup.rpt``: -0.2131 slack into
cycle later (``cee_part.sv``)           ``u_output.q[187]`` from ``u_bitmap.g_bank[0].u_sram.u_macro``
Reset pin register in the partition,    ``clocks``, ``port_skew/func/SS/clk``: 0.091159 ns, 903 of
one stage less in the top's partition   6729 port registers over
branch (``cee_part.sv``,
``cee_reset_tree.sv``)
Holding-queue depth 4 by default, its   ``size``, ``synth_cells``: 29,011 cells against the plan's
range checked, entry index sized to the 25,000 a partition
depth (``cee_part.sv``,
``cee_tx_queue.sv``)
The initialization sweep writes zeros,  partition testbench, scenario ``reset_first_cycle``: 14 errors,
not the compare stage's data            bitmap rows 77, 200 and 255 and wheel slot 200 not cleared
(``cee_bitmap_ctrl.sv``,                after a descriptor taken in the first cycle after reset
``cee_timer_scan.sv``)
Timeout flags registered as they are    ``slack``, ``timing/func/SS/setup.rpt`` of the routed partition
read, and counted in the next cycle     of 53a31e3: -0.11224 slack into ``u_scan.u_byte_timeouts.q[14]``
(``cee_timer_scan.sv``)                 from ``u_bitmap.g_bank[0].u_sram.u_macro``
Transmit port register and its load     ``slack``, ``timing/func/SS/setup.rpt`` of the routed top of
select in a module kept through         53a31e3: -0.0374 slack into ``u_crossbar.u_egress.tx_data[217]``
synthesis (``cee_egress_fifo.sv``,      from ``tx_ready``, through an OR3x1 of the FIFO's head tree
``cee_port_register.sv``)               driving 26 fF
======================================= ==============================================================

The timeout change keeps the visit's four cycles: the 64 flags load in the
read cycle, where eight byte counts loaded before, and are counted in the
next, where the byte counts were added. It adds 32 registers. Counting them by
fours in the read cycle instead (6b542e2) met setup at global routing, but
that layout needed 14 um channels and its detailed routing had 87 markers
after 13 of 26 passes and 4 h 20 min, so we returned to this form (run
record *Partition: closure round on the release's misses*). The port
register change leaves its function as it was; its registers are now named
``u_crossbar.u_egress.u_port/q``.

At freeze the partition's standard cells take 4,924 um2 placed and 5,293 um2
routed, with the tree and hold buffers (``make part-check-floorplan`` on the
placed database and ``make targets`` on the routed one of 3ba94f2). The SRAMs
and their halos take 7,868 um2 of the 17,319 um2 core. With the width kept,
54% gives these outlines, computed from the measured areas:

The top's own cells take 5,745 um2 of the spine's 9,392 um2 of rows when
placed on the routed partition's views, 61.2% (``make top-utilization`` on the
placed database of aceeb84, taps included). At 54% they need 10,639 um2 of
rows, which a spine about 4.6 um taller gives, so its 55 um become 60 um:

========= ======================= ================ ======================
Level     Area at 54%             Free core        Outline
========= ======================= ================ ======================
cee_part  4,924 um2 placed        9,119 um2        129.600 x 140.130 um
cee_part  5,293 um2 routed        9,802 um2        129.600 x 145.530 um
cee_top   5,745 um2 placed and    10,639 um2 of    271.188 x 340.200 um
          the first partition     spine rows
          row
cee_top   the same and the        10,639 um2 of    271.188 x 351.000 um
          second partition row    spine rows
========= ======================= ================ ======================

The partition built at freeze, 129.600 x 142.560 um, lay between its two
rows, at 52.1% placed and 56.0% routed. Its height is set by the 52 um band
that carries the east-west wiring, so we keep it. The built top has the 60 um
spine, and the floorplan note gives the utilization of its rows. On the
earlier 55 um spine the top's cells took 61.2% already at placement, and
detailed routing did not converge (run record *Top with a 60 um spine*).

Pins
----

The partition puts side A on its own north edge on M5 and side B on its own
east edge on M4, at a pitch of 0.192 um from 3 um off the inner corner, with
1 um between groups. The top puts receive, clock and reset pins on the west
edge and transmit pins on the east edge, on M4 across the spine, and the scan
pins on M3 in the two arms. The counts follow from the RTL ports and the pin
placement scripts, and the partition's LEF and the top's floorplan database
hold the same counts.

========= ====== ===== ===== =========================================================
Level     Edge   Layer Pins  Ports
========= ====== ===== ===== =========================================================
cee_part  north  M5    280   ``clk``, ``rst_n``, ``seg_in_valid``, ``seg_in_data[255:0]``,
                             ``scan_en``, ``scan_in[19:0]``
cee_part  east   M4    278   ``seg_out_req``, ``seg_out_valid``, ``seg_out_data[255:0]``,
                             ``scan_out[19:0]``
cee_top   west   M4    260   ``rx_data[255:0]``, ``rx_valid``, ``rx_ready``, ``clk``, ``rst_n``
cee_top   east   M4    258   ``tx_data[255:0]``, ``tx_valid``, ``tx_ready``
cee_top   north  M3    109   ``scan_en``, ``scan_in[67:0]``, ``scan_out[67:28]``
cee_top   south  M3    108   ``scan_out[27:0]``, ``scan_in[107:68]``, ``scan_out[107:68]``
========= ====== ===== ===== =========================================================

The partition's 280 pins take 55.6 um of its 129.6 um north edge and its 278
take 54.2 um of its 142.56 um east edge. The partition's supply pins are its 24
VDD and 24 VSS straps on M5.

Power and IR drop
-----------------

Static drop is limited to 2.5% per rail in all, and the drops of the two
levels add, so the limit is shared: at most 0.8% inside a partition and 1.7%
at the top. For the analysis each 256x128 or 64x256 SRAM draws 3 mW and each
256x64 SRAM 2 mW.

The partition's grid has M1 and M2 rails on every row, M3 straps every 5.4 um,
M4 straps at 10.368 um that keep clear of the SRAM pin tracks, and M5 straps at
5.4 um that are its supply pins. The top adds M5 straps over the spine, M6
straps at 5.4 um and M7 straps at 10.8 um over the spine and the arms, an M8
mesh with a strap of each rail every 6 um, and M9 straps under the bumps.

Over each partition the top lays its own M6 and M7, placed from that
instance's supply pins, so that it follows the partition's outline and
orientation. The IR analysis draws a partition's whole current from the middle
of each of its M5 supply pins, and the drop there is the top's worst. An M6 pair
crosses the pins' middle, with the other M6 pairs at the pin pitch, and an M7
pair stands over every VDD and VSS pin pair, so the current rises from the pin
through stacked vias to M8. This M7 takes 25% of the M7 tracks over a partition
against 13% before, where the top's signals use under 1%.

The bumps of one rail must stand at most 50 um apart. Each rail has one bump in
every cell of an even grid with the fewest columns and rows that keep the pitch
within 50 um, six columns by seven rows on the 266.868 x 345.060 um die, so
the pitch is 44.478 um in x and 49.294 um in y (computed). The VSS array is
offset from the VDD array by half a pitch in both directions. Pads are 16 um
squares, and each column of bumps has an M9 strap of its rail half a pad wide
beneath it. For the analysis each bump is given as points every 2 um along its
strap where the strap crosses its pad, because the thin M9 spreads a bump's
current only over the strap beneath it. The ir checks of both levels' sign-off
runs of record pass on these grids, and the README gives their drops and sum
(Targets and results).

Threshold voltages
------------------

Synthesis maps to LVT first and may use SLVT where a path needs it, and the
later repair stages use the same two libraries. At most 32% of the cells of a
level may be SLVT. The hash lane takes one half-round per stage so that it
needs no SLVT. ``flow/lib/report_cells.tcl`` reports the shares:

========= ================================================= ========= =====
Level     Run                                               Cells     SLVT
========= ================================================= ========= =====
cee_part  First synthesis (run record *Partition outline    25,823    10.7%
          from the first synthesis*)
cee_part  Second synthesis, same record                     26,035    9.5%
cee_part  Latest synthesis (``synth_cells.rpt``)            26,557    9.4%
cee_top   Placement on the partition outline (run record    31,450    5.2%
          *Top placement on the partition outline*)
cee_top   Placement on the partition's first abstract       29,316    5.5%
          (run record of that placement)
========= ================================================= ========= =====

The shares of the finished levels, after the clock tree, repair and the
threshold rounds, are those of record in the README (Targets and results).

Scan plan
---------

Every flop is a scan flop of the kit's SDFH family and every clock gate takes
``scan_en`` as its test enable. Chains hold at most 500 flops. The flow swaps
every flop for its scan twin after the floorplan and stitches the chains after
global placement. A chain runs through one clock domain (the output of one
clock gate, or the free clock) at a time, taking the domains in serpentine
order of their centres and the flops of each by location, so that a scan input
comes from a flop on the same branch of the tree. Chains stitched by location
alone needed thousands of hold buffers on scan inputs (run record *First clock
tree of the partition*).

========= ====== ==================================================
Level     Chains Ports
========= ====== ==================================================
cee_part  20     ``scan_in[19:0]``, ``scan_out[19:0]``
cee_top   28     ``scan_in[27:0]``, ``scan_out[27:0]``, own flops
========= ====== ==================================================

The flow's chain report of each level (``scan_chains.rpt``) gives its flops
and chain lengths. The README gives those of record (Targets and results),
well below the limit of 500 at both levels.

The top's ``scan_in`` and ``scan_out`` are 108 bits wide. Bits 27:0 are the
top's own chains. Bits ``28+20p`` to ``47+20p`` carry partition p's chains,
each through one register of the top on the way in and one on the way out, so
that every top scan port is registered (Integration notes, Ports and budgets). The
arms hold no rows, so the registers stand in the spine where the partition's
arm opens. Without them a partition's scan output crossed about 140 um of arm
after the partition's own 619 ps from clock to ``scan_out`` at SS, and missed
its 420 ps output budget by 95 ps at global routing (run record *Top with a
registered scan boundary*). A partition chain is two flops longer at the top
than inside the partition. The registers' D and SI inputs take the same net,
so they pass the chain in both modes.
