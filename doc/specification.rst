==================
VLRB specification
==================

The vector load reorder and chaining buffer takes element groups that two
memory response links return out of order, holds them by load slot, and
releases each slot's groups in order as 2,048-bit transfers on four lane
buses for the vector lanes to chain on. It is built in ASAP7 at
1.48 GHz (676 ps) as a top level, ``vlrb_top``, with four copies of one
hardened partition, ``vlrb_part``, instanced as ``u_part0`` to ``u_part3``
from west to east. Partition q holds quarter q of every group, which is the
512 bits that lanes 8q to 8q+7 receive.

The ports, handshakes and registers are specified in the VLRB interface
document. The Murphi models of the link credit and slot protocol and of the
fill to release pipeline are described in a separate document on the
protocol models, together with what they leave out.

Data organisation
-----------------

A load slot holds up to 256 elements of 64 bits, which is 8 groups of 4
quarters of 8 elements. Element e of a slot lies in group e/32, quarter
(e mod 32)/8, lane position e mod 8. There are 32 slots.

* A response beat carries one quarter and is tagged
  ``{slot[4:0], group[2:0], quarter[1:0]}``.
* Inside the block and on the lane buses a group is tagged
  ``{slot[4:0], group[2:0]}``. Its value slot*8+group, taken mod 256, is the
  release order.
* Each partition stores its quarter of all 256 (slot, group) pairs in four
  single-port banks of 64 rows. A bank is two ``fakeram7_64x256`` side by
  side, with data bits 255:0 in the west macro and 511:256 in the east one.

The bank hash spreads both consecutive groups of one slot and the same group
of consecutive slots over consecutive banks. A unit-stride stream and a
stream of short loads then both rotate through the banks. The hash is:

* ``bank[1:0] = group[1:0] ^ slot[1:0]``
* ``row[5:0] = {slot[4:0], group[2]}``
* inverse: slot = row[5:1], group = {row[0], bank ^ row[2:1]}

Slot lengths and partial groups
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer gives each load a length L of 1 to 256 elements at dispatch.
Quarter (g, q) is present iff 32g + 8q < L, and the slot's groups are 0 to
(L-1)/32. Quarters past the length are not sent. They are marked present at
allocation, and a short final group is therefore released as soon as its
present quarters have arrived.

* A lane bus whose quarter holds no element of a released group has its
  ``laneQ_valid`` low for that release.
* A partial quarter (L not a multiple of 8) is one full beat. Lane positions
  past L carry whatever the sender put there, and the block passes them
  through unchanged.
* Bus Q's last transfer of a slot is the highest group g with 32g + 8Q < L.
  ``laneQ_last`` is high on exactly that transfer. A bus with L <= 8Q gets no
  transfer for that slot.

For example, with L = 40 the slot has groups 0 and 1. Group 0 is released on
all four buses, with ``lane1_last`` to ``lane3_last`` high. Group 1 holds
quarter 0 only and is released on bus 0 alone, with ``lane0_last`` high.

Units
-----

=====  ================  =====================================================
Level  Unit              Function
=====  ================  =====================================================
top    ``link_rx`` (x2)  input register at the pins, legality checks, skid
                         queue with bypass (``skid_queue``), credit return
top    ``xbar``          eight registers (link k, partition q) under the
                         partitions
top    ``slot_ctrl``     dispatch, slot table (length, state), allocation in
                         order
top    ``release_ctrl``  per-slot bitmaps, head pointer, release select,
                         lane-ready pipeline
top    ``apb_regs``      APB interface on ``pclk``, registers and counters on
                         ``clk``
part   ``fill_arb``      two fill ports with a two-entry buffer each, bank
                         arbitration, bank write, fill reports
part   ``rgs``           recent-group store, tag compare and read mux
part   ``rel_read``      release register, bank or RGS read, lane output
                         register
=====  ================  =====================================================

Operation
---------

Dispatch and slot life cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Slots are allocated in order 0, 1, ..., 31, 0, ... by a tail pointer and
released in the same order by a head pointer (slot, group).

#. ``disp_ready`` is high when the tail slot is free and the core is out of
   reset, and ``disp_slot`` names the tail slot. A dispatch takes it with
   length ``disp_len``.
#. At allocation the slot's bitmap (8 groups x 4 quarters) is written with
   present set for each quarter past the length.
#. Each fill report from partition q sets bit (slot, group, q).
#. The head group is complete when its four bits are set, counting reports of
   the same cycle, and its slot is allocated. Release select then registers a
   release if the retimed lane ready is high, and advances the head to the
   next group, or to group 0 of the next slot after the slot's last group.
