Ledbury-CEE interface specification
===================================

This note specifies what is seen at the ports and registers of Ledbury-CEE, the
connection emulation engine, fully enough to verify the engine from it. The
engine emulates the client side of up to 262,144 TCP connections. It keeps two
bits of phase per connection and recomputes everything else from each segment.
Ledbury-CEE is built as a top level ``cee_top`` with four copies of one hardened
partition ``cee_part``. All ports are synchronous to ``clk``.

Top-level ports
---------------

=============== ===== ===== ======================================================
Port            Dir   Width Function
=============== ===== ===== ======================================================
``clk``         in    1     Clock, 840 ps in mode ``func``, 10 ns in mode ``shift``
``rst_n``       in    1     Synchronous reset, active low
``rx_valid``    in    1     Receive descriptor valid
``rx_ready``    out   1     Receive port accepts in this cycle
``rx_data``     in    256   Receive descriptor
``tx_valid``    out   1     Transmit descriptor valid
``tx_ready``    in    1     Frame builder accepts in this cycle
``tx_data``     out   256   Transmit descriptor
``scan_en``     in    1     Scan shift enable, held at 0 in mode ``func``
``scan_in``     in    N     Scan chain inputs
``scan_out``    out   N     Scan chain outputs
=============== ===== ===== ======================================================

A transfer happens in a cycle in which valid and ready are both high at the
rising edge. Once ``tx_valid`` is high, ``tx_valid`` and ``tx_data`` hold until
a cycle in which ``tx_ready`` is high, unless a reset clears ``tx_valid``.
``rx_ready`` and ``tx_valid`` are driven from registers.
``tx_ready`` acts in the cycle it is sampled. ``rx_ready`` does not depend on
``rx_valid`` in the same cycle. The scan width N is fixed by the scan plan in the
specification.

Slots
-----

The engine is slotted. A slot is two cycles. The first cycle of every slot is
the accept cycle, counted from the end of reset. ``rx_ready`` can be high only
in an accept cycle, so it is never high in two consecutive cycles, and the
receive port takes at most one descriptor per slot, which is 595.2 Mpps at
840 ps.

Every admitted receive descriptor owns one merge slot and one egress FIFO entry.
The merge slot is used by its reply, by its silent outcome or by its
configuration answer. An accept cycle without an admitted descriptor can be
marked grantable when an egress entry is free, and its merge slot is then handed
to one partition as a send token. ``rx_ready`` is high in an accept cycle exactly
when the engine is out of reset and initialization and the receive port holds an
egress credit. A credit is taken in every accept cycle in which ``rx_ready`` is
high, and it returns two cycles after its entry is read into the transmit port
register, so the port sees a freed entry slightly late and never early.

Descriptor formats
------------------

Bits 255:254 of ``rx_data`` and ``tx_data`` give the descriptor kind.

==== ===================================================================
Kind Meaning
==== ===================================================================
0    TCP segment
1    Configuration packet (receive) or configuration answer (transmit)
2, 3 Reserved. Received, they are dropped with the event ``malformed``.
==== ===================================================================

Segment descriptor
~~~~~~~~~~~~~~~~~~

The tuple is given from the engine's side in both directions. The local end is
the emulated client and the remote end is the server under test. On receive the
local fields are the segment's destination, and on transmit its source.

========== ======= ====================================================
Bits       Field   Meaning
========== ======= ====================================================
255:254    kind    0
253:222    local   Local IPv4 address
221:190    remote  Remote IPv4 address
189:174    lport   Local TCP port
173:158    rport   Remote TCP port
157:126    seq     Sequence number
125:94     ack     Acknowledgment number
93:62      tsval   Timestamp option TSval
61:30      tsecr   Timestamp option TSecr
29:14      length  Payload length in bytes
13:8       flags   URG, ACK, PSH, RST, SYN, FIN (bit 13 is URG, bit 8 is FIN)
7:0        --      Zero on transmit, ignored on receive
========== ======= ====================================================

