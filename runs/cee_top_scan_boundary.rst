Top with a registered scan boundary
===================================

The routed top of 438307e (record *Top with a 60 um spine*) missed DRC at
the grid's M4 pads and its M9 straps, had one LVS short, missed hold on the
egress FIFO's shift paths and slew on the scan nets, and its placement on
ideal clocks missed the issue's aim of -42 ps by 67 ps. We traced each cause,
changed the flow and the merge, and built the top again from its floorplan
(``make top-finish`` on eight threads, the partition of b2673d9 unchanged).

Diagnosis
---------

* DRC and LVS. Both levels name their generated vias after the via rule,
  and ``VIA_VIA45_1_2_58_58`` is a 104 x 24 nm M4 pad at the top and a
  120 x 96 nm pad in the partition. The GDS merge reads the partition's GDS
  into the top's layout, which joins cells of one name, so every top VIA45
  carried the partition's pad too. We compared the shapes of every cell that
  both GDS files define; this is the only one that differs::

    VIA_VIA45_1_2_58_58 4 8 [(40, 0, '(-208,-48;208,48)')] []

  The 96 nm pads are the M4.W.3 markers (an even multiple of the 24 nm
  width), and beside the receive statistics SRAM's M4 pins the larger pad is
  the VDD-VSS short. The grid's via stack itself was legal.
* Hold and slew on the scan nets. The tree step reads the functional SDC
  again for the port budgets, which sets ``scan_en`` to 0 by case analysis,
  so from the tree on the flow timed no shift path and computed no slew on
  the scan enable's nets.
* Placement. The flow repaired slew and load only at placement. With the
  placement repair added, an intermediate run of these changes placed at
  -74.9 ps and reached global routing at -95.2 ps on
  ``u_part_ne/scan_out[7]`` to ``scan_out[55]``::

    249.5  249.5   clock network delay (propagated)
    619.2  868.7 ^ u_part_ne/scan_out[7] (cee_part)
     40.4  909.2 ^ output406/Y (BUFx12f_ASAP7_75t_SL)
     81.7  990.8 ^ scan_out[55] (out)
           -95.2   slack (VIOLATED)

  The partition takes 619 ps from its clock pin to a scan output, and the
  arm has no rows, so the port lies 140 um of wire from the nearest cell.
  The 420 ps output budget leaves no room for that wire.

Changes
-------

* The merge reads a copy of the partition's GDS whose via cells carry a
  prefix (``flow/cee_top/part_gds.py``, 6899021).
* ``post_cts.tcl`` frees ``scan_en`` after reading the SDC, so the tree
  step's hold repair and every later repair see the shift paths.
* The M9 straps are five straps of 1.6 um under each bump column (M9.W.5
  allows 2 um), and the M8 straps stand every 6 um instead of 12. The bump
  feed points were written again (``make top-ir-sources``, 1,008 a rail).
* Setup is repaired on ideal clocks after detailed placement, as in the
  partition (``flow/cee_top/placed.tcl``).
* The scan stitch puts one register of the top on each partition chain's way
  in and out, in the spine where the partition's arm opens, behind the port
  buffers and the repeaters of timing-driven placement (160 flops,
  fcbcfd5). D and SI take the same net. The chain checks and the flush trace
  count them.

Results
-------

===================================== ==================== ====================
Stage                                 438307e              This run
===================================== ==================== ====================
Placed, ideal clocks, before repair   (no repair)          -77.8 ps
Placed, ideal clocks, after repair    -108.9 ps (twin)     +2.0 ps, TNS 0
Spine rows used, placed               53.8% (twin)         54.6%
Tree, setup after repair              -74.0 ps (twin)      +0.4 ps
Tree, hold after repair               +6.0 ps (twin)       +1.7 ps
Hold buffers at the tree              2,348 (twin)         2,542
Global routing overflow               0                    0
Detailed routing, passes              20,710, 3,282,       20,893, 3,566,
                                      2,872, 148, 10, 5    2,708, 125, 8, 0
