Design review
=============

The architecture plan was reviewed before design work by readers who had only
the requirements and the plan. A second review of the plan brought five more
cases, and a third review, of the routed levels, nine more, with one more
reading of the changed plan. This table keeps each failing case, its severity, the fix now in the
design, and the test or run that covers it. Test names are runs of the
top-level testbench (``+test=NAME``) unless stated.

First review
------------

===== ======== ============================================ ============================================ ===========================
Case  Severity Failing case                                 Fix                                          Covered by
===== ======== ============================================ ============================================ ===========================
DR-1  high     All due groups in one partition with receive Idle grantable slots go to partitions as     ``send_alone``, and the
               idle. A send held queue credit for its whole send tokens, and a token always yields a     the partition-level
               round trip, so six entries gave about 400    send. The queue holds only sends hashed      rate runs at depths 4 to 7
               Mpps.                                        without a token.                             (``make test``)
DR-2  high     Long ``tx_ready`` low. The FIFO fills with   One owner of egress credit at the receive    ``long_backpressure``
               replies while the merge keeps granting       port marks each slot owned, grantable or
               unowned slots to SYNs that are then lost.    idle. Only marked slots reach the FIFO.
DR-3  high     A registered ``tx_ready`` loses or repeats   ``tx_ready`` drives the port register        ``backpressure``, and the
               a descriptor at each edge of backpressure.   enable and the FIFO read directly.           sign-off timing of the port
DR-4  high     A key write or a lost SYN or FIN strands     Current and previous key with a select bit   ``key_change``,
               connections for good.                        in the counter. The scanner acts on every    ``lost_segments``
                                                            phase of a due group.
DR-5  high     Two cycles a round break the 29-cycle        Settled on the synthesized lane: one         ``latency``, and the placed
               latency limit.                               half-round per stage in 16 stages, with the  timing of the partition
                                                            ACK compares in the last one. L = 28.
DR-6  medium   A short reset leaves ``rx_ready`` high, or   ``rx_ready`` cleared from the pin register;  ``reset``
               lets a pre-reset reply out.                  reset stretched to at least four cycles;
                                                            the merge takes only owned or granted slots.
DR-7  medium   A counter read needs a third access to a     A configuration packet is counted in the     ``counters``
               single-port SRAM in its slot.                SRAM that its own access does not address.
DR-8  medium   A level request makes the merge grant slots  One request pulse per announced send,        ``send_alone``, ``workload``
               that go out empty.                           counted per partition at the hub.
DR-9  medium   An egress FIFO sized for L of 24 admits      Depth derived from the credit round trip     ``workload``
               less than 595.2 Mpps at the final L.         at L = 28.
DR-10 medium   The vertical arms were 30 um plain channels. Arms of at most 12 um with no cells, all     the floorplan check in CI
                                                            stations in the spine.
DR-11 medium   One feed point a bump reads 2.7% of drop at  Bumps at most 50 um apart per rail, fed as   signoff ``ir`` at both
               the top alone.                               points on widened M9 straps over each pad.   levels, summed
DR-12 medium   Scan and OCV leave little margin in the hash The lane keeps to LVT with one half-round    the Vt-share report and the
               lane, and the top may exceed its estimate.   per stage. Cells are counted at the first    first synthesis counts
                                                            synthesis.
===== ======== ============================================ ============================================ ===========================

Second review
-------------

===== ======== ============================================ ============================================ ===========================
Case  Severity Failing case                                 Fix                                          Covered by
===== ======== ============================================ ============================================ ===========================
R2-1  high     A scanner read of a word, then a SYN-ACK's   A scanner visit is one read-modify-write of  ``scan_race``
               read-modify-write, then the scanner's late   the whole word in two cycles of a bank that
               write of its old copy returns the connection no descriptor holds, and acts on the phase
               to SYN_SENT.                                 it has just read.
R2-2  medium   Silent outcomes leave merge slots empty, so  The merge slot of a silent outcome carries   ``silent_mix``
               timer sends cannot reach 595.2 Mpps while    the partition's unreserved queue head, and
               receive holds every slot.                    the hub's count falls with it.
R2-3  medium   A token that arrives while the only send is  A token reserves the oldest unreserved item  ``token_race``
               still being hashed finds the queue empty and queued or in flight, and starts a fresh
               leaves the send stranded.                    send only when there is none.
