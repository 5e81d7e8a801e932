Top: transmit port register kept whole
======================================

The routed top of 53a31e3 missed setup by 37.4 ps at SS from ``tx_ready``
into the transmit port register: an OR3x1 of the egress FIFO's head tree,
into which ABC had merged the register's load select, drove 26 fF at 336 ps
of slew to its register. At a7056db the port register and its select stand
in a module of their own, ``cee_port_register``, kept through synthesis, so
that ``tx_ready``'s tree ends in a select beside each register.

We built the top of that commit from synthesis in a scratch build folder on
the partition's global-routing views, three threads, and compared both tops
after the tree with ``flow/cee_top/report_egress.tcl`` (the base top with
the script of 94cbbbc, whose register names it matches).

Result after the tree
---------------------

=========================================== ============== ==============
Figure at the tree step                     Base (53a31e3) Trial (a7056db)
=========================================== ============== ==============
Top setup WNS at WC                         +3.9 ps        +0.4 ps
Top hold WNS at BC                          +6.0 ps        +5.7 ps
``tx_ready`` to the port register at WC     +9.2 ps        +0.4 ps
Port register to its pins at WC             +173.5 ps      +200.5 ps
Load of the gate before each port register  up to 26 fF    0.8 fF
Pins over 256 ps of slew at WC              207            166
Transmit port registers' clock spread, WC   +23.7 ps       +9.0 ps
Register clock pins over 60 ps at TC        0              1 (65.3 ps)
=========================================== ============== ==============

* The select now sits at each register (NOR2x1 and AO21x2 on 0.8 fF), as
  intended, and the transmit port registers' clock spread fell to 9 ps.
* ``tx_ready`` itself lost 9 ps: its input buffer ``input369`` stood away
  from the pin after placement, so the pin drove 19 fF at 123 ps of slew
  (74.5 ps), where the base buffer sat at the pin (8.9 ps). That is a
  placement of the port buffer, not of the register, and the next top build
  needs the buffer held at its pin.
* Global routing did not finish: after its hold repair (583 buffers) the
  detailed placer could not place ``u_classifier.port_data[3]``
  (DPL-0036). Setup at global routing had been repaired to +5.5 ps.

The top was not rebuilt in the build of record, so its sign-off figures
stay those of 53a31e3.

Port strips of 10 um
--------------------

The strip between each east or west edge and its SRAM holds that side's 256
port registers and their port buffers. At 8 um the west strip stood at 70%
cell area after the tree, and hold repair at global routing left
``u_classifier.port_data[3]`` with no legal site. Both strips are now 10 um
(the profile SRAM at x = 10 um, the transmit statistics SRAM 10 um from the
east edge). We built the top of bccc8fb from its synthesis to global routing
in a scratch build folder on the same partition views, three threads, and
read it with ``make top-egress-report TOP_EGRESS_STAGE=5_1_grt``.

=========================================== ==============
Figure at global routing                    bccc8fb
=========================================== ==============
Overflow                                    none
Hold buffers                                549
Detailed placement after hold repair        all placed
Top setup WNS at WC                         -7.5 ps (2 endpoints, neither
                                            from ``tx_ready``)
Top hold WNS at BC                          -2.6 ps (``scan_in`` to
                                            ``scan_in_register_104``)
``tx_ready`` to the port register at WC     +22.0 ps
Port register to its pins at WC             +189.8 ps
Transmit port registers' clock spread, WC   +14.3 ps
Pins over the slew limit at WC              0 (93 over 256 ps)
Register clock pins over 60 ps at TC        2: egress entry 6 (83.5 ps)
                                            and ``u_reset.pin_reset_n``
                                            (73.2 ps)
=========================================== ==============

* Between y = 145 and 200 um the west strip holds 3,620 cells at 70% cell
  area after global routing (10 um wide). The 8 um strip held 2,960 cells
  at 71% after the tree, before the hold repair that overfilled it.
* ``tx_ready``'s input buffer still stands in the hub, 96 um from its pin,
  which drives 17.7 fF; the path passes with 22 ps to spare, so we left it.
* The clock slew at egress entry 6 and the reset register is the class of
  the release's clock miss at entry 12 and stays open.

Detailed routing of this top was started on the same views with three
threads.

Detailed routing of this top (``make BUILD=... top-route NUM_CORES=3``) ended
with no violation after 8 passes in 2 h 55 min (20,427, 3,648, 2,700, 151,
15, 1, 1, 0). We finished it with the GDS of 52fb285's routed partition
(``make top-finish``, ``TOP_PART_GDS`` set to that partition's
``6_final.gds``) and wrote that partition's views from its final database,
one corner a session; their LEF equals the global-routing one on which the
top was built.

