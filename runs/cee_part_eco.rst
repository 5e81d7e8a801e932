Partition ECO on the routed database
====================================

The routed partition of aceeb84 (record *Partition clock step and repair,
second route*) misses setup by 213 ps at SS, hold by 29 ps at SS and 41 ps
at FF, keeps 194 pins over the slew limit and has four scan ports without a
buffer. We wrote an ECO round that edits that database once, timed on the
sign-off's own parasitics (``flow/lib/eco.tcl``, ``make part-eco``,
1394b70). The earlier ECO stage routed every signal wire again from a fresh
global route and ended at -940 ps, so it was replaced.

The round first routed only the nets whose pins changed, and the router
stopped with DRT-1231 on pins of flops that the round had not touched. Since
d41e564 it keeps the global routing guides, removes every signal and clock
wire and routes the whole block again. That run reached a routed, filled
database and GDS with four router markers left at two SRAM pin edges, and
its sign-off (variant ``eco``) is below.

Diagnosis
---------

``make part-eco-diagnose`` reads ``6_final.odb`` with the sign-off's
``parasitics/SS.spef`` at both corners. Its setup and hold figures equal the
sign-off's (-213.1 ps at SS, -41.4 ps hold at FF). From its report::

   186  u_bitmap -> u_output   -213.1 u_bitmap.g_bank[0].u_sram.u_macro/rd_out[123] u_output.q[187]$_DFF_P_/D
   265  top -> u_bitmap         -81.7 compare_valid$_SDFF_PN0_/QN u_bitmap.g_bank[2].u_sram.u_macro/wd_in[4]
   186  port -> u_lane          -81.4 scan_en u_lane.g_stage[2].u_register.u_gate.u_icg/SE
  u_output: 256 registers, capture setup -213.1, launch setup 269.0, launch hold 3.1
  u_bitmap.g_bank\[0\].u_sram.u_macro      clock  385.2  into   -30.7 (hold   -5.1)  out  -213.1

* The worst path leaves bank 0's read data at 625 ps, passes six gates of
  the word select, a long wire with two buffers (150 ps) and the reply's
  phase logic, and reaches ``u_output`` at 1,317 ps against 1,104 ps.
* Every path that ``u_output`` launches has at least 269 ps of setup to
  spare, so its clock can move later. Its registers arrive at 309 to 341 ps
  at SS in the sign-off, against a mean of 328 ps and a latest register at
  419 ps.
* The bank 0 and 1 clocks arrive late (385 and 380 ps), but the paths into
  those SRAMs miss setup too, so moving them gains nothing.
* ``scan_en`` is timed in mode func with a 378 ps input delay and reaches
  every scan flop. It misses setup at the lane's clock gates (-81 ps) and
  hold at the key, local and remote registers (-29 ps at SS).
* The four scan ports meet a flop or a gate directly.

Edits
-----

The round makes these edits, in this order, on ``5_route.odb``:

* A BUFx4 beside the pin of ``scan_in[1]``, ``scan_out[0]``, ``scan_out[2]``
  and ``scan_out[8]`` (``insert_buffer``).
* Useful skew on ``u_output``: each of its 24 clock leaves whose registers
  miss setup gets one to three BUFx12 ahead of those registers, 62 in all.
* ``repair_design`` with 10% margin, then ``repair_timing -setup`` with
  ``-skip_buffer_removal``.
* Each net whose loads miss hold from a port gets a buffer for those loads,
  and the nets of the port buffer trees are set dont_touch for the hold
  repair, which then runs with 10 ps margin.
* Unchanged cells are locked for ``detailed_placement``, and incremental
  global routing follows.
* Since d41e564 every signal and clock wire is then removed, the guides
  stay, and ``detailed_route`` routes the whole block.

The shift paths need no change to the round's timing. The partition's flow
SDC (``constraints/cee_part.func.sdc``) sets no case analysis on
``scan_en`` and gives ``scan_en`` and ``scan_in`` input delays, so the
round's slew and hold repair already cover the scan-enable and scan-input
paths and the QN to SI paths. Only the top's func SDC holds ``scan_en`` at
0. The sign-off times ``scan_en`` setup in func mode too, so a false path on
it in the round would hide misses that the sign-off counts.

