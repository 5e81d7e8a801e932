Partition on the merged grid
============================

The partition of record *Partition rebuild of the third review* was routed
on the old grid, and its sign-off left six scan ports without a buffer, hold
misses that no stage after the tree repaired, and a VSS drop of 0.92%. We
built it again from synthesis with the merged grid (record *Partition grid*)
and these flow changes, on eight threads to global routing and twelve for
detailed routing::

   make part-grt
   make part-abstract PART_ABSTRACT_SOURCE=base/5_1_grt
   make part-route NUM_CORES=12

Changes
-------

* Port buffers (d221273). The flow buffers the ports before global
  placement, when the scan inputs feed nothing and the scan outputs hang on a
  tie cell, and the stitch then joined the chains to the pins directly.
  ``flow/lib/port_buffers.tcl`` now gives each port without one a BUFx4 beside
  its pin right after the stitch: 40 of the 40 scan ports needed one. The same
  procedure runs after the tree's repairs and found none missing, and the ECO
  round uses it too.
* Abstract (d221273). ``write_abstract_lef -bloat_occupied_layers`` ends each
  layer's blockage at the bounding box of that layer's shapes, which grows as
  the partition is routed; the top routed on the global-routing abstract put
  wires in the margin that the routed partition's wires reach (the two LVS
  shorts of the last top sign-off). ``flow/lib/abstract.tcl`` widens every
  blockage to the whole outline. The LEFs written from placement, the tree
  and global routing are now the same file (``diff``).
* Global routing (b09f679, 4d9549b): a hold pass after the setup repair,
  capped at 4% of the cells, and lower layer adjustments (below).

Stages
------

================= ============================================================================
Stage             Result (SS setup, FF hold, on the flow's own estimates)
================= ============================================================================
Synthesis         28,280 cells, 6,736 flops
Placement         53.0% of 9,153 um2 free core (``make part-check-floorplan``); setup
                  +8.2 ps after the repair; 40 scan port buffers
Clock tree        setup -0.8 ps, hold +4.8 ps after 1,119 hold buffers; the shift hold pass
                  found no violation and no port lacked its buffer
Global routing    0 overflow; setup -78.9 ps on 4 endpoints (next worst -1.3 ps), hold
                  +15.3 ps at SS and -4.1 ps at BC on one endpoint, after 874 hold buffers
Detailed routing  26 passes in 3 h 34 min on twelve threads (72946e9), the same
                  markers pass for pass as the first run: 19,171, 4,815, 4,111, 792,
                  433, 341, 259, 210, 185, 147, 105, 53, 42, 42, 20, 15, 15, 33, 16,
                  16, 16, 12, then 12 to the 26th; the marker repair still running when
                  we stopped (below)
================= ============================================================================

Global routing
--------------

With the adjustments of the last rebuild (15% on M2, 10% on M3 to M5) the
global router had not removed its overflow after three rounds of 30 extra
iterations. Its congestion reports summed to about 13,500 of overflow, nearly
all in cells of no horizontal capacity over bank 3 and the timer wheel. On
the tree's database 165 nets joined a pin in the east SRAM channel (x 67 to
80 um, below the band) to one east of bank 3 (x above 97 um), most of them
the bitmap logic feeding the scanner's registers above the wheel
(``u_scan.u_next``). Those nets must climb the channel to the band and come
down again, and the channel's vertical tracks also carry the bank pair's
words. The first round ended with 8 overflowed edges after 24 minutes, and
the incremental route after the slew repair had not ended 50 minutes later,
so we stopped it.

We then ran the global router alone on the same tree database (no pin
access, three threads) to judge the cause before the next flow run:

=============================================== =================== =====================
Case                                            Extra iterations    Result
=============================================== =================== =====================
15% M2, 10% M3 to M5, grid as built             over 105            overflow left
The same without the channels' new M3 pairs     over 105            overflow left
The same without those and the new M4 pair      over 105            overflow left
8% on M2 and M4, 5% on M3 and M5                17 (69 s)           0 overflow
No adjustment                                   11 (26 s)           0 overflow
=============================================== =================== =====================

The merged grid's straps are not the cause; the capacity the adjustments
hold back is. The flow now sets 8% and 5% (``route.tcl``, the router's own
hint was 8%), and its global routing ended without overflow in 175 s.

A setup margin of 20 ps at this stage took 17 minutes over 422 endpoints and
left the worst path where it was, and the hold pass then stopped the flow at
its cap of 2% (RSZ-0060). The stage now repairs setup without margin and
caps hold at 4% with the cap ending the pass, not the stage. On the global
router's parasitics the scanner's gated registers see their clock later than
on the tree's, and 449 endpoints missed hold by up to 82 ps
(``u_scan.u_current``); 874 buffers met them all.