Sign-off of this top on 52fb285's partition
-------------------------------------------

We moved the finished top into the build of record's folder, put the views
of 52fb285's routed partition beside its GDS there, and started
``signoff run signoff/cee_top.toml -j 3`` (not recorded). Its drc and
mutant checks were still running when these notes were written (97 of 189
DRC windows after 80 minutes), so the run has no verdict here. The checks
that had reported:

============== ======================================================================
Check          Result
============== ======================================================================
slack          open: setup -28.6 ps at SS on 217 of 24,357 endpoints, from
               ``u_crossbar.merge_select[3]`` into egress FIFO entry words (a BUFx2
               on 12 loads takes 181 ps); hold -12.4 ps at SS, -4.1 ps at TT and
               -4.6 ps at FF, side B from ``u_part_sw`` into the return station
               ``g_outbound[2]``; FF and TT setup pass
electrical     open: 14 pins over the slew limit at SS (worst ``wire2913/A``
               0.363 ns), 1 at TT, none at FF
clocks         open: clock slew 86.5 ps at TT at 2 pins, egress FIFO entry 6 the
               worst; port skew passes
lvs, routing   pass
ir, power      pass
equiv, rtl,    pass
bench,
gatesim,
coverage
============== ======================================================================

* ``tx_ready`` is no longer on the worst paths, against -37.4 ps at the
  release.
* The side B hold miss comes from the partition's final views, whose
  clock-to-output at SS (358 ps to ``seg_out_data[31]``) is shorter than
  that of the global-routing views the top was built and repaired on. The
  top has to be rebuilt, or its ECO run, on the final views of the partition
  that it will be signed off with.
* The partition under this top is 52fb285's, not HEAD's, so this is not a
  sign-off of one design.

Rebuild on the routed partition's final views
---------------------------------------------

With 52fb285's routed partition as the build of record again (08fc4fb), we
moved the top of bccc8fb aside and rebuilt the top from synthesis on that
partition's final views and GDS (``make top-finish TOP_CORES=7`` at
80f24bc, the partition's ECO routing on eight more threads beside it). The
top's flow is that of bccc8fb. This is the first top built on the views it
is signed off with, so a clean ``make`` gives the same top.

=============================== ==========================================
Figure                          Top on the final partition views
=============================== ==========================================
Tree: setup WNS after repair    +3.8 ps, hold +5.7 ps, 2,117 hold buffers
Global routing                  no overflow after 9 extra iterations;
                                setup +13.8 ps, 401 hold buffers, 121
                                slew buffers
Detailed routing                19,821, 3,729, 2,946, 212, 44 and 22
                                markers, 3 or 4 from pass 8, 1 from pass
                                21 and 0 at pass 32; 3 h 15 min on seven
                                threads
=============================== ==========================================

``signoff run signoff/cee_top.toml -j 7 --record`` on it (the partition's
recorded run of 08fc4fb beside it):

============== ======================================================================
Check          Result
============== ======================================================================
slack          open: setup -19.6 ps at SS on 10 of 24,357 endpoints, the worst four
               from ``u_crossbar.owner_stage[0][71]`` into the enables of egress
               FIFO entries 17, 14, 11 and 0; hold -0.35 ps at FF on 2 egress FIFO
               shift paths in entry 2; side B hold is met
electrical     open: 15 pins over the slew limit at SS, worst ``wire9067/A``
               0.346 ns; none at TT and FF
clocks         open: port skew 52.5 ps at SS (49.4 TT, 47.4 FF) against 42 ps at one
               of 752 port registers, ``u_crossbar.u_egress.g_entry[3].word[158]``;
               clock slew 115.2 ps at TT at one pin of egress FIFO entry 5
levels         open: the partition's recorded run says OPEN
drc, lvs       pass (189 of 945 DRC windows drawn)
ir, power      pass: 1.36% on VDD, 1.07% on VSS; 168.9 mW at TT on the workload
others         pass: bench, gate simulation, coverage (99.9% lines, 99.4% branches),
               mutants (100% and 95%), equivalence, routing, macros
Verdict        SIGNOFF OPEN, 25 passed; open slack, clocks, electrical, levels
============== ======================================================================

On these runs ``make flat-timing`` reads setup -106.6 ps at SS in func on
898 endpoints, the partition's shared write data path in all four copies,
hold +5.3 ps at SS and -0.3 ps at FF (the two shift paths above). ``make
ir-sum`` passes at 1.84% on VDD and 1.78% on VSS. ``make targets`` fails 6
rows: the four flat timing rows with their verdict, and the partition's
routed utilization of 59.5%.

All the top's own misses are in the egress FIFO, and each is a few
picoseconds or one pin; the scripted ECO has not run on this top.
