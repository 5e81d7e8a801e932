# Ledbury-CEE

Ledbury-CEE is the stateless TCP connection emulation engine of one port of a
400GbE load-test ASIC. It answers every received segment from a keyed
HalfSipHash-1-3 of the connection tuple and the echoed counter, keeps two bits
of phase per connection for 262,144 connections, and opens connections on its
own from a timer wheel, at one segment every two cycles each way. It is built in
ASAP7 at 840 ps as a top level `cee_top` with four copies of one hardened
partition `cee_part` and 23 SRAM macros.

![Routed top](runs/cee_top_routed.png)

The design is **not signed off**. The RTL is frozen at 439cff4. Both levels
are routed to GDS and have run the whole sign-off in both modes. The partition
(second route, b2673d9) passes DRC, LVS, equivalence, the RTL match, the
gate-level bench, IR drop (0.79%) and mutants, and misses slack, slew and clock
skew at its ports (`runs/cee_part_clock_step.rst`). The top was built again
this round (`runs/cee_top_scan_boundary.rst`): the GDS merge no longer joins
the partition's via cells with the top's, the M9 straps are split to 1.6 um,
the flow repairs the shift paths and the scan nets, and each partition chain
passes one register of the top on its way in and out. It placed at +2.0 ps on
ideal clocks, routed with no violations, and passes LVS, equivalence, the RTL
match, the gate-level bench, coverage, mutants, crossings and routing. It
misses setup by 26 ps and hold by 33 ps at FF, slew at 142 pins and clock slew
at five pins, all in the egress FIFO and its port register, and its level check
fails with the partition's own run. Inside the partitions the top's DRC still
reads 1,728 M4 markers at the bitmap SRAMs' supply bars, whose LEF pins it does
not take there. An ECO round on the routed top (`make top-eco`) was still
routing at the landing. At the top, `signoff` stops its
power and IR checks with an error about an SRAM that stands only inside the
partition: those two rows in `signoff/pending` begin with `tool:`. Our own
static IR estimate of the top (`make top-ir-estimate`) stands in for the ir
check. The misses are listed in `signoff/pending` and at the end.

