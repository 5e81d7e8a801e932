Top ECO on the routed database
==============================

The top rebuilt at 80f24bc (record *Top rebuilt on the routed partition's
views*) is routed clean and misses only at the egress FIFO and a few long
input nets: setup -19.6 ps at SS on 10 endpoints into the entry enables,
hold -0.35 ps at FF on two shift paths of entry 2, 15 slew pins, port skew
52.5 ps at one entry 3 register and 115.2 ps of clock slew at TT at one
entry 5 register. A round that reroutes the whole top takes as long as the
top's own detailed routing, about three hours, so the top's ECO is two
rounds that keep almost every wire (``make top-eco``).

Threshold round
---------------

``flow/cee_top/eco.tcl`` only swaps cells between their LVT and SLVT twins.
The kit's LEFs for the two twins differ only in the threshold layers (a
diff of the two cell LEFs with the suffixes removed), so no wire changes and
only the GDS is written again. It runs on the sign-off's parasitics of the
base route at SS, FF and TT:

* Setup: every LVT cell on a path under a 5 ps margin becomes SLVT, the
  launching register included, the clock gate at the end excluded.
* A swap that leaves a hold path under 8 ps goes back.
* Clock gates whose enable still misses become SLVT if that meets more of
  the path and keeps the port registers within their skew.
* The driver of each pin over the slew limit becomes SLVT.
* A port register late against the port registers' mean gets the buffers of
  its clock path as SLVT, leaf first, each kept if it narrows the spread.
* A register that misses hold gets its clock driver as SLVT if that meets
  the path.
* Each swap after the first two steps stays only if the worst setup and
  hold slack at each corner stays within the margins or no worse.

Its first run, on the base route with the partition's base views (the
round's ``eco:`` lines, ``5_4_eco.log``)::

  eco: routed, sign-off parasitics (11:41:57)
  eco: WC setup wns -30.2 tns -310.4, hold wns 11.0 tns 0.0
  eco: BC setup wns 166.6 tns 0.0, hold wns -2.0 tns -8.5
  eco: setup round 1, 68 cells to SLVT
  eco: 4 swaps undone for hold
  eco: clock gate u_crossbar.u_egress.g_entry\[17\].u_gate.u_icg at -4.8 ps to SLVT, now -0.6 ps
  eco: 15 pins over the slew limit, 9 drivers to SLVT
  eco: port register u_crossbar.u_egress.g_entry\[3\].word\[158\]$_DFF_P_ at 50.5 ps after the mean, ...
  eco: port registers within 39.2 ps of their mean
  eco: 79 cells swapped to SLVT
  eco: WC setup wns -0.6 tns -0.9, hold wns 12.1 tns 0.0

This timer reads the egress paths about 10 ps worse than the sign-off, and
the profile SRAM's write data about 2 ps short of hold at FF where the
sign-off meets it. ``signoff run signoff/cee_top.toml --only
slack,electrical,clocks -D variant=eco`` on that result (base partition
views, not recorded):

* slack passes in both modes at every corner: setup +6.2 ps, hold +0.02 ps.
* electrical: 6 pins over the slew limit at SS, three of them the first
  cells behind ``scan_in`` ports, one a 75 um net from an OR4 to the
  transmit port, worst 0.346 ns. A threshold swap does not reach them.
* clocks: port skew 42.2 ps at SS, 42.4 ps at TT and 43.1 ps at FF at the
  same entry 3 register (52.5 ps before); the clock pin at 115.2 ps of slew
  is unchanged.

So the port register step walks up the clock path now and its margin is
8 ps, and a wire round goes first for the slew pins and the clock pin.

Wire round
----------

``flow/cee_top/eco_wires.tcl`` runs on the base route before the threshold
round:

* ``repair_design`` without margin buffers the nets over the slew limit.
* The tree left ``g_entry[5].word[160]`` on a branch net that feeds seven
  leaf buffers of its clock gate over about 70 um. A register whose clock
  pin is over 60 ps of slew at SS on such a net moves to the nearest leaf
  net of the same branch; this one moves to ``clknet_leaf_16`` of entry 5.
* New cells are legalized with every other cell locked, the changed nets are
  routed globally in incremental mode, and only the nets whose pins changed
  lose their wires: 16 nets.
* Detailed routing then runs on the kept wires. If it stops with DRT-1231 on
  a kept pin, that cell's nets lose their wires too and it runs again.

