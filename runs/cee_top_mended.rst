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