The four setup misses left all start at bitmap bank 0's read data, at the
partition's west edge, and end in the scanner's byte timeouts above the timer
wheel at its east edge (``make part-paths PART_PATHS_STAGE=5_1_grt``):

========= ====================================================== ===========================================
Slack     Start                                                  End
========= ====================================================== ===========================================
-78.9 ps  ``u_bitmap.g_bank[0].u_sram.u_macro/rd_out[51]``       ``u_scan.u_byte_timeouts.q[13]``
-78.2 ps  the same                                               ``u_scan.u_byte_timeouts.q[14]``
-56.8 ps  the same                                               ``u_scan.u_byte_timeouts.q[15]``
-26.5 ps  the same                                               ``u_scan.mask_bytes[3]``
========= ====================================================== ===========================================

The paths into the SRAMs' write data, which bound the last sign-off at
-64.1 ps, read +7.8 ps and more here.

Cause of the four scanner paths
-------------------------------

We read the worst path on the global-routing database
(``report_checks -format full_clock_expanded`` on global-route parasitics).
Bank 0's ``rd_out[51]`` reaches the select ``u_bitmap.g_pair[0].u_select/_123_``
(AO22x2) at (26.1, 23.8) um in the first channel, whose one load is the NOR
``_23634_`` at (72.6, 23.8) um in the second channel. The NOR joins the
selected words of both pairs. Its net runs up the first channel, along the
band and down the second, 32.3 fF of wire: the AO22 switches in 59.1 ps with
199.5 ps of slew and the wire adds 96.2 ps, 329.8 ps of slew at the NOR. The
NOR's output then climbs the second channel again toward the scanner above the
wheel.

The NOR serves both pairs, so the floorplan put it in no fence, and the
fences are exclusive regions. Yet it sat at (73.1, 23.9) um after global
placement already. The global placer keeps each fence's cells inside it but
does not keep other cells out of a fence, and by half-perimeter wire length
any spot inside the bounding box of the NOR's pins costs the same, since that
measure does not see the SRAMs between the channels. The fences go before
legalization, which leaves the NOR where it is. Counted on the global
placement's database against the fences' members of the floorplan, 318 cells
of no fence stood in the first channel (among 2,460) and 384 in the second
(among 2,557). The fix belongs to the
floorplan: a region over the band and the free core east of bank 3 for every
logic cell that no fence takes, so that a cell serving both pairs stands in
the band. It needs the partition built again from its floorplan, and is not
in this build.

Two attempts at the cells of no fence, withdrawn. Both ran from synthesis
to placement in a scratch checkout on two threads while the partition routed,
and were judged by the global router alone on the placed database (two
threads, no clock tree):

* A region over the open core (the band and the core east of bank 3 and of
  the wheel) for the 23,180 cells that no fence takes. The global placer
  counts a region's area as fixed for every cell outside it, so the 517 port
  buffers that the flow adds later found no room (GPL-0301, 136%
  utilization); with a 3 um strip left along the pin edges it diverged
  instead (GPL-0305), its routability inflation at +173% in the region.
* Each cell of no fence that global placement left in a channel moved
  straight north to the band before legalization (346 cells), with setup at
  -0.9 ps after the placement repair:

  ============================== ================== =================== ==============
  Placed database                Adjustments        Overflow            Wire length
  ============================== ================== =================== ==============
  This build                     15% M2, 10% M3-M5  0 (74 s)            374,906 um
  Cells moved north              8% M2, 5% M3-M5    412 (407 s)         425,059 um
  Cells moved north              15% M2, 10% M3-M5  2,107 (479 s)       445,119 um
  ============================== ================== =================== ==============

  The moved cells crowd the channel mouths, where the detailed router's last
  markers already were. The scratch placement ran on two threads and this
  build's on eight, so the wire length does not compare the move alone. The
  flow keeps its placement; the paths stay open.

Detailed routing and the marker repair
--------------------------------------

We routed the global-routing database again on twelve threads, capped at 26
passes (``DETAILED_ROUTE_END_ITERATION``, 72946e9). The router repeated the
first run's markers pass for pass and held 12 from the 21st pass to the 26th,
all but one within 1 um of bitmap bank 2's north-east corner (x 67.2 to 68.1,
y 85.8 to 86.9 um): shorts on M2 and M3 and spacing to the SRAM's
blockage, where the second channel's words turn west over the macro. Cell
and pin density there are no higher than in the band (0.34 of the area in
cells and 9.5 signal pins per um2 in the 6 x 6 um box, against 0.60 to 0.77
and 8 to 13 in the band).

