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
(`make top-picture TOP_PICTURE_STAGE=6_final` on the top rebuilt at 80f24bc).
The top's ECO of record only swaps threshold twins, so its layout is the
same.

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
freeze): the partition registers its 64 timeout flags as they are read and
counts them in the next cycle, and the top's transmit port register stands in
a module kept through synthesis. The flows changed with them: a port clock
step after the partition's tree, corner boxes at the SRAM channels, slew
repair with margin at the partition's global routing, 10 um port strips at
the top, and scripted ECO rounds for both levels (`runs/cee_part_closure.rst`,
`runs/cee_part_eco.rst`, `runs/cee_top_port_register.rst`,
`runs/cee_top_eco.rst`). A form that
counted the timeouts by fours needed 14 um channels, and its detailed routing
could not end within a session, so the partition went back to the form above
at 08fc4fb. Since then:

- `cee_part` (the routed partition of 52fb285, whose RTL and flow HEAD has,
  with a threshold round that swaps 629 cells from LVT to SLVT and keeps
  every wire, variant `base_vt`): SIGNOFF OPEN, recorded. 26 checks pass,
  routing, lvs, clocks (port skew 41.0 ps), DRC and IR drop among them. Open:
  setup -55.5 ps at SS on 21 endpoints (-110.5 ps on 253 before the round),
  and 9 slew pins, the worst on one write data net that synthesis shares
  between the timer wheel and two bitmap banks.
