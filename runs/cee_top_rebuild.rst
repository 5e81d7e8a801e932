Top rebuild on the rebuilt partition
====================================

We rebuilt the top from synthesis on the views of the rebuilt partition
(record *Partition rebuild of the third review*), written from its global
routing because its detailed routing was still running
(``make part-abstract PART_ABSTRACT_SOURCE=base/5_1_grt``). The top's flow is
that of aac99ff: the partitions' own M6 and M7 grids (record *Top IR drop at
the partitions*) and the egress fixes (record *Egress FIFO and transmit
port*), with the reset tree one stage shorter in each partition branch. It
ran on four threads to global routing and six for detailed routing, in a
build folder of its own::

   make top-route BUILD=/var/cache/ledbury/top_new \
     TOP_PART_VIEWS=/var/cache/ledbury/part_views_grtA TOP_CORES=6

The die is 266.868 x 345.060 um (92,086 um2), 1.29:1, the present shape on
the narrower partition (record *Near-square top* for the near-square attempt).

================= ============================================================================
Stage             Result (SS setup, FF hold, on the flow's own estimates)
================= ============================================================================
Placement         spine rows 56.0% used; setup -192.8 ps before the repair, +1.8 ps after
Clock tree        setup +5.0 ps, hold +5.5 ps after 2,587 hold buffers
Global routing    0 overflow; ``make top-egress-report``: setup +1.2 ps at SS (``tx_ready``
                  to the port register), hold +4.5 ps at FF, no egress endpoint below zero,
                  no pin over its slew limit, three port register clock pins at 65.4 ps at
                  TT against 60 ps, port registers within 25.9 ps of their mean
Detailed routing  0 violations after 8 passes (20,408, 3,517, 2,824, 183, 8, 1, 1, 0) in
                  1 h 15 min on six threads; spine rows 62.5% used
================= ============================================================================

Not run yet: the finishing stage and the GDS merge, which need the rebuilt
partition's GDS, and the top's sign-off. The sign-off will time the top
against the partition's final views, not the global-routing views it was
built on.

Tree on the merged-grid partition's views
-----------------------------------------

The partition was built again on the merged grid (record *Partition on the
merged grid*), with an abstract whose blockages cover the whole outline at
every stage. We placed the top on that partition's placement views and ran
its tree step on the views of its tree (three and six threads)::

   make top-place TOP_PART_VIEWS=/var/cache/ledbury/part_views TOP_CORES=6
   make top-ir-sources TOP_PART_VIEWS=/var/cache/ledbury/part_views
   make top-grt TOP_PART_VIEWS=/var/cache/ledbury/part_views TOP_CORES=6

Placement met setup (+0.96 ps after the repair). The tree step stopped in
detailed placement (DPL-0036, 17 cells in the hub left unplaced) after the
hold repair had inserted 3,626 buffers for 1,560 endpoints, against 2,587 on
the last rebuild. Its tree report, before repair:

* The top's registers see the clock from 239.9 to 536.3 ps at SS, with two
  delay buffers at the root of the top's tree to meet the partitions'
  registers (491.2 against 481.5 ps).
* The 256 receive port registers (``u_classifier.port_data``) see it at
  523.4 ps, 73.7 ps after the reference register of the input budgets
  (449.7 ps), and miss hold by up to 66.0 ps. They are also port registers
  for the port skew check, whose limit is 30 ps.
* The other misses are side A of the four partitions (476), the statistics
  and profile SRAMs' write data (134), the egress FIFO (48) and the stations
  (62).

The receive port registers hang on the classifier's port clock gate
(``u_classifier.u_port_gate``). On the tree's database with placement
parasitics, the gate's clock input comes from a leaf of the top's tree at
385 ps, and four levels of buffers below the gate put its registers at 557 ps,
while an ungated station register on a leaf of the same depth gets its clock
at 456 ps; the tree builder does not balance a gated branch against the free
ones. The partition's view publishes 272.8 ps of insertion delay at SS, the
same figure from its tree and from its global routing. The fix is to feed
that gate, and the other gates whose branches are deep, from an earlier
level of the tree, so that their registers meet the mean.

Two attempts at the gated branches, withdrawn (each the tree step on the
same placement, three threads, figures from the tree report before repair).
In the first, each gate whose registers' mean lay more than 20 ps from the
mean moved one net up the tree a round, four rounds (137 moves, 5 delay
buffers). In the second, each such gate moved at once to the net up its
branch whose arrival best met the mean, three rounds (72 moves, 1 delay
buffer).

=============== ================== ============== ============
Post-tree step  Registers, SS (ps) Worst hold     Hold ends
=============== ================== ============== ============
None (above)    239.9 to 536.3     -66.0 ps       1,560
First attempt   246.8 to 562.2     -97.1 ps       1,466
Second attempt  224.1 to 562.2     -103.2 ps      958
=============== ================== ============== ============

The repair of the first attempt was not read, since the second run wrote
over its log; we stopped the second during its repair.

In the second, the classifier's port gate landed on ``clkbuf_1_0_1_clk``,
which then drove 31 pins and 95.9 fF, and the gate's output came 137 ps after
its input, so the receive port registers moved later, not earlier. A gate
moved up the tree needs a buffer of its own on the higher net beside it,
whose delay the choice of net must count. The flow keeps the tree step as it
was; the change for the gated branches is open (``signoff/pending``,
``cee_top:clocks``).

Top on the merged-grid partition's global-routing views
-------------------------------------------------------

We built the top again from synthesis on the views written from the merged-grid
partition's global routing (the LEF is the same file as the placement view's),
on four threads to placement, three for the tree and global routing and six
for detailed routing, while the partition routed on twelve::

   make top-route TOP_PART_VIEWS=/var/cache/ledbury/part_views_grt TOP_CORES=6

