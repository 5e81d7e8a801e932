# Ledbury-CEE

Ledbury-CEE is the stateless TCP connection emulation engine of one port of a
400GbE load-test ASIC. It answers every received segment from a keyed
HalfSipHash-1-3 of the connection tuple and the echoed counter, keeps two bits
of phase per connection for 262,144 connections, and opens connections on its
own from a timer wheel, at one segment every two cycles each way. It is built in
ASAP7 at 840 ps as a top level `cee_top` with four copies of one hardened
partition `cee_part` and 23 SRAM macros.

![Finished top](runs/cee_top_mended.png)

The picture is the top of record, from `make top-picture
TOP_PICTURE_STAGE=6_final` on the base route under `eco_hold`, whose ECO and
hold rounds keep every cell's place and every wire: the partitions' cells in
grey and their SRAMs in orange, drawn in their four orientations, the
spine's cells in dark grey, the partitions' outlines in green and the
keep-out in red.

## Status

**Ledbury-CEE is not signed off.** Neither level says SIGNOFF PASS, flat
timing misses hold, and `make signoff` has not run from a clean checkout.
The layouts of record:

| Level | Layout | Sign-off |
|---|---|---|
| `cee_part` | the threshold round `base_vt` on the routed partition of 9e3ab56 (RTL of 5ad6c01) | FAIL, 24 checks pass, recorded at b7ea277 |
| `cee_top` | the hold round `eco_hold` on the top routed on 9e3ab56's tree views, with its ECO and hold rounds on `base_vt`'s final views | FAIL, 26 checks pass, recorded at f355f1e; with a stale pending row for port skew removed, its clocks check reads OPEN |

On these layouts:

- The partition fails routing and DRC on four router markers (three M3
  end-of-line keep-outs beside the root net of a holding-queue entry's gated
  clock, one V4 cut spacing), misses setup by 5.5 ps at SS on one endpoint
  and has 39 pins over the slew limit at SS.
- The top leaves three clock pins far from their leaf buffers (94.3 ps of
  clock slew at TT), three pins over the slew limit at SS and the
  partition's verdict open.
- Flat timing misses hold by 29.7 ps at SS and 18.2 ps at FF from the
  partitions' outputs into the top's outbound return registers. The
  partition's views of record give those outputs their latest
  clock-to-output only, so the top's sign-off reads the same paths at
  +7.3 ps.
- `make targets` fails 7 rows; the IR sum, the scan flush of both final
  netlists and the four-state reset pass.
- The holding queue (`QUEUE_DEPTH` + 8 entries) and the top's 1.29:1 are
  listed misses.

The flow at HEAD differs from the flow of record:

- The partition's global routing repairs slew with 35% of margin and setup
  with 10 ps (20% and 0 ps of record).
- The top repairs slew with 35% of margin (20% of record), and after its
  tree a register more than 40 um from its leaf buffer moves to the nearest
  leaf of its tree.
- Each Liberty view has, for every output, the latest and the earliest
  clock-to-output from the block's own arrivals at each load of the table,
  so a parent times hold by the earliest; the partition's final views take
  the sign-off's extraction of their corner, and `make part-views-check`
  holds them to the partition's own netlist at SS and FF (integration
  notes, Views).

Both levels were laid out again from synthesis with this flow (e0dd511 to
f86e3ac, `runs/cee_part_mended.rst` and `runs/cee_top_mended.rst`) and
signed off unrecorded. They are not the layouts of record, since the partition's
route ends with two shorts that fail LVS, which the layout of record passes:

| Level | Passes that the layout of record misses | Misses |
|---|---|---|
| `cee_part` (`base_vt` of e0dd511) | slack at every corner (setup +1.8 ps at SS, hold +1.6 ps at FF); no pin over the slew limit | 7 router markers, two of them shorts between signal nets, so routing and LVS fail; clock slew 60.4 ps at TT at 4 pins |
| `cee_top` (`eco_hold` on those views) | clock slew (47.9 ps); hold at every corner (+1.7 ps at FF), which flat timing confirms | setup -10.6 ps at SS on 11 endpoints; 6 slew pins at SS, worst 0.380 ns; the partition's verdict |

