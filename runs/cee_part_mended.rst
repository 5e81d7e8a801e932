Partition rebuild on the mended RTL
===================================

Three defects were mended in the RTL (specification, Holding-queue depth and
Partition ports; interface, Connection index and Timer wheel):

* A send carries the address values that its ISN was hashed with, and the
  merge builds its tuple from them. Sends hashed before an address write
  keep an 80-bit copy of the earlier values, and each queue entry has a
  flag for it.
* The holding queue has ``QUEUE_DEPTH`` + 8 entries, so that the 16 lane
  stages of a send no longer count against the depth. At the default depth
  of 4 that is 12 entries where there were 4.
* The scanner takes a tick period in the compare stage, with a read-back
  copy of 24 bits at the input stage.

The build folder was empty (a new machine), so each attempt below starts
from synthesis with ``make part-finish`` on eight threads.

First attempt: entries with counts
----------------------------------

At 1bda4b1 each queue entry kept the send's counter value, 82 bits an entry.
Global routing did not converge. The overflow was horizontal, almost all over
bitmap banks 2 and 3, where M2 and M4 have no capacity below the band of
logic north of the SRAMs. Only 48 nets carried it, each across a whole SRAM
(about 30 gcells):

* nets that join the two bank pairs' channels, such as ``net2975`` from a
  buffer in the band to D pins in both channels;
* a scan chain link from a flop in the first channel to one in the second
  (``_02274_``);
* clock nets of the scanner's word registers from a tree buffer in the
  second channel to sinks east of bank 3.

Each of these nets has to leave its channel at the mouth and turn along the
band, and the band was full: cell area over 8 um bins of the tree's database
read 60 to 87% across it, against 10 to 40% in the channels. The queue's
1,059 cells stood in the band's western half.

To tell the added area from a change of tools, we ran the RTL of f2a86f7
through the same flow (CI's placement, ``make ci-flow`` on three threads,
then ``make part-grt`` on four). It routed globally with no overflow after
11 extra iterations, as the partition of record did.

Second attempt: one count for the queue
---------------------------------------

The held sends carry consecutive counter values, so at f064343 the queue
keeps the oldest held send's value once and an entry drops to 50 bits. A
send started by a token, a counter write or a key write while sends are held
breaks the sequence, and the scanner then starts no send into the queue
until they have left (specification, Holding-queue depth). The partition
unit check (all eight scenarios at seeds 1 to 3) and the bench (15 of 15)
pass on it.

================= ======================= ======================= =======================
Stage             f2a86f7 (control)       1bda4b1                 f064343
================= ======================= ======================= =======================
Synthesis         28,312 cells, 6,768     31,864 cells, 7,566     30,873 cells, 7,215
                  flops, 4,313.3 um2      flops, 4,803.9 um2      flops, 4,640.2 um2
Placement         66%, setup +1.11 ps     69%, setup +0.66 ps     68%, setup -0.03 ps
Clock tree        not read                setup +0.05 ps, hold    setup -13.3 ps, hold
                                          +5.9 ps, 713 hold       +6.0 ps, 2,302 hold
                                          buffers                 buffers
Global routing    0 overflow after 11     1,066 overflowed edges  0 overflow after 31
                  extra iterations        after 30 extra          extra iterations,
                                          iterations; stopped on  442,475 um of wire
                                          GRT-0183 (heap          (390,571 um for the
                                          underflow, net4938) in  control)
                                          the third round
================= ======================= ======================= =======================

Utilizations are the flow's design area against the core. Slack is the
flow's own estimate at SS after each stage's repair.

.. image:: cee_part_mended_tree.png

The picture is the first attempt after the tree (``make part-picture
PART_PICTURE_STAGE=4_cts`` at 2f53a38): the band north of the SRAMs is
full, and the channels between them are sparse.

The second attempt goes on to detailed routing (``make part-finish`` on
twelve threads from its global routing).