Configuration descriptor
~~~~~~~~~~~~~~~~~~~~~~~~

========== ======= ====================================================
Bits       Field   Meaning
========== ======= ====================================================
255:254    kind    1
253        write   1 for a write, 0 for a read
252        --      Zero
251:248    target  0 top registers, 1 profile SRAM, 2 receive statistics,
                   3 transmit statistics, 4 to 7 partition 0 to 3
247:240    tag     Returned unchanged in the answer
239:224    address Register or memory address within the target
223:200    --      Zero
199:192    status  Answer only: 0 done, 1 no such target or address
191:128    --      Zero
127:0      data    Write data, or read data in the answer
========== ======= ====================================================

The answer is the packet itself with ``status`` set and, for a read, ``data``
replaced by the value read. A write answer returns the written data. Fields
that a target does not define read as zero. A read of a missing target or
address returns zero data with status 1, and a write to one changes nothing and
returns its data with status 1.

Connection index
----------------

A connection is named by an 18-bit index. The receive classifier derives it from
the tuple and the top's address registers.

* The segment maps to an index when ``local[31:8]`` equals
  ``local_base[31:8]``, ``lport[15:10]`` equals ``lport_base[15:10]``, ``remote``
  equals ``remote_address`` and ``rport`` equals ``remote_port``. Any other
  segment is a stray, dropped with the event ``stray``.
* ``index = {local[7:0], lport[9:0]}``. Bits 17:16 select the partition and bits
  15:0 name the connection within it.
* A group is 1,024 connections, ``index[15:10]``. Group g of every partition uses
  load profile g.
* In the bitmap the bank is ``index[7:6]``, the row is ``index[15:8]`` and the
  connection's two phase bits are bits ``2*index[5:0]+1`` and ``2*index[5:0]`` of
  the 128-bit word. A group's 16 words lie four to a bank.

A partition rebuilds the tuple of a connection from its own address registers,
as ``local = {local_address[31:6], index[15:10]}``,
``lport = {lport_base[15:10], index[9:0]}``, ``remote = remote_address`` and
``rport = remote_port``. Software writes the top's and every partition's address
registers to agree, so that ``local_address[7:6]`` is the partition's own number.
A send leaves with the tuple that its ISN was hashed from. Sends that were
hashed before a write to ``local_address`` or ``remote_address`` keep the values
from before it, and the partition starts no send into its holding queue until
they have left.

Keyed hash and initial sequence number
--------------------------------------

The ISN of a connection is HalfSipHash-1-3 with a 32-bit output under the
partition's 64-bit key of the 16-byte message ``w0, w1, w2, w3``, each word taken
little-endian: ``w0 = local``, ``w1 = remote``, ``w2 = {lport, rport}`` and
``w3`` the segment counter at the moment the connection was opened. The key's
bytes are ``key[7:0]`` first, so ``k0 = key[31:0]`` and ``k1 = key[63:32]``. The
32-bit result ``v1 ^ v3`` is the ISN. For a received segment ``w3 = tsecr``.

Each partition holds a current and a previous key and a key-select bit. A key
write moves the current key to the previous one, loads the new key and inverts
the select bit. Bit 31 of the segment counter is always the select bit, so bit
31 of a connection's counter names the key that was current when it opened. A
received segment is hashed under the current key when ``tsecr[31]`` equals the
select bit, and under the previous key otherwise. A connection opened two key
writes ago therefore fails its checks.

Phases, checks and replies
--------------------------

=============== ====
Phase           Code
=============== ====
``CLOSED``      0
``SYN_SENT``    1
``OPEN``        2
``FIN_SENT``    3
=============== ====

Let R be the request length of the connection's profile, ``seq_in``,
``ack_in``, ``length_in`` and the flags those of the received segment. The check
passes when ACK is set and ``ack_in`` equals ``ISN + offset`` modulo 2^32, with the
offset 1 in ``SYN_SENT``, ``1 + R`` in ``OPEN`` and ``2 + R`` in ``FIN_SENT`` and
``CLOSED``. Rows are taken in order and the first that matches applies.