Runs
----

Each run below started from the base's routed database, except the last
two, which started from the routed result of d41e564. Figures before
routing are on the sign-off's SPEF, with placement estimates for the nets
that the round changed.

===================================== ==========================================
Run                                   Outcome
===================================== ==========================================
Port buffers made by odb, two skew    setup -136.0 ps, TNS -56.6 ns, hold -3.8 ps
stages, no estimates for new nets     before routing; detailed_route refused
                                      ``-bottom_routing_layer`` (DRT-0509)
The same with placement estimates     EST-0104 (inconsistent parasitics) at the
                                      first ``insert_buffer`` after the odb edits;
                                      the port buffers then used ``insert_buffer``
Two skew stages                       setup -123.3 ps and TNS -17.6 ns after the
                                      setup repair; the hold repair (718 buffers)
                                      delayed the ``scan_en`` trunk and took TNS
                                      to -46.9 ns (509 lane endpoints at up to
                                      -77 ps); stopped in detailed routing
Three skew stages, port loads split   the hold repair again delayed the port
                                      trees, TNS -52.1 ns; stopped
Port tree trunks dont_touch           setup -102.7 ps, TNS -14.1 ns, hold -8.5 ps
                                      (SS) and -13.6 ps (FF) before routing;
                                      global routing took 14 minutes, and
                                      detailed routing stopped with DRT-1231 on
                                      the scan enable pin of
                                      ``u_queue.g_entry[2].u_value.q[21]`` 80%
                                      into its first pass; a rerun with a retry
                                      that read the pin from the log stopped the
                                      same way
Nets of every cell within 1 um of a   15,228 nets cleared, about half the block;
new cell cleared                      stopped
Nets of that one flop cleared         passed the point of DRT-1231; the first
(1394b70)                             pass ended at 24,058 violations after 17
                                      minutes, the second at 5,902 after 19;
                                      stopped there
The same at 98cb0b5, six threads      the same two passes, then DRT-1231 on
                                      ``u_scan.due_octet[5]$_SDFF_PN0_/SI`` in
                                      the third
Every signal and clock wire removed,  routed in 60 passes and 3 h 45 min, four
guides kept (d41e564)                 markers left; final report, GDS and
                                      sign-off ran
Nets of those markers routed again    DRT-1231 on
on the routed database                ``u_compare.q[72]$_SDFF_PN0_/SE`` in the
                                      first pass
The same and every net with a wire    wires of 9,203 nets removed; the first
point on a pin shape above M1 away    pass passed the point of DRT-1231 and
from the pin's preferred access       left 22,131 violations after 14.5
point                                 minutes, as many as a whole route;
                                      stopped in the second pass
===================================== ==========================================


Pins without access
-------------------

The router raises DRT-1231 when one of its boxes holds the end of a kept
wire on a pin but none of that pin's access points. The scan flop
(SDFHx1) has its SI and SE pins as M2 bars, SE about 1 um long, and the
wires that the router draws onto such a bar may end on it away from an
access point. On the base database the SI pin of
``u_scan.due_octet[5]$_SDFF_PN0_`` is a bar from x = 124.721 to 124.844 um,
the access point stored for it lies at 124.749 um, and the wire of its net
``_02647_`` has points on the bar at 124.821 and 124.830 um. Whether a box edge
falls between the two depends on the pass, not on the distance to a new
cell, so clearing named flops or the neighbours of new cells could not
catch it.

The same holds for wires that the router drew itself in an earlier
session. Routing the two marker nets again on the routed ECO database
stopped in the first pass with::

  [ERROR DRT-1231] Pin u_compare.q\[72\]$_SDFF_PN0_/SE does not have access point

on the SE bar of a flop whose net had not been touched. In that database
8,002 nets had a wire point on an M2 pin shape away from the pin's
preferred access point, 5,024 of them at SDFHx1 SI pins and 234 at SE pins.

Routing
-------

