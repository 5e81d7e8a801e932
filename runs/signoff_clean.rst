make signoff from a clean checkout
==================================

We cloned the repository into an empty folder, linked its ``build/`` to an
empty folder and ran ``make signoff``: both levels from RTL to GDS, their
rounds and views, each level's sign-off and every own script. The partition
ran on eleven threads and the top on four, side by side once the partition's
tree views were written.

Build
-----

The first run started at 10:20 on 7efad7d. The top's make reached its GDS at
13:45, before the partition's route had finished, and started a second
detailed route of the partition in the same folder. We stopped that route at
14:52, before it wrote a database; the partition's own results kept their
times (route 13:57, final views 14:11). ``make signoff`` ran again at 14:56
on 0da6969, which stops the top at its final database beside the partition,
found both levels built to that point and went on from the top's GDS.

================================ ==============================================
Stage                            Result
================================ ==============================================
Partition, synthesis to tree     31,441 cells; tree setup -1.00 ps, hold
                                 +6.02 ps (flow's estimates at SS); 10:20 to
                                 10:37
Partition, global routing        setup +6.40 ps, hold +4.68 ps (flow's
                                 estimates); 10:39 to 10:53
Partition, detailed routing      7 markers after 26 passes, 3 h 04 min on
                                 eleven threads (10:53 to 13:57)
Partition, threshold round       379 cells to SLVT; its own timing on the
                                 sign-off's extraction: setup +6.5 ps at WC,
                                 hold +1.9 ps at BC; final views by 14:11
Top, synthesis to global routing 26,248 cells; tree setup +2.03 ps, hold
                                 +2.85 ps; global routing 20 min to 0
                                 overflow; 10:39 to 11:11
Top, detailed routing            0 violations after 19 passes, 2 h 33 min on
                                 four threads
Top, ECO round                   351 cells to SLVT on the partition's final
                                 views, 14:59 to 15:10
Top, hold round                  22 clock cells to SLVT at WC, 18 at BC, none
                                 at TC; its own timing at the end: setup +6.5
                                 ps and hold +2.2 ps at WC, hold +1.6 ps at
                                 BC; GDS at 15:16
================================ ==============================================

Sign-off
--------

``build/release.rpt`` of the second run, which ended at 16:12 and exited with 2:

=============================== ===============================================
Step                            Result
=============================== ===============================================
``signoff cee_part``            FAIL: 23 checks pass; routing (6 markers) and
                                clocks (clock slew 60.4 ps at TT) fail; drc,
                                slack and electrical fail only on pending rows
                                of the earlier layout
``views cee_part``              FAIL: ``seg_out_data[85]``, the view's earliest
                                clock-to-output 0.47 ps after the partition's
                                own at SS and 0.29 ps at FF, at 4 fF
``signoff cee_top``             FAIL: 25 checks pass; slack (setup -10.6 ps at
                                SS), clocks (port skew 44.9 ps at SS, and a
                                pending row of the earlier layout) and
                                electrical (6 slew pins at SS, 2 at TT) fail;
                                levels open on the partition's verdict
``flat timing``                 FAIL: setup -10.6 ps at SS in func on 11
                                endpoints; hold +8.0 ps at SS and +1.9 ps at
                                FF in both modes
``ir sum``                      PASS: 2.00% on VDD, 1.75% on VSS
``scan flush cee_part``         PASS: 20 of 20 chains in 463 cycles, 348 to
                                363 flops
``scan flush cee_top``          PASS: 108 of 108 chains in 502 cycles, 350 to
                                402 flops
``four-state reset``            PASS
``targets``                     FAIL, 4 rows: the partition's routed
                                utilization 58.9% against 54% within 3 points,
                                the floorplan row that carries it, flat func
                                SS and the flat verdict; SLVT share 10.5% and
                                8.4%
=============================== ===============================================

While the second run built the top's rounds, we ran ``signoff run
signoff/cee_part.toml --record`` on the same build (15:00 to 15:25), and
``signoff run signoff/cee_top.toml --record`` once the top's hold round was
written (15:19 to 15:57), each with its own ``--out``. Their figures equal
those of the sign-off steps above, and ``runs/signoff.csv`` holds them. Both
sign-off steps of ``make signoff`` ended after their level's recording and
passed the record check against those figures.

Both sign-offs in ``make signoff`` still read the pending rows of the
earlier layouts, so each fails on rows under which nothing fails now
(partition: its old routing, DRC, setup and slew rows; top: its old clock
slew row). ``signoff/pending`` now lists this build's misses instead.

The partition
-------------

- Routing: the router left 7 markers and the sign-off counts 6. Four are on
  bank 1's ``read_data[88]`` where it meets its SRAM: two M4 shorts with the
  macro's obstruction at (30.218, 27.564) and (30.210, 43.212) um, the M4
  spacings to VSS and VDD there, and an M4 minimum area. The sixth is a V3
  cut spacing on the root net of the gated clock of holding-queue entry 7's
  value at (99.945, 103.716) um. The kit's DRC deck finds nothing, and LVS
  passes.
- Clock slew 60.4 ps at TT against 60 ps at 4 of 7,245 clock pins, the worst
  at ``u_scan.u_next.q[29]``.
- Slack passes at every corner in both modes: setup +6.5 ps at SS, hold
  +1.9 ps at FF. No pin is over the slew limit. Port skew 27.0 ps, IR drop
  0.770%, power 35.5 mW.

The top
-------

- Setup misses by 10.6 ps at SS in func on 11 of 24,357 endpoints, the worst
  from ``u_crossbar.request_count[3][1]`` into the clock gate of inbound 3's
  detour.
- Port skew 44.9 ps at SS against 42 ps, 10 of 750 port registers over.
- Six pins over the slew limit at SS, the worst ``wire10550/A`` at 0.380 ns,
  and two at TT.
- Hold passes at every corner (+5.4 ps at SS, +1.6 ps at FF). Clock slew
  47.9 ps, routing, DRC and LVS pass. IR drop 1.28%, power 170.5 mW.
- The level check is open on the partition's verdict.

With the new rows
-----------------

With ``signoff/pending`` as it now stands, partial runs on the same build
(``--only routing,drc,slack,clocks,electrical`` on the partition, ``--only
slack,clocks,electrical,levels`` on the top, each with its own ``--out``)
read the failing checks as OPEN and pass drc, slack and electrical on the
partition. A whole run with these rows has not been made; the top's level
check reads the partition's report of ``make signoff``, which says FAIL.
