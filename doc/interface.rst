==============
VLRB interface
==============

This is what the sequencer, the memory response links, the lanes and the
APB master see at the ports of ``vlrb_top``, and what the top sees at the
ports of each ``vlrb_part``. Core ports are sampled at the rising edge of
``clk`` and APB ports at the rising edge of ``pclk``. A transfer "at edge t"
is one whose signals are sampled at that edge. Element, group and slot
numbering follow the VLRB specification, section Data organisation.

Top level
---------

External delays are given in ps for the A0 stepping, with B0 in
parentheses where it differs. The resets are asynchronous and are only
bounded to one core period. The scan ports are used in ``shift`` mode
only.

===============  ===  ====  ====  =========  =================================
Port             Dir  Bits  Edge  Delay      Function
===============  ===  ====  ====  =========  =================================
``clk``          in   1     SW               core clock
``rst_n``        in   1     SW    async      core reset, active low
``disp_valid``   in   1     W     300        dispatch request
``disp_len``     in   9     W     300        load length in elements, 1 to 256
``disp_ready``   out  1     W     270        the tail slot is free
``disp_slot``    out  5     W     270        slot that the next dispatch takes
``lane_ready``   in   1     W     300        the lanes can take a transfer 6
                                             edges later
``pclk``         in   1     W                APB clock
``presetn``      in   1     W     async      APB reset, active low
``apb_psel``     in   1     W     2000       select
``apb_penable``  in   1     W     2000       access phase
``apb_pwrite``   in   1     W     2000       write access
``apb_paddr``    in   12    W     2000       byte address, word aligned
``apb_pwdata``   in   32    W     2000       write data
``apb_prdata``   out  32    W     2000       read data
``apb_pready``   out  1     W     2000       access complete
``apb_pslverr``  out  1     W     2000       access failed
``rspK_valid``   in   1     S     270 (340)  beat on link K (0, 1)
``rspK_tag``     in   10    S     270 (340)  {slot, group, quarter}
``rspK_data``    in   512   S     270 (340)  one quarter, 8 elements
``rspK_credit``  out  1     S     270        one credit returned
``laneQ_valid``  out  1     N     270 (340)  transfer on lane bus Q (0 to 3)
``laneQ_last``   out  1     N     270 (340)  bus Q's last transfer of the slot
``laneQ_tag``    out  8     N     270 (340)  {slot, group}
``laneQ_data``   out  512   N     270 (340)  quarter Q of the group
``scan_en``      in   1     S     270        scan shift
``test_mode``    in   1     S     270        test mode
``scan_in``      in   160   S     270        chain inputs
``scan_out``     out  160   S     270        chain outputs
===============  ===  ====  ====  =========  =================================

Link 0's pins lie under ``u_part1`` and link 1's under ``u_part2``. Lane bus Q
leaves above ``u_partQ``, except that in B0 ``lane3_*`` leaves on the upper
east edge. Scan bits 32q+31:32q serve ``u_partq`` and bits 159:128 the top.
``test_mode`` must be low in functional operation.

Data layouts
~~~~~~~~~~~~

==============  =============================================================
Field           Layout
==============  =============================================================
``rspK_tag``    [9:5] slot, [4:2] group, [1:0] quarter
``rspK_data``   [64i+63:64i] is lane position i, element 32g+8q+i of the slot
``laneQ_tag``   [7:3] slot, [2:0] group
``laneQ_data``  [64i+63:64i] is element 32g+8Q+i, for lane 8Q+i
==============  =============================================================

Dispatch
~~~~~~~~

A dispatch happens at an edge where ``disp_valid`` and ``disp_ready`` are
both high. It allocates slot ``disp_slot`` with length ``disp_len``. Slots
are taken in order 0 to 31 and around again, and ``disp_slot`` is valid
while ``disp_ready`` is high. ``disp_ready`` is registered and falls when the
tail slot is in use. When all 32 slots are in use and release select edge r
frees the head slot, ``disp_ready`` is first high at edge r+2. The sequencer
may drop ``disp_valid`` at any time, since
the block keeps no record of an offer that was not taken. A length of 0 or
above 256 allocates the slot with length 256 and sets ERROR.BAD_LENGTH.