========== ================ ========================================= ========== ==============
Phase      Condition        Reply                                     Next       Event
========== ================ ========================================= ========== ==============
CLOSED     pass, FIN        ACK, ``seq = ISN+2+R``,                   CLOSED     ``late_fin``
                            ``ack = seq_in+length_in+1``
CLOSED     otherwise        none                                      CLOSED     ``closed_drop``
SYN_SENT   pass, RST        none                                      CLOSED     ``reset``
SYN_SENT   pass, SYN        ACK, with PSH when R > 0,                 OPEN       ``opened``
                            ``seq = ISN+1``, ``ack = seq_in+1``,
                            ``length = R``
SYN_SENT   otherwise        none                                      SYN_SENT   ``check_failed``
OPEN       pass, RST        none                                      CLOSED     ``reset``
OPEN       pass, FIN        FIN and ACK, ``seq = ISN+1+R``,           FIN_SENT   ``fin_received``
                            ``ack = seq_in+length_in+1``
OPEN       pass, data       ACK, ``seq = ISN+1+R``,                   OPEN       ``data``
                            ``ack = seq_in+length_in``
OPEN       pass             none                                      OPEN       ``pure_ack``
OPEN       fail             none                                      OPEN       ``check_failed``
FIN_SENT   pass, RST        none                                      CLOSED     ``reset``
FIN_SENT   pass             none                                      CLOSED     ``closed``
FIN_SENT   fail             none                                      FIN_SENT   ``check_failed``
========== ================ ========================================= ========== ==============

"data" means ``length_in > 0``. A reply carries the segment's tuple,
``tsval = tsecr_in`` (the counter at opening), ``tsecr = tsval_in``, the flags
given, and ``length = 0`` unless stated. A stray and a reserved kind never reach a
partition and change no phase.

A send is a SYN with ``seq = ISN``, ``ack = 0``, ``tsval`` the counter value
given to it, ``tsecr = 0``, ``length = 0`` and only the SYN flag, with the tuple
rebuilt from the index. Every send takes the next counter value, so a resent SYN
carries a fresh counter and a fresh ISN.

Timer wheel
-----------

Each partition has a wheel of 256 slots of 64 bits. Bit g of a slot marks group
g as due. When the tick period register is nonzero, a tick comes every that many
cycles, and each tick lets the scanner read the next slot, in order and
wrapping. A tick that comes while the scanner is still busy is held, and at most
one tick is held, so a slow scan slows the wheel and never skips a slot.

Writing 0 stops the ticks and keeps the slot pointer, so a new nonzero period
goes on from the next slot. Only reset returns the pointer to slot 0. A scan in
progress finishes its slot. A new nonzero period applies when the count in
progress ends. A held tick is kept when the period changes to another nonzero
value and dropped when 0 is written.

For each due group, in ascending order, the scanner visits its 16 bitmap words.
Each visit is one read-modify-write of the word that no received segment can
interleave with, and it acts on every connection of the word from the phase it
has just read.

=========== ========== =========================================================
Phase read  Written    Action
=========== ========== =========================================================
CLOSED      SYN_SENT   send, counted as ``syn``
SYN_SENT    SYN_SENT   send with a fresh counter, counted as ``syn_resend``
OPEN        CLOSED     counted as ``timeout``
FIN_SENT    CLOSED     counted as ``timeout``
=========== ========== =========================================================

A send goes out after the visit that decided it. A segment of that connection
that arrives in between is checked against the phase the scanner wrote, and does
not cancel the send. The timeouts of one word are reported together as one
timeout report that adds their count to the ``timeout`` counter.
A timeout report is only counted and never appears at the transmit port.

Sends, tokens and the holding queue
-----------------------------------

