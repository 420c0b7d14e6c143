Protocol models
===============

The link credit and slot protocol and the fill to release pipeline are checked
in two Murphi models with the rumur model checker, at the smallest size at which
requests collide: 2 slots, 2 groups a slot, 2 quarters a group (so 2
partitions), 2 links with 2 credits and 2 skid queue entries each, and an RGS
depth of 2. ``make model`` builds both models in ``build/model/`` and runs them
on 4 threads. It fails on any error, on a counterexample, on a run longer than
five minutes, and on a log without rumur's ``No error found.`` line and state
count. ``make model-faults`` (or ``make model-fault-SWITCH`` for one) puts back
each forbidden case in turn and requires a counterexample that stops on the
expected check. Neither target runs in CI.

Link protocol model
-------------------

``model/link_protocol.m`` holds the messages between the vector sequencer, the
memory side, the two link partners and the block:

- dispatch of a load into the tail slot, with a length of 1 to 4 quarters, and
  the memory requests for its quarters;
- a beat from a partner that holds a credit, for any requested quarter, on
  either link;
- the skid queue, whose entries leave in any order, each one owing a credit;
- the fill of a quarter (crossbar, fill port and bank write in one step), which
  sets its bitmap bit;
- credit pulses back to the partner, and the start credits after reset;
- the release of the head group once all its quarters are present;
- the core reset, asserted once at any point after power-up, with the partners
  clearing their credit counts and the memory side dropping every response
  requested before it.

A message that the receiving state does not expect stops the check: a beat for
a free slot, a beat past the slot length, a beat without a free skid entry, a
second fill of a quarter in one allocation, and a credit pulse that reaches a
partner in reset. The checks are:

- the credits that a partner holds or will be sent never exceed the free skid
  entries, and none is lost;
- every release is the oldest allocation's next group, and every quarter in it
  holds the data of the current occupancy of the slot (a generation bit that
  the observer flips at each allocation and never resets);
- no deadlock, which rumur reports for a state in which no rule changes the
  state.

The reset rule is limited to one use, because a reset is always possible and
would otherwise hide a stuck state from the deadlock search. After the reset the
model reaches every state that it reached after power-up, apart from the
generation bits, so the stuck-state search covers both.

Release pipeline model
----------------------

``model/release_pipeline.m`` is the fill to release pipeline cycle by cycle.
One rule is one clock edge, and every register is computed from the values
before the edge. It contains:

- per link the input register, the skid queue with bypass, the two-cycle queued
  read path (read issue, SRAM output, output register) and credit return;
- the crossbar registers, one for each link and partition;
- per partition the two fill port buffers with registered ready, bank
  arbitration (release read first, then alternating fills), four bank rows, the
  RGS with FIFO replacement and the window test against the registered head,
  the done reports, the release register, the compare and read stage and the
  lane output;
- the bitmaps, release select with lane ready, slot allocation and reuse.

The scaled hash is bank = group xor slot and row = slot. The RGS window is 2 of
the 4 tags. The inputs in each cycle are whether each partner sends its next
beat, lane ready, and a hold on the link output stages (see below). The checks
are:

- the lane output of every release carries the data of that (slot, group) from
  the occupancy that was released, in allocation order, with the same tag on
  every valid lane;
- the link output stage, which feeds the crossbar registers, is never loaded
  twice in one cycle, and no skid queue or fill port buffer overflows;
- no two valid RGS entries carry one tag, and no quarter is reported twice;
- no deadlock, with the same test.

Runs
----

Both models were run with ``make model`` on 4 threads.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - link protocol
     - 5,135,405
     - 26,456,678
     - 59 s
     - no error found
   * - release pipeline
     - 3,523,008
     - 18,062,624
     - 154 s
     - no error found

Each fault run uses one thread, so that its trace is the same every time.