#. The slot is free from the cycle after the release select edge of its last
   group.

A slot can be reused while its last release is still in the partitions.
That release reads its bank or the RGS at most two edges after release
select. The earliest beat of the new load is sampled at the pins no sooner
than two edges after the slot is freed, and is written four edges after
that. The new data cannot overtake the old read.

Response links and skid queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each link delivers at most one beat a cycle, has no ready, and is paced by
credits. The input register at the south pins takes each beat. The beat is
checked against the slot table (see Errors), and a legal beat goes either
straight to the output register (bypass) or into the skid queue.

* The queue has 128 entries in two banks of 64. Entry i lies in bank i mod 2
  at row i/2. A bank is two ``fakeram7_64x256`` for data and one
  ``fakeram7_64x21`` for the tag word (tag in bits 9:0, the rest zero).
* When a write and the oldest entry fall in one bank, the write goes ahead
  and the read takes the next entry from the other bank. Beats of one link
  can therefore leave in swapped pairs. The tags make this harmless.
* A beat bypasses the queue only when the queue is empty, no queued beat is
  still on its way out, and the output stage can take it. A queued beat
  takes two more cycles than a bypassing one (read issued, SRAM output,
  output register), and a bypass that ignored those two cycles would meet
  the last queued beat at the crossbar stage.

The output stage offers its beat to the crossbar register (k, quarter). The
beat moves when that register is empty or is being emptied by partition
q's fill port k, and the register sends the group tag (beat tag bits 9:2).

Credits
~~~~~~~

A link returns a credit for each beat that leaves its queue, bypasses it,
or is dropped as unallocated or past the length. Pending credits are counted
and sent as at most one pulse a cycle. The block also tracks the partner's
credits (0 at reset, +1 for each pulse sent, -1 for each beat received), which
is how a beat without a credit is detected. With 128 credits and 128 queue
entries the queue cannot overflow.

After the synchronized core reset is released, each link waits 16 cycles and
then returns its 128 initial credits, one pulse a cycle.

Bank arbitration
~~~~~~~~~~~~~~~~

Arbitration takes one cycle, from the fill buffer heads and the release
register to the SRAM enables:

#. A release whose RGS compare misses takes its bank for a read. The release
   has priority because the lane latency is fixed.
#. Each fill head whose bank is free is written. When both heads want one
   bank, the port that lost the previous such conflict wins (port 0 first
   after reset).
#. A head that is not written is a stall, and ``stat_stall`` reports any
   stall in the cycle.

Every fill writes its bank, whether the RGS also caches it or not. The fill
report is registered at the bank write edge.

Recent-group store
~~~~~~~~~~~~~~~~~~

The RGS follows the selective result caching of "Reducing Reorder Buffer
Complexity Through Selective Operand Caching" (ISLPED 2003). It holds
``RGS_DEPTH`` entries of {valid, tag[7:0], data[511:0]}, each with a clock
gate. ``RGS_DEPTH`` is the partition's sizing parameter, legal from 2 to 16.
It is 16 by default, the value that comes nearest the planned size (see Cell
count).

* Window. A fill is cached iff ((tag - head) mod 256) < ``cfg_rgs_window``,
  where head and window are the partition's registered copies of
  ``rel_head`` and ``cfg_rgs_window``. The test is made when the beat
  enters its fill buffer entry and again in its first cycle at the buffer
  head, and a fill is cached only if it passes both. The head lags the
  top's by one or two cycles, which only moves which fills are cached,
  never the data released. A window of 0 disables caching. The window comes
  from the CONFIG register (reset value 12).
* The partition limits its registered window to 2 x ``RGS_DEPTH`` groups,
  so that at depth 2 a window above 4 acts as 4. A wider window fills a
  small store faster than the releases reach its entries, and the releases
  that miss then take the banks from the fills. The verification notes
  give the stall at depth 2 with the limit. From depth 16 the limit lies
  above every window that CONFIG can hold.
* A cached fill is copied into the RGS in its first cycle at the head of its
  fill buffer, exactly once, whether or not it wins its bank in that cycle.
  The copy may therefore come before the bank write. This is safe because
  the release of that group waits for the fill report, which follows the
  bank write.
* A duplicate can reach the head of its buffer after its group was
  released. The second test drops its copy, because the registered head has
  passed the group by the cycle in which the release compares. A copy made
  one cycle earlier is written before that compare and is cleared by it.
* Replacement is FIFO by a write pointer. Two fills in one cycle take two
  consecutive entries, port 0 first.