A partition announces every send and every timeout report to the hub with one
``seg_out_req`` pulse. The hub keeps a count of unserved announcements for each
partition and hands each grantable slot to one partition with a nonzero count,
in round-robin order, as a token. A partition serves a token with, in order of
preference, the oldest queued or in-flight item that no earlier token has
reserved when that item is a timeout report or when four tokens in a row have
passed over it since the head of the holding queue last left, a fresh send
started at the token's stage, the oldest
unreserved queued or in-flight item, or nothing. The
merge slot of a silent outcome also carries the head of the partition's holding
queue when the head is present and unreserved, and that serves one announcement
too.

Sends that the scanner starts in hash-lane cycles that no descriptor uses are
held in the holding queue of ``QUEUE_DEPTH`` + 8 entries (a depth of 4, accepted
from 4 to 7). Such a send is started only while the queue keeps an entry free
for the scanner's next timeout report, counting queued and in-flight items.
The depth sets how many sends can wait while received traffic holds every
slot. It does not set the send rate, since every token yields a send and
every silent merge slot takes the queue's head.

Every announced item leaves exactly once. A reserved item leaves at its
token's merge slot, 17 cycles after the token, and the oldest unreserved item
is reserved within 17 cycles and five tokens of becoming the oldest, even
while the scanner offers a send to every token. So a waiting send leaves
after at most 17 cycles and five tokens for each unreserved item ahead of it
and for itself, and 17 cycles more. No descriptor is lost or duplicated
under transmit backpressure of any length, because nothing is written to the
egress FIFO without an entry reserved at the receive port.

Configuration registers
-----------------------

Top registers, target 0
~~~~~~~~~~~~~~~~~~~~~~~

======= ================== ==== ================================================
Address Name               Bits Function
======= ================== ==== ================================================
0       ``local_base``     32   Local address, bits 31:8 compared
1       ``lport_base``     16   Local port, bits 15:10 compared
2       ``remote_address`` 32   Remote address
3       ``remote_port``    16   Remote port
======= ================== ==== ================================================

Profile SRAM, target 1
~~~~~~~~~~~~~~~~~~~~~~

Address bits 6:1 select profile g and bit 0 the half, 0 for bits 127:0 and 1
for bits 255:128. A write changes only its half. Bits 15:0 of a profile are the
request length R. The other bits are stored and read back and have no effect.
Addresses 128 and above are missing.