R2-4  medium   Timed-out connections have no path to the    The timeouts of one word travel as one       ``lost_segments``
               statistics updater.                          timeout report through the holding queue,
                                                            which the merge passes to statistics only.
R2-5  high     After a one-cycle reset pulse ``rx_ready``   The reset is stretched at the pin register   ``reset``
               is high while the slot logic is in reset.    ahead of the tree, and ``rx_ready`` is
                                                            cleared from both the pin register and the
                                                            stretched reset.
===== ======== ============================================ ============================================ ===========================

Third review
------------

The third review read the routed partition of b2673d9 and the routed top of
b831c12 with their sign-off reports, and found nine cases. Each fix names the
run that shows it; a case whose fix has no run yet says so.

===== ======== ============================================ ============================================ ============================================
Case  Severity Failing case                                 Fix                                          Shown by
===== ======== ============================================ ============================================ ============================================
C-1   high     The reply register reads the phase from the  The c23 cycle only takes the reply flags and Bench 15 of 15, L 28 at every partition.
               bitmap SRAM and builds the reply in the same event code from the phase; the reply is laid Sign-off of the merged-grid partition at
               cycle: setup -213 ps at SS over 1,130        over the quiet outcome in c25 from           53a31e3: the SRAM-to-reply path no longer
               endpoints.                                   registers. L stays 28.                       binds; setup -112.2 ps at SS on bank 0's
                                                                                                         read data into the scanner's byte timeouts,
                                                                                                         a new path with its own cause (pending
                                                                                                         cee_part:slack).
C-2   high     Port skew 91 ps against 42 ps: scan_en is    The func SDC holds scan_en at 0 and shift    Sign-off at 53a31e3: port skew 66.4 ps at
               free in func and rst_n reaches most          paths get a hold pass of their own; the      SS, 49.7 ps at TT and 41.1 ps at FF, 12 of
               registers from the pin, 6,729 port           partition registers rst_n at its pin and the 555 port registers over at SS (was 91 ps
               registers.                                   top's branch loses its second stage.         over 6,729); still a miss (pending
                                                                                                         cee_part:clocks).
C-3   medium   Hold misses at scan_en and scan_in[19]; 194  Hold goes with C-2; every repair keeps port  Sign-off at 53a31e3: hold met at every
               slew pins; four scan ports without their     buffers (-skip_buffer_removal). The stitch   corner (+4.2 ps at FF), 40 of 40 scan ports
               buffers.                                     joins the chains to the pins after the flow  buffered at the stitch; 153 slew pins at SS,
                                                            has buffered the ports, so each port now     worst 0.387 ns, still a miss (pending
                                                            gets its buffer at the stitch (d221273);     cee_part:electrical).
                                                            global routing repairs hold (4d9549b).
C-4   high     Flat timing misses hold at side B by up to   Side B hold budget of 20 ps from the top's   make flat-timing at 53a31e3: hold -8.6 ps at
               20.5 ps at SS, which the partition's view    return stations measured at all four         SS on 4 side B endpoints into the top's
               hides behind -min 0.                         placements; flat timing reports each copy's  return station g_outbound[0] and -1.6 ps at
                                                            mean arrival and the stations'.              FF (was -20.5 and -41.0 ps); still a miss
                                                                                                         (pending flat_timing). The per-placement
                                                                                                         slack table of the floorplan note is not
                                                                                                         written.
C-5   medium   The partition misses its 54% outline (18,476 127.44 x 142.56 um (18,168 um2), holding-    Sign-off at 53a31e3: die area 18,168 um2
               um2), and the queue depth is 6.              queue depth 4.                               passes its goal; 52.9% placed and 58.3%
                                                                                                         routed (make targets), so routed utilization
                                                                                                         misses 54% within 3 points (pending
                                                                                                         targets).
C-6   high     1,728 M4.W.3 markers inside the partitions   Each SRAM supply joint is the kit's VIA45    make part-sram-grid-drc on the floorplan
               at the top, at 96 nm tall grid pads on the   alone, whose M4 pad is 24 nm tall.           grid: 6,356 to 0 (runs/cee_part_grid.rst).
               bitmap SRAMs' supply bars.                                                                The top's sign-off at 53a31e3 with the
                                                                                                         routed partition's GDS: drc passes, no
                                                                                                         M4.W.3 marker.