* A release compares its tag with all valid entries and reads the data in the
  same cycle. Reading in a later cycle is not allowed, because a fill could
  replace the entry in between.
* The entry that a release hits has its valid bit cleared at the edge that
  registers the data. A fill written into that entry at the same edge wins.
  Reset clears all valid bits.

Because each quarter is filled and released once per allocation, and a
late duplicate is not cached, no tag survives into the slot's next use. Two
valid entries carry one tag only when a duplicate was cached before its
group's release, whose data is then undefined.

Release
~~~~~~~

Release select drives ``rel_valid`` only to the partitions whose quarter holds
elements of the released group, and drives ``rel_last`` separately to each
partition from the slot length as defined above. ``rel_bank`` and ``rel_row``
come from the hash. The registered head is sent to all partitions each
cycle as ``rel_head``, which sets the RGS window. Release select reaches one
release a cycle when the following groups are complete.

Pipeline and latencies
~~~~~~~~~~~~~~~~~~~~~~

A beat is sampled at the link pins at edge m. Without contention it passes
these registers:

====  ===========================  ===================================
Edge  Where                        Register
====  ===========================  ===================================
m     top, south pins              link input register
m+1   top, above the link's queue  bypass or output register
m+2   top, under partition q       crossbar register
m+3   partition, south             fill port buffer
m+4   partition                    bank write, RGS write, fill report
m+5   top, middle of the strip     release select, head pointer and
                                   ``rel_*``
m+6   partition                    release register, then RGS compare
                                   and read, or bank address
m+7   partition                    SRAM read, or RGS data register
m+8   partition, north edge        lane output register
====  ===========================  ===================================

Lane ready is sampled at the west pins at edge n, retimed at n+1 and used by
release select at n+2. The release is in the lane output register at n+5 and
is sampled by the lanes at n+6.

========================================  ======  =====  =====================
Latency                                   Design  Limit  Note
========================================  ======  =====  =====================
head-completing fill, pins to lane buses  9       10     bypassed beat
the same through the skid queue           11             backlog only
lane ready to lane data                   6       7      fixed for all
                                                         releases
========================================  ======  =====  =====================

Throughput
~~~~~~~~~~

The block takes two fills and gives one release a cycle. On the sustained
unit-stride workload with both links saturated and the lanes ready, fills
stalled by bank conflicts must stay under 5% of cycles (15% when
``RGS_DEPTH`` is 2) and the links must deliver at least 1.9 beats a cycle.
The testbench measures ``fill_stall_pct`` as 100 x STALLS / CYCLES over the
measured window and ``fills_per_cycle`` as beats accepted on both links a
cycle at the pins.

Errors
------

The block checks five cases and carries on after each of them:

* a beat for a slot that is not allocated
* a beat for a quarter past the slot's length
* a beat while the partner holds no credit
* a quarter that is already present
* a dispatch with length 0 or above 256

An illegal beat is dropped and counted, and its credit is returned unless it
had none. A duplicate quarter is written, and the released data of its group
is then undefined. A bad length allocates the slot with length 256. Each
case sets its own bit of the ERROR register. The bits, their precedence and
ERROR_TAG are given in the VLRB interface document, section Errors.

Clocks, resets and modes
------------------------

========  ========  =========  =================================
Clock     ``func``  ``shift``  Notes
========  ========  =========  =================================
``clk``   676 ps    10 ns      core, pin at the southwest corner
``pclk``  5 ns      10 ns      APB, asynchronous to ``clk``
========  ========  =========  =================================

Setup uncertainty is 3% of the period (20.3 ps on ``clk``) and hold
uncertainty 8 ps. In ``shift`` mode ``scan_en`` and ``test_mode`` are high.
``test_mode`` forces the synchronized resets inactive and turns on the test
enable of all clock gates.

Resets
~~~~~~

``rst_n`` (core) and ``presetn`` (APB) are active low. Each is asserted
asynchronously and released through a two-flop synchronizer in its
domain. All other flops use the synchronized reset synchronously, because
ASAP7 has no scan flop with an asynchronous reset, and wide data registers
have no reset. Every ready, valid and credit output of ``vlrb_top`` is ANDed
with its domain's synchronized reset. A port then closes as soon as its
reset is asserted, before the next edge.

