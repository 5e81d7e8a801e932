Partition: closure round on the release's misses
=================================================

The partition of release 1.0 (53a31e3) fails sign-off on 12 router markers
at bitmap bank 2's north-east corner (5 of them shorts, lvs), setup
-112.2 ps at SS into the scanner's byte timeouts, port skew 66.4 ps at SS
against 42 ps, and 153 slew pins at SS. This round puts one fix at the cause
of each into the flow and the RTL and rebuilds the partition from synthesis.
The outline, the pins and so the abstract LEF stay as they were.

Changes
-------

======================= ================================================ ==========================
Miss                    Change                                           Where
======================= ================================================ ==========================
Setup into the byte     The timeouts are counted by fours in the read    ``cee_timer_scan.sv``
timeouts                cycle and the sixteen counts added in the next,
                        so that the SRAM's read data and the merge of
                        both pairs' words meet three levels of logic
                        before a register, not a whole byte count
Port skew               After the tree, each port register more than     ``flow/lib/port_clock.tcl``,
                        20 ps from the mean arrival moves to the clock   ``post_cts.tcl``
                        net of its own gating domain within 40 um whose
                        driver comes closest to the mean, for a gain of
                        at least 5 ps and under 80 ps of slew at its pin
Markers at the channel  Half the M2 and M3 capacity in a box of 6 x 3 um ``route.tcl``
corner                  above each bitmap SRAM's channel-side corner
Slew                    Slew and load repaired at global routing with    ``route.tcl``
                        20% margin, and a second pass with ``scan_en``'s
                        case taken off, since mode func hides the scan
                        enables' slew
Obsolete option         ``-balance_levels`` dropped from ``CTS_ARGS``    ``config.mk``
======================= ================================================ ==========================

Two first forms were withdrawn within the round:

* The port clock step first timed every candidate net with a new parasitic
  estimate, four tries a register. It had reached 54 of about 150 registers
  after 20 minutes in the tree step and was stopped; candidates are now
  judged by their driver's arrival and the register's present wire delay,
  which takes 15 s.
* The corner boxes first reached 1 um into the SRAM. Where a layer has no
  capacity over the SRAM, the router's region adjustment wraps round
  (GRT-0113, 57 warnings) and reported M2 at 2,250,375 derated resources
  against 401,391; the run was stopped at its 22nd overflow iteration. The
  boxes now start 1 um above the SRAM, and the resources read 350,426 on M2.

Rebuild at 52fb285 (64 flags counted in the cycle after the read)
-----------------------------------------------------------------

``make part-grt NUM_CORES=12``, then ``make part-route NUM_CORES=12``, in
the build of record. Slack is the flow's own at WC.

=============================== ===================== =====================
Figure                          Release (53a31e3)     52fb285
=============================== ===================== =====================
Tree: setup WNS after repair    -0.8 ps               -20.3 ps
Tree: hold WNS                  +4.8 ps               +5.7 ps
Tree: port registers' worst     not measured          27.1 ps from the mean
distance from the mean
Global routing overflow         0                     0
Global routing: slew repairs    112 nets, 207 buffers 147 nets, 275 buffers,
                                                      and 8 scan enable nets
Global routing: setup WNS       -77.5 ps, 4 endpoints -60.5 ps, 18 endpoints
after repair
Global routing: hold buffers    874                   1,296
=============================== ===================== =====================

``make part-paths PART_PATHS_STAGE=5_1_grt`` on the same database, in a
session of its own on the global router's parasitics, read three kinds of
paths below -50 ps at WC:

* -107.9 ps into bitmap bank 1's ``wd_in[50]`` from ``u_compare``: the
  placement buffer ``place2848`` (BUFx2) drives 60.5 fF at 287 ps of slew,
  and the AO222x2 behind it takes 470 ps. The flow's repair had reported
  no slew miss left, so the load was added after it.
* -63.3 ps from ``u_scan.u_read_timeouts`` into ``u_scan.report_timeouts``:
  the count of all 64 flags takes 19 levels in one cycle. This is why the
  RTL now counts by fours in the read cycle (6b542e2).
* -61.2 ps in the hash lane, stage 7 into stage 8, a 20-level path whose
  launch clock passes three of the tree builder's delay buffers ahead of
  its gate; the release's lane paths were at -6.3 ps.

Detailed routing of 52fb285 started at 19:14 on twelve threads:

