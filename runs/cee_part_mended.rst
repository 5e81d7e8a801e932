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
broke the sequence there, and the scanner then started no send into the queue
until they had left. It routed globally without overflow after 31 extra
iterations. Its global routing's hold pass placed 69 buffers for 742
endpoints in its first 15 minutes, each rerouted under congestion, so we
stopped it and turned the pass off (9805918); detailed routing had started
when the RTL changed again.

Third and fourth attempts: tokens prefer fresh sends
----------------------------------------------------

A review of the mends (design review, R4-1) found the send rate low with idle
slots among silent ones. At f69722a a token starts a fresh send whenever the
scanner offers one, each queue entry keeps a two-bit skip of the token sends
since the held send before it, the scanner keeps one entry free for its next
report, and a silent slot could take the head past outstanding reservations.
Its cells grew by 75 um2, and its global routing did not converge (about
1,350 overflowed edges in the second round), so we stopped it. Without the
last rule, which gave the same rates once tokens seldom reserve (7bcb7cd), the
partition routed globally without overflow after 15 extra iterations.

================= ======================= ======================= ======================= =======================
Stage             f2a86f7 (control)       1bda4b1                 f064343                 7bcb7cd
================= ======================= ======================= ======================= =======================
Synthesis         28,312 cells, 6,768     31,864 cells, 7,566     30,873 cells, 7,215     31,468 cells, 7,242
                  flops, 4,313.3 um2      flops, 4,803.9 um2      flops, 4,640.2 um2      flops, 4,698.7 um2
Placement         66%, setup +1.11 ps     69%, setup +0.66 ps     68%, setup -0.03 ps     69%, setup +0.21 ps
Clock tree        not read                setup +0.05 ps, hold    setup -13.3 ps, hold    setup +0.26 ps, hold
                                          +5.9 ps, 713 hold       +6.0 ps, 2,302 hold     +5.8 ps, 1,113 hold
                                          buffers                 buffers                 buffers
Global routing    0 overflow after 11     1,066 overflowed edges  0 overflow after 31     0 overflow after 15
                  extra iterations        after 30 extra          extra iterations,       extra iterations (117 s),
                                          iterations; stopped on  442,475 um of wire      427,286 um of wire;
                                          GRT-0183 (heap          (390,571 um for the     setup -25.6 ps after its
                                          underflow, net4938) in  control)                repair, one endpoint
                                          the third round                                 (``u_output.q[2]``, the
                                                                                          event code)
================= ======================= ======================= ======================= =======================

Utilizations are the flow's design area against the core. Slack is the
flow's own estimate at SS after each stage's repair. f69722a (4,714.8 um2)
is left out of the table, since it stopped in global routing.

.. image:: cee_part_mended_tree.png

The picture is the first attempt after the tree (``make part-picture
PART_PICTURE_STAGE=4_cts`` at 2f53a38): the band north of the SRAMs is
full, and the channels between them are sparse.

The fourth attempt went on to detailed routing (``make part-finish`` on
twelve threads). Its violations after the initial pass and the first six
optimization passes were 32,554, 14,500, 14,473, 9,159, 7,792, 6,897 and
6,369, each pass taking 15 to 25 minutes. The rebuild of 7e33319 stood at
19,028, 4,446, 3,405 and 425 after the first passes (run record *Partition
rebuild of the third review*). At under a tenth fewer a pass the route would
not have ended near zero within its 26 passes, so we stopped it after the
sixth. Its 6,369 violations were end-of-line keep-outs (2,615), shorts
(1,977), metal spacing (821), end-of-line spacing (585), cut spacing (329) and
rechecks, on M2 to M4 nearly all. No later stage has run on the mended RTL.

The mended partition needs room before it can route: its cells fill the band
north of the SRAMs, where every east-west wire runs. Ways not tried are
fewer entries for sends in the lane (seven gave 0.972 sends a slot under
silent traffic and 0.957 with half the slots idle on the RTL of f69722a, in
the partition testbench with the review's scenarios, not in the repository), keeping the nets that join the two channels out
of the band's mouths (scan links and the word registers' clock nets), and a
different outline within the area limit.

Fifth attempt: a wider core and a sparse mouth
----------------------------------------------

