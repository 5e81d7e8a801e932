Top on the mended RTL, to global routing
========================================

The mended merge builds a send's tuple from the address values that the
partition sends with it (specification, Partition ports), a 2:1 select on the
egress FIFO's write data. We built the top of 0331cb2 from synthesis on the
abstract of the first mended partition's tree (runs/cee_part_mended.rst,
first attempt) to see its timing before any partition was routed::

   make part-abstract PART_ABSTRACT_SOURCE=base/4_cts NUM_CORES=4
   make top-grt PART_ABSTRACT_SOURCE=base/4_cts TOP_CORES=8 NUM_CORES=8

================= ==========================================================
Stage             Result (flow's own estimates at SS)
================= ==========================================================
Placement         setup +50.0 ps after repair
Clock tree        setup +0.68 ps, hold +5.85 ps after 4,637 hold buffers
Global routing    stopped in its hold repair on the buffer cap of 2%
                  (RSZ-0060 after 740 buffers), hold still -17.9 ps on egress
                  FIFO shift paths (``u_crossbar.u_egress.g_entry[9].word[161]``
                  into its SI pin)
================= ==========================================================

After the tree, before its repair, the worst setup endpoints were the egress
FIFO entries' clock gate enables (-53.0 ps at entry 4's gate); we did not
report the paths through the new select on their own. The hold misses are scan shift paths between egress FIFO entries,
which the top of record also missed by 1.6 ps at FF before its ECO; on the
tree views of an unrouted partition the tree needed 4,637 hold buffers
(3,273 on the views of the RTL of f2a86f7, run record *Top views on an early
top*).

Scan flush
----------

On the partition of 7bcb7cd the same two commands flushed the partition's 20
chains of 345 to 363 flops (7,242) in 463 cycles, and all 108 chains of the
top in 502 cycles, 347 to 402 flops a chain. The runs below were the first,
on the partition of f064343.