Response links and credits
~~~~~~~~~~~~~~~~~~~~~~~~~~

A beat is taken at each edge where ``rspK_valid`` is high. The link has no
ready. The partner may send a beat only while it holds a credit, and each
link may deliver one beat a cycle.

* A credit is returned at each edge where ``rspK_credit`` is high, at most
  one a cycle. A beat sampled at the edge of a credit pulse may use that
  credit.
* The partner clears its count while ``rst_n`` is low, adds one for each
  credit pulse, and subtracts one for each beat it sends.
* After ``rst_n`` rises, the first credit pulse comes no earlier than 16
  cycles later. The partner must be counting credits by then. The 128
  initial credits follow at one a cycle.
* Later credits return one for each beat that leaves the skid queue,
  bypasses it or is dropped as UNALLOCATED or PAST_LENGTH. A NO_CREDIT beat
  gets no credit back.
* Beats may arrive in any order, on either link. Quarters past the slot's
  length must not be sent, and each present quarter is sent exactly once per
  allocation.
* A beat for a slot must be sampled at least two edges after the dispatch
  handshake that allocated the slot. Each link checks beats against its own
  copy of the slot table, which follows allocations and frees two edges
  late.

The memory side must drop every response that was requested before a core
reset, and must keep ``rst_n`` asserted until it has. Responses to loads
from before the reset would otherwise be taken as data of a new load in the
same slot.

Lane buses
~~~~~~~~~~

A transfer on bus Q happens at each edge where ``laneQ_valid`` is high. The
lanes have no ready and must take every transfer. The buses carry one
released group at a time, in the order of allocation and, within a slot, of
group.

* All buses whose quarter holds elements of the group are valid at the same
  edge. The others are low for that release.
* ``laneQ_last`` is high on the highest group g of the slot with
  32g + 8Q < L, and on no other transfer. A bus with L <= 8Q carries nothing
  for that slot.
* Lane positions past L in a partial quarter carry whatever the link
  delivered.
* Between transfers ``laneQ_last`` is low, and ``laneQ_tag`` and
  ``laneQ_data`` keep the values of bus Q's last transfer. While ``rst_n`` is
  low, and at the first three core edges after it rises, only
  ``laneQ_valid`` is defined. From edge 4 after the rise until the bus's
  first transfer, ``laneQ_last`` is low, ``laneQ_tag`` is zero and
  ``laneQ_data`` is undefined. The partitions take the reset through two
  registers after the core's synchronizer, so a pulse that is low at no
  core edge resets their lane registers at edge 3 after the rise.
* Lane-ready rule: a transfer at edge t happens only if ``lane_ready`` was
  high at edge t-6. The delay is exactly 6 for every release. The block
  releases a group when it is complete and ``lane_ready`` allows it, and a
  head-completing beat reaches the lanes 9 edges after it is taken when
  nothing holds it up.

APB
---

The APB port is a 32-bit APB slave without ``pstrb`` and ``pprot``. An access
starts with a setup phase (``apb_psel`` high, ``apb_penable`` low) and
continues with an access phase (``apb_penable`` high) that lasts until
``apb_pready`` is high. ``apb_prdata`` and ``apb_pslverr`` are valid in that
last cycle. ``apb_pready`` is meaningful only in the access phase.

Every register is in the ``clk`` domain. An access crosses by one four-phase
handshake: the APB side raises a request and holds the address and data
stable, the core side executes the access and raises an acknowledge, the
APB side completes the transfer and drops the request, and the core side
then drops the acknowledge. Request and acknowledge pass two-flop
synchronizers. The number of wait states depends on the phase of the two
clocks and is not fixed. The APB side starts an access only when the
synchronized acknowledge is low.

* An unmapped address completes with ``apb_pslverr`` high. A read returns
  zero and a write is ignored.
* A write to a read-only register is ignored without an error.
* ``apb_paddr[1:0]`` are ignored. All of ``apb_paddr[11:2]`` is decoded,
  so the registers do not repeat at higher addresses, and every word that
  the register table does not list is unmapped.