The block's ports that must close at once (``disp_ready``, ``rspK_credit``,
``laneQ_valid`` and ``apb_pready``) take their gate from reset synchronizers
of their own, placed by their ports. The logic takes the core reset from the
main synchronizer through one pipeline register per unit, and the
partitions through one more register at their south edge. With ``rst_n``
released before edge 1, the top's units leave reset at edge 4, the
partitions at edge 5, and the first credit pulse is sampled by the partner
at edge 20. When ``rst_n`` is asserted the ports close at once, the units
reset at the next edge and the partitions one edge later.
Its ready and valid outputs are registered and reset synchronously, with no
reset gate. Both ends of every partition handshake sit in the same core
reset, and the top's crossbar and release logic ignore the partitions'
outputs while they are in reset. The gate at the block's own ports is what
closes them to the outside.

A core reset alone does the following:

* It resets the slot table, bitmaps, pointers, skid queues, crossbar
  registers, fill buffers, RGS valid bits, release pipeline, registers and
  counters, and closes ``disp_ready``, the credits, the lane buses and the
  fill ports.
* Beats that arrive during the reset are ignored. The link partners clear
  their credit counts on the same ``rst_n``.
* An APB access during the reset, or one that meets it, completes with
  ``apb_pslverr`` and reads zero. The APB side takes ``rst_n`` through a
  ``pclk`` reset synchronizer of its own, so it sees the reset at once. It
  refuses every access that starts or is under way while that copy is low,
  and every access that starts before the core side has armed again. A
  copy of the core's state alone would cross too late, and a short reset
  could then end an access with an error that the core had executed.
* After the reset the core side takes no request until it has seen the
  request low, and a request from before the reset is therefore not
  executed. An access executed just before the core's reset is undone by
  that reset.
* Sixteen cycles after the synchronized release, each link starts returning
  its 128 credits.

The memory side must drop every response that was requested before a core
reset, and ``rst_n`` must stay asserted until it has. The beat tag cannot
tell two occupancies of a slot apart, and a late response would be taken
as data of the slot's next load. A link partner must be counting credits 16
cycles after ``rst_n`` is released.

An APB reset alone resets only the APB interface on the ``pclk`` side. The
core, its registers and the traffic carry on. A write in flight when
``presetn`` is asserted may or may not take effect. After the release the
APB side starts an access only once the acknowledge of any cut-off access
has fallen.

Clock gating and wrappers
~~~~~~~~~~~~~~~~~~~~~~~~~

SRAMs, clock gates and synchronizers are instanced only through these
wrappers:

====================  ========================================================
Wrapper               Contents
====================  ========================================================
``vlrb_sram_64x256``  ``fakeram7_64x256``, ports clk, ce, we, addr[5:0],
                      wdata, rdata
``vlrb_sram_64x21``   ``fakeram7_64x21``, the same ports with 21 bits
``vlrb_clock_gate``   ``ICGx2_ASAP7_75t_R`` with ENA = en | ~rst_n and SE =
                      ``test_mode``
``vlrb_sync``         two flops, parameter WIDTH
``vlrb_reset_sync``   two flops with asynchronous clear, output forced high
                      when ``test_mode`` is 1
====================  ========================================================

Clock gates sit on each RGS entry, each fill buffer entry, the crossbar
registers and the data part of the lane output register. The wrapper ORs
the synchronized reset into the enable because a synchronous reset cannot
act on a gated register whose enable is low, and because at power-up an
unknown enable would leave ``lane_valid`` unknown.

The platform ships no usable simulation model for ``fakeram7_64x256`` and its
``fakeram7_64x21`` model ORs writes. The project therefore writes its own
models. The macros' Liberty is a single typical view (218 ps clock to output,
50 ps setup and hold). Sign-off derates it by 10%, and all SRAM figures below
are estimates.

Clock domain crossings
~~~~~~~~~~~~~~~~~~~~~~

All registers live in the ``clk`` domain, where the counters see each core
event. The ``pclk`` side holds only the APB interface, and each access crosses
by one four-phase request and acknowledge handshake. Request and acknowledge
pass two-flop synchronizers, and the address and data are held stable while
the request is up. ``apb_pready`` stays low until the access completes.

Rules fixed by the protocol models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Writing the protocol models needed these rules, which the design keeps:

* A credit is owed when a beat's read from the skid queue is issued, when
  it takes the bypass, or when it is dropped as UNALLOCATED or PAST_LENGTH.
* "No queued beat on its way out" means that the queue's SRAM output stage
  holds no beat. In the cycle in which that beat moves to the output
  register, an arriving beat still goes into the queue.
* The sequencer and the lanes forget every load dispatched before a core
  reset, as the link partners forget their credits and the memory side its
  owed responses.
* Only a conflict between the two fill heads changes the port that wins
  the next such conflict. A fill held back by a release read does not.
* ``fillK_ready`` is registered from the buffer occupancy after the edge,
  and is high when at most one entry is held.
