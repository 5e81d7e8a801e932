Top views on an early top
=========================

``make top-abstract`` writes the top's abstract LEF and its Liberty views at
WC, TC and BC with the partition's script, and ``make top-abstract-check``
holds the LEF to its database. No routed top existed, so we exercised both on
a top built from an empty build folder to its clock tree, on four threads,
and wrote the views from that database through ``TOP_ABSTRACT_SOURCE``::

   make part-cts NUM_CORES=4
   make part-abstract PART_ABSTRACT_SOURCE=base/4_cts NUM_CORES=4
   make top-cts PART_ABSTRACT_SOURCE=base/4_cts NUM_CORES=4 TOP_CORES=4
   make top-abstract top-abstract-check top-abstract-check-fails TOP_ABSTRACT_SOURCE=base/4_cts \
     PART_ABSTRACT_SOURCE=base/4_cts NUM_CORES=4 TOP_CORES=4

The figures below are from 64f63ab. The views rest on the partition's
abstract from its clock tree and on placement parasitics of both levels, so
every delay in them is an estimate. The top's tree step ended with setup
+0.13 ps and hold +5.81 ps after 3,273 hold buffers.

A first top at c3b3e00, on the partition's abstract from placement as CI
builds it, stopped in the tree step's hold repair (RSZ-0060 after 6,395
buffers, still -2,969.7 ps at ``u_part_se/scan_in[7]``). Views written from
its placement gave the clock pin 3,334 fF and a ``max_clock_tree_path`` of
15.9 ns at WC, the unbuffered clock net, so a view needs a database with a
tree.

LEF
---

``cee_top.lef`` is 266.868 x 345.060 um with 737 pins: the 735 ports and
VDD and VSS. Its blockages on M1 to M9 each cover the whole outline. The
check passed on all four rules::

   PASS size             266.868 x 345.060 um, die 266.868 x 345.060 um
   PASS pins_present     737 ports, 0 without a pin (), 0 pins without a port ()
   PASS pin_shapes       2039 port shapes, 0 ports whose pin differs ()
   PASS blockages        M1 to M9 over 0.000 0.000 266.868 345.060, 0 not blocked over the outline ()

Its twin, with ``tx_valid`` one track along the east edge and the M3
blockage cut to half the outline, failed as it must::

   FAIL pin_shapes       2039 port shapes, 1 ports whose pin differs (tx_valid)
   FAIL blockages        M1 to M9 over 0.000 0.000 266.868 345.060, 1 not blocked over the outline (M3)

The VDD and VSS pins are the ends of the supply straps at the die edges:
M1, M2, M6 and M8 at the west and east edges and M7 at the south edge. The
M9 straps under the bumps are no pins of the database, so they are none in
the LEF either.

Liberty
-------

Each view has the clock pin with its tree paths, setup and hold arcs on 367
inputs (every input but ``clk`` and ``scan_en``, which the SDC holds at 0)
and clock-to-output arcs on 365 of the 366 outputs. ``tx_data[255]`` has
none, because a tie cell drives it. Each session read its own corner's
libraries with the partition's view of that corner, and its SDC had no
``set_driving_cell``. Some arcs, in ps (outputs at 11.52 fF):

======================== ================== ======== ======== ========
Pin                      Arc                WC       TC       BC
======================== ================== ======== ======== ========
``clk``                  min clock tree     399.6    313.5    260.8
``clk``                  max clock tree     585.9    469.3    401.4
``clk``                  capacitance (fF)   23.0     23.1     23.3
``rx_data[0]``           setup              -310.5   -257.8   -226.4
``rx_data[0]``           hold               348.8    285.0    247.6
``tx_ready``             setup              -71.0    -72.5    -68.1
``tx_ready``             hold               298.2    239.6    208.4
``rst_n``                hold               311.5    259.4    226.0
``scan_in[0]``           hold               305.1    238.2    200.9
``tx_valid``             clock to output    609.9    461.0    375.2
``rx_ready``             clock to output    687.6    523.1    430.0
``scan_out[0]``          clock to output    650.6    503.2    418.3
======================== ================== ======== ======== ========

Every clock-to-output arc (567.0 to 831.5 ps at WC, 348.8 to 551.5 ps at BC)
and every hold arc is slower at WC than at TC and at TC than at BC. So is
every setup arc but ``tx_ready``'s, whose clock and data paths shrink
together.

Clock tree paths
----------------

The first views gave ``max_clock_tree_path`` 184.8 ps at WC, below the
``min_clock_tree_path`` of 399.6 ps. ``report_clock_latency
-include_internal_latency`` in the same session without derates showed why:
the latest register is inside the north-east partition, 585.9 ps from
``clk``, and ``write_timing_model`` wrote only the 184.8 ps up to that
partition's clock pin, without the 401.0 ps of the partition view's own
tree. ``flow/lib/abstract.tcl`` now writes the clock pin's tree paths from
that report (64f63ab). The partition's views from the same run came out
byte for byte as before, since its SRAMs have no tree of their own.

Not checked
-----------

* Views from a routed top with its extraction, and from the ECO variant on
  the partition's final views, which ``make handoff`` takes.
* ``make handoff`` itself, which needs the results of ``make signoff``.