* An access that completes with ``apb_pslverr`` high has no effect.

Registers
~~~~~~~~~

Bits that a register does not list read zero, and writes to them are
ignored.

==========  ===========  ======  ==========  =================================
Address     Name         Access  Reset       Fields
==========  ===========  ======  ==========  =================================
0x000       ID           RO      0x564C5242  [31:0] identifier
0x004       CONFIG       RW      0x0000000C  [4:0] RGS_WINDOW, RGS caching
                                             window in groups, 0 disables
                                             caching, applied up to 2 x
                                             RGS_DEPTH
0x008       STATUS       RO                  [5:0] slots in use (0 to 32),
                                             [12:8] head slot, [15:13] head
                                             group, [20:16] tail slot
0x00C       ERROR        RW1C    0           [0] UNALLOCATED, [1] PAST_LENGTH,
                                             [2] DUPLICATE, [3] NO_CREDIT, [4]
                                             BAD_LENGTH
0x010       ERROR_TAG    RO      0           [9:0] beat tag, [16] link of the
                                             first beat error
0x014       COUNT_CLEAR  WO                  [0] writing 1 clears every
                                             counter, reads 0
0x020       CYCLES       RO      0           core cycles
0x024       FILLS0       RO      0           beats received on link 0, legal
                                             and illegal
0x028       FILLS1       RO      0           beats received on link 1, legal
                                             and illegal
0x02C       RELEASES     RO      0           groups released
0x030       STALLS       RO      0           cycles in which any partition
                                             reported a stall
0x040 + 4q  RGS_HITSq    RO      0           release reads of partition q that
                                             hit its RGS
==========  ===========  ======  ==========  =================================

All registers and counters are reset by ``rst_n`` and not by ``presetn``.
Counters are 32 bits wide, wrap, and count every core event, because they
live in the ``clk`` domain. A read returns the value at the core cycle that
executes it. A write of 1 to an ERROR bit clears it, and a write of 0 leaves
it. ERROR_TAG records the first link beat error (UNALLOCATED, PAST_LENGTH
or NO_CREDIT) after all ERROR bits were last clear, and keeps it until the
next such error. DUPLICATE and BAD_LENGTH do not write it, and a DUPLICATE
or BAD_LENGTH before that first beat error does not stop it being recorded.
Clearing ERROR leaves ERROR_TAG as it is. A change of
RGS_WINDOW applies to later fills, and entries already cached stay.

Errors
~~~~~~

=========================================  ===========  ======================
Case                                       Bit          Outcome
=========================================  ===========  ======================
beat for a slot that is not allocated      UNALLOCATED  dropped, counted in
                                                        FILLSk, credit
                                                        returned
beat for a quarter past the slot's length  PAST_LENGTH  dropped, counted,
                                                        credit returned
beat while the partner holds no credit     NO_CREDIT    dropped, counted, no
                                                        credit returned
quarter that is already present            DUPLICATE    written, and the
                                                        released data of that
                                                        group is undefined
dispatch with length 0 or above 256        BAD_LENGTH   slot allocated with
                                                        length 256
=========================================  ===========  ======================

A beat without a credit is NO_CREDIT whatever its tag. Otherwise a beat for a
free slot is UNALLOCATED and is not checked against the length. A DUPLICATE is
found when a partition reports the second copy written, and ERROR.DUPLICATE
is set at edge m+8 for a beat sampled at edge m. After any error the block
carries on.

A slot is freed at the release select edge r of its last group. A beat for
that slot sampled up to edge r+1 is still taken and is reported as
DUPLICATE, and one sampled from r+2 on is UNALLOCATED. If the slot is
dispatched again at once, a stray copy of a quarter sampled between r-2 and
r+1 can still wait in a skid queue when the new occupancy's beats arrive.
It is then taken as data of the new occupancy, with or without a
DUPLICATE, which the no-duplicate rule of the link excludes.

Partition
---------