* Release select counts the fill reports of its own cycle.
* A slot is free at the release select edge of its last group, but the
  partitions read that group's bank row two edges later. A fill of the
  slot's next occupancy needs at least four edges from the link pins to its
  bank write, so it can never overwrite the row first. Any change to the
  pipeline must keep the fill path from the pins to the bank write longer
  than the path from release select to the bank read.

Departures from the implementation plan
---------------------------------------

The implementation plan (Vector load reorder buffer: implementation plan)
is followed except in these points:

* Credits start 16 cycles after the synchronized reset release instead of at
  once, so that a partner that leaves reset a few cycles after the block
  loses none.
* ``laneQ_last`` is defined per bus as that bus's last transfer of the slot,
  and ``rel_last`` is driven separately to each partition. With one flag for
  the slot's last group, a bus with no elements in that group would not
  see its last transfer.
* The memory side must drop every response requested before a core reset and
  keep ``rst_n`` asserted until it has, because the tag cannot tell two
  occupancies of a slot apart.
* The plan's unit table puts the registers in the ``pclk`` domain. They are in
  the ``clk`` domain, as its clock section requires.
* The plan leaves the scan port widths to the first synthesis. We fix them
  at 32 chains a level now (see Scan), which holds even a partition at depth
  16 under 400 flops a chain and keeps the ports stable for the testbench.
* The B0 ECO is the plan's, given in the B0 stepping section. We add only the
  derived route budget from ``u_part3`` to the upper east edge.

Floorplan
---------

Die and partitions
~~~~~~~~~~~~~~~~~~

The four partitions stand in a row along the north edge. The channels
between the partitions and between the partitions and the west, north and
east edges are 12 um wide and carry only routing and port or repeater
buffers. The top logic fills a south strip.

* Partition: the SRAM columns set the height, 4 x 46.8 um plus three gaps
  of 0.096 um between the stacked macros and the margins, 195.75 um on the
  row grid. The width follows from 62% utilization of the synthesized cells
  and the SRAMs (6,603 um2 and 12,449 um2 in the build of the repaired RTL),
  156.38 um.
* Width: 12 + 4 x 156.38 + 3 x 12 + 12 = 685.5 um.
* South strip: 102.6 um, set by the wires that run along it (see South strip).
* Height: 102.6 + 195.75 + 12 (north channel) = 310.2 um.

The plan drew 175 x 195 um partitions for 60,000 cells each, on a die of
760 x 304 um (2.5:1). The partitions came out smaller, and with channels of
at most 12 um the die is 685.5 x 310.2 um, 2.21:1. A 2.5:1 die of this
width would leave a strip of about 67 um, too low for the broadcasts beside
the skid macro rows, so we keep the strip and accept the ratio.

The strip was first 97.2 um. Its height must be a whole number of rows
(0.27 um) and of M6 strap pitches (5.4 um), so that the partitions' straps
meet the top's. The router's gcells are 0.57 um, and at 97.2 um the
partitions' south edge, where every fill wire turns into a pin, cut a row of
gcells in half. Those gcells overflowed by one to three tracks in every
run. 102.6 um is the first height that is a multiple of all three.

The upper east edge and the east end of the north channel stay free of pins
and cells in A0 for the B0 lane bus.

Partition
~~~~~~~~~

The eight SRAMs (33.25 x 46.8 um each) stand in two columns of four against
the partition's west and east edges. Their pins, all on the macro's west edge
on M4, face the middle, which needs the west column mirrored. Bank b is the
pair at row b. The columns take 4 x 46.8 = 187.2 um of the 195 um height and 2
x 33.25 = 66.5 um of the width, which leaves a middle band of about 105 um
after halos.

The middle band holds the fill ports at the south, arbitration and the RGS
in the middle, and the lane output register against the north edge with only
the port buffer after it. M6 carries no partition wiring in a 10 um band
along the north edge, so that the top can route the B0 lane bus east over
it. Partitions route on M1 to M6.

South strip
~~~~~~~~~~~

Link 0's skid queue sits under ``u_part1`` and link 1's under ``u_part2``,
each as a row of its four ``fakeram7_64x256`` above its pins. The two
``fakeram7_64x21`` stand in the middle of the row, face to face across a
4 um channel, and the 64x256 macros that hold the same half of a beat face
each other across their own pin channel. The two rows stand 50 um apart in
the middle of the strip (link 0 from x 133.4 to 317.9 um, link 1 from 367.9
to 552.4 um), and ``slot_ctrl`` and ``release_ctrl`` fill that gap from the
south edge up to y = 55.2 um, below the band in which the broadcasts run.
Each half of a link's data path (input, hold and output registers) stands
over the pin channel of its own macros, and the link's control between the
halves. Because of that, only the two 521-bit broadcasts run the length of
the strip. Each partition's crossbar registers sit just under it, in 16
slices of 32 bits, each under the fill pins that it drives. ``apb_regs``
sits at the west end. The run records on the top's congestion give the
arrangements that were tried.