On the base route (``make top-eco`` with the round in, two threads,
``5_4_eco_wires.log``) it found 15 slew violations and put 7 buffers on
them, which left 8 pins over the limit by its timer, and moved the one
register. 16 nets lost their wires. The
router then took 24 minutes for pin access and began its first pass over the
whole top, not over the changed nets: 10% after 8 minutes, 40% after 38
minutes with 257 markers, and at 46 minutes it stopped with DRT-1231 on the
SE pin of ``u_crossbar.g_inbound[1].u_edge.data_out[250]``, a flop that the
round did not touch, with 394 markers at half the top. The round cleared
that flop's nets and started again; we stopped it there, since a second
start meant another pin access and a whole first pass, and the threshold
round had to run on the partition's final views within the session. The
wire round is therefore left out (``TOP_ECO_WIRES = 0``), and the threshold
round starts from the base route.

With the walk up the clock path, the threshold round on the base route
(base partition views, two threads; a scratch variant, signed off with
``--only slack,electrical,clocks``, not recorded) swaps 80 cells. The entry 3
register's leaf buffer and the branch buffer above it become SLVT, which
takes it from 50.5 to 30.8 ps after the mean by the round's timer. The
sign-off then reads:

* slack passes: setup +6.4 ps, hold +0.02 ps.
* port skew passes: 34.3 ps at SS, 37.4 ps at TT and 40.0 ps at FF, the
  same entry 3 register the latest.
* the 6 slew pins and the clock pin at 115.2 ps stay, since they need new
  wires.

Recorded round
--------------

``make top-eco TOP_CORES=4`` at 2f473ad runs the threshold round alone on
the base route, with the partition's base views and GDS (the partition's
variant of record). Its timer gives the same 80 swaps and figures as the
scratch run. ``signoff run signoff/cee_top.toml -j 12 --record``: SIGNOFF
OPEN, 26 passed.

============== ======================================================================
Check          Result
============== ======================================================================
slack          pass in both modes: setup +6.4 ps at SS (``tx_ready`` into the
               transmit port register), +143.1 ps at TT, +172.6 ps at FF; hold
               +0.02 ps at FF, +7.7 ps at TT, +20.0 ps at SS
clocks         open: port skew passes (34.3, 37.4 and 40.0 ps at SS, TT and FF,
               0 of 752 over); clock slew 115.2 ps at TT at
               ``g_entry[5].word[160]``
electrical     open: 6 pins over the slew limit at SS, none at TT and FF
ir             pass: 1.36% on VDD, 1.07% on VSS
drc, lvs       pass (189 of 945 windows drawn)
power          168.9 mW at TT on the workload run
levels         open: the partition's recorded run says OPEN
Verdict        SIGNOFF OPEN, 26 passed; open clocks, electrical, levels
============== ======================================================================

On these runs ``make ir-sum`` passes (1.84% on VDD, 1.78% on VSS) and
``make flat-timing`` fails only on the partition's write data paths
(-106.6 ps at SS in func, 884 endpoints), with hold +5.3 ps at SS and met at
FF, so the egress FIFO's shift hold misses are gone in flat timing too.
``make targets`` fails 4 rows: those two flat timing rows and the
partition's routed utilization with its floorplan row. The top's SLVT share
is 6.8%.

On the partition's threshold round
----------------------------------

With the partition's variant of record now ``base_vt`` (its threshold round
on the base route, ``runs/cee_part_eco.rst``), ``make top-eco`` at 39267d9
ran the threshold round again on that variant's views; its procedures now
come from ``flow/lib/threshold.tcl``, shared with the partition's round. It
made the same 80 swaps and read the same figures as on the base views. The
partition's swaps sit on its internal paths, so the views' port arcs that
the top times hardly move. ``signoff run signoff/cee_top.toml -j 6
--record`` at e2d8b48 gave the same verdict and figures as the run above
(setup +6.4 ps at SS, hold +0.02 ps at FF, port skew 40.0 ps at FF, IR
1.36% and 1.07%), with power 168.98 mW: SIGNOFF OPEN, 26 passed; open
clocks, electrical and levels.

On these two runs ``make flat-timing`` reads setup -55.5 ps at SS in func
on 212 endpoints (-106.6 ps on 884 before), all inside the partitions, and
hold +5.3 ps at SS; ``make ir-sum`` passes at 1.84% VDD and 1.79% VSS; and
``make targets`` fails the same 4 rows, with the partition's SLVT share at
12.4%.