``vlrb_part`` runs on ``clk`` alone. Its ``rst_n`` is the top's synchronized
core reset, registered once inside and used synchronously. Its port budgets are derived in the
VLRB specification, section Timing across the partition boundary.

==========================  =======  ====  ===================================
Port                        Dir      Bits  Function
==========================  =======  ====  ===================================
``clk``, ``rst_n``          in       1     clock, synchronized reset (active
                                           low)
``scan_en``, ``test_mode``  in       1     scan shift, test mode (turns clock
                                           gates on)
``scan_in``, ``scan_out``   in, out  32    scan chains, ``scan_out`` tied low
                                           in the RTL
``fillK_valid``             in       1     beat on fill port K, fed by link K
``fillK_tag``               in       8     {slot, group}
``fillK_data``              in       512   the partition's quarter of the
                                           group
``fillK_ready``             out      1     fill port K can take a beat
``doneK_valid``             out      1     a fill of port K was written
``doneK_tag``               out      8     its {slot, group}
``rel_valid``               in       1     release a group that this partition
                                           holds elements of
``rel_last``                in       1     the group is this bus's last
                                           transfer of the slot
``rel_bank``                in       2     bank of the group
``rel_row``                 in       6     row of the group
``rel_head``                in       8     release head {slot, group}, every
                                           cycle
``cfg_rgs_window``          in       5     RGS caching window in groups
``lane_valid``              out      1     transfer on the partition's lane
                                           bus
``lane_last``               out      1     last transfer of the slot on this
                                           bus
``lane_tag``                out      8     {slot, group}
``lane_data``               out      512   quarter data
``stat_stall``              out      1     a fill head could not be written in
                                           the previous cycle
``stat_rgs_hit``            out      1     a release read hit the RGS
==========================  =======  ====  ===================================

Partition timing
~~~~~~~~~~~~~~~~

* A beat moves into fill port K at an edge where ``fillK_valid`` and
  ``fillK_ready`` are both high. ``fillK_ready`` is registered and is high
  when the port's two-entry buffer will hold at most one beat. The sender
  holds the beat until it is taken.
* A taken beat is written to its bank at the next edge at the earliest, and
  ``doneK_valid`` and ``doneK_tag`` are high for one cycle from that edge.
  Each port writes its beats in the order taken.
* ``rel_*`` are sampled at every edge. A release sampled at edge p is in the
  lane output register from edge p+2, for hit and miss alike.
* ``rel_head`` and ``cfg_rgs_window`` are registered at every edge. A beat
  is cached in the RGS only if its group is inside the window of these
  registered copies both as it enters its fill buffer and in its first
  cycle at the buffer head, so the window lags ``rel_head`` by one or two
  cycles. The bank and row of a group follow the hash in the VLRB
  specification, section Data organisation.
* ``rst_n`` is registered once at the south edge. ``fillK_ready``,
  ``doneK_valid`` and ``lane_valid`` are registered and reset synchronously
  from that copy, so they fall at the second edge after ``rst_n`` falls. The
  top's crossbar and release logic are in reset by then and take nothing
  from them.

Where requests meet
-------------------