The strip's height is set by routing, not by area. Its cells and macros
(about 8,700 um2 and 12,700 um2) fill under a third of its 70,300 um2. The
worst vertical cut, between ``u_part1`` and ``u_part2``, carries the two
broadcasts, the release and fill report wires of two partitions and the
dispatch and register wires, about 1,250 in all. The top routes
horizontally only in the strip and the north channel, and the macro rows
block M1 to M4:

* M4 (48 nm pitch) beside the macro rows: 50.2 um / 0.048 x 0.75 = 784
  tracks, after the kit's global route adjustment of 0.25
* M6 (64 nm pitch) over the whole strip: 102.6 / 0.064 x 0.75 = 1,202 tracks

That is about 1,990 tracks before the M6 power straps take their share, so
the cut is about two thirds full.

Pins per edge
~~~~~~~~~~~~~

=============  ======  =======================  =====  =======
Edge           Length  Pins                     Count  Pitch
=============  ======  =======================  =====  =======
top north      156 um  one lane bus over each   522    0.30 um
                       partition
top south      156 um  one link and 64 scan     588    0.27 um
                       pins, under ``u_part1``
                       or ``u_part2``
top south      156 um  96 scan pins, under      96     1.6 um
                       ``u_part0`` or
                       ``u_part3``
top west       305 um  dispatch, lane ready,    101    3 um
                       APB
top east (B0)  207 um  ``lane3_*``              522    0.40 um
part south     156 um  fill, reports, release,  1,155  0.14 um
                       configuration, status,
                       clock, reset, scan
part north     156 um  lane output              522    0.30 um
=============  ======  =======================  =====  =======

Each partition's 64 scan pins lie under it, and the top's 64 are split
between the two outer partitions. The clock pin is at the southwest corner,
and ``scan_en`` and ``test_mode`` are in the middle of the south edge, where
their buffer trees start.

The partition's south edge is the densest. On M5 alone it has 3,646 tracks,
one pin for every three. About 4,200 bits enter the partitions from the
south and about 2,100 leave to the north.

Clock tree and latency budget
-----------------------------

The top clock runs from the southwest pin east along the strip to its middle,
then as two equal branches to taps between partitions 0 and 1 and between
partitions 2 and 3. The trunk and branches are buffers placed by script,
65 um apart, 4 um above the skid macro rows, on wires of twice the width and
spacing. Each tap drives the clock pins of its two partitions and the
top's registers on its side of the middle, so the west half is padded by
the same wire and buffers as the east half. The tree builder builds below
the taps. It builds the trees behind the clock gates first, and then the
taps' trees, which count the delay behind each gate and the partitions'
insertion delay from their views. The APB clock has a tree of its own.

Latency is budgeted by sink, not by level:

=========================  ================  ==============  ============
Sink                       Top tree          Partition tree  Total
=========================  ================  ==============  ============
partition flops and SRAMs  about 310 ps to   about 220 ps    about 530 ps
                           the pin
top flops and SRAMs        padded to match                   about 555 ps
=========================  ================  ==============  ============

The partition gives its pin-to-register latency in its abstract, which comes
from the routed partition. The top pads its register groups to the
partition pin arrival plus that latency. The plan's 450 ps assumed 250 ps
to the partition pins. The trunk and branches take about 300 ps of that at
the slow corner over some 690 um from the pin to the farthest partition,
close to the shortest path there is. On the routed top the latest register
sees 588 ps against the limit of 640 ps, and the registers of both levels
spread over 81 ps against 120 ps (the clock check across levels, at the
slow corner). SRAM clock pins hang on the register tree at both levels, and
the read path below assumes no skew between macro and flop. The crossbar to
fill port paths are the ones most exposed to hold at the fast corner.

Budgets
-------

Partition area and utilization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* SRAM: 8 x 33.25 x 46.8 = 12,450 um2.
* Cells: 11,000 scan flops x 0.36 um2 = 3,960 um2, and 49,000 other cells x
  0.09 um2 = 4,410 um2, 8,370 um2 in all. We plan 8,700 um2 to leave room for
  hold buffers at the SRAM inputs, whose pins need 50 ps of hold.
* At 62% utilization: (12,450 + 8,700) / 0.62 = 34,110 um2, and
  175 x 195 = 34,125 um2.