We chose to route every net again on the kept guides. All the wires then
come from the session that computes the access points, and the incremental
route was no cheaper: its first two passes had left 24,058 and 5,902
violations, against 21,250 and 5,534 in the base route of the whole block.
The run at d41e564 (``make part-eco NUM_CORES=6``, started 08:33) removed the
wires of 31,582 nets and kept 32,519 cells in place. Incremental global
routing now took seconds. Detailed routing on six threads, with an
eight-thread run on the same machine for most of it, read::

  [INFO DRT-0199]   Number of violations = 23357.
  [INFO DRT-0199]   Number of violations = 6990.
  [INFO DRT-0199]   Number of violations = 6049.
  [INFO DRT-0199]   Number of violations = 2081.
  [INFO DRT-0199]   Number of violations = 1031.
  ...
  [INFO DRT-0198] Complete detail routing.
  [INFO DRT-0267] cpu time = 13:05:45, elapsed time = 03:44:58, memory = 12555.18 (MB), peak = 15425.19 (MB)

The passes fell to 653, 537, 450, 355, 321, 219, 123 and 67 by pass 12 and
to 4 by pass 32, and stayed at 4 from pass 35 to the last, pass 60. One
worker of pass 53 ran alone for more than 19 minutes. ``check_antennas``
found no violation. The four markers are two spots, each an M4 spacing and an
end-of-line spacing to an SRAM's shapes at its pin edge: net ``_18700_`` at
bank 1 (31.91, 83.82 um) and ``compare_data[37]`` at bank 3 (80.40,
55.02 um). The base route had no marker, and we have not read which of the
round's cells stand there. The whole make took 3 h 51 min to GDS.

Results
-------

The round's own timer before routing (``eco:`` lines of ``5_4_eco.log``,
d41e564) repeats the figures of 1394b70 exactly::

  eco: after hold repair (08:34:56)
  eco: WC setup wns -102.7 tns -14050.4, hold wns -8.5 tns -56.4
  eco: BC setup wns 123.6 tns 0.0, hold wns -13.6 tns -249.8
  eco: slew violations 33