+----------------------------------+------------------------------------------+
| Case                             | Outcome                                  |
+==================================+==========================================+
| two fills for one bank in one    | The port that lost the previous such     |
| cycle                            | conflict is written, port 0 first after  |
|                                  | reset. The other waits in its buffer and |
|                                  | counts as a stall.                       |
+----------------------------------+------------------------------------------+
| a fill and a release read on one | The release read goes first and the fill |
| bank                             | waits. A release that hits the RGS reads |
|                                  | no bank.                                 |
+----------------------------------+------------------------------------------+
| two fills cached in the RGS in   | They take two consecutive entries, port  |
| one cycle                        | 0 first.                                 |
+----------------------------------+------------------------------------------+
| a release hit and a fill on one  | The fill is written and stays valid.     |
| RGS entry at one edge            |                                          |
+----------------------------------+------------------------------------------+
| skid queue write and read on one | The write goes first. The read takes the |
| bank                             | next entry from the other bank.          |
+----------------------------------+------------------------------------------+
| beats of one link leaving in     | The order is free. Fills are identified  |
| swapped pairs                    | by their tags.                           |
+----------------------------------+------------------------------------------+
| two links delivering to one      | Each link has its own crossbar register  |
| partition in one cycle           | and fill port, and both are taken. They  |
|                                  | then meet as two fills, as above.        |
+----------------------------------+------------------------------------------+
| a fill report that completes the | Reports of the same cycle count, and the |
| head, and release select         | group can be released at that edge.      |
+----------------------------------+------------------------------------------+
| a dispatch into a slot whose     | Allowed. The old release reads its data  |
| last release is still in flight  | before any new beat is written.          |
+----------------------------------+------------------------------------------+
| a clear of an ERROR bit and a    | The new error wins and the bit stays     |
| new error of that kind at one    | set.                                     |
| edge                             |                                          |
+----------------------------------+------------------------------------------+
| beat errors on both links at one | Both bits are set. ERROR_TAG records     |
| edge while ERROR is clear        | link 0's beat.                           |
+----------------------------------+------------------------------------------+
| a COUNT_CLEAR write and counted  | The counters are cleared and the events  |
| events at one edge               | of that cycle are not counted.           |
+----------------------------------+------------------------------------------+

Resets at the ports
-------------------

A reset of one domain leaves the other domain running. No port takes a
transfer while the logic behind it is in reset, because every ready, valid
and credit output is ANDed with its domain's synchronized reset, which is
asserted at once.

+----------------------------------+------------------------------------------+
| Case                             | Outcome                                  |
+==================================+==========================================+
| ``rst_n`` low at an edge during  | No transfer takes place at that edge.    |
| a dispatch, credit pulse or lane |                                          |
| transfer                         |                                          |
+----------------------------------+------------------------------------------+
| beats while ``rst_n`` is low     | Ignored and not counted.                 |
+----------------------------------+------------------------------------------+
| first cycles after ``rst_n``     | With ``rst_n`` high from edge 1, a beat  |
| rises                            | sampled at edges 1 to 3 is ignored and   |
|                                  | not counted, and from edge 4 until the   |
|                                  | first credit pulse any beat is           |
|                                  | NO_CREDIT. ``disp_ready`` is first high  |
|                                  | at edge 5.                               |
+----------------------------------+------------------------------------------+
| APB access during a core reset,  | An access meets the reset when ``rst_n`` |
| or one that meets it             | is low at its setup edge, or falls after |
|                                  | that edge while ``apb_pready`` is low.   |
|                                  | It completes with ``apb_pslverr`` high,  |
|                                  | reads zero and has no effect. An access  |
|                                  | whose ``apb_pready`` is already high     |
|                                  | when ``rst_n`` falls completes normally. |
|                                  | A request from before the reset is never |
|                                  | executed.                                |
+----------------------------------+------------------------------------------+
| APB access just after ``rst_n``  | An access whose setup edge is the first  |
| rises                            | ``pclk`` edge after the rise completes   |
|                                  | with ``apb_pslverr`` and no effect. One  |
|                                  | whose setup edge is the second completes |
|                                  | either so or normally, depending on      |
|                                  | whether the core side, which takes 4     |
|                                  | core edges to take requests again, has   |
|                                  | crossed to the APB side. From the third  |
|                                  | edge on, accesses complete normally.     |
|                                  | This holds for a ``pclk`` period of at   |
|                                  | least 4 core periods.                    |
+----------------------------------+------------------------------------------+
| ``presetn`` during an access     | The access is abandoned and              |
|                                  | ``apb_pready`` stays low. A write may or |
|                                  | may not take effect. The core carries    |
|                                  | on.                                      |
+----------------------------------+------------------------------------------+
| APB access in the first cycle    | Completes normally, after any            |
| after ``presetn`` rises          | acknowledge of an abandoned access has   |
|                                  | fallen.                                  |
+----------------------------------+------------------------------------------+
| ``presetn`` alone                | Registers, counters and traffic are      |
|                                  | unchanged.                               |
+----------------------------------+------------------------------------------+