Flat timing on these two meets hold in both modes (+8.2 ps at SS, +1.6 ps
at FF, where the top's sign-off reads +1.7 ps through the views) and misses
setup by 10.6 ps at SS, the top's own paths; the layouts of record miss
hold by 29.7 and 18.2 ps. `make part-views-check` fails on one output of the
partition, by 0.47 ps at SS. The top's sign-off at HEAD ran slack,
electrical and parasitics only after its last hold round, and the IR sum,
targets and scan flush were not run on these layouts.

Each miss has a row in `signoff/pending`, and the run records in `runs/`
tell how the layouts came about.

## Layout

- `cee_part` is 127.44 x 142.56 um with no ring, its core within 0.432 um of
  the die on the west and east and 0.54 um on the north. Its four bitmap
  SRAMs stand on the south edge as two facing pairs, each sharing a channel
  (13.0 and 16.0 um) that holds its read-modify-write logic and is a fence
  during global placement, with the timer wheel's SRAM east of them. Spacer
  cells hold every other row of the band above the second channel's mouth
  clear during global placement. Global routing repairs slew, setup and
  hold, and detailed routing ends after 26 passes. A threshold round then
  swaps cells between LVT and SLVT twins on the sign-off's extraction and
  keeps every wire.
- `cee_top` is 266.868 x 345.060 um, with the four partitions in its corners
  in their four orientations. A horizontal spine between them holds every
  top cell and the three top SRAMs, with the monitor keep-out just east of
  the north arm, and two plain arms of 11.976 um separate the partitions in
  x (`doc/floorplan.rst`). The top is built on the partition's tree views,
  so that both levels are laid out at once, and its ECO and hold rounds swap
  cells between LVT and SLVT twins on the partition's final views and keep
  every wire.

## Targets and results

Figures come from `signoff run signoff/NAME.toml --record` on the layouts of
record (the partition at b7ea277, the top at f355f1e), and from `make
flat-timing`, `make ir-sum` and `make targets` on those runs' outputs,
unless a row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Receive rate | at least 595.2 Mpps | 595.2 Mpps (2,400 segments in 4,800 cycles) | the top's sign-off at f355f1e, bench `+test=workload` |
| Transmit rate | at least 595.2 Mpps | 595.2 Mpps (3,424 segments in 6,848 cycles) | same run |
| Reply latency | at most 29 cycles, equal for every partition | 28 cycles at each of the four partitions (min = max) | same run, `+test=latency`; `make targets` |
| Send rate | 595.2 Mpps at queue depths 4 to 7 | one partition alone 2,048 sends in 2,048 slots at each depth; at the top, `send_alone` 2,048 sends in 4,096 cycles; under silent receive traffic 0.982 SYNs a slot (584.7 Mpps) from one partition, 0.989 spread over four, 0.989 with one slot in 2 or in 8 idle and 0.995 to 0.996 with 10% idle at random, at each depth; with receive idle and a busy scanner the longest wait of a held send is 584 cycles at depth 4 and 760 at depth 7 (`held_send_wait`, bound 1,024) | `tests/unit/part/part_check.py --scenario rate` and `tests/run_depth.sh` in CI's run at b0d547c |
| Holding queue | 4 to 7 entries (planned 6) | miss: `QUEUE_DEPTH` + 8 entries, 12 at the default depth of 4 and 15 at 7, filled in the bench at each; 31,441 cells in the partition's synthesis | `tests/run_depth.sh` (depths 4 and 7) and `make part-synth` at 5ad6c01; `signoff/pending`, `queue_depth` |
| Coverage | 90% of lines and branches | partition 99.8% of lines, 99.0% of branches; top 99.9% and 99.4% | both levels' CI runs at b0d547c (`signoff run signoff/NAME.toml --only lock,design,bench,coverage,mutants`) |
| Mutants | 85% of 30 and 70% of 20 caught | partition 96.7% and 100%, survivor 12, proved equivalent in mode func by signal correspondence (535 s); top 100% and 100% (one control mutant proved equivalent) | CI's runs at b0d547c (`signoff run ... --only lock,design,bench,coverage,mutants`); `make -f tests/formal/formal.mk mutant-proofs mutant-proofs-fails MUTANT_SECONDS=1800` at ed97574 (both survivors' proofs and their three failing twins, 29 min 35 s) |
| Partition sign-off | SIGNOFF PASS | FAIL: 24 checks pass; routing and drc fail on the router's markers, slack and electrical open | `signoff run signoff/cee_part.toml --record` at b7ea277 on `base_vt` of the partition of 9e3ab56 |
| Clock, partition, routed | 840 ps at SS and FF, setup and hold | miss: setup -5.5 ps at SS on 1 endpoint (the reset register into the compare stage's clock gate), +143.9 ps at TT, +211.0 ps at FF; hold met, +3.3 ps at FF | same run |
| Clock, partition, placed | within about 5% (-42 ps) at SS | -1.90 ps after the placement repair | `make part-place` at 9e3ab56, `runs/cee_part_mended.rst` |
| Clock, partition, tree | 840 ps at SS | -1.00 ps setup, +6.02 ps hold (961 hold buffers) | same record |
| Partition global routing | no overflow | 0 after 9 extra iterations, setup -4.26 ps, hold met after 7 more buffers | `make part-grt` at 9e3ab56, `runs/cee_part_mended.rst` |
| Partition detailed routing | no violations | miss: 8 markers after 26 passes (4 h 11 min on eleven threads); sign-off's routing check counts 4: three M3 end-of-line keep-outs beside a gated clock's root net and one V4 cut spacing, which DRC also fails | `make part-route` at 9e3ab56, `runs/cee_part_mended.rst`; the sign-off above |
| Partition utilization | 54% | 53.8% placed; miss: 58.3% routed | `make part-check-floorplan` at 9e3ab56; `make targets` |
| Static IR drop, partition | at most 0.8% | 0.770% (5.39 mV) | `signoff run signoff/cee_part.toml --record` at b7ea277 on `base_vt` of the partition of 9e3ab56 |
| Clock skew at the partition ports | at most 42 ps | 27.6 ps, the sign-off's worst corner | same run |
| Slew, partition | at most 320 ps | miss: 39 pins over at SS, worst 0.345 ns; 25 at TT, 50 at FF; clock slew 59.4 ps | same run |
| Top sign-off | SIGNOFF PASS | FAIL: 26 checks pass; clocks fails on clock slew and on a stale pending row for port skew, and reads OPEN with that row removed (`--only clocks`); electrical and levels (the partition's verdict) open | `signoff run signoff/cee_top.toml --record` at f355f1e on `eco_hold` (`make top-eco top-hold PART_FINAL_VARIANT=base_vt` at f355f1e, on the top of 9e3ab56's tree views) |
| Clock, top, routed | 840 ps at SS and FF, setup and hold | setup +2.3 ps at SS, +115.9 ps at TT, +152.5 ps at FF; hold +7.3 ps at SS, +2.6 ps at TT, +0.9 ps at FF | same run |
| Top detailed routing | no violations | 0 after 7 passes, 1 h 24 min on eight threads | `make top-route` on the tree views of 9e3ab56, `runs/cee_top_mended.rst` |
| Top DRC and LVS | clean | DRC passes (189 of 945 windows drawn); LVS passes, partitions traced to their pins | the top's sign-off at f355f1e |
| Static IR drop, top and sum | at most 1.7% at the top, 2.5% in all | top 1.30% VDD, 1.01% VSS; sum 2.02% VDD, 1.78% VSS | the top's sign-off at f355f1e; `make ir-sum` |
| Power | reported | top 170.4 mW, partition 35.5 mW, at TT on the workload run | both recorded sign-offs |
| Flat timing, both levels | no negative slack at SS and FF in both modes | setup met (+1.3 ps at SS in func); miss: hold -29.7 ps at SS (259 endpoints in func, 245 in shift) and -18.2 ps at FF (201), the worst from the partitions' outputs into the top's outbound return registers | `make flat-timing` |
| Slew and clock slew, top | at most 320 ps; 60 ps at TT | miss: 3 pins over at SS, worst 0.332 ns; clock slew 94.3 ps at 3 pins | the top's sign-off at f355f1e |
| Port skew, top | at most 42 ps | 30.2 ps, the sign-off's worst corner | same run |
| Plain channels | at most 12 um | 11.976 um, no cells | `make targets` |
| Keep-out | 20 x 20 um with a 2 um halo, no cells, no M1 to M4 | no cells and no M1 to M4 shapes on the finished top | same run |
| SLVT share | at most 32% of cells | 10.5% in the partition, 7.0% in the top | `make targets` |
| Scan chains | at most 500 flops | partition 20 chains of 348 to 363 (7,245 flops), flushed in 463 cycles on the final netlist of `base_vt`; all 108 chains of the top flushed in 502 cycles, longest 402, on the final netlist of `eco_hold` with that partition in its four places | `make part-scan-flush SCAN_STAGE=6_final` and `make top-scan-flush SCAN_STAGE=6_final` with `SCAN_PART_RESULTS` and `SCAN_TOP_RESULTS` naming those variants |
| Four-state reset | no control output unknown after reset | known from cycle 1 at the top ports and cycle 4 at the partition ports | `make xstate` |
| Cells | about 25,000 a partition, 15,000 top | partition synthesis 31,441 at depth 4; top 26,248 in synthesis | `synth_cells.rpt` of `make part-synth` at 5ad6c01; the top's sign-off figure `synth_cells` |
| Die area | partition at most 18,200 um2, top at most 93,000 um2, near square | partition 127.44 x 142.56 um, 18,168 um2; top 266.868 x 345.060 um, 92,085 um2; miss: 1.29:1 (`signoff/pending`, `top_aspect`) | both recorded sign-offs (goals); `runs/cee_top_square.rst` |

## Using the repository

The project needs the installed sign-off command `signoff`, which judges every
level, and OpenROAD with its flow scripts (`$FLOW_HOME`), Yosys, Verilator,
Python 3 with pytest, and the ASAP7 kit of the flow.

| Command | What it does |
|---|---|
| `make test` | The CI run: lock, model tests, unit tests, holding-queue depth runs, the four-state reset simulation, the bench with coverage and mutants on both levels, the partition through placement with the flow and floorplan checks and its scan flush, and the early sign-off of both levels |
| `make part-place`, `make part` | The partition through placement, or to GDS and its abstract views |
| `make part-eco`, `make part-eco2` | The partition's ECO rounds on a routed database (the base route, then the first round's), timed on that route's sign-off extraction and on global routes for the nets they change, routed again in a session of their own, to GDS as the variants eco and eco2; outside the build and CI, they ran on the layout of f2a86f7 |
| `make part-wires` | The partition's wire round on `base_vt`: slew, setup and hold repair on its sign-off extraction, and only the changed nets and the nets of the base route's markers routed again, to GDS as the variant wires; outside the build and CI, it ran at d092683 and its detailed routing did not finish (`runs/cee_part_mended.rst`) |
| `make part-vt PART_VT_START=...` | The partition's threshold round on a routed variant (LVT and SLVT twins only, every wire kept), to GDS as the variant START_vt |
| `make top-eco`, `make top-hold` | The top's threshold round on its finished database (LVT and SLVT twins only, every wire kept), on the partition's final views, to GDS as the variant eco; then the hold round, clock cells to SLVT once for each corner in a session of its own, to GDS as the variant eco_hold, the top's variant of record. `TOP_ECO_WIRES=1` puts a wire round first, outside the build and CI, which ran at f355f1e and did not finish a route |
| `make mutant-proofs`, `make mutant-proofs-fails` | Formal proofs that partition mutants 12 and 29 change no output in mode func, each by signal correspondence on lemmas proved first, and their failing twins (up to `MUTANT_SECONDS` a solver run, outside CI) |
| `make part-tree-views`, `make part-final-views` | The partition's LEF and Liberty views from its tree, on which the top is built, and those of the variant of record, on which the top's rounds and sign-off run |
| `make part-views-check`, `make part-views-check-fails` | The final views' earliest and latest clock-to-output at SS and FF against the partition's own netlist and the sign-off's extraction |
| `make top-place`, `make top` | The top through placement, or to GDS |
| `make top-abstract`, `make top-abstract-check` | The top's abstract LEF and its Liberty views at WC, TC and BC from its final database (`TOP_ABSTRACT_SOURCE` names another stage), and the check of that LEF against the database |
| `make xstate`, `make part-scan-flush`, `make top-scan-flush` | Four-state reset simulation; scan flush through every chain (`SCAN_STAGE` names the database) |
| `make top-ir-estimate`, `make top-ir-floorplan` | The top's static IR drop by our own analysis on the routed top or its floorplan, a diagnostic beside the sign-off's ir check |
| `make depth`, `make part-unit` | The top-level bench at holding-queue depths 4 to 7; every partition testbench scenario |
| `make part-sram-grid-drc` | The kit's deck on the grid around one bitmap SRAM drawn empty, failing on any M4.W.3 marker |
| `make top-egress-report` | Timing, slew and clock slew of the egress FIFO and transmit port on a top database |
| `make signoff` | Both levels from RTL to GDS with their ECO rounds and the partition's views, the top's feed points, each level's `signoff run` on the variants of record and every own script (flat timing, IR sum, scan flush of both levels, four-state reset, targets); `build/release.rpt` lists each step |
| `make handoff` | The hand-off views of both levels into `build/handoff/` from the results of `make signoff`, with the top's abstract and Liberty views written from its final database (`doc/integration.rst`, Views) |
| `make flat-timing`, `make ir-sum`, `make targets` | Flat timing of both levels, the IR sum of both levels, and the targets that `signoff` does not measure, from the sign-off runs' outputs |
| `python3 -m pytest tests` | The reference model and its HalfSipHash vectors |