The flow's final report on the routed result read ``worst slack max
-199.93``, ``tns max -31884.82``, hold -28.64 ps at BC (``scan_en`` to
``u_keys.q[30]``), 37 slew violations. The sign-off of the variant
(``signoff run signoff/cee_part.toml -D variant=eco -j 6 --out
/var/cache/ledbury/so_part_eco``, without ``--record``, since the
configuration's name does not change with the variant and the recorded
figures are the base's) ended::

  SIGNOFF FAIL cee_part (not signed off): 22 passed; failed: routing, ir, record; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults

======================= ========================= =========================
Figure                  Base (aceeb84), sign-off  ECO (d41e564), sign-off
======================= ========================= =========================
Setup SS                -213.1 ps, 1,130 ends,    -199.9 ps, 800 ends,
                        TNS -49.2 ns              TNS -33.3 ns
Setup TT                -39.3 ps                  -36.3 ps, 7 ends
Setup FF                +39.4 ps                  +45.0 ps
Hold SS (func, shift)   -29.2 ps, -19.7 ps        -9.4 ps, -9.4 ps (1 end)
Hold TT (func, shift)   -33.1 ps, -33.1 ps        -14.0 ps, -14.0 ps
Hold FF (func, shift)   -41.1 ps, -41.1 ps        -15.8 ps (68 ends),
                                                  -14.2 ps (48 ends)
Slew pins SS, TT, FF    194, 70, 95               37, 18, 14
Port buffers            4 ports without           pass
Port skew SS, TT, FF    91, 81, 74 ps             102, 91, 85 ps
IR drop VDD, VSS        0.79%, 0.76%              0.81%, 0.77% (0.8%)
Power (TT, workload)    35.2 mW                   35.3 mW
Cell area               5,395.7 um2 (recorded)    5,507.8 um2
DRC, LVS                pass, pass                pass, pass
Router markers          0                         4 (routing fails)
======================= ========================= =========================

* Setup at SS gained only 13 ps. The worst path is still bank 0's read data
  to ``u_output.q[187]``. Its capture clock arrives 65 ps later through the
  three skew buffers, but its data arrives 49 ps later than in the base:
  the setup repair put ``rebuffer6669`` on it, and the OR4 behind
  ``_38126_`` (fanout 6) now takes 127 ps against 91. The round judged
  those edits on placement estimates, and they did not hold once the nets
  were routed.
* Hold improved in every corner and mode. The worst ends are
  ``scan_in[0]`` to ``u_bitmap.g_select[0].u_position.q[0]/SI`` and, at FF,
  ``scan_en`` to ``u_keys.q[30]/SE``. The round repairs only WC and BC, so
  TT is not repaired.
* The drop at VDD rose from 0.79% to 0.81% against 0.8%, at the same clock
  buffer ``delaybuf_20_clk``.
* ``record`` fails on cell area and hold slack, which moved from the base's
  recorded figures, as the ECO variant must.

``make part-eco-lef`` fails. The abstract of the ECO result differs from
the partition's in the OBS rectangle of every layer, whose lower edge moves
from y = 0.037 to 0.031 um, and nowhere else (pins and outline are the
same). ``write_abstract_lef -bloat_occupied_layers`` takes that rectangle
from the block's shapes, and the new route put an M2 wire of net
``_08193_`` on the track at y = 0.045 um, in the margin below the core,
where the base route's lowest wire point lies at y = 0.081 um. The top was
routed on the base abstract, and we have not checked whether it has wires
in that 6 nm strip.

Databases are in ``build/cee_part/results/asap7/cee_part/eco``:
``5_1_grt.odb`` (round and global routing, wires removed),
``5_2_route.odb`` (routed), ``6_1_fill.odb``, ``6_final.odb``,
``6_final.gds``, ``6_final.v``, ``6_final.spef`` and ``6_final.sdc``.

What is left
------------

* The four router markers at the SRAM pin edges. Any further routing on the
  routed database must first remove the wires that end on pin bars away
  from access points, and with all such nets that is as long as a whole
  route. Keeping new cells away from the SRAM pin edges in the round, or
  routing blockages there, would avoid the markers in the whole route.
* The abstract LEF check. Routing blockages on M1 to M5 in the die margin
  below the core would keep the OBS rectangle where it was; so would
  writing that rectangle from the outline, for every variant, once the top
  is checked against it.
* Setup at SS (-199.9 ps) and TT, hold in every corner (at most 15.8 ps),
  37 slew pins, port skew (102 ps against 42 ps) and the drop at VDD
  (0.81% against 0.8%). The ECO has no sign-off configuration of its own
  yet (same limits, a ``[frozen]`` table and its own targets); it runs as
  the variant ``eco`` of ``signoff/cee_part.toml``.
* The bitmap read to ``u_output`` path needs the word select or the reply's
  phase logic retimed, or the SRAMs' read data registered. Repair on
  estimated parasitics does not hold on this path.

Second round, on the routed partition of 08fc4fb
------------------------------------------------

The layout of record (52fb285's routed partition, recorded at 08fc4fb)
misses setup by 110.5 ps at SS and keeps 29 slew pins. We changed the round
at 5ef7c00 and ran ``make part-eco NUM_CORES=8`` on it, with the sign-off's
extractions of that layout:

* The fast corner is timed on the sign-off's FF extraction, the slow one on
  SS (the first round read SS for both).
* Setup is repaired by sizing and Vt swap first. Useful skew follows: each
  clock leaf whose registers still miss gets one to three BUFx12 ahead of
  them, bounded by the setup slack of the paths that those registers launch
  (5 ps left) and, for a leaf with port registers, by 30 ps after the port
  registers' mean arrival. Two such rounds, with sizing between them; then
  buffering and cloning for what is left. The fixed three skew stages on
  ``u_output`` are gone.
* Hold margin 6 ps, and detailed routing ends after 30 passes.

The round's own timer before routing (``eco:`` lines of ``5_4_eco.log``)::

  eco: routed, sign-off parasitics (05:32:09)
  eco: WC setup wns -110.5 tns -4105.1, hold wns 9.9 tns 0.0
  eco: after repair_design (05:32:35)
  eco: WC setup wns -60.1 tns -3905.4, hold wns 9.9 tns 0.0
  eco: after setup repair by sizing (05:34:52)
  eco: WC setup wns -32.6 tns -119.9, hold wns 9.9 tns 0.0
  eco: after useful skew (05:35:26)
  eco: WC setup wns 2.5 tns 0.0, hold wns 9.9 tns 0.0
  eco: after hold repair (05:35:52)
  eco: WC setup wns 3.8 tns 0.0, hold wns 9.9 tns 0.0
  eco: BC setup wns 210.7 tns 0.0, hold wns 6.0 tns 0.0
  eco: slew violations 2

Sizing left the hash lane's stage 7 into stage 8 at -32.6 ps; seven skew
buffers on four of stage 8's leaves took it to +2.5 ps. Detailed routing of
the whole block on the kept guides went 20,478, 5,569, 4,780, 1,039, 648,
447, 326, 266, 177, 92, 47, 27 and 27 markers, 3 from pass 13, 2 from pass
16 and 1 from pass 19 to the end, in about 3 h 50 min beside the top's
routing. The last marker is an M2 spacing of net ``net3003`` to bitmap bank
2's shapes at (67.37, 85.39) um, the SRAM's north-east corner.

``signoff run signoff/cee_part.toml -D variant=eco -j 8`` (not recorded):

============== ======================================================================
Check          Result
============== ======================================================================
slack          open: setup -136.0 ps at SS on 87 of 14,228 endpoints (TNS -1.26 ns
               against -4.11 ns), the same write data path into bank 1's
               ``wd_in[50]``; the other misses shrink: u_output -29.1 ps (6
               endpoints, -58.9 before), the scanner's count -21.8 ps (-47.7),
               the lane -8.2 ps (1 endpoint, -60.1); hold +0.4 ps at FF
electrical     open: 28 pins over the slew limit at SS, 28 at TT and 35 at FF, the
               worst 0.937 ns at ``_26002_/B2``
routing        fail: the one M2 spacing marker to bank 2 at (67.38, 85.40) um
clocks         pass: port skew 40.0 ps at SS
lvs, drc, ir   pass (IR 0.48% on VDD, 0.70% on VSS)
record         fail on setup slack, which differs from the base's recorded figure
Verdict        SIGNOFF FAIL, 25 passed; failed routing and record; open slack and
               electrical
============== ======================================================================

The round did not repair the shared write data net. ``repair_design``
sized its buffer ``place2848`` from BUFx2 to BUFx3 and left both loads on
it. That edit dropped the net's extracted parasitics, and the round then
timed it on a placement estimate, by which its slew and the paths through
it were met. Routed, the net has 70.5 fF and 0.94 ns of slew at the far
pin. The round's figures are therefore only as good as its estimates for
the nets it touches, and it has to time changed nets on global routes
(incremental global routing is already open during the edits) before it
can close this partition. The base stays the variant of record.

Round on global routes (ca6faca)
--------------------------------

The round now times every net that it changes on that net's global route.
It estimates all nets from the routed database's guides before reading the
sign-off's extraction over them, so that a net the repairs touch drops back
to its global route, which the repairs route again incrementally, rather
than to a placement estimate. On the shared write data net the global route
gives 60.5 fF and a path 107.9 ps short at WC, against 66.5 fF and 110.5 ps
on the extraction, where the placement estimate had read the path met.

In the round's own session, after the repairs, global routing of the whole
block planned only part of the nets and stopped on overflow (GRT-0116). So
the round (``flow/lib/eco.tcl``) ends with the edited and legalized database
``4_eco.odb``, and ``flow/lib/eco_route.tcl`` routes it in a session of its
own: every signal and clock wire removed, global routing of the whole block
with the flow's own resources and arguments, which must end without
overflow, then detailed routing with 30 passes, fill and
``6_1_fill.odb``. The make rules follow (``make part-eco NUM_CORES=12``).

The round's timer (``5_4_eco.log``)::

  eco: routed, sign-off parasitics (11:33:37)
  eco: WC setup wns -110.5 tns -4105.1, hold wns 9.9 tns 0.0
  eco: after repair_design (11:34:13)
  eco: WC setup wns -60.1 tns -3819.5, hold wns 9.9 tns 0.0
  eco: after setup repair by sizing (11:36:54)
  eco: WC setup wns -42.0 tns -208.8, hold wns 9.9 tns 0.0
  eco: 11 clock buffers for useful skew
  eco: after useful skew (11:37:33)
  eco: WC setup wns 2.8 tns 0.0, hold wns -8.9 tns -19.1
  eco: after hold repair (11:38:14)
  eco: WC setup wns 7.4 tns 0.0, hold wns 9.9 tns 0.0
  eco: BC setup wns 210.7 tns 0.0, hold wns 6.0 tns 0.0
  eco: slew violations 2

``repair_design`` now puts 37 buffers on 35 nets (18 before). The shared
write data net gets its buffer as BUFx3 and two BUFx6f repeaters in the band
of logic above the SRAMs, at (79.9, 91.8) and (54.8, 91.5) um, where its
east-west wire runs: the first drives bank 3's load and the second, which
drives bank 1's.
Sizing resizes 632 cells (302 up, 330 to SLVT). Useful skew adds 11 clock buffers: on four of the lane's stage 8
leaves, one leaf of the scanner's count and once more on a new leaf.

The routing session (``5_5_eco_route.log``): global routing of the whole
block ends without overflow (M2 40.8%, M3 45.3%, M4 34.8%, M5 18.8% used),
and on the new global routes of every net::

  eco: global routes, WC setup wns -0.6 tns -0.7, hold wns 11.3 tns 0.0
  eco: global routes, BC setup wns 200.9 tns 0.0, hold wns -1.1 tns -1.1
  eco: slew violations 6

Detailed routing on twelve threads took 3 h 16 min for its 30 passes:
20,104, 5,553, 5,001, 1,217, 633, 453, 323, 219, 196, 189, 96, 63, 39 and
14 markers, 3 from pass 17, 2 from pass 20 and 1 from pass 22 to the end.
The last marker is an M4 spacing of net ``_08056_`` to bitmap bank 3 at
(80.34, 26.78) um, on the SRAM's west edge, where its pins are. The final
report and GDS ran on the result (variant ``eco``).

``signoff run signoff/cee_part.toml -D variant=eco -j 4`` (not recorded):

============== ======================================================================
Check          Result
============== ======================================================================
slack          open: setup -40.1 ps at SS on 23 of 14,228 endpoints (-110.5 ps on
               253 at the base), the worst from ``u_compare.q[110]`` through
               a chain of wire buffers into bank 0's ``wd_in[56]``, then
               ``u_output``; hold -2.4 ps at FF on 3 of the scanner's shift
               paths (``u_scan.u_next``)
electrical     open: 30 pins over the slew limit at SS, 7 at TT, the worst
               0.473 ns at ``_28170_/A1`` (0.867 ns at the base); one pin
               over its capacitance limit (``_36375_/Y``, 23.8 fF against
               23.0)
routing        fail: the one M4 spacing marker to bank 3 at (80.37, 26.80) um
clocks         pass: port skew 38.4 ps, clock slew 58.5 ps at TT
lvs, drc, ir   pass (IR 0.48% on VDD, 0.70% on VSS)
record         fail: its figures differ from the base's recorded ones
Verdict        SIGNOFF FAIL, 25 passed; failed routing and record; open slack
               and electrical
============== ======================================================================

The shared net that bound the base is repaired: with its two repeaters,
bank 1's bit 50 is no longer among the five worst paths of the report, and
the worst slew fell from 0.867 to 0.473 ns. What is left is the same kind of path on
other bits, from the compare stage's register through the wheel's write data
and a chain of wire buffers to a bank's write data pin, and the reply
register ``u_output``. The round's global routes read 6 slew pins where the
routed block has 30. The base stays the variant of record, and the cause,
synthesis sharing the wheel's write data with the banks, is for the RTL or
synthesis to remove.

``make part-eco-views`` on the result: the ECO's abstract LEF equals the
base's (the rule's diff), and its slow view publishes 225.9 ps of insertion
delay against the base view's 223.9 ps.

Threshold round
---------------

Each round above ends with a detailed route of the whole block, and that
route moves the nets that the round repaired: -0.6 ps on the ECO's global
routes became -40.1 ps on its extraction. A round that keeps every wire
cannot drift like that. ``flow/cee_part/threshold.tcl`` (``make part-vt
PART_VT_START=...``, variant ``START_vt``) only swaps cells between their
LVT and SLVT twins, which the kit draws alike but for the threshold layers,
on the sign-off's extraction of its starting variant at SS, FF and TT. The
top's ECO does the same, and both now share ``flow/lib/threshold.tcl``; the
top's round gives the same 80 swaps and figures with the shared procedures.

* Setup: every LVT cell on a path under 5 ps becomes SLVT, the launching
  register included, until no such path has one left; swaps that leave a
  hold path under 6 ps go back.
* The driver of each pin over its slew or capacitance limit becomes SLVT.
* A register that misses hold gets the cells of its path back as LVT, then
  its clock driver as SLVT, each kept only if it meets more of the path,
  keeps the worst slack of every corner and keeps the port registers'
  spread.

=================== ============================ ============================
Round's timer, WC   On the base route            On the ECO's route (ca6faca)
=================== ============================ ============================
Before              setup -110.5 ps, TNS -4.11 ns setup -40.1 ps, TNS -0.21 ns
After setup swaps   -55.5 ps, TNS -0.48 ns       +5.9 ps
Swaps               629 to SLVT                  118 to SLVT
Hold, BC            +1.7 ps                      -2.4 ps (3 scanner shift paths)
Slew pins           9 (30 before)                21 (36 before)
=================== ============================ ============================

On the base route the shared write data net still sets the worst path: its
far pins see 0.87 ns of slew through 66.5 fF of wire, which a faster driver
does not cure. On the ECO's route the swaps close setup. The scanner's
hold misses are QN-to-SI shift paths between two leaves of one gated
clock: nothing stands between the flops to swap, and an earlier capture
leaf makes the next shift path out of that leaf miss instead, so the round
kept them.

``signoff run signoff/cee_part.toml -D variant=vt -j 4`` (not recorded) on
the ECO's threshold round, under the variant's first name ``vt``; its
results moved to ``eco_vt`` unchanged:

============== ======================================================================
Check          Result
============== ======================================================================
slack          open: setup met at every corner (+5.9 ps at SS, +141.9 ps at TT,
               +200.1 ps at FF); hold -2.4 ps at FF on 3 of the scanner's shift paths
electrical     open: 16 pins over the slew limit at SS (30 before), the worst 0.468 ns
               at ``_28170_/A1``; ``_36375_/Y`` 23.8 fF against 23.0 fF
routing        fail: the ECO's M4 spacing marker at bank 3 (80.37, 26.80) um
clocks, ir     pass
lvs, drc       pass
record         fail: its figures differ from the base's recorded ones
Verdict        SIGNOFF FAIL, 25 passed; failed routing and record; open slack
               and electrical
============== ======================================================================

The sign-off reads the same setup slack as the round's timer. What keeps
this variant from the record is the router's marker and, behind it, the
hold and slew pins that need cells and wires.

The threshold round on the base route, ``make part-vt PART_VT_START=base``
(variant ``base_vt``), keeps the base's wires and so its routing, clocks and
IR results, and it became the variant of record at 39267d9.
``signoff run signoff/cee_part.toml -j 4 --record`` on it:

============== ======================================================================
Check          Result
============== ======================================================================
slack          open: setup -55.5 ps at SS on 21 of 14,228 endpoints (-110.5 ps on
               253 at the base), the worst the hash lane's stage 7 into stage 8;
               TT and FF pass; hold +1.7 ps at FF
electrical     open: 9 pins over the slew limit at SS (29 at the base), 3 at TT and
               2 at FF, the worst 0.832 ns at ``_26002_/B2`` on the shared write
               data net
clocks         pass: port skew 41.0 ps at SS, clock slew 56.1 ps at TT
routing, lvs   pass
drc, ir        pass (IR 0.48% on VDD, 0.71% on VSS)
power          35.2 mW at TT on the workload run
Verdict        SIGNOFF OPEN, 26 passed; open slack and electrical
============== ======================================================================

Its abstract LEF equals the base's (``make part-final-views``), so the top
stays routed on the base's abstract and takes the variant's Liberty views.

Second round, on the first round's route (eco2)
-----------------------------------------------

``make part-eco2 NUM_CORES=11`` runs the same round on the first round's
routed result and its own extraction (``build/signoff/cee_part_eco``), with
the hold margin at 10 ps and the slew and capacitance margins at 25%, for
the hold and slew misses that the first round's global routes had not
shown. The ECO round's make rules are now one template for both rounds.
On that database the first repair stopped with EST-0104 (inconsistent
parasitics state) until the fillers were removed and ``global_route`` ran
once before the estimate, which took 3 s and reported nothing; the round now
does so for both starts. The first round was not run again after that
change.

The round's timer (``5_4_eco2.log``): setup -40.1 ps at WC and hold -2.4 ps
at BC on the extraction; +9.3 ps and +10.0 ps after repair_design (6 slew
pins left), sizing and the hold repair, with no useful skew needed; then,
in its routing session, -10.4 ps and +4.2 ps on fresh global routes of
every net. Detailed routing (30 passes, 3 h 28 min on eleven threads beside
the sign-offs above) went 20,073, 5,555, 4,824, 1,315, 658 ... 44, 4, 2 and
1 marker from pass 18 to the end: an M2 spacing of ``net3571`` to bitmap
bank 2 at (67.38, 84.74) um, a via on the SRAM's east edge, in the channel
between banks 2 and 3. The whole make took 3 h 47 min.

``make part-vt PART_VT_START=eco2`` then ran the threshold round on its
extraction: -7.2 ps to +7.1 ps at WC with 34 swaps, hold +2.0 ps at BC.
``signoff run signoff/cee_part.toml -D variant=eco2_vt -j 12`` (not
recorded):

============== ======================================================================
Check          Result
============== ======================================================================
slack          pass in both modes at every corner: setup +7.1 ps at SS, +148.7 ps
               at TT, +206.0 ps at FF; hold +2.0 ps at FF (the check fails only
               because the pending row cee_part:slack has nothing under it)
electrical     open: 27 pins over the slew limit at SS, 31 at TT, 38 at FF, the
               worst 0.365 ns at ``_23931_/A2`` and, at TT and FF, the scan enable
               pins of the side A registers (``u_station.q[2]/SE``); no
               capacitance pin
clocks         fail: clock slew 61.4 ps at TT at 3 pins (``u_update.q[95]``)
               against 60 ps; port skew 37.6 ps at SS
routing        fail: the one M2 spacing marker at bank 2 (67.38, 84.74) um
lvs, drc, ir   pass (IR 0.48% on VDD, 0.64% on VSS)
Verdict        SIGNOFF FAIL, 24 passed; failed routing, slack (the pending
               row), clocks and record; open electrical
============== ======================================================================

This is the first partition whose setup and hold both pass at every
corner. It stays unrecorded: one router marker, three clock pins 1.4 ps
over their slew limit and 27 slew pins keep it from the record, against the
recorded base_vt's open slack and 9 slew pins. The route moved the slew
misses rather than removing them: the round's global routes read 4 slew
pins, its extraction 51.

What is left for the partition
------------------------------

* Every whole-block route of an ECO round has ended with one marker where a
  wire or via meets an SRAM's edge in a channel (bank 3's west pins, bank
  2's east edge). The base flow's corner boxes cover only the channels'
  mouths. Routing blockages one or two tracks wide along the SRAM edges that
  face a channel, on M2 to M4, would keep vias off them in every route.
* The slew pins that appear only after detailed routing, most on the scan
  enable tree and the long write data wires, need repair with the routed
  extraction and wires that stay, which an incremental detailed route would
  give if it did not stop on DRT-1231.
* The threshold round closes setup on any of these routes; hold misses on
  shift paths need a buffer, and the three clock pins need their leaf
  driver sized, both wire changes.