Statistics, targets 2 and 3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each statistics SRAM holds 256 counters of 64 bits at address
``{partition[1:0], 2'b00, event[3:0]}``. A write sets a counter. Events that
belong to no partition use partition 0. All 256 addresses can be read and
written, also those that no event uses. Addresses 256 and above are missing.

===== ================== =========================================
Event Receive (target 2) Transmit (target 3)
===== ================== =========================================
0     ``opened``         ``syn``
1     ``data``           ``syn_resend``
2     ``pure_ack``       ``timeout`` (adds the report's count)
3     ``fin_received``   ``reply``
4     ``closed``         ``configuration``
5     ``reset``          --
6     ``late_fin``       --
7     ``closed_drop``    --
8     ``check_failed``   --
9     ``stray``          --
10    ``malformed``      --
11    ``configuration``  --
===== ================== =========================================

Every merge slot is counted. Its receive outcome goes to the receive SRAM, and
its send, reply or timeout report to the transmit SRAM. A configuration packet
is counted as ``configuration`` of the target partition, or of partition 0 for a
top target, in the SRAM that its own access does not address: in the receive
SRAM when it accesses the transmit SRAM, and in the transmit SRAM otherwise. A
read returns the counter with every merge slot before its own counted and none
after it.

Partition registers, targets 4 to 7
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================= ================== ===== =========================================
Address           Name               Bits  Function
================= ================== ===== =========================================
0x000             ``key``            64    Write-only, reads as zero. A write rotates the keys.
0x001             ``local_address``  32    Bits 31:6 used, and ``lport_base`` in data bits 47:32
0x002             ``remote_address`` 32    Remote address, and ``remote_port`` in data bits 47:32
0x003             ``tick_period``    24    Cycles per tick, 0 stops the ticks
0x004             ``counter``        32    Segment counter. A write sets bits 30:0.
0x100 to 0x1FF    wheel slot         64    Timer-wheel slot ``address[7:0]``
0x400 to 0x7FF    bitmap word        128   Row ``address[9:2]``, bank ``address[1:0]``
================= ================== ===== =========================================

Ordering on shared resources
----------------------------

* Descriptors of every kind are processed in the order the receive port admitted
  them. A partition's register write applies from the next descriptor it
  receives, so a key write applies exactly from the next admitted segment.
* A bitmap word is written by received segments, by scanner visits and by
  configuration. The segment's read-modify-write takes its two cycles of the
  slot, a scanner visit takes two cycles in a bank that no descriptor holds, and
  a configuration access takes its own slot's cycles. None interleaves another,
  so each sees every earlier write to the word. Back-to-back segments of one
  connection, one slot apart, see each other's phase. No scanner visit starts
  in the cycle of a configuration access to the bitmap, in any bank, and the
  visit waits a cycle.
* A statistics counter is updated once per merge slot in merge order, and a
  configuration access to it takes its own slot.
* A timer-wheel slot accessed by configuration in the same cycle as a scanner
  read is given to the configuration, and the scanner reads one cycle later, so
  it sees the write.
* Every egress FIFO entry belongs to exactly one slot.

Reset and initialization
------------------------

``rst_n`` is synchronous. Reset empties every pipeline, queue and FIFO, clears
every register to zero (both keys, the addresses, the tick period and the
counter), and then starts the initialization sweep that clears the bitmaps, the
timer wheels, the profiles and the statistics counters. ``rst_n`` is registered
next to its pin, so ``rx_ready`` is low from the second cycle after ``rst_n`` is
sampled low. It is then sampled low at every edge up to the 281st after the
last edge that samples ``rst_n`` low, and high at the 282nd, an accept cycle,
where the first descriptor after the reset can be taken. ``tx_valid`` is low
from the same second cycle until the first answer or reply. No logic behind
the receive port is in reset while ``rx_ready`` is high. A reset pulse of a
single cycle has the same effect as a long one. Descriptors admitted before
the reset, including one taken in the first cycle after ``rst_n`` is sampled
low, are lost and no output of them appears after it.

No port takes a transfer while the logic behind it is in reset. At the receive
port, ``rx_ready`` is a register that the registered ``rst_n`` clears, and the
stretched reset, the classifier's own reset and the initialization count then
hold it low. A descriptor offered from the first cycle after a reset ends is
therefore refused until ``rx_ready`` rises, and is then taken in that cycle and
answered as the reset state gives. The transmit port offers nothing, because
``tx_valid`` is cleared by the same registered and stretched reset and the
egress FIFO is emptied. Inside the engine a partition takes nothing on
``seg_in`` while its ``rst_n`` is low, since its input valid register is held
clear, and its ``seg_out_valid`` and ``seg_out_req`` come from registers that
its reset clears. The merge takes a partition's output only in a slot that the
receive port marked after the reset, so what a partition still shows in the
first cycles of a reset goes nowhere. The bench's reset run (``+test=reset``)
shows this at the receive and transmit ports after resets from idle, in busy
traffic with sends held in the holding queues, and of one cycle. The partition
testbench shows it at ``seg_in`` and ``seg_out`` for the partition's ``rst_n``
alone (``tests/unit/part/part_check.py --scenario reset``).

A partition has no ready of its own, so it must be given nothing until its
sweep has ended, 256 cycles after its reset. The receive port's count covers
this at the top. A descriptor given to a partition alone in the first cycle
after its reset ends is dropped and has no output, because the partition's
reset pin register holds its input valid register clear for that cycle
(scenario ``reset_first_cycle`` of the partition testbench).

Latency
-------

Without contention, a reply leaves the transmit port a fixed number of cycles L
after its segment was admitted, the same for every partition. A configuration
answer takes the same time, one cycle more for a read of a statistics counter.
The specification gives L and derives the egress FIFO depth from it.