The partition has no ring, yet its core stood 2.16 um inside the die on every
side. At d1cd492 the core reaches to within 0.432 um of the die on the west
and east and 0.54 um on the north (the south edge stays, so that the SRAMs'
pins stay on M4 tracks), which gives the band and the column east of the
timer wheel 780 um2. Global placement then read 56.1% for the cells outside
the channel fences, against 60.9% at 7bcb7cd, and the floorplan check read
53.5% placed utilization, within the specification's 54% and 3 points. Cell
area over 8 um bins peaked at 82% where it had peaked at 91%.

The same RTL (synthesis of 7bcb7cd, unchanged) went through the flow on
twelve threads, and detailed routing on ten. It routed globally without
overflow after 30 extra iterations, setup -13.1 ps after the stage's repair,
but its detailed routing went as before: 30,716 violations after the initial
pass, 13,065 and 12,790 after the first two passes. We stopped it and read
the second pass's report by place: 6,543 of the 12,790 lay in the 20 um of
band above banks 2 and 3, where the second channel's words rise and turn,
and most of the rest just north of it. The nets named there are those of the
output register, the scanner's word registers, the holding queue and its
gated clocks, which global placement had put over the channel's mouth. Cell
density there was 60 to 76%, no higher than elsewhere in the band, so the
wires, not the cells, filled it.

Four trials from this floorplan followed, on three to six threads each:

============================== ============================= =============================
Trial                          Change                        Global routing
============================== ============================= =============================
Partial placement blockage     ``create_blockage             global placement stopped:
                               -max_density 50`` over the    the blockage was mapped into
                               20 um above banks 2 and 3     the channel fences' own grid
                                                             (GPL-0019, channel_0 at
                                                             120.7%)
Spacers and fewer tracks       fixed spacer cells in every   3,294 congestion entries
                               other row of that box during  after 25 extra iterations,
                               global placement, and 20%     along the box's edges and
                               fewer M2 to M4 tracks there   over the SRAMs; a second
                               in global routing             round began, stopped
Taller box                     spacers in one row in three   1,322 entries after 25, a
                               over 40 um, fewer tracks      second round began, stopped
                               over 38 um
Spacers alone                  spacers in every other row    0 overflow
                               of the 20 um box, tracks as
                               before, hold pass on
============================== ============================= =============================

Fewer tracks in a box make global routing pile wires along its edges, so the
last trial keeps the spacers alone (``flow/cee_part/mouth.tcl``). Cell
density over the box fell to 10 to 55% after the tree. Global routing's hold
pass is back on, since the stage now converges: without it the partition of
d1cd492 missed hold by 44.3 ps at 96 endpoints on its global routes. With it
the stage took 45 minutes, placed 946 hold buffers and ended at setup
-32.6 ps (20 endpoints) and hold -2.3 ps (one endpoint, a side buffer scan
input) by the flow's estimate.

.. image:: cee_part_mouth_tree.png

The picture is the partition of dd0c538 after the tree (``make part-picture
PART_PICTURE_STAGE=4_cts``): the band above banks 2 and 3 is sparse where the
spacers stood during global placement.

Its detailed routing on eleven threads left 26,215 violations after the
initial pass, then 8,954, 7,905, 2,971, 1,900, 1,608, 1,323, 1,165, 1,076 and
1,028 after the first nine optimization passes, 8 to 18 minutes a pass; the
rebuild of 7e33319, which routed, stood at 3,405 and 425 after its third and
fourth. After the fifth, 719 of the 1,608 lay in 8 x 16 um at the top of the
second channel beside bank 2's north-east corner (x 64 to 72 um, y 80 to 96
um), where the channel's words leave upward, and most of the rest at bank 3's
north-east corner and at the first channel's mouth: end-of-line keep-outs,
shorts and spacings on M2 to M4. The eighth and ninth passes removed under a
tenth each, the tenth and eleventh took it to 559 and 485; the route was still
running when these notes were written, with 15 of its 26 passes left.

The same route again, and a fourth mend
---------------------------------------

The route above ended with the session. We ran it again from its saved
global route on the same eleven threads: 26,215, 8,954, 7,905, 2,971, 1,900,
1,608, 1,323, 1,165, 1,076 and 1,028 violations after the initial pass and
nine optimization passes, the same figures, as a fixed thread count gives. We
stopped it in its eleventh pass, because the RTL changed once more.

A token now takes the queue's oldest unreserved item once four tokens in a
row have passed over it (5ad6c01), so that held sends leave while a busy
scanner offers a send to every token (interface, Sends, tokens and the
holding queue). The partition of 5ad6c01, from synthesis on eleven threads
with the floorplan and spacers of dd0c538:

================= ==========================================================
Stage             Result (flow's own estimates at SS)
================= ==========================================================
Synthesis         31,441 cells, 7,245 flops, 4,703.9 um2
Placement         53.8% of 9,836 um2 (``make part-check-floorplan``, PASS),
                  setup +5.84 ps
Clock tree        setup +0.27 ps, hold +6.05 ps after 1,454 hold buffers
Global routing    0 overflow after 25 extra iterations (241 s, 447,011 um of
                  wire); the design repair then added 382 buffers, and the
                  incremental route after it (19 s at dd0c538) stopped with
                  GRT-0232 (congestion too high) after 67 minutes, the stage
                  after 1 h 32 min
================= ==========================================================

While the incremental route ran, a stack trace showed it looking for nets
near congestion to reroute (``grt::FastRouteCore::getCongestionNets``), and
it dropped the non-default rule of eight clock nets. Its report names seven
gcells, each one track over its vertical capacity of 25 or 26, all in the
row at y 85.5 to 86.1 um between x 66 and 79 um: the top of the second
channel at bank 2's north-east corner, the same place as most of the
detailed router's markers at dd0c538. The nets there are the pair words of
the bitmap channel (``u_bitmap.pair_word``), the scanner's word registers and
their gated clocks, and buffers that the repair added. No detailed route of
5ad6c01 exists yet.

.. image:: cee_part_wait_tree.png

The picture is the partition of 5ad6c01 after the tree (``make part-picture
PART_PICTURE_STAGE=4_cts``). The second channel is the one between the pair
of banks 1 and 2 and bank 3, and its mouth is the sparse stretch above it.

A wider second channel
----------------------

The top row of the second channel's mouth had been one track short, so the
channel is now 16.004 um wide, 3 um more, taken from the column east of the
timer wheel, which keeps 9.9 um (``CHANNEL_WIDTHS`` in
``flow/cee_part/config.mk``, 9e3ab56). The first channel stays at
13.034 um, and the spacers over the mouth follow bank 3 east. The partition
of 9e3ab56 (the RTL of 5ad6c01) from floorplan on eleven threads:

================= ==========================================================
Stage             Result (flow's own estimates at SS)
================= ==========================================================
Placement         53.8% of 9,836 um2 (``make part-check-floorplan``, PASS),
                  setup -1.90 ps
Clock tree        setup -1.00 ps, hold +6.02 ps after 961 hold buffers
Global routing    0 overflow after 9 extra iterations (88 s, 422,212 um of
                  wire); the design repair added 216 buffers and its
                  incremental route took 5 s; setup -4.26 ps (TNS -48.8 ps)
                  after 75 buffers and 237 resized cells, hold met after 7
                  buffers; the stage took 10 minutes (1 h 32 min with
                  GRT-0232 at 13 um)
Detailed routing  22,205, 6,808, 6,068, 1,788, 992, 843, 736, 633, 451, 352,
                  227, 189, 154, 126, 64, 46, 46, 49, 18, 18, 11, 11, 9, 9, 8,
                  8 and 8 violations after the initial pass and the 26
                  optimization passes, 4 h 11 min; 8 to 18 minutes a pass
                  until the tenth, 4 to 15 after it
Finishing         setup -69.2 ps (TNS -3,533 ps) on the flow's extraction,
                  the worst path from ``compare_valid`` into bank 2's write
                  data (``wd_in[40]``) through an OA222x2 of 177 ps
================= ==========================================================

The second channel's mouth, where 719 of dd0c538's 1,608 markers lay after
five passes, kept none. The eight markers left lie in three places: M3
spacing and end-of-line keep-outs at (100.62, 99.24) um between ``net3117``
and the root net of the gated clock of holding-queue entry 5's value, M2
spacing at (8.42, 108.55) um between VSS and the root net of entry 11's
gated clock, and one V4 cut spacing of ``net3021`` at (100.63, 101.09) um.
Two of the three are gated-clock root nets, which the tree gives double
spacing. ``make part-scan-flush SCAN_STAGE=5_1_grt`` flushed the 20 chains
of this partition in 463 cycles, 348 to 363 flops a chain.


.. image:: cee_part_channel16.png

The picture is the partition of 9e3ab56 after the tree (``make part-picture
PART_PICTURE_STAGE=4_cts``): the second channel, between bank 2 and bank 3,
is now the wider of the two.

Finishing, threshold round and sign-off of 9e3ab56
--------------------------------------------------

``make part-finish NUM_CORES=11`` wrote the base's final database and GDS,
the sign-off's extraction of the base, and the threshold round on it
(``base_vt``): on the sign-off's parasitics it took setup at SS from
-69.2 ps (TNS -3,533 ps) to -5.5 ps on one endpoint by 499 swaps to SLVT,
undid 9 for hold and swapped 5 more drivers for slew, 495 in all; hold
stayed met at every corner (+3.3 ps at FF), 51 slew pins were left on its
own count, and the port registers stood within 32.6 ps of their mean.

``signoff run signoff/cee_part.toml --record`` at b7ea277 on ``base_vt``
(the variant of record), and the same command with ``-D variant=base
--out build/signoff/cee_part_base_full``, unrecorded:

=================== ============================== ==========================
Check               ``base_vt`` (recorded)         ``base``
=================== ============================== ==========================
Verdict             FAIL, 24 checks pass           FAIL, 24 checks pass
Setup at SS, func   -5.5 ps, 1 of 15,200           -69.2 ps, 227 endpoints
                    endpoints (reset register into
                    the compare stage's clock gate)
Setup at TT / FF    +143.9 / +211.0 ps             not read
Hold SS / TT / FF   +11.8 / +11.1 / +3.3 ps        +3.3 ps at FF
Slew pins SS/TT/FF  39 / 25 / 50, worst 0.345 ns   62 / 38 / 57
Routing             fails: 3 M3 end-of-line        the same
                    keep-outs, 1 V4 cut spacing
DRC                 fails: V4.S.1-2-3 at           the same
                    (100.64, 101.10) um
Port skew           27.6 ps                        passes
Clock slew          59.4 ps                        passes
IR drop             0.770% (5.39 mV)               passes
Power at TT         35.5 mW                        not read
Mutants             29 of 30, survivor 12          passes
=================== ============================== ==========================

LVS, equivalence, the bench on the final netlist, coverage, crossings, the
exceptions and SDC checks pass in both. The recorded run read FAIL, not
OPEN, because the routing and DRC rows were added to ``signoff/pending``
after it started. With those rows, ``signoff run signoff/cee_part.toml
--only routing,drc --out build/signoff/cee_part_pending_check`` at 56d1548
read both checks OPEN on the same database. The run renewed
``runs/signoff.csv``.


A wire round on the threshold round of 9e3ab56
-----------------------------------------------

``make part-wires`` at d092683 (``flow/cee_part/wires.tcl``, eight threads)
starts from ``base_vt`` with its own sign-off extraction
(``signoff run signoff/cee_part.toml --only parasitics -D variant=base_vt``)
and the base route's marker report, and routes again only the nets that it
changes and the nets that the markers name. Its repairs, on the sign-off's
parasitics and placement estimates for changed nets:

================== ==========================================================
Step               Result (its own timer, WC / BC)
================== ==========================================================
Start              setup -5.5 ps, hold +3.3 ps at BC, 51 slew pins; the same
                   figures as the recorded sign-off
repair_design      78 pins under the 20% margin: 68 buffers, 5 cells resized;
                   0 slew pins, setup +2.5 ps, hold -8.9 ps at BC (bank 0
                   write data)
Setup repair       1 cell resized, 2 pin swaps: setup +5.7 ps
Hold repair (4 ps) 6 buffers: hold +4.6 ps at BC
Nets to route      185 changed and 4 named by the 8 markers, 189 in all
================== ==========================================================

The first try stopped at global routing: the incremental route of the
changed nets ended with GRT-0116 and reported no overflow. It now allows
congestion, as the flow's own stage does, and reroutes 165 nets.

Detailed routing did not finish. Each try left 5,194 to 7,956 violations
after the router's first pass over the whole block (about 20 minutes) and
1,407 to 4,084 after the next, and each stopped in its third pass with
DRT-1231 on the data pin of an untouched lane register
(``u_lane.u_view3.q[42]``, then ``u_lane.g_stage[6].u_register.q[116]``
twice, and ``u_lane.g_stage[12].u_register.q[124]``), 15 to 30 um from the
nearest cell that the round changed. Clearing that register's nets and
routing again brought the same error on the same pin, so we stopped the
fourth try after 2 h 20 min. A scratch session that ran ``pin_access`` alone
on the round's database found a preferred access point for every one of
its 127,912 signal pins, those registers' pins included, so the error comes
from the router's passes over kept wires and not from the pins themselves.
``base_vt`` stays the variant of record.

Views with the earliest clock-to-output
---------------------------------------

Flat timing on the layouts of record misses hold from the partitions'
outputs into the top's return registers, which the top's sign-off passes
through the partition's views. We read the view against the partition's own
timing in one session a corner on the partition of 9e3ab56's flow rebuilt
at 79ad4e5 (its tree, ``4_cts.odb``, placement parasitics), without derates
and with the view's clock set-up:

* Each output has one clock-to-output arc, and ``write_timing_model`` fills
  it from the latest arrival (OpenSTA's ``MakeTimingModel``, which takes
  ``MinMax::max()``). Without derates the partition's earliest arrivals lie
  up to 14.3 ps before its latest at BC, 18.5 ps at TC and 25.6 ps at WC,
  from the pins' early and late capacitances; on ``seg_out_data[5]`` at BC
  the clock reaches the launching register at 210.4 ps early and 220.4 ps
  late. A parent then times hold with the latest clock-to-output, and the
  top's own derates come on top of that.
* The tool draws the table's load axis from the driving cell's own table,
  which put ``seg_out_data[85]`` 6.1 ps late at BC and 11.9 ps at WC at
  5.76 fF, for both its earliest and latest arrivals.

OpenSTA keeps a second clock-to-output arc on the same pins only when the
arcs carry different conditions (a second plain arc is dropped, and
``min_delay_flag`` is not read), and then takes the earlier arc for early
and the later for late arrivals: a scratch library with arcs of 100 and
70 ps gave 70 ps for hold and 100 ps for setup. ``abstract.tcl`` now writes
each clock-to-output table again from the block's own latest arrivals with
each of the table's loads on the outputs, and adds a twin from the earliest
arrivals under ``when`` the clock is high, which holds at every rising
edge. The partition's final views take the sign-off's extraction of their
corner (SS for WC, FF for BC, TT for TC).

``make part-views-check`` times the partition's own netlist on the sign-off's
extraction at SS and FF with 8 fF on each output, a load between the
tables' points, and fails an output whose earliest arc in the view comes
after its own earliest arrival or whose latest comes before its own latest.
On the tree views of e0dd511 against placement parasitics, in a scratch
session (the check itself needs an extraction), every one of the 556 edges
was within 0.001 ps at 8 fF; with the twins taken out, as
``make part-views-check-fails`` does, all 556 failed, by up to 25.6 ps at
WC.

Margins at global routing, from synthesis at e0dd511
----------------------------------------------------

The layout of record left 39 slew pins at SS on the sign-off's extraction,
the worst at 0.345 ns, 35% over the 0.256 ns that global routing's repair
with 20% of margin had allowed, and its threshold round left setup 5.5 ps
short. Global routing now repairs slew with 35% of margin and setup with
10 ps (``flow/cee_part/route.tcl``). The partition of e0dd511 (the RTL of
5ad6c01 and 9e3ab56's floorplan) from synthesis on eleven threads, after the
machine's build folder was lost; synthesis, placement and the tree gave the
figures of 9e3ab56 again:

================= ==========================================================
Stage             Result (flow's own estimates at SS)
================= ==========================================================
Synthesis         31,441 cells, 7,245 flops
Placement         setup -1.90 ps
Clock tree        setup -1.00 ps, hold +6.02 ps after 961 hold buffers
Global routing    0 overflow (422,212 um before repair); slew repair 441
                  buffers on 222 nets and 27 resized cells, then 44 buffers
                  on the scan enable's 30 nets; setup +10.0 ps after 119
                  buffers and 363 resized cells (285 threshold swaps); hold
                  +6.0 ps after 88 buffers; 8 min 15 s
Detailed routing  22,365, 6,350, 5,724, 1,527, 934, 636, 520, 463, 365,
                  318, 165, 129, 98, 36, 12, 12, 7, 12, 9, 9, 9, 6, 6, 6, 6,
                  11 and 7 violations after the initial pass and the 26
                  optimization passes, 3 h 03 min
Threshold round   on the sign-off's extraction of the base: setup -37.0 ps
                  at SS (TNS -1,347.5 ps; -69.2 ps at 9e3ab56) and 3 slew
                  pins by its own count (51); 312 cells to SLVT, 4 undone
                  for hold, 2 slew drivers: setup +1.8 ps at SS, hold
                  +1.6 ps at BC, no slew pin, port registers within 31.2 ps
                  of their mean (``base_vt``)
================= ==========================================================

The seven markers are worse in kind than the eight of 9e3ab56, since four
are shorts:

* an M4 short between ``station_next[222]`` and the root net of the gated
  clock of holding-queue entry 6's value at (101.87, 99.07) um, and an M4
  spacing between ``net3761`` and the same net beside it;
* an M2 short between ``net3957`` and ``net4052`` at (100.78, 100.01) um;
* two M4 shorts of bank 1's ``read_data[88]`` with the SRAM's own shapes at
  its pin edge, at (30.21, 27.55) and (30.19, 43.06) um, with an M4 spacing
  to VSS and a minimum area there.

As at 9e3ab56, the markers above the timer wheel lie beside the root net of
a queue entry's gated clock, which the tree gives double spacing, between
x 100.6 and 101.9 um and y 99.1 and 101.1 um.

In a scratch session on this route's database before fill, with the wires
of the six signal nets that the markers name destroyed and no other change,
``detailed_route`` stopped after 2.5 minutes in its first pass with DRT-1231
on the scan enable pin of an untouched lane register
(``u_lane.g_stage[14].u_register.q[23]``). The error thus comes with routing
again on a routed database, not with the cells that an ECO changes.

``signoff run signoff/cee_part.toml -j 6 --out build/signoff_new/cee_part``
on this ``base_vt`` at 9eaf5f5, unrecorded: SIGNOFF FAIL, 23 checks pass
(12 min).

=================== ========================================================
Check               Result
=================== ========================================================
Slack               passes in both modes at every corner: setup +1.8 ps at
                    SS, +139.3 ps at TT, +199.0 ps at FF; hold +9.0 ps at
                    SS, +9.2 ps at TT, +1.6 ps at FF
Electrical          passes: no pin over the slew limit at any corner, the
                    worst 0.315 ns at SS
Clocks              port skew passes (26.5 ps at SS); clock slew 60.4 ps at
                    TT at 4 of 7,245 clock pins, the worst
                    ``u_scan.u_next.q[29]``, against 60 ps
Routing             fails on the seven markers above, two of them shorts
                    between signal nets
LVS                 fails on those two shorts (``net3957`` to ``net4052``,
                    the queue entry's clock root to ``station_next[222]``)
DRC                 the kit's deck finds none of its rules broken
IR drop, power      0.770% (5.39 mV); 35.5 mW at TT
=================== ========================================================

Design, equivalence, the bench on the final netlist, coverage (99.8% and
99.0%) and mutants (96.7%, survivor 12) pass. Slack, electrical and DRC
fail only on their pending rows for the layout of record, which this layout
no longer needs. The layout meets the slack and slew that the layout of
record misses, but it fails LVS, which the layout of record passes, so the
layout of record stays ``base_vt`` of 9e3ab56.

The view check on the extracted partition
-----------------------------------------

``make part-views-check`` on the final views of this ``base_vt``, written
from the sign-off's extraction:

* At 9eaf5f5 (own arrivals at 8 fF) it first failed 542 of 556 edges by up
  to 1.4 ps, since a timer interpolates between the tables' loads; with each
  table moved by the most that its chords miss the arrivals halfway between
  the loads, it passed at SS and FF, and its failing twin failed on all 556
  edges, by up to 23.7 ps.
* Both the views and the check had taken their arrivals from the SDC with
  its ``set_load 10``, which a later ``set_load`` did not replace in this
  tool, so every arc below 10 fF held the arrival at 10 fF and the check
  could not see it (the top's record above, flat timing). At f86e3ac both
  drop the SDC's loads, tables move by their chords' misses at every eighth
  between the loads, and the check takes its own arrivals at 4 fF and reads
  both corners before it fails.
* At f86e3ac it fails on one output, ``seg_out_data[85]``: the view's
  earliest arrival is 0.47 ps after the partition's own at SS and 0.29 ps at
  FF, rise and fall. There the delay calculator's earliest arrival is
  378.0 ps from 1.44 to 3.96 fF, drops to 376.8 ps at exactly 4.0 fF and
  rises again to 377.7 ps at 4.32 fF, a step that no table between 2.88 and
  5.76 fF follows unless it is sampled at the step. The failing twin fails on
  all 556 edges (by up to 23.1 ps). The miss stays listed.
