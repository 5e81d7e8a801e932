Ledbury-CEE integration notes
=============================

Ledbury-CEE goes to chip integration as one hard macro, ``cee_top``, that holds
four instances of one hardened partition, ``cee_part``. It takes receive
descriptors from the parser on its west edge and gives transmit descriptors to
the frame builder on its east edge, at most one each way in every two cycles of
its single clock ``clk``. The interface specification gives the ports, formats
and registers, the specification derives the sizes, and the floorplan note
gives the layout as built.

The macro is not signed off. Neither level has been routed yet, so the views
that need a routed database have not been written, and every timing figure
below comes from placement or from a trial.

Views
-----

``make handoff`` writes every view that integration takes into
``build/handoff/``, from the builds and sign-off runs of ``make signoff``,
which it runs first where their results are missing. It stops on the first
view that is missing, and lists what it wrote in ``contents.txt``. Nothing it
writes is committed.

=============================== ========================================== ==========================================
Folder                          From                                       Contents
=============================== ========================================== ==========================================
``cee_part/``                   the partition's final database and views   ``6_final.gds``, ``cee_part.lef``,
                                                                           ``cee_part_WC.lib``, ``cee_part_TC.lib``,
                                                                           ``cee_part_BC.lib``, ``final.v``,
                                                                           ``cee_part.func.sdc``, ``cee_part.shift.sdc``
``cee_part/spef/``              the partition's sign-off extraction        ``SS.spef``, ``TT.spef``, ``FF.spef``
``cee_part/ir/``                the partition's sign-off ir check          ``VDD.voltage.csv``, ``VSS.voltage.csv``
``cee_top/``                    the top's final database                   ``6_final.gds`` (partitions merged),
                                                                           ``6_final.odb`` (routed, four ``cee_part``
                                                                           instances), ``final.v``,
                                                                           ``cee_top.func.sdc``, ``cee_top.shift.sdc``
``cee_top/spef/``               the top's sign-off extraction              ``SS.spef``, ``TT.spef``, ``FF.spef``
``cee_top/ir/``                 the top's sign-off ir check                ``VDD.voltage.csv``, ``VSS.voltage.csv``
``flat/``                       ``make flat-timing``                       ``flat_timing.rpt`` and the paths of
                                                                           ``func`` and ``shift`` at SS and FF
=============================== ========================================== ==========================================

* The LEF blocks M1 to M5 and their cuts over the whole outline of the
  partition, so a parent routes over it on M6 and above only. Every stage of
  the partition gives the same LEF, so a parent can be floorplanned and
  routed on an early abstract.
* Each Liberty view is written in a session of its own corner (slow WC,
  typical TC, fast BC) from the committed functional SDC without
  ``set_driving_cell``. With several corners loaded the fast view gets the
  slow clock-to-output, and a driving cell at the clock port is counted into
  every arc.
* The netlists and SPEF are the sign-off's: the netlist it writes from the
  final database and its own extraction at each corner. The top's netlist and
  SPEF hold the partitions as instances of ``cee_part``, which the partition's
  netlist and SPEF complete for flat timing.
* The constraint files in the checkout are the SDC of each mode. They set
  their port delays from the mean clock arrival at the registers, with a
  helper that the installed sign-off command provides.
* The kit's SRAM macros have LEF and a typical Liberty view only. They have no
  layout, so their cells stay empty in either GDS, and every timing figure that
  rests on them is an estimate. The constraints derate their arcs by 10% either
  way.

Ports and budgets
-----------------

The budgets hold in mode ``func`` and count from the mean clock arrival at the
port registers. Every input is driven by a BUFx2 and every output carries
10 fF. In mode ``shift`` every port has 4 ns, 40% of the period, either way.

============================ ===== ===== ===== ================ ===============================================
Port                         Dir   Width Edge  Budget           Behind the pin
============================ ===== ===== ===== ================ ===============================================
``clk``                      in    1     west  none             Clock
``rst_n``                    in    1     west  380 ps input     Pin register
``rx_valid``, ``rx_data``    in    257   west  340 ps input     Port register, no logic
``rx_ready``                 out   1     west  420 ps output    Register
``tx_valid``, ``tx_data``    out   257   east  420 ps output    Transmit port register
``tx_ready``                 in    1     east  340 ps input     Enables the port register and the FIFO read
``scan_en``                  in    1     north held at 0        Scan enable, held at 1 in ``shift``
``scan_in``                  in    108   both  340 ps input     Scan flops, [67:0] north, [107:68] south; partition chains through a top register
``scan_out``                 out   108   both  420 ps output    Scan flops, [67:28] north, the rest south; partition chains through a top register
============================ ===== ===== ===== ================ ===============================================

``tx_ready`` is the one input with logic behind its pin, because a registered
ready would lose or repeat a descriptor at each edge of backpressure. Its
budget leaves 475 ps inside the macro (840 - 340 - 25 ps of uncertainty). At
the top's placement on the partition's first abstract, with an ideal clock and
placement parasitics, the ``tx_ready`` path had +113.1 ps of slack and the
``rx_ready`` output +162.9 ps (run record *Top placement on the partition's
first abstract*). They have not been timed after a clock tree or routing.

Partition budgets
-----------------

The top drives side A from a crossbar station just outside the partition's
edge and captures side B in another, so each side of such a path gets a fixed
share of the period. The sign-off configuration of the partition holds these
budgets, again from the mean clock arrival:

===================================================== ============ ============ ======
Ports                                                 Kind         ``func``     ``shift``
===================================================== ============ ============ ======
``seg_in_valid``, ``seg_in_data``                     input        378 ps, 45%  40%
``seg_out_valid``, ``seg_out_data``, ``seg_out_req``  output       378 ps, 45%  40%
``rst_n``                                             input        378 ps, 45%  40%
``scan_en``                                           input        378 ps, 45%  held at 1
``scan_in``                                           input        378 ps, 45%  40%
``scan_out``                                          output       378 ps, 45%  40%
===================================================== ============ ============ ======

Every minimum delay is zero. A port path thus has 437 ps inside the partition
(840 - 378 - 25 ps) and the same 378 ps outside it for the station's
clock-to-output, the wire and the pin. The scan ports are timed at the
functional clock as well, so that shift paths get hold repair.

One set of budgets serves all four placements. The partition is placed R0,
MY, MX and R180, so in every corner its side A faces the spine and its side B
a vertical arm, and its pins cluster at the inner corner, the same distance
from the hub in all four. The floorplan note gives the slack that each
placement leaves, from flat timing of both routed levels (section Partition
budgets at four placements).

Clock and reset
---------------

* ``clk`` runs at 840 ps in ``func`` and 10 ns in ``shift``. The macro is
  timed with 25 ps of setup and 8 ps of hold uncertainty, so the chip's clock
  must fit within them at the ``clk`` pin.
* The insertion delay from ``clk`` to the macro's registers is 308.1 to
  446.7 ps at the slow corner on the routed partition with its sign-off
  parasitics, 6,729 registers (``make targets`` on the partition of b2673d9).
  In flat timing of the routed top, where the top's tree comes first, the
  registers of both levels see the clock from 465.7 to 615.8 ps at the slow
  corner and 260.2 to 390.3 ps at the fast one.
* There is no other clock and no asynchronous input. Every input is sampled on
  the rising edge of ``clk``.
* ``scan_en`` is held at 0 in ``func``, and at 1 through the whole of a shift.
  Every clock gate is open while it is 1.
* ``rst_n`` is synchronous and active low, so the chip must deliver it
  synchronized to ``clk``. A pulse of one cycle has the same effect as a long
  one. Reset clears the whole macro and starts the initialization sweep, and
  ``rx_ready`` stays low until it ends, as section Reset and initialization of
  the interface specification gives.

Configuration after reset
-------------------------

Configuration packets ride the receive stream (descriptor kind 1). They are
taken in the order they are admitted, and each write applies from the next
descriptor, so software need not wait for an answer before the next packet.
Every packet is answered on the transmit stream. After reset every register
is zero, and the sweep has cleared the bitmaps, wheels, profiles and
statistics. We configure in this order:

1. Wait for ``rx_ready``.
2. Top registers (target 0): ``local_base``, ``lport_base``,
   ``remote_address`` and ``remote_port``. They set the stray check and the
   tuples of replies.
3. Each partition p (target 4 + p): ``local_address`` (0x001) with bits 31:8
   equal to ``local_base`` and bits 7:6 equal to p, and ``lport_base`` in data
   bits 47:32. Then ``remote_address`` (0x002) with ``remote_port`` in data bits
   47:32. Both must agree with the top's registers.
4. Each partition's key (0x000). Both keys are zero after reset, so one write
   makes the new key current and sets the key-select bit, bit 31 of the
   counter.
5. Profiles (target 1): for every group g in use, R in bits 15:0 at address
   2g. The 64 profiles serve every partition.
6. If wanted, each partition's counter (0x004), which sets bits 30:0.
7. Each partition's wheel: slot s at 0x100 + s, with bit g set when group g is
   due in that slot.
8. Last, each partition's tick period (0x003). A nonzero value starts the
   scanner, and its first tick reads slot 0. A turn of the wheel is 256 ticks
   and must be longer than a connection's life. At the register's largest
   value, 2^24 - 1 cycles a tick, a turn takes about 3.61 s at 840 ps
   (computed).

In service, a key write rotates the keys, and connections opened two key
writes ago then fail their checks until the scanner times them out and opens
them again. Writing 0 to a tick period stops that partition's scanner.

Known limits
------------

* The partition is routed and has run the whole sign-off, which it fails on
  slack, slew and port skew, while its IR drop passes at 0.79% (run record
  *Partition clock step and repair, second route*). Not measured yet: flat
  timing with extracted parasitics across both levels, and the top's IR drop,
  DRC, LVS and power.
* The top is built on the views that ``make part-abstract`` writes from the
  routed partition, one corner per session (run record *Top on the
  partition's second route*).
* The IR feed points in the top's sign-off configuration are written from the
  floorplan database by ``make top-ir-sources`` and must be written again
  whenever the die changes.
* The top holds more than twice the 15,000 cells first estimated for it,
  35,784 after global routing (run record *Top on the taller partition*).
* The engine takes at most one descriptor in every two-cycle slot each way,
  and the specification's reply latency L holds without contention. Under
  transmit backpressure replies wait in the egress FIFO, and the receive port
  stops when its credits run out, so no descriptor is lost.
* Continuous segment traffic in one bitmap bank holds back the scanner's
  visits to that bank, which slows the wheel. It never skips a slot.
* The holding queue of the hardened partition has 6 entries. Its depth can be
  changed only by building the partition again.
