# Ledbury-CEE

Ledbury-CEE is the stateless TCP connection emulation engine of one port of a
400GbE load-test ASIC. It answers every received segment from a keyed
HalfSipHash-1-3 of the connection tuple and the echoed counter, keeps two bits
of phase per connection for 262,144 connections, and opens connections on its
own from a timer wheel, at one segment every two cycles each way. It is built in
ASAP7 at 840 ps as a top level `cee_top` with four copies of one hardened
partition `cee_part` and 23 SRAM macros.

![Finished top](runs/cee_top_routed.png)

The picture is the finished top: the partitions' cells in grey and their
SRAMs in orange, drawn in their four orientations, the spine's cells in dark
grey, the partitions' outlines in green and the keep-out in red
(`make top-picture TOP_PICTURE_STAGE=6_final` at 53a31e3).

**Release 1.0 (tag `v1.0`) is not signed off.** Both levels are routed and
finished, and each has a whole sign-off run at 53a31e3, but neither says
SIGNOFF PASS, and `make signoff` has not run from a clean checkout (both
levels from RTL take over ten hours here). The release comes from the best
routed databases (`runs/release_1_0.rst`):

- `cee_part` (the merged grid, detailed routing capped at 26 passes): SIGNOFF
  FAIL. IR drop, hold, DRC, power, the bench on the final netlist, coverage,
  mutants and the die-area goal pass. Open: 12 router markers at bitmap bank
  2's north-east corner, 5 of them shorts that fail lvs; setup -112.2 ps at SS
  on four paths from bank 0's read data into the scanner's byte timeouts, whose
  NOR stands in an SRAM channel; port skew 66.4 ps; 153 slew pins.
- `cee_top` (routed on the partition's global-routing views, whose LEF equals
  the final one): SIGNOFF FAIL, only on the partition's verdict (levels).
  DRC, LVS, IR drop (1.60%), port skew and power pass. Open: setup -37.4 ps at
  SS from `tx_ready` into the transmit port registers, hold -1.6 ps at FF on
  three egress FIFO shift paths, 16 slew pins, 102 ps of clock slew at five
  egress FIFO clock pins.
- The IR sum passes (2.26%); flat timing fails on the partition's setup paths
  and on 8.6 ps of side B hold at SS; `make targets` fails on those and on the
  partition's routed utilization (58.3%).

Each miss has a row in `signoff/pending` and is listed at the end.

**After the release the RTL of both levels changed** (specification, RTL
freeze): the partition counts its timeouts by fours as the word is read, and
the top's transmit port register stands in a module kept through synthesis.
The flows changed with them: a port clock step after the partition's tree,
corner boxes at the SRAM channels, 14 um channels, full M5 and slew repair
with margin (and once more after the timing passes) at the partition's
global routing, and 10 um port strips at the top
(`runs/cee_part_closure.rst`, `runs/cee_top_port_register.rst`). Neither
level has a recorded sign-off from this RTL, so every figure in the table
below is still that of 53a31e3 and its RTL. Since then:

- The routed partition of 52fb285, whose RTL counted the timeouts in the
  cycle after the read, was signed off from a worktree at that commit (not
  recorded): routing, lvs, clocks, DRC, IR drop and power pass; setup misses
  by 110.5 ps at SS on one write data net that synthesis shares between the
  timer wheel and two bitmap banks, and 29 pins miss the slew limit.
- The partition at HEAD's RTL reached global routing with no overflow, setup
  +0.07 ps and hold +6.0 ps; its detailed routing had not ended when these
  notes were written.
- The top of bccc8fb, built on the partition's global-routing views, routed
  clean in 8 passes and was signed off on the views and GDS of 52fb285's
  routed partition (not recorded). Its DRC had not ended when these notes
  were written. Setup misses by 28.6 ps at SS into the egress FIFO's entry
  words, side B hold by 12.4 ps at SS, 14 pins miss the slew limit and egress
  FIFO entry 6 has 86.5 ps of clock slew; lvs, routing, IR drop and power
  pass.

## Targets and results