====== =========== ========================================================
Pass   Markers     Where (the router's reports at passes 10 and 15)
====== =========== ========================================================
0      19,721
5      474
10     21          shorts at (73 to 75, 95.4) um above the second channel's
                   mouth and at (44, 103) um; none at bank 2's corner
13     10
15     5           no short: three spacings of
                   ``clknet_0_u_lane.g_stage[14].u_register.gated_clk`` at
                   (73.2, 95.7) um, one of ``clknet_0_u_scan.u_count.gated_clk``
                   at (57.9, 114.1) um, and one wire to bank 2's blockage at
                   (67.37, 85.74) um
20     3
25     3           three spacings of the lane stage 14 root net at
                   (73.2, 95.7) um on M3, nothing else
====== =========== ========================================================

The release's routing had 42 markers after 12 passes and 12 from the 21st on,
all at bank 2's corner, 8 of them shorts. Four of the five left here are on
the root nets of two gated clock domains, which the port clock step gave
registers of their own and which carry the tree's double-spacing rule; the
step should take leaf nets only. The 26 passes ended with 3 markers, all
spacings of ``clknet_0_u_lane.g_stage[14].u_register.gated_clk`` on M3, and
no short (3 h 20 min on twelve threads, against 3 h 34 min for the
release's). ``routed.tcl``'s marker repair then started on the saved
database; its result, the fill, views and sign-off were not run for these
notes.

Rebuild at 6b542e2 (counted by fours), in a scratch build folder
----------------------------------------------------------------

``make BUILD=... part-grt NUM_CORES=3``, run beside the routing above.

=============================== =====================
Figure                          6b542e2
=============================== =====================
Synthesis: cell area            10,480.7 um2 (10,451.9 at the release)
Tree: setup WNS after repair    -5.3 ps
Tree: hold WNS                  +5.6 ps
Tree: port registers' worst     53.0 ps from the mean, 21 over 20 ps
distance from the mean
Global routing overflow         22 edges (M3 11, M5 8, M4 2, M2 1) after
                                30 extra iterations, 21 minutes
Global routing: slew repairs    187 nets, 355 buffers, and 7 scan enable
                                nets, 8 buffers
=============================== =====================

We stopped this run in the incremental routing after the slew repair, which
stood at the overflow for over 20 minutes, to free its threads. Its setup at
global routing was therefore not measured. Its congestion report puts all
22 edges in the second SRAM channel's top two rows of gcells (x 66.7 to
80.9 um, y 84.4 to 86.1 um), just below the corner boxes, which start at
y 87.16 um. The boxes may push the channel's wires into its mouth; why the
same flow routed 52fb285's placement without overflow was not read, and the
two placements differ only by the scanner's count.

A second global routing of the same database without the corner boxes (the
scratch copy of ``route.tcl`` with the boxes taken out, three threads) ended
with 14 edges of overflow (M5 9, M3 3, M4 2) after 30 extra iterations. The
boxes add 8 edges there, but this placement overflows without them too.

Sign-off of 52fb285's routed partition
--------------------------------------

The marker repair of ``routed.tcl`` was stopped with the session. We ran the
fill and finishing stages on the 26-pass database with three threads of the
flow's own make targets (``do-5_3_fillcell do-5_route do-finish do-gds``),
and then ``signoff run signoff/cee_part.toml -j 4`` from a worktree at
52fb285, whose RTL the layout was built from. The run was not recorded.

============== ======================================================================
Check          Result
============== ======================================================================
slack          open: setup -110.5 ps at SS, 253 of 14,228 endpoints; TT and FF pass;
               hold met at every corner (+1.7 ps)
electrical     open: 29 pins over the slew limit at SS, 3 at TT and FF, the worst
               0.867 ns at ``_26002_/B2``
clocks         pass at every corner (the pending row is now stale)
routing        pass: the 3 markers are spacings of a root clock net with the tree's
               double-spacing rule, which sign-off holds to the LEF's spacing
lvs            pass (the 5 shorts of the release are gone)
drc, ir, power pass
mutants        pass, with survivors 12 and 30 (30 is the pending row's 29 in this
               draw: the same visit-write condition in ``cee_bitmap_ctrl.sv``)
record         fail: cell area 5,448.1 um2 against the recorded 5,331.8 (the run was
               not recorded)
Verdict        SIGNOFF FAIL, 23 passed; failed routing, lvs, clocks (stale pending
               rows) and record; open slack and electrical
============== ======================================================================

The worst setup paths at SS:

======== ================================================ ================================================
Slack    Startpoint                                       Endpoint
======== ================================================ ================================================
-110.5   ``u_compare.q[104]``                             bank 1 ``wd_in[50]``
-86.3    ``u_bitmap.initializing``                        bank 3 ``wd_in[50]``
-60.1    ``u_lane.g_stage[7].u_register.q[35]``           ``u_lane.g_stage[8].u_register.q[63]``
-58.9    bank 1 read data                                 ``u_output.q[265]``
-54.9    ``u_lane.g_stage[7].u_register.q[35]``           ``u_lane.g_stage[8].u_register.q[62]``
======== ================================================ ================================================

The two worst paths and the two worst slew pins are one net. Synthesis
shared one AND gate between the timer wheel's write data bit 50 and the
bitmap write data multiplexers of banks 1 and 3 (both are the compare word
gated by ``initializing``). The gate stands by the wheel at (116, 52) um, and
its buffer ``place2848`` drives both multiplexers in the two channels, 70 um
and 90 um away at y = 20 um: 66.5 fF, 0.44 ns of slew at the buffer and
0.87 ns at the far pins. On the global routing database the same net read
856 ps, so the repair at global routing had left it. One more
``repair_design -slew_margin 20 -cap_margin 20`` on that database took its
far pins to 68 and 40 ps (seven buffers in five nets in all), so global
routing now repairs slew once more after its timing passes. The scanner's count, which read -63.3 ps at global
routing, is not among the five worst here.

Rebuild at HEAD's RTL with wider channels, in a scratch build folder
--------------------------------------------------------------------

``make BUILD=... part-grt NUM_CORES=8`` on the RTL of 6b542e2 (counted by
fours), with four changes to the flow:

* ``CHANNEL_WIDTH`` 14 um in place of 13 um. Banks 1 to 3 and the wheel move
  east (bank 3 at 82.350 um, the wheel at 101.088 um).
* The port clock step moves registers only onto clock nets without a
  non-default rule, so that no register hangs on a root net with the tree's
  double spacing.
* Global routing keeps all of M5's tracks (no 5% reduction). A first global
  routing of the 14 um placement with 5% on M5 still overflowed the second
  channel's top gcell row (y 85.5 to 86.07 um) by one track in 13 columns
  after 25 extra iterations, like the 13 um build; we stopped it there.
* One more slew repair after the timing repairs at global routing (above).

=============================== =====================
Figure                          HEAD RTL, 14 um channels
=============================== =====================
Tree: setup WNS after repair    +0.1 ps
Tree: hold WNS                  +5.5 ps
Tree: port registers            35 moved, worst 38.2 ps from the mean,
                                265 over 20 ps (placement parasitics)
Global routing overflow         none, after 11 extra iterations
Global routing: setup WNS       +0.07 ps, no negative slack
Global routing: hold WNS        +6.0 ps, 223 hold buffers
Slew repairs                    165 nets (299 buffers), 4 scan enable nets,
                                and 7 nets after the timing passes
Cell area (standard cells)      5,402 um2 at global routing
=============================== =====================

This is the first build of the partition that reaches global routing with
neither overflow nor negative slack. Detailed routing was started from it
with twelve threads.

Its passes read 21,576, 6,812, 6,580, 2,559, 1,657, 1,300, 992, 821, 664,
485, 230, 123 and 87 markers over the first 13 of 26 in about 4 h 20 min,
slower than 52fb285's (129 after 11). The routing was still running when
these notes were written; its fill, views and sign-off have no result here.


The session that ran it ended during pass 14, and the router keeps nothing
until its last pass, so this route left no database. Its passes took 24,
35, 32 and 26 minutes, then 11 to 18 minutes each from pass 4 on, and each
of those ended with one worker alone for about ten minutes (pass 12: 16 min
elapsed against 19 min of CPU time). Of the 230 markers that the router
reported at pass 10, 212 lie in x 60 to 80 um and y 80 to 110 um, over bank
2 and the second channel's mouth. In the 8 x 12 um at that mouth the
placement at global routing has about 30% more signal pins than 52fb285's
(4 um bins, ``5_1_grt.odb`` of both builds). At that pace its 26 passes
would take about 7 h 20 min, more than the runs of one session can use
beside fill, views and sign-off.

Back to 52fb285's layout
------------------------

We therefore returned the partition's RTL and flow to 52fb285 (08fc4fb):
the 64 timeout flags are registered as they are read and counted in the
next cycle, the channels are 13 um, M5 keeps its 5% reduction at global
routing, the port clock step may take any clock net, and the second slew
repair is gone. Each file is byte for byte that of 52fb285, so the routed
build of 52fb285 is the build of record and no stage reruns. The port clock
step's root nets are why 3 spacing markers stay; sign-off's routing check
passes them.

``signoff run signoff/cee_part.toml -j 12 --record`` on that build:

============== ======================================================================
Check          Result
============== ======================================================================
slack          open: setup -110.5 ps at SS on 253 of 14,228 endpoints; TT +46.6 ps,
               FF +136.4 ps; hold +21.1 ps (SS), +11.0 ps (TT), +1.7 ps (FF)
electrical     open: 29 pins over the slew limit at SS, 3 at TT and FF, the worst
               0.867 ns at ``_26002_/B2``
clocks         pass: port skew 41.0 ps at SS against 42 ps, 32.1 ps at TT, 33.0 ps at FF
routing        pass (the 3 markers of the root clock net, held to the LEF's spacing)
lvs, drc, ir   pass
mutants        pass, survivors 12 and 30 (the pending rows' 12 and 29)
Verdict        SIGNOFF OPEN, 26 passed; open slack and electrical
============== ======================================================================

The figures are in ``runs/signoff.csv``: cell area 5,448.1 um2, 28,312
cells after synthesis, power 35.2 mW, wire length 334,244 um.