At ``RGS_DEPTH`` 2 the block is about a third smaller.

Cell count
~~~~~~~~~~

The planned counts were estimates, and the first synthesis replaced them.
Each level stays under the 110,000 synthesized cells that one sign-off run
can take.

=================================  ========  =========  =======
Count                              Part      Top        All
=================================  ========  =========  =======
planned cells                      60,000    70,000     310,000
planned flops                      11,000    9,000      53,000
synthesized cells, depth 16        32,610    31,545     161,985
synthesized flops, depth 16        11,543    9,734      55,906
placed cells, taps and macros out  39,691    44,350     203,114
=================================  ========  =========  =======

The partition figures are for one copy, and the top's are its logic
without the partitions. The synthesized and placed counts are those of the
build in the run record "Repairs after release 1.0". The datapath needs about half the planned cells.
``RGS_DEPTH`` can only grow the partition up to 16, which comes nearest the
planned size, so 16 is the default and the planned size is corrected to the
measured one. At depth 2 the partition synthesized to about 12,000 cells.
The design is not padded to reach the plan.

Timing across the partition boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's port budgets are derived from the top's. We take about
250 ps for 300 um of buffered wire across the strip. Inside is the
partition's share of the period after the 20.3 ps uncertainty, and outside
is the external delay in its constraints.

==================  ======  =======  ==========================================
Partition ports     Inside  Outside  Derivation
==================  ======  =======  ==========================================
fill port inputs    521 ps  135 ps   crossbar registers about 20 um below the
                                     south edge (clock to output, port buffer,
                                     wire)
release inputs      356 ps  300 ps   50 ps clock to output and 250 ps of wire
                                     from the middle of the strip (``rel_*``,
                                     ``rel_head``, ``cfg_rgs_window``)
``rst_n``           356 ps  300 ps   from a register in the strip, like the
                                     release inputs, into one register
``scan_in``                 135 ps   one buffer from the top's south pins
all outputs         135 ps  541 ps   registered, 20% of the period (see B0
                                     stepping for the lane outputs)
==================  ======  =======  ==========================================

The done reports of ``u_part0`` and ``u_part3`` cross about 300 um of the
strip to release select, which then has 676 - 20 - 135 - 250 = 271 ps for its
logic. That is the deepest logic in one cycle at the top. The dispatch inputs
have less time still, because most of their cycle goes to wire. With 300 ps
outside and about 350 um of wire (290 ps) from the west pins to ``slot_ctrl``,
about 66 ps are left for the accept gate and the slot count. The dispatch
stage holds no more than that and registers the allocation for the next cycle,
but this path must be checked at the first placement of the top.

SRAM read path
~~~~~~~~~~~~~~

The partition's bank read runs from the SRAM clock to the lane output
register. With 676 - 20.3 = 656 ps available:

* macro clock to output: 218 ps typical, 240 ps with the 10% derate
* four-way bank mux: about 60 ps
* wire from the SRAM columns to the north middle: about 50 ps

That is about 350 ps, under 400 ps with the flop's setup, and leaves over
250 ps. These are estimates on the typical-only SRAM view. The write side
(arbitration into the SRAM enables, address and data) has
656 - 55 = 601 ps against the derated 50 ps setup.

Static IR drop
~~~~~~~~~~~~~~

The limit is 3% of the supply per rail at the slow corner (18.9 mV at
0.63 V). The partition's drop and the top's drop add, because the top grid
feeds the partitions' M6 supply pins. Each level therefore takes 1.5%
(9.45 mV).

* Partition: 8 x 2 mW = 16 mW of SRAM (25.4 mA) plus its cells and clock.
* Top: 8 x 2 mW + 4 x 0.4 mW = 17.6 mW of SRAM (27.9 mA) plus the top's cells
  and clock, and the full power of all four partitions through its grid.

The cell and clock power come from the sustained workload run. The
partition grid is M1 rails with M5 vertical and M6 horizontal straps, with
M5 crossing the SRAMs' M4 rails, and its supply pins are M6 straps. The top
grid is M6 in the strip and M7 vertical straps over the whole die, which
connect to the partitions' M6 pins, and its supply pins are M7 straps.

The four skid tag SRAMs (``fakeram7_64x21``) draw about 7 mA each on 5.5 um
of width, more than the strip's straps can carry into them. Each has M5
straps of its own at a 0.96 um pitch across its M4 rails, and one more M7
pair above it, placed where the current runs the shortest way along M6 to
an M7 strap of each net. The M7 straps, those pairs included, run the full
height of the die and are all supply pins. M6 to M7 vias use a 0.08 um cut
pitch both ways, 48 nm between cuts against the rules' 45 nm.