The tree step, unchanged, now passes. Its report before repair
(``cts_tree.rpt``): the registers and SRAM clock pins see the clock from
247.6 to 549.9 ps at SS; two delay buffers at the root of the top's tree meet
the partitions' registers (491.6 against 489.8 ps); 828 endpoints miss hold,
the worst the receive port registers at -63.5 ps (256), then side A of the
partitions (232), the profile and statistics SRAMs' write data (221) and the
stations and egress FIFO (109). The repair met 1,383 endpoints (6 ps margin)
with 2,968 hold buffers, against 3,626 and a failed legalization on the
placement views, and left setup at +3.9 ps and hold at +6.0 ps on
placement parasitics, in 5 minutes.

A third attempt at the gated branches, withdrawn. Each gate whose registers'
mean lay more than 20 ps after the mean took its clock from a BUFx12 of its
own beside the driver of the higher net whose arrival, plus 35 ps for that
buffer and its wire, came nearest the mean; three rounds, measured on the
tree's database (two threads, placement parasitics):

=============== ==================== ======================= ===============
Round           Mean of registers    Worst gate off the mean Gates moved
=============== ==================== ======================= ===============
0               492.1 ps             46.0 ps                 39
1               486.2 ps             63.3 ps                 41
2               472.0 ps             87.7 ps                 26
=============== ==================== ======================= ===============

The receive port registers went from 34.3 to 35.9 ps after the mean, and
endpoints below zero hold from 1,294 to 1,997. Each move lowers the mean that
the next round aims at, and the long wire from the higher net's driver to the
gate costs more than the 35 ps counted. The flow keeps its tree step; the
receive port registers' lateness stays open (``cee_top:clocks``).

Global routing (three threads, 29 minutes) ended without overflow, with the
clock at +1.5 ps of setup slack on global-route parasitics after 624 hold
buffers at the 2% cap (587 endpoints). Detailed routing on six threads ended
with no violation after 8 passes (21,096, 3,849, 3,011, 213, 36, 3, 3, 0) in
2 h 58 min (a first start on three threads was stopped after its first pass
to give it six). The top is routed, not finished: its GDS merge waits for the
partition's GDS, and its sign-off for both.

Finishing and sign-off
----------------------

Once the partition had a GDS (after its 26 routing passes, 12 markers left),
``make top-finish`` filled, finished and merged the top in 4 minutes on four
threads. The partition's LEF from its final database is the same file as the
global-routing one the top was routed on, so the top's routing stands; the
sign-off reads the partition's final Liberty views, each written in a session
of its own corner.

``signoff run signoff/cee_top.toml -j 9 --record`` at 53a31e3 (38 minutes)
says SIGNOFF FAIL: 21 checks pass, levels fails on the partition's verdict,
and slack, clocks and electrical are open. The rows of macros, lvs, ir and
drc failed only because nothing under them fails any more, and are removed.

=================== =============================================================
Check               Result
=================== =============================================================
slack               setup -37.4 ps at SS on 170 endpoints, ``tx_ready`` into the
                    transmit port registers: the worst path's OR3x1 drives 26 fF
                    at 336 ps of slew (154 ps); TT and FF setup pass; hold -1.6
                    ps at FF on 3 shift paths in egress FIFO entry 8
clocks              port skew 24.4 ps at SS, 0 of 754 port registers over; clock
                    slew 102.0 ps at TT on 5 pins of egress FIFO entry 12
electrical          16 slew pins at SS, worst ``input325/A`` at 0.361 ns; 13 at FF
drc                 passes on 189 of 945 windows; no M4.W.3 marker inside the
                    partitions
lvs                 passes; the partitions are traced to their pins
ir, power           1.601% on VDD and 1.327% on VSS against 1.7%; 169.5 mW at TT
goals               die area 92,085 um2, rates 595.24 Mpps each way, reply latency
                    28 at every partition
=================== =============================================================

``make flat-timing`` at 53a31e3 misses setup by 104.9 ps at SS inside the
partitions (the scanner paths of the partition's own sign-off) and hold by
8.6 ps at SS and 1.6 ps at FF; ``make ir-sum`` gives 2.26% on VDD and 1.93%
on VSS and passes; ``make targets`` fails 7 rows (the partition's routed
utilization of 58.3% and flat timing). The top's scripted ECO did not run on
this top: its detailed routing of the whole block would take about three
hours.