.. list-table::
   :header-rows: 1

   * - Switch set to false
     - Model
     - Stops on
     - Trace
     - States
   * - ``CREDIT_START_WAITS``
     - link protocol
     - credit pulse reached a partner in reset
     - 3 steps
     - 58
   * - ``PARTNERS_CLEAR_CREDITS``
     - link protocol
     - partner credits never exceed the free skid entries
     - 5 steps
     - 265
   * - ``MEMORY_DROPS_STALE``
     - link protocol
     - beat for a free slot
     - 8 steps
     - 2,361
   * - ``RGS_READ_IN_COMPARE_CYCLE`` (design review, fault 1)
     - release pipeline
     - lane carries the data of another group
     - 10 steps
     - 30,139
   * - ``RGS_CLEAR_ON_HIT`` (design review, fault 2)
     - release pipeline
     - no two valid RGS entries carry one tag
     - 12 steps
     - 107,155
   * - ``BYPASS_WAITS_FOR_READ`` (design review, fault 8)
     - release pipeline
     - link output stage loaded twice in one cycle
     - 6 steps
     - 1,508

Counterexamples and bench cases
-------------------------------

Each trace below is the fault run's own. The testbench run named with each
holds a directed case for the same hazard, at full size, written from the
plan's design review. The traces themselves are not replayed step by step in
the testbench, because the model's sizes (2 slots, 2 groups, 2 quarters)
differ from the design's. The compare-and-read case needs a store of depth
2 to wrap, so it runs in the depth regression at ``RGS_DEPTH`` 2.

Credit start before the partner counts (``core_reset``, a partner that leaves
reset late):

- The core leaves reset while partner 0 is still in reset.
- Link 0 sends its first start credit, which reaches a partner that is not
  counting and is lost.

Partner that keeps its credits (``credits``, overflow assertion, and
``core_reset``):

- Partner 0 leaves reset and counts one start credit.
- The core is reset, and the partner keeps that credit while the block owes
  both start credits again, so the partner can hold 3 credits for 2 entries.

Stale response after a core reset (``core_reset``, stale responses held back
across the reset, and ``illegal``):

- Slot 0 is dispatched with one quarter, and the core is reset before the
  response comes back.
- After the reset partner 0 counts a start credit and sends the old response,
  which reaches the block for a free slot.

Compare and read in different cycles (``conflicts``, depth 2 with link 1 behind
link 0):

- Slot 0 (one quarter) is cached in partition 0, entry 0, and the RGS pointer
  moves to entry 1.
- Slot 1 (three quarters, group 0 on link 0 and group 1 on link 1) sends
  (1,0,0) and (1,1,0) in the same cycle.
- The release of (0,0) hits entry 0 in the cycle in which both fills are
  written: port 0 takes entry 1 and port 1 wraps to entry 0.
- The read one cycle later takes entry 0, so lane 0 carries (1,1) under the
  tag (0,0).

No clear on hit (``conflicts``, slot reuse):

- Slot 0 (one quarter) is cached in partition 0, entry 0. Slot 1 (one quarter)
  arrives outside the window and is not cached.
- The release of (0,0) hits entry 0, which stays valid.
- Slot 0 is dispatched again. With the head back at slot 0 its new (0,0) is
  inside the window and is written into entry 1, so two valid entries carry the
  tag (0,0). Had it arrived outside the window, the release would have read the
  old data.

Bypass as soon as the queue count is zero (``credits``, a backlog that drains
with the next beat one cycle later):

- Link 0 carries (0,0,0) of slot 0 into its output register, which is held for
  one cycle.
- Slot 1 (three quarters) is dispatched and (1,0,0) arrives, so it is queued.
- In the next cycle its read is issued, the queue count drops to zero and the
  output register moves on.
- (1,0,1) arrives one cycle after the read. It is let through the bypass in the
  same cycle in which the queued beat leaves the SRAM output, and both load the
  output register at one edge.

What we had to decide
---------------------