Each of the project's own checks has a `-fails` twin that feeds it a bad
input and passes only when the check fails.

`build/` is the build folder. A stage reruns when the content of its inputs
changes. The specification is in `doc/specification.rst`, the ports and
registers in `doc/interface.rst`, the review findings in
`doc/design_review.rst`, the floorplan note in `doc/floorplan.rst` and the
integration notes in `doc/integration.rst`. Run records are in `runs/`.

## Open work

- The partition's route at HEAD ends with seven markers above the timer
  wheel and at bank 1's pins, two of them shorts. Routing again on a routed
  database stops with DRT-1231 on the pin of a register that nothing
  touched, even when only the markers' six nets lose their wires, although
  `pin_access` alone finds an access point for every pin; a whole-block
  route takes three hours on the partition.
- The partition's clock slew at HEAD is 60.4 ps at TT at four pins, against
  60 ps.
- The top at HEAD misses setup by 10.6 ps at SS on a request count into an
  inbound detour's clock gate, which its hold round's clock swaps worsened
  from 8.0 ps, and has six slew pins at the inputs of the repair's wire
  buffers.
- The top was built on the partition's tree views, whose latency and
  clock-to-output differ from the final views; a top built on the final
  views repairs the boundary's hold before routing (such a top at 9eaf5f5
  reached global routing with 0 overflow), but it has not been routed.
- `make part-views-check` fails by 0.47 ps on `seg_out_data[85]`, where the
  delay calculator's earliest arrival steps at 4.0 fF.
- The holding queue has `QUEUE_DEPTH` + 8 entries and the top is 1.29:1
  (`signoff/pending`, `queue_depth` and `top_aspect`).
- `make signoff` from a clean checkout has not run. `make handoff` ran on
  the results of record.