Detailed routing, time                1 h 28 min           1 h 05 min
Spine rows used, routed               59.9%                60.4%
===================================== ==================== ====================

Placement and tree figures are the flow's own logs (``3_5_place_dp.log``,
``4_1_cts.log``); the placed worst path before repair ran to the
partitions' ``rst_n`` pins, and the repair closed it with three buffers. The
scan flush of the placed top passed through all 108 chains (``make
top-scan-flush SCAN_STAGE=3_place``: lengths 328 to 402, the partition
chains two flops longer than before), its failing twin still failed, and
every top floorplan rule passed (``make top-check-floorplan``: 11,398 of
11,398 flops on chains, 80 scan inputs reaching a partition through a
register).

Sign-off of the routed top
--------------------------

``signoff run signoff/cee_top.toml -j 8 --record`` on this database, 23
minutes::

  SIGNOFF FAIL cee_top (not signed off): 19 passed; failed: equiv, rtl, lvs; open: power, ir, drc, slack, clocks, electrical, levels

* LVS passed; it failed only because its pending row had nothing left to
  cover.
* DRC: no M9 marker and no M4 marker in the spine. 1,728 M4.W.3 markers
  remained, all inside the partitions, at the grid's M4 pads on the bitmap
  SRAMs' M4 supply bars, 96 nm tall at a pitch of 0.384 um. The kit's SRAMs
  have no layout, and the partition's sign-off takes them as their LEF pins,
  while the top's reads the partition's GDS, where those cells are empty and
  the pads stand alone. A merge copy that drew each empty SRAM's LEF pins
  under a name of its own was judged by ``signoff run --only drc,lvs``: both
  failed ``gds/cells`` (``cee_part is not drawn as in its library``) and the
  deck showed 228 M4.S.2 markers, so the copy was withdrawn (b3fa35f) and the
  1,728 markers stand in ``signoff/pending``.
* equiv and rtl failed on the 80 partition scan inputs behind the new
  registers, which the synthesized netlist drives from the ports. The
  configuration now holds those inputs with ``scan_en`` under
  ``[[inserted]]``, since a partition's scan inputs feed nothing in mode
  func; with it both checks passed (``--only equiv,rtl``, 24 s and 76 s).
* Slack: setup -25.7 ps at SS (the egress port register to ``tx_data[39]``,
  and ``tx_ready`` to the egress port register, 154 endpoints); hold -8.5 ps
  at SS, -24.1 ps at TT and -33.0 ps at FF (612 endpoints at FF, still the
  egress FIFO's shift paths, between flops of one gated entry).
* Electrical: 142 pins over the slew limit at SS, worst 0.42 ns at an egress
  FIFO scan input.
* Clocks: five egress port register clock pins over 60 ps at TT, worst
  71.1 ps.

ECO round
---------

``make top-eco`` (``flow/cee_top/eco.tcl``) reads the routed top with the
sign-off's SS, FF and TT extractions. Its timer matched the sign-off at the
start (hold -8.5, -33.0 and -24.1 ps, 142 slew pins) and read, after
``repair_design``, setup repair and 236 hold buffers::

  eco: WC setup wns 1.0 tns 0.0, hold wns 13.5 tns 0.0
  eco: BC setup wns 174.1 tns 0.0, hold wns 8.0 tns 0.0
  eco: TC setup wns 128.6 tns 0.0, hold wns 10.2 tns 0.0
  eco: slew violations 0

Routing the 2,933 touched nets with the other signal nets of their cells
(10,180 wires) stopped after two passes (24,158 and 2,032 violations)::

  [ERROR DRT-1231] Pin u_config.g_entry\[0\].word\[148\]$_DFF_P_/D does not have access point

The round now removes every signal and clock wire and routes the whole top on
its guides (d8985ae). That run stood at one violation when we landed, so the
round has no routed database and no sign-off.
