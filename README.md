# Ledbury-CEE

Ledbury-CEE is the stateless TCP connection emulation engine of one port of a
400GbE load-test ASIC. It answers every received segment from a keyed
HalfSipHash-1-3 of the connection tuple and the echoed counter, keeps two bits
of phase per connection for 262,144 connections, and opens connections on its
own from a timer wheel, at one segment every two cycles each way. It is built in
ASAP7 at 840 ps as a top level `cee_top` with four copies of one hardened
partition `cee_part` and 23 SRAM macros.

![Routed partition](runs/cee_part_routed.png)

The design is **not signed off**. The RTL is frozen at 439cff4. The partition
is routed to GDS and has run the whole sign-off on its second route: DRC, LVS,
equivalence, the RTL match, the gate-level bench, IR drop (0.79%) and mutants
pass, and slack, slew and clock skew at the ports stay open
(`runs/cee_part_clock_step.rst`). The top has been rebuilt on that route's
views, placed, given its tree and globally routed with no overflow. Its
detailed routing stood at 111 violations after fourteen optimization passes at
this commit, nearly all where the north arm meets the spine beside the
monitor keep-out, so the top has no GDS or sign-off yet
(`runs/cee_top_second_route.rst`). The misses are
listed in `signoff/pending` and at the end.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Receive rate | at least 595.2 Mpps | 595.2 Mpps (2,400 segments in 4,800 cycles) | bench `+test=workload`, `signoff run signoff/cee_top.toml --only bench` |
| Transmit rate | at least 595.2 Mpps | 595.2 Mpps (3,424 segments in 6,848 cycles) | same run |
| Reply latency | at most 29 cycles, equal for every partition | 28 cycles at each of the four partitions (min = max) | bench `+test=latency`, figures `bench_reply_latency_*` |
| Send rate of one partition alone | 595.2 Mpps at queue depths 4 to 7 | 2,048 sends in 2,048 slots at each depth | `tests/unit/part/part_check.py --scenario rate` |
| Coverage | 90% of lines and branches | passed | `signoff run signoff/cee_top.toml --only coverage` |
| Mutants | 85% of 30 and 70% of 20 caught | 30 of 30 and 20 of 20 | `signoff run signoff/cee_top.toml --only mutants` at 1f03586 |
| Partition sign-off | SIGNOFF PASS | FAIL: 23 checks pass; slack, electrical and clocks open | `signoff run signoff/cee_part.toml` at b2673d9 (flow of aceeb84), `runs/cee_part_clock_step.rst` |
| Clock, partition, routed | 840 ps at SS and FF, setup and hold | setup -213 ps at SS (1,130 endpoints), -39 ps at TT; hold -29 ps at SS, -41 ps at FF | same run (first route: -516 ps, -182 ps) |
| Clock, partition, placed | within about 5% (-42 ps) at SS | -15.4 ps after the placement repair | `make part-place` at aceeb84, `runs/cee_part_clock_step.rst` |
| Clock, partition, tree | 840 ps at SS | -80.7 ps setup, +4.8 ps hold | same record |
| Partition global routing | no overflow | 0 | same record |
| Partition utilization | 54% | 52.1% placed, 57.1% routed (5,396 um2 of 9,451), on 129.6 x 142.56 um | `make part-check-floorplan` at aceeb84, partition sign-off cell area |
| Static IR drop, partition | at most 0.8% | 0.79% | partition sign-off at b2673d9 |
| Clock skew at the partition ports | at most 42 ps | 91 ps at SS (903 of 6,729 port registers over) | same run |
| Slew | at most 320 ps | 194 pins over at SS, worst 0.58 ns | same run |
| Plain channels | at most 12 um | 11.976 um | `make top-check-floorplan` |
| Keep-out | 20 x 20 um with a 2 um halo, no cells, no M1 to M4 | no cells or low-metal shapes at placement | `make top-check-floorplan` |
| SLVT share | at most 32% of cells | 10.1% in the routed partition | `make targets` |
| Scan chains | at most 500 flops | partition 20 chains of 326 to 337, top 28 own chains up to 402, all flushed in simulation | `make part-scan-flush`, `make top-scan-flush` on the placed databases |
| Four-state reset | no control output unknown after reset | known from cycle 1 at the top ports and cycle 4 at the partition ports | `make xstate` |
| Cells | about 25,000 a partition, 15,000 top | 29,011 partition synthesis; top 32,072 movable cells after global routing on the second route's views | sign-off figure `synth_cells`, the legalizer's count in the top's global routing log |
| Clock, top, tree and global routing | 840 ps at SS | -77.0 ps setup and +5.5 ps hold after the tree; -52.9 ps after global routing, 0 overflow | `make top-finish` at aceeb84, `runs/cee_top_second_route.rst` |
| Clock, top, placed | within about 5% (-42 ps) at SS | -124.6 ps on ideal clocks, at the partitions' reset and scan inputs | `make top-timing-place` |
| Top timing, flat timing, top IR, top DRC and LVS | the specification's limits | not measured: the top's detailed routing had not finished at this commit | |

