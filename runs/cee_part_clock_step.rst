Partition clock step and repair, second route
=============================================

The first routed partition (3ba94f2, record *First routed partition and its
sign-off*) missed setup by 516 ps and hold by 182 ps and kept 1,219 pins over
the slew limit. Its record traced this to three causes: the SRAM clocks hung
on far tree nets, one leaf of the register tree that spans both SRAM channels,
and no repair at global routing. We changed the flow at each cause and routed
the partition again with the same RTL and outline (aceeb84, ``make
part-finish`` on six threads, from the first synthesis).

Changes
-------

* The tree builder takes the 70 clock gates as macro sinks. Its log of the
  first route reads::

    [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 168.0 um.

  so a cluster could join gates in both channels. ``CTS_ARGS`` now sets
  ``-macro_clustering_max_diameter 20`` and ``-balance_levels``.
* The useful-skew step for the SRAM clocks judged a net by its driver's
  arrival. It now connects each of the four best nets within 30 um in turn,
  reads the arrival and slew at the SRAM's own pin on placement parasitics,
  and keeps the closest to its target with a slew under 80 ps.
* After the tree, ``repair_design`` runs with 20% margin on slew and load
  before the timing repair.
* Setup is repaired at placement on ideal clocks, and global routing repairs
  slew and setup on its own estimates. Hold stays with the tree step's repair,
  since hold repair against the global router's estimates had added about four
  buffers a minute.
* M3 power straps run every 5.4 um instead of 10.8 um, so each 13 um channel
  holds two pairs.

Results
-------

============================== ======================== ========================
Stage                          First route (3ba94f2)    This run (aceeb84)
============================== ======================== ========================
Placement, before repair       -178.4 ps                -125.6 ps
Placement, after repair        (none)                   -15.4 ps, TNS -25.8 ps
Tree, after repair             -46.3 ps, hold +6.1 ps   -80.7 ps, hold +4.8 ps
Global routing overflow        0                        0
Global routing, after repair   (no repair)              -176.0 ps
Detailed routing               0 violations             0 violations, 1 h 47 min
Final setup at SS              -516.2 ps, TNS -162.3 ns -213.1 ps, TNS -46.6 ns
Setup endpoints missed         2,874                    1,050
Final hold                     -193.3 ps, 590 endpoints -40.8 ps, 296 endpoints
Slew violations                1,219                    194
Flow's own IR estimate (VDD)   5.21%                    2.98%
============================== ======================== ========================

The final rows are the flow's own report on the extracted parasitics
(``6_finish.rpt`` and ``6_report.log``). On the first route that report gave
the same setup slack as the sign-off, -516.2 ps. The flow's IR estimate feeds
every M5 strap, unlike the sign-off's, so only its ratio between the runs
carries over.

The useful-skew step moved three bitmap SRAMs to nets within 30 um, the two
largest moves being::

  sram clock: u_bitmap.g_bank\[2\].u_sram.u_macro on clknet_2_1_0_clk_regs at 352.5 ps for a target of 328.0 ps (was 397.0), input slack 75.8 ps, read slack -62.2 ps
  sram clock: u_bitmap.g_bank\[3\].u_sram.u_macro on delaynet_13_clk at 325.3 ps for a target of 310.6 ps (was 399.4), input slack 119.8 ps, read slack -57.7 ps

Bank 2 went onto ``clknet_2_1_0_clk_regs``, the trunk net whose routed wire
carried 231 ps in the first route. This time the arrival was read at the pin,
but on placement parasitics, so the sign-off has the last word on it.

What is left
------------

* The worst setup path runs from a bitmap SRAM's read data to the reply
  register ``u_output``, which reads the phase and builds the reply in the
  same cycle. Placement repair closed it to -15 ps on ideal clocks, the tree
  made it -81 ps, and the global router's estimates -223 ps before repair.
* The tree step's clock skew report still shows 245 ps between a register and
  the clock gate of a holding-queue entry, whose gate is clocked early as a
  macro sink.
* The worst hold path is the scan input to the key registers, an input port
  path whose budget the hold repair did not meet.

Sign-off
--------

The whole sign-off ran on this database (``signoff run signoff/cee_part.toml
-j 6 --record`` at b2673d9, the flow of aceeb84)::

  SIGNOFF FAIL cee_part (not signed off): 23 passed; failed: ir; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The IR check failed only because its pending row had nothing left to cover:
the drop is 0.79% against 0.8%, where the first route dropped 2.44%. We
removed the row.

============== ================================ ================================
Check          First route (3ba94f2)            This run
============== ================================ ================================
slack          setup -516 ps SS, 3,238          setup -213 ps SS (1,130
               endpoints; hold -182 ps          endpoints), -39 ps TT; hold -29
                                                ps SS, -41 ps FF
electrical     1,219 slew pins, worst 1.53 ns   194 slew pins, worst 0.58 ns;
                                                four scan ports without a buffer
clocks         port skew 242 ps                 port skew 91 ps (limit 42 ps)
ir             2.44%                            0.79% (limit 0.8%)
power          34.4 mW                          35.2 mW
cell area      5,290 um2                        5,396 um2
============== ================================ ================================

The four scan ports without a buffer (``scan_in[1]``, ``scan_out[0]``,
``scan_out[2]``, ``scan_out[8]``) are new. The setup repair at placement
reports four buffers removed, which most likely were those ports' buffers. We
have not checked this in the database. The repair can be told to keep
buffers (``-skip_buffer_removal``).

The mutant check passed with three survivors, numbers 12, 24 and 29 of this
run: a segment qualifier of the reply decision, one bit of the tick counter's
decrement, and the bank 3 visit-write address select.
A check added to the bench afterwards (1147707) catches 24. We found no input
that shows 12 or 29, and both stand in ``signoff/pending`` with the reasoning.