- The partition's ECO round (`make part-eco`) times the nets it changes on
  their global routes, buffers the shared net twice and routes the block
  again in a session of its own (3 h 16 min on twelve threads). Signed off
  unrecorded, it misses setup by 40.1 ps at SS; its threshold round
  (`eco_vt`) meets setup at every corner (+5.9 ps at SS), but both keep one
  M4 spacing marker at bank 3's pins (routing fails), hold -2.4 ps at FF on
  three scanner shift paths and 16 slew pins. A second ECO round on that
  route (`make part-eco2`, more hold and slew margin) with its threshold
  round (`eco2_vt`) passes setup and hold at every corner (+7.1 ps at SS,
  +2.0 ps at FF), the first partition to do so, but its route also ends with
  one marker at an SRAM edge (bank 2's east side), three clock pins are
  1.4 ps over the clock slew limit and 27 pins over the slew limit, so it is
  not recorded (`runs/cee_part_eco.rst`).
- `cee_top` was rebuilt from synthesis at 80f24bc on the partition's final
  views and routed clean. Its ECO (`make top-eco`) swaps 80 cells between
  their LVT and SLVT twins and keeps every wire; on the views of `base_vt`
  it makes the same swaps: SIGNOFF OPEN, recorded at e2d8b48. Slack passes
  in both modes at every corner (setup +6.4 ps, hold +0.02 ps), and so does
  port skew (40.0 ps at FF, the widest corner). Open: 6 slew pins at SS at
  the end of long `scan_in` wires and one transmit port net, 115 ps of clock
  slew at one egress FIFO register that the tree left on a branch net, and
  the partition's verdict (levels). A wire round for those stopped in
  detailed routing (`runs/cee_top_eco.rst`).
- The IR sum passes (1.84% VDD, 1.79% VSS). Flat timing fails only on the
  partition's paths (-55.5 ps at SS in func, 212 endpoints); hold is met at
  SS (+5.3 ps) and FF. `make targets` fails 4 rows: those and the
  partition's routed utilization (59.5%).

**The RTL of both levels changed again after these layouts**, to mend four
defects (specification, Holding-queue depth and Partition ports; interface,
Connection index, Timer wheel and Sends, tokens and the holding queue):

- A send leaves with the tuple that its ISN was hashed from. Each partition
  sends its address values with every send, sends hashed before an address
  write keep the earlier values, and the merge builds a send's tuple from
  them.
- The holding queue has `QUEUE_DEPTH` + 8 entries, eight of them for sends in
  the hash lane, and an entry keeps no counter value. A token starts a fresh
  send whenever the scanner offers one, so that the queue's sends are left to
  the silent slots, and under silent receive traffic a partition sends about
  one SYN a slot at every depth. The queue's 12 to 15 entries miss the
  requirements' 4 to 7 (table below).
- A token takes the queue's oldest unreserved item once four tokens in a row
  have passed over it since the head last left, so a held send leaves after
  at most 17 cycles and five tokens for each unreserved item ahead of it and
  for itself, and 17 cycles more, also while a busy scanner offers a send to
  every token.
- The scanner takes a tick-period write in the compare stage, in order with
  earlier wheel and bitmap writes.

The bench has a run for each (`held_send_tuple`, `silent_rate`,
`held_send_wait`, `tick_order`), which fails on the RTL before its mend and
passes now. The send rate with idle slots among silent ones was found by a
review of the first mends (`doc/design_review.rst`, R4-1).
**Neither level is signed off on the mended RTL.** The mends add about 9%
to the partition's cell area. The partition has no ring, so its core reaches
to within 0.432 um of the die on three sides, spacer cells hold every other
row of the band above banks 2 and 3 clear during global placement, and the
second SRAM channel is 16 um wide (9e3ab56), where at 13 um the top of its
mouth ran out of vertical tracks at global routing. The partition of
9e3ab56 routed globally without overflow and in detail to 8 violations after
26 passes (4 h 11 min on eleven threads), none at the channel's mouth; its
threshold round swaps 495 cells to SLVT. Its sign-off on that round,
recorded at b7ea277, passes hold, LVS, IR drop, port skew, the bench on the
final netlist, coverage and mutants, and leaves setup -5.5 ps at SS on one
endpoint (the reset register into the compare stage's clock gate), 39 slew
pins at SS, and the router's markers: three M3 end-of-line keep-outs beside
a gated clock's root net and one V4 cut spacing, which DRC also fails. A
wire round that repairs those on the sign-off's extraction and routes only
the nets that it changes (`make part-wires`) stopped in detailed routing on
DRT-1231 four times (`runs/cee_part_mended.rst`).

The top is built on the partition's tree views (`make part-tree-views`), so
that it is laid out while the partition routes; on the views of 9e3ab56 it
routed to 0 violations after seven passes. On the final views of `base_vt`
its ECO round and a round for port skew and hold (`make top-eco top-hold`)
swap cells between their LVT and SLVT twins and keep every wire. Its
sign-off, recorded at f355f1e, passes slack in both modes at every corner
(setup +2.3 ps at SS, hold +0.9 ps at FF), port skew (30.2 ps), routing,
DRC, LVS, IR drop (1.30%), the bench, coverage and mutants; three clock pins
far from their leaf buffers (94.3 ps of clock slew), three slew pins and the
partition's verdict stay open. Flat timing meets setup and misses hold by
29.7 ps at SS on the partitions' outputs into the top's return registers,
which the partition's views time more kindly (`runs/cee_top_mended.rst`).
The table below gives the runs on the mended RTL unless a row names an older
one.

## Targets and results

Figures come from `signoff run signoff/NAME.toml --record` on the mended
RTL's levels (the partition's threshold round `base_vt` on the routed layout
of 9e3ab56, recorded at b7ea277, and the top's hold round `eco_hold` on that
partition's views, recorded at f355f1e), and from `make flat-timing`,
`make ir-sum` and `make targets` on those runs' outputs, unless a row names
another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Receive rate | at least 595.2 Mpps | 595.2 Mpps (2,400 segments in 4,800 cycles) | the top's sign-off at f355f1e, bench `+test=workload` |
| Transmit rate | at least 595.2 Mpps | 595.2 Mpps (3,424 segments in 6,848 cycles) | same run |
| Reply latency | at most 29 cycles, equal for every partition | 28 cycles at each of the four partitions (min = max) | same run, `+test=latency`; `make targets` |
| Send rate | 595.2 Mpps at queue depths 4 to 7 | one partition alone 2,048 sends in 2,048 slots at each depth; at the top, `send_alone` 2,048 sends in 4,096 cycles; under silent receive traffic 0.982 SYNs a slot (584.7 Mpps) from one partition, 0.989 spread over four, 0.989 with one slot in 2 or in 8 idle and 0.995 to 0.996 with 10% idle at random, at each depth; with receive idle and a busy scanner the longest wait of a held send is 584 cycles at depth 4 and 760 at depth 7 (`held_send_wait`, bound 1,024) | `tests/unit/part/part_check.py --scenario rate` and `tests/run_depth.sh` in CI's run at b0d547c |
| Holding queue | 4 to 7 entries (planned 6) | miss: `QUEUE_DEPTH` + 8 entries, 12 at the default depth of 4 and 15 at 7, filled in the bench at each; 31,441 cells in the partition's synthesis | `tests/run_depth.sh` (depths 4 and 7) and `make part-synth` at 5ad6c01; `signoff/pending`, `queue_depth` |
| Coverage | 90% of lines and branches | partition 99.8% of lines, 99.0% of branches; top 99.9% and 99.4%; both on the mended RTL | both levels' CI runs at b0d547c (`signoff run signoff/NAME.toml --only lock,design,bench,coverage,mutants`) |
| Mutants | 85% of 30 and 70% of 20 caught | partition 96.7% and 100% on the mended RTL, survivor 12, proved equivalent in mode func by signal correspondence (535 s; the miter's PDR was undecided after 6,600 s at d3f7547); top 100% and 100% (one control mutant proved equivalent) once the held-send run covers all four partitions, which killed survivor 2 of CI's run at fdcde69 (the stale flags' reset inverted in the south-west partition's queue) | CI's runs at b0d547c (`signoff run ... --only lock,design,bench,coverage,mutants`); `make -f tests/formal/formal.mk mutant-proofs mutant-proofs-fails MUTANT_SECONDS=1800` at ed97574 (both survivors' proofs and their three failing twins, 29 min 35 s) |
| Partition sign-off | SIGNOFF PASS | FAIL: 24 checks pass; routing and drc fail on the router's markers, slack and electrical open | `signoff run signoff/cee_part.toml --record` at b7ea277 on `base_vt` of the partition of 9e3ab56 |
| Clock, partition, routed | 840 ps at SS and FF, setup and hold | setup -5.5 ps at SS (1 endpoint; -69.2 ps on 227 before the threshold round, unrecorded run on `base`), +143.9 ps at TT, +211.0 ps at FF; hold met, +3.3 ps at FF | same run |
| Clock, partition, placed | within about 5% (-42 ps) at SS | -1.90 ps after the placement repair | `make part-place` at 9e3ab56, `runs/cee_part_mended.rst` |
| Clock, partition, tree | 840 ps at SS | -1.00 ps setup, +6.02 ps hold (961 hold buffers) | same record |
| Partition global routing | no overflow | 0 after 9 extra iterations, setup -4.26 ps, hold met after 7 more buffers | `make part-grt` at 9e3ab56, `runs/cee_part_mended.rst` |
| Partition detailed routing | no violations | 8 markers after 26 passes (4 h 11 min on eleven threads); sign-off's routing check counts 4: three M3 end-of-line keep-outs beside a gated clock's root net and one V4 cut spacing | `make part-route` at 9e3ab56, `runs/cee_part_mended.rst`; the sign-off above |
| Partition utilization | 54% | on the mended RTL 57.5% placed at 7bcb7cd, then 53.5% with the wider core, 53.8% placed and 58.3% routed at 9e3ab56 (`base_vt`); 52.9% placed and 59.5% routed on the RTL of f2a86f7 | `make part-check-floorplan` at 7bcb7cd, d1cd492 and 9e3ab56; `make targets` |
| Static IR drop, partition | at most 0.8% | 0.770% (5.39 mV) | `signoff run signoff/cee_part.toml --record` at b7ea277 on `base_vt` of the partition of 9e3ab56 |
| Clock skew at the partition ports | at most 42 ps | 27.6 ps, the sign-off's worst corner | same run |
| Slew, partition | at most 320 ps | 39 pins over at SS (62 before the threshold round), worst 0.345 ns; 25 at TT, 50 at FF; clock slew 59.4 ps | same run |
| Top sign-off | SIGNOFF PASS | FAIL: 26 checks pass; clocks fails on clock slew and on the port skew row that this run found passing (30.2 ps), and reads OPEN with that row removed (`--only clocks`); electrical and levels (the partition's verdict) open | `signoff run signoff/cee_top.toml --record` at f355f1e on `eco_hold` (`make top-eco top-hold PART_FINAL_VARIANT=base_vt` at f355f1e, on the top of 9e3ab56's tree views) |
| Clock, top, routed | 840 ps at SS and FF, setup and hold | setup +2.3 ps at SS, +115.9 ps at TT, +152.5 ps at FF; hold +7.3 ps at SS, +2.6 ps at TT, +0.9 ps at FF (-10.8 ps at SS on the ECO round alone, unrecorded) | same run |
| Top detailed routing | no violations | 0 after 7 passes, 1 h 24 min on eight threads | `make top-route` on the tree views of 9e3ab56, `runs/cee_top_mended.rst` |
| Top DRC and LVS | clean | DRC passes (189 of 945 windows drawn); LVS passes, partitions traced to their pins | the top's sign-off at f355f1e |
| Static IR drop, top and sum | at most 1.7% at the top, 2.5% in all | top 1.30% VDD, 1.01% VSS; sum 2.02% VDD, 1.78% VSS | the top's sign-off at f355f1e; `make ir-sum` |
| Power | reported | top 170.4 mW, partition 35.5 mW, at TT on the workload run | both recorded sign-offs |
| Flat timing, both levels | no negative slack at SS and FF in both modes | setup met (+1.3 ps at SS in func); hold -29.7 ps at SS (259 endpoints in func, 245 in shift) and -18.2 ps at FF, the worst from the partitions' outputs into the top's outbound return registers | `make flat-timing` |
| Slew and clock slew, top | at most 320 ps; 60 ps at TT | 3 pins over at SS, worst 0.332 ns; clock slew 94.3 ps at 3 pins | the top's sign-off at f355f1e |
| Port skew, top | at most 42 ps | 30.2 ps, the sign-off's worst corner (43.5 ps at SS before the hold round's port step, recorded at a9a7640) | same run |
| Plain channels | at most 12 um | 11.976 um, no cells | `make targets` |
| Keep-out | 20 x 20 um with a 2 um halo, no cells, no M1 to M4 | no cells and no M1 to M4 shapes on the finished top | same run |
| SLVT share | at most 32% of cells | 10.5% in the partition, 7.0% in the top | `make targets` |
| Scan chains | at most 500 flops | partition 20 chains of 348 to 363 (7,245 flops), flushed in 463 cycles on the final netlist of `base_vt`; all 108 chains of the top flushed in 502 cycles, longest 402, on the final netlist of `eco_hold` with that partition in its four places | `make part-scan-flush SCAN_STAGE=6_final` and `make top-scan-flush SCAN_STAGE=6_final` with `SCAN_PART_RESULTS` and `SCAN_TOP_RESULTS` naming those variants |
| Four-state reset | no control output unknown after reset | known from cycle 1 at the top ports and cycle 4 at the partition ports | `make xstate` |
| Cells | about 25,000 a partition, 15,000 top | partition synthesis 31,441 on the mended RTL at depth 4 (28,312 before the mends); top 26,248 in synthesis | `synth_cells.rpt` of `make part-synth` at 5ad6c01; the top's sign-off figure `synth_cells` |
| Die area | partition at most 18,200 um2, top at most 93,000 um2 | partition 127.44 x 142.56 um, 18,168 um2; top 266.868 x 345.060 um, 92,085 um2, 1.29:1 (a 1.10 die lost at global routing) | both recorded sign-offs (goals); `runs/cee_top_square.rst` |

## Using the repository

The project needs the installed sign-off command `signoff`, which judges every
level, and OpenROAD with its flow scripts (`$FLOW_HOME`), Yosys, Verilator,
Python 3 with pytest, and the ASAP7 kit of the flow.

| Command | What it does |
|---|---|
| `make test` | The CI run: lock, model tests, unit tests, holding-queue depth runs, the four-state reset simulation, the bench with coverage and mutants on both levels, the partition through placement with the flow and floorplan checks and its scan flush, and the early sign-off of both levels |
| `make part-place`, `make part` | The partition through placement, or to GDS and its abstract views |
| `make part-eco`, `make part-eco2` | The partition's ECO rounds on a routed database (the base route, then the first round's), timed on that route's sign-off extraction and on global routes for the nets they change, routed again in a session of their own, to GDS as the variants eco and eco2; both ran on the layout of f2a86f7, and the mended RTL's layout has not used them |
| `make part-wires` | The partition's wire round on `base_vt`: slew, setup and hold repair on its sign-off extraction, and only the changed nets and the nets of the base route's markers routed again, to GDS as the variant wires; it ran at d092683 and its detailed routing stopped on DRT-1231 four times (`runs/cee_part_mended.rst`) |
| `make part-vt PART_VT_START=...`, `make part-final-views` | The partition's threshold round on a routed variant (LVT and SLVT twins only, every wire kept), to GDS as the variant START_vt; the Liberty views of the variant of record, with its LEF checked against the base's |
| `make top-eco`, `make top-hold` | The top's threshold round on its finished database (LVT and SLVT twins only, every wire kept), on the partition's final views, to GDS as the variant eco; `TOP_ECO_WIRES=1` puts the wire round first, which has not finished a route; then the hold round, clock cells to SLVT once for each corner in a session of its own, to GDS as the variant eco_hold, the top's variant of record |
| `make mutant-proofs`, `make mutant-proofs-fails` | Formal proofs that partition mutant 12 (the survivor on the mended RTL) and mutant 29 (a survivor of the draw recorded on the RTL of f2a86f7) change no output in mode func, each by signal correspondence on lemmas proved first, and their failing twins (up to `MUTANT_SECONDS` a solver run, outside CI) |
| `make part-tree-views` | The partition's LEF and Liberty views from its tree, on which the top is built |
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
input from `tests/cases/` and passes only when the check fails.