``make top-scan-flush SCAN_STAGE=3_place`` on this top's placement, through
the second mended partition's placement (f064343), flushed all 108 chains
(the top's 28 and 20 in each partition) in 502 cycles, 358 to 402 flops a
chain, 11,394 flops on chains. ``make part-scan-flush`` on that partition
flushed its 20 chains of 356 to 361 flops (7,215) in 461 cycles. A first
try of the top's flush read the partition's database while the second
attempt was still placing it, and stopped because the chain lengths did not
match the partition's new report; the check worked as it should.

Top on the wider partition's tree views
---------------------------------------

Once the partition with the wider core (d1cd492, run record *Partition
rebuild on the mended RTL*, fifth attempt) had its tree, we wrote its views
from that stage and built the top of d1cd492 on them from synthesis, on four
threads, while the partition was routed::

   make part-abstract PART_ABSTRACT_SOURCE=base/4_cts NUM_CORES=1
   cp build/cee_part/abstract/* build/cee_part/abstract_cts/
   make top-route TOP_PART_VIEWS=$PWD/build/cee_part/abstract_cts TOP_CORES=4

The partition's die and pins did not change, so neither did the top's
floorplan.

================= ==========================================================
Stage             Result (flow's own estimates at SS)
================= ==========================================================
Synthesis         26,255 cells
Placement         setup +33.7 ps after repair
Clock tree        setup +1.63 ps, hold +2.26 ps after 3,651 hold buffers
Global routing    0 overflow; setup +7.1 ps; hold +6.03 ps after 542 more
                  hold buffers, within the pass's cap of 2%
================= ==========================================================

The hold pass at global routing ended within its cap this time, where the
top on the first mended partition's views stopped on it (above).

Detailed routing on four threads left 21,022 violations after the initial
pass, then 4,122, 3,601, 294, 136, 103 and 47 after the first six
optimization passes, and 1 from the 32nd pass on: an M3 spacing between
``u_classifier.profile_write_data[70]`` and a VDD strap beside the profile
SRAM's pins, at (46.1, 173.6) um. Its stubborn-tile passes took about ten
minutes each by then, and the flow's limit of 64 passes lay beyond the
session, so we stopped the route after 3 h 26 min, during the 43rd pass. The
router writes its database only at the end, so the routed top was lost; the
next top is routed on the partition's final views.

``make part-scan-flush`` and ``make top-scan-flush`` (both at ``3_place``)
on the partition of dd0c538 and this top flushed the partition's 20 chains
in 463 cycles and all 108 chains of the top in 502 cycles, 347 to 402 flops a
chain.

Top on the tree views of the bounded-wait partition
---------------------------------------------------

``make part-tree-views`` writes the partition's views from its tree, and the
top is now built on them by default, so that the top is laid out while the
partition routes. Its ECO round and sign-off take the partition's final
views, whose LEF the round checks against these.

On the tree views of the partition of dd0c538 the top (four threads) placed
with setup +15.8 ps, built its tree with setup +1.68 ps and hold +5.32 ps
after 5,416 hold buffers, and routed globally without overflow with 488 more
hold buffers. Detailed routing left 22,567 and 4,432 violations after the
initial pass and the first optimization pass. We stopped it there, since the
partition's RTL changed again (the bounded wait of held sends, 5ad6c01).

On the tree views of the partition of 5ad6c01:

================= ==========================================================
Stage             Result (flow's own estimates at SS)
================= ==========================================================
Synthesis         26,255 cells (the top's RTL did not change)
Placement         setup +1.98 ps after repair
Clock tree        setup +1.30 ps, hold +2.46 ps after 2,935 hold buffers
Global routing    0 overflow, 4 more hold buffers; the stage's setup repair
                  stopped at -7.5 ps on scan inputs of egress FIFO registers,
                  which the flow's SDC times with ``scan_en`` free
================= ==========================================================

Its detailed routing on four threads left 21,105 violations after the initial
pass and was still running when these notes were written. The partition of
5ad6c01 stopped in its global routing, so a later partition may bring new
tree views and a new top.

Top on the tree views of the partition with the wider second channel
--------------------------------------------------------------------

The partition of 9e3ab56 (the RTL of 5ad6c01 with a 16 um second channel)
gave new tree views, and the top was built on them from synthesis. The top's
stages run on eight threads (``TOP_CORES``), beside the partition's eleven.

================= ==========================================================
Stage             Result (flow's own estimates at SS)
================= ==========================================================
Placement         setup -1.78 ps after repair
Clock tree        setup +0.22 ps, hold +4.10 ps after 2,554 hold buffers
Global routing    0 overflow; the hold pass met 506 endpoints, up to 19.7 ps
                  on scan inputs of egress FIFO registers, and its cap of 2%
                  stopped the stage at -1.2 ps after 696 buffers (RSZ-0060).
                  With a cap of 3% that ends the pass and not the stage
                  (``flow/cee_top/route.tcl``): hold met after 745 buffers,
                  setup +2.45 ps, 14 minutes
Detailed routing  20,731, 3,948, 3,132, 179, 8, 1, 1 and 0 violations after
                  the initial pass and seven optimization passes, 1 h 24 min
================= ==========================================================

Two faults of our make rules showed on the way, and both are mended. The
checksum of the partition's views in the top's command stamp was taken when
make read its files, before the same run rebuilt the tree views, so the next
make run found the stamp changed and started the top again from synthesis;
synthesis now writes the stamp again before it starts. The checksum also
covered the typical view, which none of the top's stages read, so a run that
rebuilt only that view marked the whole top stale; it now covers the LEF and
the WC and BC views. Both times we stopped the needless run within minutes,
and the stamp was set back by hand to the views that the top had been built
on, which had not changed since its synthesis.


``make top-scan-flush SCAN_STAGE=6_final`` on this top's final netlist, with
``SCAN_PART_RESULTS`` a scratch folder that links the partition's
``5_1_grt.odb`` of 9e3ab56 as ``6_final.odb``, flushed all 108 chains in 502
cycles, 350 to 402 flops a chain. The same flush at ``4_cts`` did not build
in Icarus: before the finishing step renames them, the nets that the tree
step makes beside the partition clock buffers carry their buffers' names.

ECO and hold rounds on the partition's final views
--------------------------------------------------

The partition of record stays ``base_vt`` of 9e3ab56 (its wire round did not
finish, ``runs/cee_part_mended.rst``), so ``make part-final-views
PART_FINAL_VARIANT=base_vt`` wrote its views; their LEF equals the tree
views' LEF. ``signoff run signoff/cee_top.toml --only parasitics -D
variant=base -D part_variant=base -D part_views=abstract_tree`` wrote the
base route's extraction, and an unrecorded run of ``--only
slack,clocks,electrical`` with the same variables read the base route on the
tree views: hold -5.9 ps at FF on 10 egress FIFO registers fed from the
configuration registers, 9 slew pins at SS (worst 0.362 ns at an inbound
detour register), port skew 48.2 ps at SS (2 of 750 port registers over
42 ps) and clock slew 94.3 ps at TT at 3 pins.

Those three clock pins hang far from their leaf buffers: an inbound
register 106 um and two edge registers 60 um away. The wire round
(``flow/cee_top/eco_wires.tcl``) now moves a register whose clock slew at SS
is over 60 ps to the nearest leaf of its own tree, and it moved seven, but
like the partition's it cannot finish routing (DRT-1231 on an untouched
configuration register after its first pass), so ``TOP_ECO_WIRES`` stays 0.

Two faults of the ECO round came to light on the way. The round loaded the
base route's own database, whose root clock nets still carry the names of
their buffers, since finishing renames them only in the final database; the
sign-off's extraction names them with the suffix, so ``read_spef`` missed
them (STA-1650) and the round timed the top's root clock on placement
estimates. On that database the round read hold +20.8 ps at SS where the
sign-off read -10.8 ps on the partitions' outputs into the outbound return
registers. Both rounds now start from the finished database. Even with the
right names, the round's session with three corners read those paths at
-22.1 ps at SS, where a session with SS alone read -20.2 ps. The new hold
round (``flow/cee_top/hold.tcl``) therefore runs once for each corner in a
session of its own, and swaps the buffers and clock gates on a missing
register's clock path to SLVT, one at a time, while that improves its hold
and keeps the corner's worst setup and hold and the port registers' spread.

``make top-eco top-hold PART_FINAL_VARIANT=base_vt`` at a9a7640, on the
sign-off's extraction of the base route:

================= ==========================================================
Round             Result (its own timer)
================= ==========================================================
ECO (three        setup -13.0 ps to +12.8 ps at SS by 237 swaps to SLVT,
corners)          19 undone for hold, 6 slew drivers; the port registers'
                  spread from 59.8 ps to 53.1 ps about their mean; hold at
                  SS -22.1 ps to -20.2 ps
Hold, SS alone    16 clock cells to SLVT: hold -20.2 ps (54 endpoints) to
                  +2.5 ps, setup +12.8 ps
Hold, FF alone    23 clock cells to SLVT: hold -6.0 ps (5 endpoints) to
                  +1.7 ps
Hold, TT alone    none needed: hold +6.0 ps
================= ==========================================================

``signoff run signoff/cee_top.toml -j 6 --record`` at a9a7640 on
``eco_hold`` (the top's variant of record) with the partition's ``base_vt``
and its views: SIGNOFF FAIL, 26 checks pass (49 min).

=================== =========================================================
Check               Result
=================== =========================================================
slack               passes in both modes at every corner: setup +12.8 ps at
                    SS, +118.8 ps at TT, +154.5 ps at FF; hold +2.5 ps at SS,
                    +3.9 ps at TT, +1.2 ps at FF
clocks              fails: port skew 43.5 ps at SS at one of 750 port
                    registers (``u_crossbar.u_egress.g_entry[6].word[195]``);
                    clock slew 94.3 ps at TT at 3 pins, the registers far from
                    their leaf buffers above
electrical          open: 3 pins over the slew limit at SS, worst 0.332 ns at
                    bit 161 of two inbound detour registers, which one BUFx2
                    drives across the die
levels              open: the partition's recorded run says FAIL
routing, drc, lvs   pass (DRC on 189 of 945 windows)
ir                  pass: 1.30% (9.10 mV)
power               170.4 mW at TT on the workload run
bench, coverage,    pass: receive and transmit 595.2 Mpps, reply latency 28
mutants, gatesim    cycles at each partition, 99.9% of lines and 99.4% of
                    branches, mutants 100%
=================== =========================================================

The port skew row went into ``signoff/pending`` after the run started, so the
run reads FAIL rather than OPEN on clocks. It renewed ``runs/signoff.csv``.
With the rows of 62d04b9, ``signoff run signoff/cee_top.toml --only
clocks,electrical,levels --out build/signoff/cee_top_pending_check`` on the
same database read all three OPEN.

On these two recorded runs:

* ``make flat-timing`` meets setup in both modes (+1.3 ps at SS in func, the
  partition's reset register into its compare stage's clock gate) and fails
  hold: -34.4 ps at SS on 390 endpoints in func and -17.5 ps at FF on 244,
  the worst from the partitions' output ports into the top's outbound return
  registers, which the sign-off reads at +2.5 ps and +1.2 ps through the
  partition's views. The hold round closed those paths on the views; flat,
  they need hold buffers on the top's nets, which only a wire round can add.
* ``make ir-sum`` passes: 2.02% on VDD (0.72% + 1.30%) and 1.78% on VSS.
* ``make targets`` fails 7 rows: the partition's routed utilization (58.3%)
  with its floorplan row, and the four flat rows with the flat verdict. The
  SLVT share is 10.5% in the partition and 7.0% in the top.
* ``make part-scan-flush SCAN_STAGE=6_final`` on ``base_vt`` flushed all 20
  chains in 463 cycles, and ``make top-scan-flush SCAN_STAGE=6_final`` on
  ``eco_hold`` with that partition all 108 chains in 502 cycles (350 to 402
  flops a chain).
* ``make top-abstract`` wrote the top's LEF and its Liberty views at WC, TC
  and BC from ``eco_hold``'s final database, each in a session of its own,
  and ``make top-abstract-check`` passes on them (its failing twin fails).

.. image:: cee_top_mended.png

The finished top of the mended RTL, from ``make top-picture
TOP_PICTURE_STAGE=6_final`` (the base route, whose cells and wires the ECO
and hold rounds keep), with the partition's cells and SRAMs from its own
database.

A port register step in the hold round
--------------------------------------

The ECO round's port step reads the port registers' clocks in its session
of three corners, and left one egress FIFO register 43.5 ps after their
mean at SS. The hold round now runs a port step of its own ahead of the hold
step, in each corner's session: a port register later than 34 ps after the
mean gets the cells of its clock path as SLVT while that narrows the spread
and keeps the corner's worst setup and hold. ``make top-hold
PART_FINAL_VARIANT=base_vt`` at f355f1e:

======= ================================= ============================== ==========
Session Port registers                    Hold                           Setup
======= ================================= ============================== ==========
SS      spread 53.1 ps, 11 late, to       -20.2 ps to +2.4 ps, 14 clock  +6.7 ps
        39.5 ps                           cells to SLVT
FF      spread 35.2 ps, 3 late, to        -2.4 ps to +1.7 ps, 19 clock   +166.5 ps
        34.0 ps                           cells to SLVT
TT      spread 33.8 ps, none late         +7.1 ps                        +128.6 ps
======= ================================= ============================== ==========

``signoff run signoff/cee_top.toml -j 8 --record`` at f355f1e on this
``eco_hold``: SIGNOFF FAIL, 26 checks pass (about 40 minutes). Slack passes in both
modes at every corner: setup +2.3 ps at SS, +115.9 ps at TT, +152.5 ps at
FF; hold +7.3 ps at SS, +2.6 ps at TT, +0.9 ps at FF. Port skew passes at
30.2 ps, so the run failed clocks on its now stale pending row for port
skew (removed after it) beside the clock slew of the three far clock pins
(94.3 ps at TT). Electrical (the same 3 slew pins) and levels stay open;
routing, DRC (189 of 945 windows), LVS, IR drop (1.30%), power (170.4 mW),
the bench, coverage and mutants pass. It renewed ``runs/signoff.csv``.
With the row removed, ``signoff run signoff/cee_top.toml --only clocks --out
build/signoff/cee_top_pending_check`` on the same database read clocks OPEN
(8 of 10 items pass, clock slew open).

On this run and the partition's recorded run, ``make flat-timing`` meets
setup (+1.3 ps at SS in func) and misses hold by 29.7 ps at SS on 259
endpoints in func (245 in shift) and by 18.2 ps at FF on 201, the worst
again from the partitions' outputs into the outbound return registers;
``make ir-sum`` passes (2.02% VDD, 1.78% VSS); ``make targets`` fails the
same 7 rows, with the top's SLVT share at 7.0%; ``make top-scan-flush
SCAN_STAGE=6_final`` on the new ``eco_hold`` flushed all 108 chains in 502
cycles; ``make top-abstract`` wrote the top's views again from it, and
``make handoff`` ran on these results.

Top on the tree views of e0dd511's partition
--------------------------------------------

The top of e0dd511 from synthesis on four threads, after the machine's
build folder was lost, on the tree views of the partition of e0dd511
(``make part-tree-views``), whose clock-to-output arcs now come in pairs,
the earliest beside the latest (``runs/cee_part_mended.rst``, Views with
the earliest clock-to-output). The top's slew repair aims 35% below each
limit (20% before), and after the tree a register more than 40 um from its
leaf buffer moves to the nearest leaf of its own tree
(``flow/cee_top/clock_leaves.tcl``).

================= ==========================================================
Stage             Result (flow's own estimates at SS)
================= ==========================================================
Placement         setup -1.01 ps
Clock tree        16 registers over 40 um from their leaf buffers moved,
                  among them ``scan_in_register_52`` (107.2 um to 34.9 um)
                  and ``u_crossbar.g_inbound[1].u_edge.data_out[112]``
                  (60.8 um to 8.6 um); 2 delay buffers to meet the
                  partitions' clock; hold repair on 1,278 endpoints with
                  2,576 buffers: setup +2.03 ps, hold +2.85 ps
Global routing    0 overflow (641,166 um); slew repair 760 buffers on 453
                  nets and 50 resized cells; setup +0.35 ps after 8 buffers;
                  hold +6.0 ps after 498 buffers on 384 endpoints; 20 min
                  35 s
Detailed routing  21,079, 4,065, 3,486, 255, 72, 32 and 32 violations after
                  the initial pass and six passes, then 1 for eleven passes
                  and 0 after the eighteenth; 2 h 18 min
================= ==========================================================

ECO and hold rounds on the final views of e0dd511's partition, and flat
timing
-------------------------------------------------------------------------

``make top-eco top-hold`` on the routed top above, on the final views of
the partition's ``base_vt`` of e0dd511 as 9eaf5f5 wrote them, with make's
``-o`` on the partition's tree views: ``abstract.tcl`` had changed since
they were written, and remaking them would have rebuilt the top. The ECO
round's three-corner session read hold -35.1 ps at SS at the outbound return
registers; the hold round, one corner a session, read -35.1 ps at SS (254
endpoints), -2.3 ps at FF and +6.7 ps at TT before its steps and swapped 22,
15 and no clock cells to SLVT, the top's root delay buffer among them, to
+2.9 ps at SS. ``signoff run signoff/cee_top.toml -j 8 --out
build/signoff_new/cee_top`` on that ``eco_hold``, unrecorded (31 min): SIGNOFF
FAIL, 25 checks pass.

=================== ========================================================
Check               Result
=================== ========================================================
Slack               setup -8.0 ps at SS on 2 endpoints (a crossbar request
                    count into inbound 3's detour clock gate), +96.9 ps at
                    TT, +133.9 ps at FF; hold +3.9 ps at SS, +6.7 ps at TT,
                    +1.9 ps at FF
Clocks              clock slew 47.9 ps, port skew 38.5 ps: both pass; the
                    far clock pins of f355f1e are gone
Electrical          6 pins over the slew limit at SS, the worst 0.380 ns at
                    the input of the repair's wire buffer ``wire10550``; 2
                    at TT
Routing, DRC, LVS   pass
Levels              open: the partition's run says FAIL
IR drop, power      1.28%; 170.5 mW at TT
=================== ========================================================

``make flat-timing FLAT_SIGNOFF=build/signoff_new`` on this run and the
partition's unrecorded run above: setup -8.0 ps at SS (the same two
endpoints); hold -2.2 ps at SS on 3 endpoints and -5.1 ps at FF on 24, the
worst from the south-west partition's station into outbound 2's return
registers, where the layouts of record miss by 29.7 and 18.2 ps.

The 5 to 8 ps that the sign-off still read better than flat timing came from
the views: a ``set_load`` after the SDC's own 10 fF did not replace it in the
view's session, so every clock-to-output arc below 10 fF held the arrival at
10 fF. On ``seg_out_data[31]`` of the south-west copy at FF the view gave
208.2 ps after the clock pin at 3.1 fF, where flat timing reads 200.3 ps:
the output buffer drives 3.1 fF in flat timing and took 10 fF in the view.
The views are written without the SDC's loads since f86e3ac.

A top built on the final views of e0dd511's partition (``make top-grt
BUILD=... TOP_PART_VIEWS=build/cee_part/abstract_base_vt`` at 9eaf5f5, six
threads, in a build folder of its own) reached global routing: its tree
repaired hold on 835 endpoints with 2,146 buffers (setup +1.97 ps, hold
+6.0 ps), and global routing ran without overflow, repaired slew with 718
buffers and hold on 241 endpoints with 338 buffers. It was not routed in
detail.

The rounds again on the views of f86e3ac
----------------------------------------

``make top-eco top-hold`` at f86e3ac on the same routed top, with the
partition's final views written without the SDC's loads: the hold round's SS
session started at -48.0 ps on 318 endpoints (-35.1 ps on the earlier views)
and ended at +2.2 ps after 22 clock cells to SLVT; FF went from -5.3 ps to
+1.7 ps after 18; TT needed none (+5.8 ps). ``signoff run
signoff/cee_top.toml -j 8 --only parasitics,slack,electrical --out
build/signoff_new2/cee_top`` on it, unrecorded: hold passes at every corner
(+5.5 ps at SS, +5.8 ps at TT, +1.7 ps at FF); setup -10.6 ps at SS on 11
endpoints, the worst the same request count into inbound 3's detour clock
gate; the same 6 slew pins.

``make flat-timing FLAT_SIGNOFF=build/signoff_new2`` (the partition's
unrecorded run above beside it) meets hold in both modes, +8.2 ps at SS and
+1.6 ps at FF, and misses setup by 10.6 ps at SS on the same 11 endpoints.
The sign-off's hold at FF through the views (+1.7 ps) and flat timing's
(+1.6 ps) now agree. IR sum, targets and the scan flush were not run on
these layouts.