Three standalone global routes of the tree's database with the channel mouth
held back (a region adjustment of 30% or 50% on M2 to M4 above and inside
the second channel's mouth) left overflow through two rounds of 30 extra
iterations, where the flow's settings end without it, so the flow keeps
them. A box that took in SRAM cells also wrapped their zero capacity round to
65,534 tracks (GRT-0113, GRT-0114).

The repair as a hook of the route step stopped after the passes: it read the
router's report lines as Tcl lists, which drops the escapes of bracketed
names, and found no net ``u_bitmap.pair_word[190]``. It is now a step of its
own (``routed.tcl`` after ``do-5_2_route``), and we ran it on the passes'
saved database. It took out the wires of the 15 nets that the markers name;
the router then stopped with DRT-1231 on the scan enable pin of
``u_lane.g_stage[16].u_register.q[0]``, whose nets the step cleared as well
before routing again. That run began the router's passes over the whole
block again: 665 markers after its third pass and 84 after its fourth, about
70 minutes in. It was still running when we stopped, so the merged-grid
partition has no finished route, GDS or sign-off in this round.

Finishing and sign-off after the passes
---------------------------------------

A session stop ended that repair run. We then filled and finished the
26-pass database as it stood, with its 12 markers (fill 20 s, final report
and GDS 4 minutes, twelve threads), and wrote the abstract from
``6_final``: its LEF is the same file as the global-routing one that the top
was routed on (``diff``), and each Liberty view came from a session of its
own corner.

``signoff run signoff/cee_part.toml -j 10 --record`` at 53a31e3 (14
minutes) says SIGNOFF FAIL: 22 checks pass, lvs fails, routing, slack,
clocks and electrical are open, and the pending row of ir fails because
nothing under it fails any more.

=================== =============================================================
Check               Result
=================== =============================================================
ir                  0.658% on VDD and 0.601% on VSS (limit 0.8%), worst at
                    ``delaybuf_13_clk`` (99.7, 84.5); the old worst spot on the
                    east channel edge is gone
slack               setup -112.2 ps at SS on 87 of 14,164 endpoints, bank 0's
                    ``rd_out[51]`` into ``u_scan.u_byte_timeouts`` (-78.9 ps at
                    global routing); TT +46.3 ps, FF +127.0 ps; hold met at every
                    corner, +4.2 ps at FF
clocks              port skew 66.4 ps at SS, 49.7 ps at TT, 41.1 ps at FF
                    (limit 42 ps), 12 of 555 port registers over at SS; clock slew
                    44.6 ps at TT
electrical          153 slew pins over 320 ps at SS, worst 0.387 ns
routing             the 12 router markers (8 shorts, 4 spacings to the SRAM)
lvs                 5 shorts, the same nets
drc                 passes on 39 of 195 windows; no M4.W.3 marker
power, goals        35.2 mW at TT; die area 18,168 um2 (goal 18,200)
=================== =============================================================

Marker repair in single steps
-----------------------------

The repair that took the marker nets' wires out made the router route the
whole block again in its first pass (1,036 markers after 22 minutes). We
rewrote ``routed.tcl`` to keep every wire: the router runs in single steps
(``detailed_route -single_step_dr``, ``drt::step_dr``), first one
incremental step over the whole block that routes only nets without wires
and finds the markers, then steps of a clip of 15 and 21 gcells that rip up
the nets near each marker, with higher marker costs and without following
the guides. On the 26-pass database, five threads, the router again stopped
with DRT-1231 on the scan enable pin of
``u_lane.g_stage[16].u_register.q[0]`` in its first step: it finds no
access point on that pin among the kept wires. With that cell's five nets
cleared first, the incremental step went on.

The trial ran the steps of ``routed.tcl`` from a scratch script on the
26-pass database, five threads, after the router had stopped on that pin once
(pin access and track assignment took about 6 minutes each time):

================================= ============ ==========
Step                              Time         Markers
================================= ============ ==========
Incremental, whole block          33 min       716
Near markers, clip 15, offset 0   37 min       41
Near markers, clip 15, offset -5  20 min       21
Near markers, clip 21, offset -7  15 min       20
================================= ============ ==========

The incremental step, which routed only the five cleared nets, ended at 716
markers over the whole block, where the last pass had ended at 12. Most
likely the saved routing does not read back exactly as the router left it;
we have not traced it. The first wide step took them to 41, the next two to
21 and 20. We stopped the trial there, about 1 h 50 min after the router's
setup, to land the round; its database was not written, so the 26-pass
database stays the released one. The steps lower the count, but they start
from 716 and stood at 20 after three, more than the 12 that the passes left,
so this repair is no quicker than more passes would be, and the markers stay
open.