SLVT share
~~~~~~~~~~

SLVT cells may be at most 28% of all cells. We hold each level to 28%, which
keeps the whole block within the limit as well. A project script measures
the share on each placed level.

Scan
~~~~

Every chain holds under 400 flops. A partition has about 11,000 flops at depth
14, most of them in the RGS (14 x 521), the fill buffers (4 x 521) and the
release and lane registers. At depth 16 that grows by 2 x 521 to about 12,050,
and 32 chains take about 377 flops each. The top's 9,000 flops (the crossbar
registers alone are 8 x 521) take about 281 each in 32 chains.

``scan_in[159:0]`` and ``scan_out[159:0]`` carry bits 32q+31:32q for
``u_partq``'s chains and bits 159:128 for the top's chains. ``scan_out`` is
tied low in the RTL and stitched by the flow. Each chain holds one clock's
flops, and the clock domains take the scan ports from west to east, so the
APB registers at the west end of the strip make up the top's first chain
(``scan_in[128]``, ``scan_out[128]``). Those two ports are timed against
``pclk``, the others against ``clk``, and the flow stops if another domain
takes that chain.

B0 stepping (ECO)
-----------------

B0 rotates the east lane quadrant and moves the memory crossbar's outputs
farther off. A0 tapes out without the ECO, and both ship.

B0 is a script on the routed A0 top database. It sets the B0 delays (link
inputs and lane outputs 340 ps), moves ``lane3_*`` to the upper east edge and
rebuffers the moved nets with data buffers only. The RTL, the flops and the
clock tree are frozen: no clock cell is added, removed, resized or moved. At
most 5% of the top's instances change, and the estimate is about 2,000 of
about 70,000. A partition change, if one is needed, goes into the one
partition design and so into all four.

The lane budget follows from B0. With the partition's lane outputs within
135 ps, the top has 676 - 20.3 - 340 - 135 = 180 ps from ``u_part3``'s north
edge to the upper east edge, including the reset gate on ``lane3_valid``.
A route of about 150 um with a port buffer takes about 90 ps. In the north
channel the 522 bits have 437 M4 and M6 tracks (12 um) plus 156 M6 tracks
over the partitions' free band, 593 before the global route adjustment,
which is close enough that the trial below must report the overflow there.

The B0 sign-off configuration includes the same locked limits, keeps the
mode names ``func`` and ``shift``, adds tighter port entries for
``rspK_valid``, ``rspK_tag``, ``rspK_data`` and ``laneQ_*``, and has a frozen
table against the A0 database. B0 passes when it meets the B0 budgets, is
equivalent to the frozen RTL and its clock cells are identical to A0's. A
trial of the pin move, globally routed and timed at the slow corner with the
B0 delays, runs on the first routed A0 top, so that any change it needs
lands in A0.

Verification
------------

The specification comes first, then a reference model, then the RTL. One
self-checking top-level testbench tests the partitions where they stand.
Its runs are these:

==============  ==============================================================
Run             Cases
==============  ==============================================================
``workload``    sustained unit-stride traffic with both links saturated and
                the lanes ready, the stall and fill figures, counters against
                the testbench's counts
``random``      out-of-order traffic with lane-ready back-pressure, 6-cycle
                ready-to-data latency on every release
``lengths``     lengths 1 to 256, all 32 slots in flight, slot reuse,
                ``laneQ_last`` per bus
``credits``     credit exhaustion with a partner that keeps its credits, skid
                bank collisions and swapped pairs, the bypass hazard
``conflicts``   bank conflicts, RGS stress, slot reuse after 31 short loads,
                link 1 two cycles behind link 0, the window on a moving head
                through the second buffer entry
``illegal``     every error case, ERROR and ERROR_TAG, a duplicate around its
                group's release and the slot's next occupancy
``apb``         every register, RW1C, unmapped addresses, counters, STATUS
                with every slot in use
``core_reset``  ``rst_n`` alone in mid-traffic, just before an edge during a
                handshake, stale responses held back, a partner that leaves
                reset late, an access in the first cycle after release
``apb_reset``   ``presetn`` alone in mid-traffic, an access during a core
                reset, ``presetn`` during an access, an access in the first
                cycle after release, accesses against ``rst_n`` pulses at
                many phases
``mixed``       mixed lengths, RGS hits per partition, the window on a
                moving head
==============  ==============================================================

The RGS_DEPTH 2 and 16 regression runs the same testbench on a copy of the
RTL with the partition's default changed.