The models need rules that the specification does not fix yet. It must state
each of them:

- A credit is owed when a beat leaves the skid queue (its read is issued) or
  takes the bypass, and the pending count sends at most one pulse a cycle.
- "No queued beat on its way out" means that the SRAM output stage of the queue
  holds no beat. In the cycle in which that beat moves to the output register,
  an arriving beat still goes into the queue.
- The partners clear their credit counts on ``rst_n``, the memory side drops
  every response requested before it, and the sequencer and the lanes forget
  every load dispatched before it.
- The block returns its start credits only when the partner counts them. The
  design meets this with the 16-cycle wait, so the rule on the partner (counting
  16 cycles after ``rst_n`` is released) is the only guarantee, and it must be
  stated as a requirement on the partner.
- A release that hits an RGS entry clears it at the compare edge, and a fill
  written into that entry at the same edge wins. Two fills in one cycle take
  consecutive entries, port 0 first. The window test uses the registered head
  that is sent on ``rel_head``.
- Only a conflict between the two fill heads changes the port that wins the
  next conflict. A fill held back by a release read does not.
- ``fillK_ready`` is registered from the buffer occupancy after the edge: high
  when at most one entry is held.
- Release select counts the done reports of its own cycle.

What the models found
---------------------

Both models pass at the stated size. Each of the six switches gives a
counterexample, listed above. The pipeline model also showed that a slot can be
dispatched again before the partitions have read its last group: the slot is
free at the release select edge, but the bank row is read two cycles later,
after the partition's release register. A first version of the model, which
dropped the slot's bank rows at the new dispatch, failed on that read. The
design is safe because a fill of the new occupancy needs at least four edges
from the link pins to its bank write. The specification must keep the fill path
from the pins to the bank write longer than the path from release select to the
bank read.

What the models leave out
-------------------------

Larger configurations were stopped at the five-minute limit: loads of 1 to 3
quarters in the pipeline model (about 6.5 million states), loads of up to 4
quarters (over 10 million), and free beat order within a link (over 12
million). A first version of the link protocol model, with the input register,
crossbar register and fill port as separate steps, ran 30 minutes without
finishing, and a liveness property on it took longer than the limit to prove.
The models as run leave out:

- The APB side and ``presetn``. Registers, counters and the clock crossing are
  covered by the testbench runs ``apb`` and ``apb_reset``.
- The 16-cycle credit wait, which is the abstract rule above.
- The drop-and-count handling of illegal beats and ``ERROR``/``ERROR_TAG``. In
  the models an illegal beat is an error.
- In the link model, the pipeline timing, which is the other model's job. One
  core reset after power-up.
- In the pipeline model, reset. The partners start with their credits.
- Loads of 2 and 4 quarters. Loads have 1 or 3 quarters, so partition 1 only
  ever receives group 0. Partition 0 has the same logic and sees both groups.
- Beat order within a link. Each link returns its beats in request order, and
  group g of a slot goes on link (g + r) mod 2, with r chosen at dispatch. The
  order between the links is free, and the link model keeps free order within a
  link.
- Skid queue bank collisions and swapped pairs. The queue is first in, first
  out.
- A back-up from the fill ports into a skid queue. At this size a link never
  carries enough beats for it, so a hold input on the link output stages stands
  for a crossbar register that is busy with beats of other slots.
- The input register and the credit pulse register as separate stages, so a
  partner can use a returned credit a cycle sooner than in the design.
- The lane ready pipeline and the lane output register, which are pure delays.
  The 6-cycle lane ready rule and ``laneQ_last`` are checked by the testbench
  (``random`` and ``lengths``).
- Dispatch timing. A dispatch is taken between two clock steps, so its slot is
  allocated a cycle earlier than in the design.
- Element data and partial quarters. Data is the (slot, group) that it belongs
  to and a flag for the current occupancy.
- ``stat_stall``, ``stat_rgs_hit`` and the counters.