C-7   medium   Top setup -25.7 ps, hold -33.0 ps at FF, 142 Port registers beside their pins through     Top sign-off at 53a31e3: port skew passes
               slew pins and 71.1 ps clock slew, in the     placement, scan chains joined at the nearer  (24.4 ps); setup -37.4 ps at SS from
               egress FIFO and transmit port.               end, 60 ps clock slew target, capped hold    tx_ready, hold -1.6 ps at FF in egress FIFO
                                                            repair at global routing.                    entry 8, 16 slew pins, clock slew 102 ps at
                                                                                                         5 pins of entry 12; still misses, the
                                                                                                         scripted ECO not run on this top (pending
                                                                                                         cee_top:slack, cee_top:clocks).
C-8   medium   The top is 1.27:1, not near square.          One near-square die within 93,000 um2,       It overflowed 193 edges and missed setup by
                                                            319.734 x 290.790 um, built to global        51.5 ps after the tree, so the top keeps its
                                                            routing.                                     shape (runs/cee_top_square.rst; pending
                                                                                                         top_aspect).
C-9   medium   The partition drops 0.79% against 0.8%.      One more M4 pair above the SRAM halo and one Sign-off of the merged-grid partition at
                                                            more M3 pair in each SRAM channel, where the 53a31e3: 0.658% on VDD and 0.601% on VSS,
                                                            sign-off's map is worst.                     worst at delaybuf_13_clk (99.7, 84.5); the
                                                                                                         IR sum with the top is 2.26% against 2.5%
                                                                                                         (make ir-sum).
===== ======== ============================================ ============================================ ============================================

Runs after 53a31e3 (only the partition's at 08fc4fb is recorded):

* C-2 and C-3. On 52fb285's routed partition (signed off from a worktree at
  that commit) clocks passes at every corner, after the port clock step
  that follows the tree, and hold passes (+1.7 ps); 29 slew pins remain at
  SS, the worst on one write data net that synthesis shares between the
  timer wheel and two bitmap banks (runs/cee_part_closure.rst).
* C-7. The top of bccc8fb, with 10 um port strips and the kept transmit
  port register, has 22.0 ps of slack from ``tx_ready`` at global routing,
  routed clean, and on the views of 52fb285's partition reads 86.5 ps of
  clock slew at 2 pins of egress FIFO entry 6 (102 ps at 5 pins before) and
  14 slew pins at SS (runs/cee_top_port_register.rst).
* C-2 and C-3. The same partition, recorded at 08fc4fb with HEAD's RTL
  and flow: clocks passes (port skew 41.0 ps at SS), and 29 slew pins
  remain, most on the shared write data net (runs/cee_part_closure.rst).
* C-7. The top rebuilt at 80f24bc on that partition's final views, recorded:
  clock slew 115.2 ps at one egress FIFO clock pin, port skew 52.5 ps at one
  egress FIFO register, 15 slew pins at SS; side B hold is met
  (runs/cee_top_port_register.rst).
* C-7. The top's ECO, a threshold round that swaps 80 cells between LVT and
  SLVT on that top and keeps every wire (make top-eco), recorded: slack
  passes in both modes at every corner and port skew passes (34.3 ps at SS,
  40.0 ps at FF); 6 slew pins at SS and the one clock pin at 115.2 ps stay,
  since they need new wires, and the wire round that buffers them and moves
  the register to a leaf stopped in detailed routing (runs/cee_top_eco.rst).
* C-2 and C-3. The partition's ECO round now times the nets it changes on
  their global routes and routes the block again in a session of its own;
  before detailed routing it reads -0.6 ps of setup and -1.1 ps of hold on
  new global routes of every net, with the shared write data net buffered
  twice. Routed and signed off unrecorded, it misses setup by 40.1 ps at SS
  on 23 endpoints (110.5 ps on 253 before), hold by 2.4 ps at FF, keeps 30
  slew pins and one router marker at bank 3's pins, and passes clocks (port
  skew 38.4 ps), DRC, LVS and IR; the base stays the variant of record
  (runs/cee_part_eco.rst).