## Using the repository

The project needs the installed sign-off command `signoff`, which judges every
level, and OpenROAD with its flow scripts (`$FLOW_HOME`), Yosys, Verilator,
Python 3 with pytest, and the ASAP7 kit of the flow.

| Command | What it does |
|---|---|
| `make test` | The CI run: lock, model tests, unit tests, holding-queue depth runs, the four-state reset simulation, the bench with coverage and mutants on both levels, the partition through placement with the flow and floorplan checks and its scan flush, and the early sign-off of both levels |
| `make part-place`, `make part` | The partition through placement, or to GDS and its abstract views |
| `make part-eco` | The partition's ECO on its routed database, to GDS as the variant eco |
| `make top-place`, `make top` | The top through placement, or to GDS |
| `make xstate`, `make part-scan-flush`, `make top-scan-flush` | Four-state reset simulation; scan flush through every chain (`SCAN_STAGE` names the database) |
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
  and builds the reply in one cycle. The placement repair closes it to -15 ps
  on ideal clocks, and the clock tree and the routed wires take the rest. Hold
  misses by 29 to 41 ps at the scan and key-register inputs, and port skew is
  91 ps. The second route's clock step took setup from -516 ps and hold from
  -193 ps (`runs/cee_part_clock_step.rst`).
- Four partition scan ports lost their port buffers, most likely to the
  placement repair's buffer removal.
- The top's detailed routing converges slowly where the north arm's buses
  enter the spine beside the monitor keep-out (x 120 to 180 um, y 160 to 180
  um held 748 of the 788 violations after the fifth pass). The spine's rows
  are 61.2% full at placement against the 54% that the specification sizes
  for, and a spine about 5 um taller gives 54%. Without a routed top, its
  sign-off, flat timing (`make flat-timing`), the IR sum of both levels
  (`make ir-sum`) and the top's scan flush on a routed netlist have not run.
- The placed top misses by 124.6 ps on ideal clocks at the partitions' reset
  and scan inputs, because the partition's view counts its 229 ps of clock
  insertion there; the tree leaves -77.0 ps.
- The partition is 129.6 x 142.56 um and the top 271.188 x 339.930 um, against
  the planned 135 x 117 and 282 x 289 um. The SRAMs block M1 to M4 and M5
  runs north and south, so the partition needs a 52 um band above the macros
  for its east-west wiring (`doc/specification.rst`, Outlines).
- The top has about 35,800 cells against the plan's estimate of 15,000. The
  egress FIFO, the stations and the configuration answer buffer account for
  most of it.
- `tests/run_depth.sh` cannot build: the partitions are instantiated without a
  parameter override, as a hardened block must be, so the top-level bench
  cannot set the queue depth. The partition-level rate runs at depths 4 to 7
  stand in (`signoff/pending`).

Open items with their figures are listed in `signoff/pending`.