Figures from 53a31e3 come from `signoff run signoff/NAME.toml --record` on the
finished levels (the partition after 26 routing passes, the top routed on its
views), `make flat-timing`, `make ir-sum` and `make targets` on the same
databases.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Receive rate | at least 595.2 Mpps | 595.2 Mpps (2,400 segments in 4,800 cycles) | top sign-off at 53a31e3, bench `+test=workload` |
| Transmit rate | at least 595.2 Mpps | 595.2 Mpps (3,424 segments in 6,848 cycles) | same run |
| Reply latency | at most 29 cycles, equal for every partition | 28 cycles at each of the four partitions (min = max) | same run, `+test=latency`; `make targets` |
| Send rate of one partition alone | 595.2 Mpps at queue depths 4 to 7 | 2,048 sends in 2,048 slots at each depth; at the top, `send_alone` 2,048 sends in 4,096 cycles at depths 4 to 7 | `tests/unit/part/part_check.py --scenario rate`; `tests/run_depth.sh` at bbc3e3d |
| Coverage | 90% of lines and branches | top 99.9% of lines, 99.4% of branches (53a31e3); partition 99.8% and 98.9% | top sign-off at 53a31e3; partition sign-off on the layout of 08fc4fb |
| Mutants | 85% of 30 and 70% of 20 caught | top 100% and 100% (53a31e3); partition 93.3% and 100%, survivors 12 and 30 (the pending rows' 12 and 29) proved equivalent in mode func | both sign-offs; `make mutant-proofs` |
| Partition sign-off | SIGNOFF PASS | OPEN: 26 checks pass; slack and electrical open | `signoff run signoff/cee_part.toml --record` on the layout of 08fc4fb (52fb285's routed partition) |
| Clock, partition, routed | 840 ps at SS and FF, setup and hold | setup -110.5 ps at SS (253 endpoints), +46.6 ps at TT, +136.4 ps at FF; hold met, +1.7 ps at FF | same run |
| Clock, partition, placed | within about 5% (-42 ps) at SS | +8.2 ps after the placement repair | `make part-place` at d221273, `runs/cee_part_grid_route.rst` |
| Clock, partition, tree | 840 ps at SS | -0.8 ps setup, +4.8 ps hold (1,119 hold buffers) | same record |
| Partition global routing | no overflow | 0 at 8% and 5% layer adjustments, setup -78.9 ps on 4 endpoints, hold met after 874 buffers | `make part-grt` at 4d9549b, `runs/cee_part_grid_route.rst` |
| Partition detailed routing | no violations | 3 markers after 26 passes (3 h 20 min on twelve threads), spacings of one root clock net that sign-off's routing check passes | `make part-route` at 52fb285, `runs/cee_part_closure.rst` |
| Partition utilization | 54% | 52.9% placed, 58.3% routed | `make part-check-floorplan` at 7e33319; `make targets` at 53a31e3 |
| Static IR drop, partition | at most 0.8% | 0.478% VDD, 0.710% VSS | partition sign-off on the layout of 08fc4fb |
| Clock skew at the partition ports | at most 42 ps | 41.0 ps at SS, 32.1 ps at TT, 33.0 ps at FF; 0 of 555 port registers over | same run |
| Slew, partition | at most 320 ps | 29 pins over at SS, worst 0.867 ns; clock slew 56.1 ps at TT | same run |
| Top sign-off | SIGNOFF PASS | FAIL: 21 checks pass; levels fails on the partition's verdict; slack, clocks and electrical open | top sign-off at 53a31e3 |
| Clock, top, routed | 840 ps at SS and FF, setup and hold | setup -37.4 ps at SS (170 endpoints, `tx_ready` into the transmit port registers); hold -1.6 ps at FF (3 endpoints) | same run |
| Top detailed routing | no violations | 0 after 8 passes, 2 h 58 min on six threads | `make top-route`, `runs/cee_top_rebuild.rst` |
| Top DRC and LVS | clean | DRC passes (189 of 945 windows drawn), no M4.W.3 marker in the partitions; LVS passes, partitions traced to their pins | top sign-off at 53a31e3 |
| Static IR drop, top and sum | at most 1.7% at the top, 2.5% in all | top 1.60% VDD, 1.33% VSS; sum 2.26% VDD, 1.93% VSS | top sign-off and `make ir-sum` at 53a31e3 |
| Power | reported | top 169.5 mW (53a31e3), partition 35.2 mW, at TT on the workload run | top sign-off at 53a31e3; partition sign-off on the layout of 08fc4fb |
| Flat timing, both levels | no negative slack at SS and FF in both modes | func SS setup -104.9 ps (inside the partitions, the scanner paths); hold -8.6 ps at SS (side B into g_outbound[0]) and -1.6 ps at FF | `make flat-timing` at 53a31e3 |
| Slew and clock slew, top | at most 320 ps; 60 ps at TT | 16 pins over at SS, worst 0.361 ns; clock slew 102.0 ps at 5 pins | top sign-off at 53a31e3 |
| Port skew, top | at most 42 ps | 24.4 ps at SS, 0 of 754 port registers over | same run |
| Plain channels | at most 12 um | 11.976 um, no cells | `make targets` at 53a31e3 |
| Keep-out | 20 x 20 um with a 2 um halo, no cells, no M1 to M4 | no cells and no M1 to M4 shapes on the finished top | same run |
| SLVT share | at most 32% of cells | 10.7% in the partition, 4.6% in the top | same run |
| Scan chains | at most 500 flops | partition 20 chains of 333 to 337 (6,736 flops); top 28 chains, longest 402, every flop on a chain; all 108 chains of both levels flushed through the final netlists (502 cycles) | `scan_chains.rpt` of `make part-place` at d221273; `make targets` at 53a31e3; `make top-scan-flush SCAN_STAGE=6_final` at 961599a |
| Four-state reset | no control output unknown after reset | known from cycle 1 at the top ports and cycle 4 at the partition ports | `make xstate` |
| Cells | about 25,000 a partition, 15,000 top | partition synthesis 28,312 at depth 4 (08fc4fb); top 26,113 in synthesis (53a31e3) | sign-off figure `synth_cells` |
| Die area | partition at most 18,200 um2, top at most 93,000 um2 | partition 127.44 x 142.56 um, 18,168 um2; top 266.868 x 345.060 um, 92,085 um2, 1.29:1 (a 1.10 die lost at global routing) | both sign-offs at 53a31e3 (goals); `runs/cee_top_square.rst` |

## Using the repository

The project needs the installed sign-off command `signoff`, which judges every
level, and OpenROAD with its flow scripts (`$FLOW_HOME`), Yosys, Verilator,
Python 3 with pytest, and the ASAP7 kit of the flow.

| Command | What it does |
|---|---|
| `make test` | The CI run: lock, model tests, unit tests, holding-queue depth runs, the four-state reset simulation, the bench with coverage and mutants on both levels, the partition through placement with the flow and floorplan checks and its scan flush, and the early sign-off of both levels |
| `make part-place`, `make part` | The partition through placement, or to GDS and its abstract views |
| `make part-eco` | The partition's ECO on its routed database, to GDS as the variant eco |
| `make top-eco` | The top's ECO on its routed database, timed on the sign-off's parasitics, to GDS as the variant eco |
| `make mutant-proofs`, `make mutant-proofs-fails` | Formal proofs that the partition's surviving mutants 12 and 29 change no output in mode func, and their failing twins (about 10 minutes, outside CI) |
| `make top-place`, `make top` | The top through placement, or to GDS |
| `make xstate`, `make part-scan-flush`, `make top-scan-flush` | Four-state reset simulation; scan flush through every chain (`SCAN_STAGE` names the database) |
| `make top-ir-estimate`, `make top-ir-floorplan` | The top's static IR drop by our own analysis on the routed top or its floorplan, a diagnostic beside the sign-off's ir check |
| `make depth`, `make part-unit` | The top-level bench at holding-queue depths 4 to 7; every partition testbench scenario |
| `make part-sram-grid-drc` | The kit's deck on the grid around one bitmap SRAM drawn empty, failing on any M4.W.3 marker |
| `make top-egress-report` | Timing, slew and clock slew of the egress FIFO and transmit port on a top database |
| `make signoff` | Both levels from RTL to GDS with the partition's views, the top's feed points, each level's `signoff run` and every own script (flat timing, IR sum, scan flush of both levels, four-state reset, targets); `build/release.rpt` lists each step |
| `make handoff` | The hand-off views of both levels into `build/handoff/` from the results of `make signoff` (`doc/integration.rst`, Views) |
| `make flat-timing`, `make ir-sum`, `make targets` | Flat timing of both levels, the IR sum of both levels, and the targets that `signoff` does not measure, from the sign-off runs' outputs |
| `python3 -m pytest tests` | The reference model and its HalfSipHash vectors |

Each of the project's own checks has a `-fails` twin that feeds it a bad
input from `tests/cases/` and passes only when the check fails.

`build/` is the build folder. A stage reruns when the content of its inputs
changes. The specification is in `doc/specification.rst`, the ports and
registers in `doc/interface.rst`, the review findings in
`doc/design_review.rst`, the floorplan note in `doc/floorplan.rst` and the
integration notes in `doc/integration.rst`. Run records are in `runs/`.

## Open work

- Both levels are to be built from this RTL to a recorded sign-off. The
  partition at HEAD's RTL was in its detailed routing passes when these notes
  were written (87 markers after 13 of 26 passes, 4 h 20 min on twelve threads);
  its fill, views and sign-off follow, and the top is then to be rebuilt on
  its final views.
- The partition's setup: the shared write data net of 52fb285 (now repaired
  again at global routing), the hash lane's stage 7 to 8 (-60.1 ps at SS on
  52fb285) and bank 1's read data into `u_output` (-58.9 ps).
- The partition's detailed routing takes three to four hours on twelve
  threads at the low layer adjustments that its global routing needs, and
  the marker repair of `flow/cee_part/routed.tcl` reroutes the whole block
  in its first step; the last builds skipped it.
- The top's setup into the egress FIFO's entry words from
  `u_crossbar.merge_select` (-28.6 ps at SS on the views of 52fb285), side B
  hold at the return stations (-12.4 ps at SS) on final views that differ
  from the global-routing views the top was built on, 14 slew pins, and
  86.5 ps of clock slew at egress FIFO entry 6. The scripted ECO
  (`make top-eco`) has not run on this top.
- Flat timing and `make targets` on the new builds have not run.
- The receive port registers sit behind the classifier's port gate about
  35 ps after the mean of the top's registers; three attempts at the gated
  branches were withdrawn (`runs/cee_top_rebuild.rst`).
- The top stays 1.29:1 (`signoff/pending`, `top_aspect`).
- `make signoff` from a clean checkout has not run; `make handoff` ran on the
  release build's results, not from a clean checkout.

Open items with their figures are listed in `signoff/pending`.