`build/` is the build folder. A stage reruns when the content of its inputs
changes. The specification is in `doc/specification.rst`, the ports and
registers in `doc/interface.rst`, the review findings in
`doc/design_review.rst`, the floorplan note in `doc/floorplan.rst` and the
integration notes in `doc/integration.rst`. Run records are in `runs/`.

## Open work

- Both levels on the mended RTL are laid out and recorded, and neither is
  signed off. The partition of 9e3ab56 fails on four router markers (three
  M3 end-of-line keep-outs beside the root net of a holding-queue entry's
  gated clock, one V4 cut spacing, which DRC also fails), 5.5 ps of setup at
  SS on one endpoint and 39 slew pins at SS. The top leaves three clock pins
  far from their leaf buffers and three slew pins open, all of which need
  new wires.
- Wire rounds do not finish. An ECO that adds cells and routes only the
  nets that it changes (`make part-wires`, and the top's round with
  `TOP_ECO_WIRES=1`) stops in the router's third pass with DRT-1231 on the
  pin of an untouched register, the same pin again after its nets are
  cleared, although `pin_access` alone finds an access point for every pin.
  A whole-block route after an ECO takes three to four hours on the
  partition.
- Flat timing misses hold by 29.7 ps at SS on the partitions' outputs into
  the top's outbound return registers, which the sign-off passes through the
  partition's views (+7.3 ps). The views' minimum clock-to-output on those
  ports is too long against the partition's own netlist; those nets need
  hold buffers at the top, or the views a shorter clock-to-output.
- The partition's setup. On the mended RTL the worst path before the
  threshold round runs through an OA222x2 into bank 2's write data
  (-69.2 ps), and the round leaves 5.5 ps on the reset register's path into
  the compare stage's clock gate. The cause of the misses on both RTLs is
  the synthesis sharing of write data between the timer wheel and the banks.
- Once the partition changes, its views change and the top's ECO, hold round
  and sign-off have to run again on them.
- The top stays 1.29:1 (`signoff/pending`, `top_aspect`).
- `make signoff` from a clean checkout has not run. `make handoff` ran on
  the mended RTL's recorded results, with the top's LEF and its Liberty views
  at WC, TC and BC written from its final database (`make top-abstract` on
  `eco_hold`, checked by `make top-abstract-check`).

Open items with their figures are listed in `signoff/pending`.
