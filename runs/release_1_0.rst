Release 1.0
===========

Release 1.0 (tag ``v1.0``) takes the best routed databases of both levels as
they stand. Neither level is signed off.

Databases
---------

================ ============================================================
Level            Database
================ ============================================================
``cee_part``     The merged-grid partition (flow of 72946e9), detailed
                 routing capped at 26 passes with 12 markers left, then
                 filled and finished; the marker repair did not run on it
                 (``runs/cee_part_grid_route.rst``)
``cee_top``      The top built from synthesis on that partition's
                 global-routing views, routed with no violation, finished
                 and merged with the partition's GDS; the partition's LEF
                 from its final database is the same file, and the
                 sign-off reads its final Liberty views
                 (``runs/cee_top_rebuild.rst``)
================ ============================================================

``make signoff`` from a clean checkout did not run for this release. Both
levels from RTL take over ten hours on this machine (the partition's global
routing about 2.5 h and its detailed routing 3.5 h on twelve threads, the
top's detailed routing 3 h on six), longer than one working session. Each
step that it would run was run on this build, at 53a31e3 unless a row names
another commit, as listed below.

Sign-off
--------

=============================================== =================================================================
Run                                             Verdict and figures
=============================================== =================================================================
``signoff run signoff/cee_part.toml --record``  SIGNOFF FAIL: 22 checks pass; lvs fails (5 shorts); routing (12
                                                markers), slack (setup -112.2 ps at SS), clocks (port skew 66.4
                                                ps) and electrical (153 slew pins) open; ir 0.658% and 0.601%
``signoff run signoff/cee_top.toml --record``   SIGNOFF FAIL: 21 checks pass; levels fails on the partition's
                                                verdict; slack (setup -37.4 ps at SS, hold -1.6 ps at FF), clocks
                                                (clock slew 102.0 ps at 5 pins) and electrical (16 slew pins)
                                                open; drc, lvs, ir (1.60%) and port skew pass
``signoff run signoff/cee_part.toml --release`` SIGNOFF FAIL: 24 checks pass (ir and record among them); routing,
                                                lvs, slack, clocks and electrical fail, with the recorded run's
                                                figures
``signoff run signoff/cee_top.toml --release``  SIGNOFF FAIL: 26 checks pass (drc, lvs, ir and record among them);
                                                slack, clocks, electrical and levels fail, with the recorded run's
                                                figures
=============================================== =================================================================

The release runs wrote to ``build/signoff_release/``, so that the recorded
runs' outputs, which ``make handoff`` reads, stay as they are.

Own scripts
-----------

=============================================== =================================================================
Script                                          Result
=============================================== =================================================================
``make flat-timing``                            FAIL: func SS setup -104.9 ps on 443 endpoints (the partitions'
                                                scanner paths), hold -8.6 ps at SS and -1.6 ps at FF on 4
                                                endpoints each, in both modes
``make ir-sum``                                 PASS: 2.259% on VDD and 1.929% on VSS against 2.5%
``make targets``                                FAIL, 7 rows: the partition's routed utilization (58.3%) and flat
                                                timing; keep-out, channels, pin sides, orientation, layers, SLVT
                                                share, scan chains and the reply latency of 28 at each partition
                                                pass
``make top-scan-flush SCAN_STAGE=6_final``      At 961599a, PASS: 108 of 108 chains of both levels flushed
                                                through the netlists of the final databases in 502 cycles,
                                                lengths 335 to 402
``make xstate`` (in CI on f7702f6)              PASS
``make part-scan-flush`` (in CI, placement)     PASS
``make handoff``                                wrote every view of the listing in the integration notes from
                                                this build's results (703 MB), not from a clean checkout
=============================================== =================================================================

CI (``.ci/run``) passed on a clean clone of f7702f6 with an empty HOME, 10
of 10 jobs, in 24 minutes.

Against the README
------------------

Every figure in the README's target table that names 53a31e3 was taken from
the reports of the runs above. The release runs judged the same databases,
and their figure lines equal the recorded runs' at both levels.
