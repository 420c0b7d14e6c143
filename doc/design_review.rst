==================
VLRB design review
==================

The implementation plan was reviewed before any design work by reviewers
who had no part in it and were given only the requirements and the plan.
They worked concrete cases through it step by step and reported only faults
that they could show with a failing case. Rows 1 to 13 come from that
review, rows 14 to 17 from a second reading of the plan, and row 18 from a
reading of a later change to the top's power grid. Every fault is
fixed in the VLRB specification, and later changes to the architecture get
the same review.

.. list-table::
   :header-rows: 1
   :widths: 3 33 7 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - RGS compared in one stage and read in the next. At depth 2, with link
       1 two cycles behind link 0 on unit stride, fill (g+2, q2) replaces
       entry g in between, and lane 2 carries group g+2 under tag g.
     - high
     - Compare and read in one cycle, then register the data.
     - ``conflicts`` run at ``RGS_DEPTH`` 2, pipeline protocol model
   * - 2
     - RGS entries leave only by replacement. Slot 5 is cached, 31 short
       loads bring that partition no fill, slot 5 is reused with (5,7)
       outside the window, and its release hits the old load's data. A
       wide window can hold two entries with one tag.
     - high
     - A release hit clears the entry's valid bit, and reset clears all.
     - ``conflicts`` run (long load, 31 short loads, same slot) at depths 2
       and 16, slot protocol model
   * - 3
     - A synchronous reset misses a gated register whose enable is low. A
       beat parked in a crossbar register with fill ready low survives a
       core reset and marks the slot's next load. At power-up
       ``lane_valid`` stays unknown.
     - high
     - The clock-gate wrapper ORs the synchronized reset into the enable.
     - ``core_reset`` run, four-state reset simulation
   * - 4
     - A reset asserted just before an edge during a handshake leaves
       ``disp_ready``, ``apb_pready`` or ``rspK_credit`` high, and the
       partner completes a transfer that the reset drops. A partner that
       keeps 40 credits gets 128 more and overruns the skid queue.
     - high
     - Ready, valid and credit outputs are ANDed with the synchronized
       reset. Partners clear their credits on ``rst_n``.
     - ``core_reset`` and ``apb_reset`` runs, ``credits`` run with its
       overflow assertion
   * - 5
     - Partition lane outputs at 40% of the period leave B0
       676 - 340 - 270 - 20 = 45 ps from ``u_part3`` to the upper east
       edge, against about 90 ps for the route.
     - high
     - Lane outputs within 20% (135 ps), lane register against the north
       edge.
     - partition timing of ``lane_*``, B0 pin-move trial
   * - 6
     - Clock budgets by level (top 300 ps, partition 250 ps) put partition
       flops at 425 to 545 ps and top flops at 300 ps or less, a skew of
       125 to 245 ps against 120.
     - high
     - Latency budgeted by sink. The top pads its registers to the
       partition pin arrival plus the abstract's latency (about 450 ps).
     - cross-level clock latency script, flat fast-corner hold on the fill
       ports
   * - 7
     - With the bypass registers in the middle of the strip, the east end
       of link 0's macro row is crossed by about 1,625 wires against 1,318
       M4 and M6 tracks.
     - high
     - Each link's input and bypass registers sit above its queue. The
       strip grows to 102.6 um.
     - trial global route of the top floorplan
   * - 8
     - A beat bypasses when the queue count reaches 0 while the last queued
       beat is still in its read. Both reach the crossbar stage at one
       edge, one is lost after its credit went back, and the head stops.
     - high
     - Bypass only when no queued beat is on its way out.
     - ``credits`` run (backlog drain, next beat one cycle later), assertion
       on the crossbar stage
   * - 9
     - Skid write and read meet in one bank at every even occupancy, and
       each slipped read costs two. At 5% stalls a link drains 0.90 beats a
       cycle, 1.8 in all against 1.9.
     - medium
     - The read takes the next entry from the other bank. Swapped pairs are
       allowed.
     - ``credits`` run, ``workload`` run
   * - 10
     - Counters on ``pclk`` miss most core events (a fill counter reads
       about 1/50 of the truth). A control field's core copy resets with
       the core while the APB copy keeps its value.
     - medium
     - All registers on ``clk``, reached by one handshake. Access during a
       core reset ends with ``apb_pslverr``.
     - ``workload``, ``apb`` and ``core_reset`` runs
   * - 11
     - The partition has no input for the release pointer. After a run of
       8-element loads three partitions' inferred pointers lag, and a long
       load misses their RGS.
     - medium
     - ``rel_head`` sent to every partition every cycle.
     - ``mixed`` run
   * - 12
     - 11,000 scan flops take 4,010 of the 6,500 um2 planned for a
       partition's cells, so 160 x 195 um is 64 to 67% utilized.
     - medium
     - Partition 175 x 195 um, die 760 x 304 um.
     - placement of ``vlrb_part`` at the chosen depth
   * - 13
     - In B0 the 522 ``lane3_*`` bits cross the 12 um north channel, which
       has 437 M4 and M6 tracks.
     - medium
     - The partition leaves M6 free in a 10 um band along its north edge.
     - B0 pin-move trial
   * - 14
     - Responses to loads from before a core reset are taken as data of a
       new load in the same slot.
     - high
     - The memory side must drop every response requested before the reset
       and keep ``rst_n`` asserted until it has.
     - ``core_reset`` run (stale responses held back), testbench assertion
       on that rule
   * - 15
     - Lane buses without elements in the final group never see
       ``laneQ_last``.
     - high
     - ``laneQ_last`` marks each bus's own last transfer of the slot, and
       ``rel_last`` is driven per partition from the length.
     - ``lengths`` run
   * - 16
     - The top's IR-drop check has no load for the four partitions.
     - medium
     - None in the design. At the top the sign-off command takes each
       hardened block's power from its own run by default, so the
       partitions' SRAM, cell and clock power is applied at their supply
       pins.
     - the top's sign-off IR check
   * - 17
     - Initial credits are lost when a link partner leaves reset after the
       block.
     - high
     - Credits start 16 cycles after the synchronized reset release, and the
       partner must be counting by then.
     - ``core_reset`` run (partner leaves reset late)
   * - 18
     - The top's grid change for the skid tag SRAMs (one more M7 pair over
       each, M6-M7 cuts at a 0.08 um pitch), read after it was made. The
       M7 straps are ideal sources in the block's IR figure, so the chip's
       M8 grid decides the drop along M7 down to the tag rows: at 3.5 mA a
       strap, the 10.9 mV that the chip may take there is used up on about
       4.2 um of M7. The new arrays also break the deck's V6.M7.AUX.2 (cut
       as wide as the M7 strap) at 21 cuts a crossing, where the old ones
       broke it at 6.
     - medium
     - The integration notes ask for M8 straps of each net over the tag SRAM
       rows and list the extra pairs. V6.M7.AUX.2 is among the rules that
       stock blocks break, which sign-off's DRC does not judge; the cut
       arrays stay.
     - the top's sign-off IR and DRC checks on run P6

Cases worked and found sound include the 9-cycle fill latency and the
6-cycle lane-ready latency, credit capacity (128 entries for 128 credits),
freedom from deadlock, slot reuse against an in-flight release, the SRAM
fit and read path, pin counts on every edge, scan chains at depth 16 and the
B0 instance count. For the grid change, the cut spacing (48 nm against 45 nm)
and enclosure, the pairs' clearance from the strip's pairs and from the B0
area, their placement when the tag SRAMs move by up to a strap pitch, and
the M7 tracks that they take over the partitions (2.2% over ``u_part1`` and
``u_part2``) were found sound.