* C-1 and C-3. A threshold round that swaps cells between LVT and SLVT and
  keeps every wire (make part-vt) took the base route from -110.5 ps to
  -55.5 ps at SS (21 endpoints) and from 29 to 9 slew pins, recorded as the
  partition's variant of record base_vt; on the ECO's route it met setup
  (+5.9 ps at SS, unrecorded) but kept the ECO's router marker and its hold
  miss. A second ECO round on that route with its threshold round passes
  setup and hold at every corner (+7.1 ps at SS, +2.0 ps at FF, unrecorded),
  but ends with one router marker at bank 2's east edge, 27 slew pins and
  three clock pins 1.4 ps over the clock slew limit (runs/cee_part_eco.rst).

Before the RTL of C-1 and C-2 was written, one reader with only the
requirements and the changed sections of the specification (Pipeline,
Holding-queue depth, Clocking and modes, Reset and initialization) reviewed
the changed plan and raised eleven points:

===== ======== ============================================ =====================================================================
Case  Severity Point                                        Outcome
===== ======== ============================================ =====================================================================
R3-1  high     The return from the north-east partition     The output station at the side B pins (c25) and the hub's return
               has no detour station.                       station (c26) were there before the change; the ports keep their
                                                            cycles. The section now says so.
R3-2  high     After a one-cycle reset pulse ``tx_valid``   Already held: the transmit handshake is cleared by the pin register
               could rise with an old reply.                and the stretched reset together. The section now says so, and the
                                                            bench's ``reset`` run pulses one cycle with the egress FIFO full.
R3-3  medium   ``seg_out`` leaves one cycle later.          It does not: ``seg_out`` is driven from the c25 station as before.
R3-4  medium   The two c23 paths left have no slack.        The rebuilt partition's run record gives both.
R3-5  low      The silent outcome is decided twice.         Taken: the flags are decided once in c23, and the queue and the
                                                            overlay use the same flags.
R3-6  low      A phase-dependent reply field.               Only the acknowledgment depends on the phase; both candidates are
                                                            registered. The section now says so.
R3-7  medium   Depth 4 cuts burst absorption.               Kept at 4, within the accepted range; no bench run measures burst
                                                            absorption, and the section says so.
R3-8  low      No range check on the depth.                 Taken: elaboration stops outside 4 to 7.
R3-9  low      ``scan_en`` is never timed.                  Stated in the section: it is constant in both modes and buffered
                                                            for slew by the flow.
R3-10 low      What the 16 extra cycles cover.              The partition's reset register is the branch's second stage, so
                                                            the sweep starts in the same cycle as before.
R3-11 low      The reset tests are not named.               The bench's ``reset`` run and the partition's ``reset`` and
                                                            ``reset_first_cycle`` scenarios (interface, Reset).
===== ======== ============================================ =====================================================================


Review of the send mends
------------------------

The mends for held sends' tuples, the send rate under silent traffic and the
order of a tick-period write (specification, Holding-queue depth and
Partition ports) changed the holding queue and the merge. One reader with
only the requirements, the changed sections and the RTL worked cases through
them on the partition testbench at f064343 and raised two points:

===== ======== ============================================ =====================================================================
Case  Severity Point                                        Outcome
===== ======== ============================================ =====================================================================
R4-1  high     Silent segments mixed with idle slots: with  Taken: a token starts a fresh send whenever the scanner offers one
               one idle slot in 8 one partition sent 0.125  and takes a queued item only for a timeout report or when the
               SYNs a slot, 0.51 with 10% idle at random,   scanner has none, so reservations seldom hold off a silent slot;
               at every depth, because a token's            token sends no longer stop sends into the queue; one entry stays
               reservation blocked every silent slot for    free for the next visit's report. The bench's ``silent_rate`` run
               17 cycles. Present before the mends too.     measures one idle slot in 2, in 8 and 10% at random (0.495, 0.123
                                                            and 0.521 before, 0.989, 0.989 and 0.995 after).
R4-2  low      "A hashed send at the head for every silent  Taken: the section now says nearly every silent slot, and its
               slot" does not hold: a start is lost in      figures give the rate.
               each visit's count cycle (0.982, not 1).
===== ======== ============================================ =====================================================================

The reader found no fault in the tuple of held sends, the counts of the queue
or the tick period's order, over random streams of address, counter and key
writes at depths 4 and 7 with a checker of every send's ISN against its tuple
and count. The same streams, four mixes of four seeds at depth 4, ran clean on
the RTL of f69722a, whose queue counts token sends between its own.