The picture is the routed top before fill: the partitions' outlines in green,
the spine's cells in grey, the SRAMs in orange, the keep-out in red and the M9
straps under the bumps.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Receive rate | at least 595.2 Mpps | 595.2 Mpps (2,400 segments in 4,800 cycles) | bench `+test=workload`, `signoff run signoff/cee_top.toml --only bench` |
| Transmit rate | at least 595.2 Mpps | 595.2 Mpps (3,424 segments in 6,848 cycles) | same run |
| Reply latency | at most 29 cycles, equal for every partition | 28 cycles at each of the four partitions (min = max) | bench `+test=latency`, figures `bench_reply_latency_*` |
| Send rate of one partition alone | 595.2 Mpps at queue depths 4 to 7 | 2,048 sends in 2,048 slots at each depth | `tests/unit/part/part_check.py --scenario rate` |
| Coverage | 90% of lines and branches | 99.9% of lines, 99.4% of branches | the top's whole sign-off on 438307e |
| Mutants | 85% of 30 and 70% of 20 caught | 100% and 100% at the top; partition survivors 12 and 29 proved equivalent in mode func | the top's whole sign-off on b831c12; the partition's at b2673d9; `make mutant-proofs` |
| Partition sign-off | SIGNOFF PASS | FAIL: 23 checks pass; slack, electrical and clocks open | `signoff run signoff/cee_part.toml` at b2673d9 (flow of aceeb84), `runs/cee_part_clock_step.rst` |
| Clock, partition, routed | 840 ps at SS and FF, setup and hold | setup -213 ps at SS (1,130 endpoints), -39 ps at TT; hold -29 ps at SS, -41 ps at FF | same run (first route: -516 ps, -182 ps) |
| Clock, partition, placed | within about 5% (-42 ps) at SS | -15.4 ps after the placement repair | `make part-place` at aceeb84, `runs/cee_part_clock_step.rst` |
| Clock, partition, tree | 840 ps at SS | -80.7 ps setup, +4.8 ps hold | same record |
| Partition global routing | no overflow | 0 | same record |
| Partition utilization | 54% | 52.1% placed, 57.1% routed (5,396 um2 of 9,451), on 129.6 x 142.56 um | `make part-check-floorplan` at aceeb84, partition sign-off cell area |
| Static IR drop, partition | at most 0.8% | 0.79% | partition sign-off at b2673d9 |
| Clock skew at the partition ports | at most 42 ps | 91 ps at SS (903 of 6,729 port registers over) | same run |
| Slew | at most 320 ps | 194 pins over at SS, worst 0.58 ns | same run |
| Top sign-off | SIGNOFF PASS | FAIL: 19 checks pass; power and ir stopped by a tool error; slack, clocks, electrical, drc and levels open; equiv and rtl failed on the partition chain registers and pass with the partitions' scan inputs held (`--only equiv,rtl` at 8027ff5); lvs failed only on its stale pending row | `signoff run signoff/cee_top.toml` at b831c12 on the top routed with the flow of fcbcfd5, `runs/cee_top_scan_boundary.rst` |
| Clock, top, routed | 840 ps at SS and FF, setup and hold | setup -25.7 ps at SS (egress port register and `tx_ready`, 154 endpoints); hold -8.5 ps SS, -24.1 ps TT, -33.0 ps FF (612 endpoints, egress FIFO shift paths) | same run |
| Top detailed routing | no violations | 0 after 1 h 05 min on eight threads | `make top-finish` at fcbcfd5 |
| Top DRC and LVS | clean | LVS clean; no marker in the spine; 1,728 M4.W.3 markers inside the partitions at the grid's pads on the bitmap SRAMs' supply bars, which the top's check reads without the SRAMs' LEF pins (deck's 196 sampled windows) | top sign-off at b831c12 |
| Static IR drop, top and sum | at most 1.7% at the top, 2.5% in all | `signoff` stops the top's power and ir checks (`tool:` rows in `signoff/pending`); own estimate 2.89% VDD and 2.56% VSS at the node that carries a partition's whole current, 1.16% and 1.03% at the top's own cells; with the partition's 0.79% the sum is 3.68% at that node and 1.95% at the top's cells | `make top-ir-estimate` on the top of fcbcfd5 |
| Flat timing, both levels | no negative slack at SS and FF in both modes | func SS setup -205.7 ps (inside the partitions, bitmap SRAM to reply register), hold -20.5 ps SS and -41.0 ps FF | `make flat-timing` on the top of fcbcfd5 and the partition of b2673d9 |
| Slew, top | at most 320 ps | 142 pins over at SS, worst 0.42 ns; five clock pins over 60 ps at TT, worst 71.1 ps | top sign-off at b831c12 |
| Plain channels | at most 12 um | 11.976 um, no cells | `make targets` on the routed top |
| Keep-out | 20 x 20 um with a 2 um halo, no cells, no M1 to M4 | no cells and no M1 to M4 shapes on the routed top | `make targets` |
| SLVT share | at most 32% of cells | 11.4% in the routed partition, 5.8% in the routed top | `make targets` |
| Scan chains | at most 500 flops | partition 20 chains of 326 to 337; at the top 28 own chains up to 402 and partition chains of 328 to 339 with their two registers; all 108 flushed through the placed netlists of both levels | `make top-scan-flush SCAN_STAGE=3_place` at fcbcfd5 |
| Four-state reset | no control output unknown after reset | known from cycle 1 at the top ports and cycle 4 at the partition ports | `make xstate` |
| Cells | about 25,000 a partition, 15,000 top | 29,011 partition synthesis; top 26,113 in synthesis | sign-off figure `synth_cells` of both levels |
| Top utilization | spine sized for 54% | 54.6% placed, 60.4% routed, 60 um spine | `make top-utilization` at fcbcfd5 |
| Clock, top, placed | within about 5% (-42 ps) at SS | +2.0 ps after the placement repair (-77.8 ps before it), on ideal clocks | `make top-place` at fcbcfd5, `runs/cee_top_scan_boundary.rst` |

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
| `make top-ir-estimate` | The top's static IR drop by our own analysis, which stands in for the sign-off's ir check at the top |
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

- Partition timing after routing: setup misses by 213 ps at SS on the path
  from a bitmap SRAM's read data to the reply register, which reads the phase
  and builds the reply in one cycle. Hold misses by 29 to 41 ps at the scan
  and key-register inputs, port skew is 91 ps, and four scan ports lost their
  port buffers to the placement repair's buffer removal. An ECO round on the
  routed partition (`make part-eco`, `runs/cee_part_eco.rst`) takes setup to
  -103 ps and hold to -14 ps on its own timer before routing. Routed whole on
  its guides (3 h 45 min), its sign-off as the variant eco reads setup
  -199.9 ps, hold -15.8 ps, 37 slew pins and port skew 102 ps, but it leaves 4
  routing markers at two SRAM pin edges, drops 0.81% on VDD and moves the
  abstract's blockage edge by 6 nm, so the top still uses the base partition
  (`runs/cee_part_eco.rst`).
- `signoff` stops the top's power and ir checks: the locked top limits give
  the partition's 256x128 SRAM a power, and the check wants every SRAM named
  there to stand in the top's own layout. These rows in `signoff/pending`
  begin with `tool:`, and `make ir-sum` has no top figure and fails. In their
  place, `make top-ir-estimate` runs OpenROAD's static IR analysis on the
  routed top, with the sign-off's bump feed points as sources, each partition
  at its sign-off's 35.2 mW, the top SRAMs at their stated power (plus
  OpenSTA's own figure, which the analysis adds) and the top's cells at
  OpenSTA's default activity. It reads 3.19% on VDD and 2.99% on VSS against
  1.7%, at the one node on which it puts each partition's whole current
  (2.89% and 2.56% on the top of fcbcfd5, with M8 twice as dense and the M9
  straps split), and 1.16% and 1.03% at the top's own cells, which meet 1.7%.
  A top fed from one point a rail fails it
  (`make top-ir-estimate-fails`).
- Top timing: setup -25.7 ps, hold -33.0 ps at FF (612 endpoints), 142 slew
  pins and five clock pins over the clock slew limit, all in the egress FIFO
  and its port register. The ECO round (`make top-eco`) repairs them on the
  sign-off's parasitics: on its own timer it reads +1.0 ps setup, +8.0 ps hold
  and no slew miss before routing, with 236 hold buffers. Its first routing of
  the touched nets stopped on a pin without access (DRT-1231), so it now routes
  the whole top on its guides; that run stood at one violation when we landed,
  and the round has no sign-off. The clock slew misses are not in its repair.
  Flat timing adds hold misses of up to 20.5 ps at SS
  on the partitions' side B outputs, which the partition's timing view does
  not show.
- The partition is 129.6 x 142.56 um and the top 271.188 x 345.060 um, against
  the planned 135 x 117 and 282 x 289 um. The SRAMs block M1 to M4 and M5
  runs north and south, so the partition needs a 52 um band above the macros
  for its east-west wiring (`doc/specification.rst`, Outlines). The routed
  partition is at 57.1% against 54% within 3 points.
- `tests/run_depth.sh` cannot build: the partitions are instantiated without a
  parameter override, as a hardened block must be, so the top-level bench
  cannot set the queue depth. The partition-level rate runs at depths 4 to 7
  stand in (`signoff/pending`).

Open items with their figures are listed in `signoff/pending`.
