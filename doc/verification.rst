=================
VLRB verification
=================

One self-checking testbench, ``vlrb_tb``, drives ``vlrb_top`` through its
pins only, with the four partitions in place. The partition's sign-off
uses the same testbench and judges ``u_part0`` where it stands.

Testbench
---------

The testbench plays the sequencer, both memory link partners, the lanes
and an APB master, and it predicts every output with a reference model.

============================  ===============================================
File                          Contents
============================  ===============================================
``tb/vlrb_tb.sv``             clocks, resets, the pin engine, the traffic
                              generators, the APB master and the ten runs
``tb/vlrb_model.sv``          reference model: slot occupancy, release head,
                              the block's view of the partners' credits,
                              ERROR, ERROR_TAG, counters and STATUS
``tb/vlrb_load.sv``           one occupancy of a slot: length, data of each
                              quarter, which quarters arrived and when
``tb/vlrb_link_partner.sv``   one link partner: credit count, the beats it
                              holds, the order in which it sends them
``tb/vlrb_beat.sv``           one beat waiting at a partner
``tb/cells/``                 a behavioural model of the kit's clock gate
============================  ===============================================

The engine acts twice in each core cycle. At every edge with ``rst_n``
high it commits what the block did at that edge (credit pulses, beats
taken, the dispatch handshake, lane transfers) into the model. A quarter of
a period later it drives the inputs for the next edge. A test runs between
the two, so it never races the engine.

The model follows the VLRB specification and the VLRB interface document
and holds no copy of the block's pipeline. It takes each beat as
the link sees it (no credit, unallocated, past the length, duplicate or
legal) and predicts each release from the head: which buses are valid, the
tag, ``laneQ_last`` and the data. It knows nothing of the pipeline inside,
so a release is accepted at any edge that the lane-ready rule allows.

These checks run at every edge of every run:

* No ready, valid or credit port is high at an edge while ``rst_n`` is low,
  and ``apb_pready`` is low at every ``pclk`` edge while ``presetn`` is low.
* No credit pulse comes within 16 edges of the reset release, and no
  partner ever holds more than the 128 entries of its skid queue.
* ``disp_slot`` is the model's tail slot at each dispatch.
* Every release matches the model: valid buses, tag, last, data (except for
  a group with a duplicate quarter), at least 9 edges after its latest beat,
  and with ``lane_ready`` high exactly 6 edges before it.
* Between transfers ``laneQ_last`` is low and ``laneQ_tag`` and
  ``laneQ_data`` keep their last transfer's values (zero tag after a core
  reset).
* A slot is offered again only while at most four groups of its previous
  load are still between release select and the lanes.

In the windows of the ``random`` run that are marked exact, every complete
head must also leave exactly 6 edges after ``lane_ready`` was high.

Runs
----

The runs and the cases each covers are listed in the VLRB specification,
section Verification. The table below gives what each run checks beyond
the engine, and its length in simulated time.

==============  ========  =====================================================
Run             Time      Checks of its own
==============  ========  =====================================================
``workload``    2.1 us    stall and fill figures, CYCLES over the window,
                          counters, ERROR
``random``      0.8 us    6-cycle lane-ready latency on every release while
                          ``lane_ready`` toggles
``lengths``     2.2 us    9-cycle fill-to-lane latency, 32 slots in flight, a
                          dispatch of the slot after next at each edge around
                          the head leaving its slot
``credits``     2.2 us    credit exhaustion, idle credit count, backlogs
                          draining while single beats follow, a partner that
                          keeps 40 credits across a reset
``conflicts``   1.7 us    alternating conflict priority (9 or 10 edges), one
                          stall per isolated conflict, link 1 lagging by one to
                          three cycles at six windows, slot reuse after 31
                          short loads
``illegal``     2.3 us    every error bit, ERROR_TAG after a DUPLICATE or
                          BAD_LENGTH, on both links at one edge, across a clear
                          and across core resets, beats before the first credit
``apb``         8.0 us    every register, RW1C, byte offsets, every unmapped
                          word below 0x080 and every mapped word with one of
                          address bits 7 to 11 set, STALLS and RGS_HITSq
``core_reset``  1.6 us    ``rst_n`` in mid-traffic and just before an edge with
                          a dispatch, a credit pulse or a release, an access in
                          the first cycle after release
``apb_reset``   1.5 us    ``presetn`` alone and during a write, accesses during
                          and across a core reset
``mixed``       8.5 us    RGS hits per partition, window edges, fills far
                          outside the window, FIFO replacement order
==============  ========  =====================================================

Three of the cases need a word of explanation.

* Far fills. With a window of 4 and the head held, the ``mixed`` run sends
  groups 4 to 23, 32 to 35, 64 to 67, 128 to 131 and 252 to 255 ahead of the
  head, then the near groups with caching off. No release may hit, so every
  bit of the distance compare is exercised.
* FIFO order. Twenty groups are cached while the head is held and then
  released one at a time, with RGS_HITSq read after each. Each partition
  must hit on the last D releases alone, with one D in all four partitions
  and 2 <= D <= 16. The test must allow every legal depth, because the
  testbench cannot read ``RGS_DEPTH``. Two passes with the links swapped write every
  entry from both fill ports.
* Paced loads send each partition its quarter from the two links by turns,
  so that every partition's RGS is written from both ports.

Sustained workload
~~~~~~~~~~~~~~~~~~

The ``workload`` run dispatches loads of 256 elements as fast as slots free
up, keeps both links saturated and the lanes ready, and measures over
1,500 cycles after a 300-cycle start.

The memory side splits each group's four quarters two to a link at random.
Each link sends its beats in order of a rank, which is the beat's place on
that link plus a random lag of up to 7 places. With two beats of a group on
each link, a beat can come back up to about four groups late. Before this
order was adopted the run sent quarters 0 and 2 on link 0 and 1 and 3 on
link 1 in strict order, which gave a stall figure of exactly zero.

The stall figure depends on this order. We ran three lags and one
unbounded order at depth 16:

===================================================  ==============
Return order                                         fill_stall_pct
===================================================  ==============
lag of up to 3 places (about two groups)             1.002
lag of up to 7 places (about four groups), adopted   1.628
lag of up to 15 places (about eight groups)          4.571
random pick from each link's next 8 beats,           14.402
quarters fixed to links
===================================================  ==============

The last order can hold a beat back for many cycles, so that fills arrive
more than 12 groups ahead of the head and are not cached. Their releases
then read the banks, and those reads block fills. That order was not
adopted.

Figures
-------

The figures below come from ``make sim-all`` and ``make sim-depth`` on the
current RTL, and from the sign-off's bench check, which runs the same
testbench in Verilator. The two simulators draw different random streams,
so the stall figure differs between them.

==========================  ==========  ==========  =========  ================
Figure                      Depth 16    Depth 16    Depth 2    Limit
                            (make)      (sign-off)
==========================  ==========  ==========  =========  ================
``fill_stall_pct``          1.628       1.315       13.651     5 (15 at depth
                                                               2)
``fills_per_cycle``         2.0000      2.0000      2.0000     at least 1.9
``fill_to_lane_cycles``     9           9           9          10
``ready_to_lane_cycles``    6           6           6          7, fixed for all
==========================  ==========  ==========  =========  ================

All ten runs took 1.60 s together in Verilator in the sign-off's bench
check, against the 40 s that the sign-off allows.

Depth regression
----------------

``make sim-depth`` copies the RTL twice, sets the partition's
``RGS_DEPTH`` default to 2 in one copy and 16 in the other, and runs all
ten runs on each. ``vlrb_top`` never overrides the parameter. Both depths
pass.

Four-state reset check
----------------------

``make xcheck`` runs ``tests/xcheck_tb.sv`` in the simulator's four-state
mode. Every register and input starts unknown. Both resets are
asserted, the valids and selects settle during the resets, and
``presetn`` and ``rst_n`` are released at different times. Data inputs stay
unknown except while they are offered. The testbench then reads a
register, dispatches a one-quarter load, sends its beat and releases it.
From the release of each reset onwards, in the middle of every cycle of its
own clock, none of these may be unknown: ``disp_ready``, ``disp_slot``,
``rspK_credit``, ``laneQ_valid``, ``laneQ_last``, ``laneQ_tag``,
``apb_pready``, ``apb_pslverr``, ``scan_out``, and ``apb_prdata`` while
``apb_pready`` is high.

``make xcheck-fails`` removes the reset of the partition's lane tag register
from a copy of the RTL (``tests/cases/drop_lane_tag_reset.sh``) and passes
only if the check reports ``laneQ_tag`` unknown and ends with its own
verdict. Both targets fail on a missing file, a crash, a time-out or a
missing verdict line. Both pass on the current RTL.

Mutants and coverage
--------------------

The sign-off's mutant check passed at both levels before the changes
above. Top-level coverage was measured on the present testbench, and the
partition's before the changes.

=========  ================================  ==================================
Level      Mutants                           Coverage
=========  ================================  ==================================
top        passed: 1 survivor of 30 drawn    passed: lines 99.58% (478 of 480),
           over all modules, 6 of 20 in      branches 99.47% (188 of 189)
           control logic
partition  passed: 4 survivors               passed
=========  ================================  ==================================

The line and branch that coverage misses are the counters' carry into their
upper half (see below). The ``lengths`` case of a dispatch at the edge the
head leaves its slot was added for the two branches of release select that
the first coverage run reported.

The mutant check has not been run again on the present testbench. Each
survivor that a port can show now has a test. We checked each of these
tests against a hand-edited copy of the RTL with that fault in it:

==============================================  ============================
Survivor                                        Run that now fails
==============================================  ============================
APB request address bit 7 stuck at 0            ``apb`` (0x080 reads ID)
lane tag loaded while the read stage is idle    every run (idle lane check)
ERROR_TAG hold flag stuck at 1                  ``illegal`` (beat error
                                                after BAD_LENGTH)
bit 3 of the caching distance stuck at 0        ``mixed`` (far fills)
RGS write pointer bit 2 inverted                ``mixed`` (FIFO order)
RGS entry 14 not loaded by a port 0 fill        ``mixed``, ``apb`` (paced
                                                loads)
port 1 head entry without its reset             ``core_reset``,
                                                ``apb_reset``
==============================================  ============================

The last of these fails with the testbench as it was before these changes
too. The top level's RTL has changed since that mutant run.

Survivors that remain
~~~~~~~~~~~~~~~~~~~~~

No port can show these in a short run, and the design is not changed to
remove them.

* Counter bit 23 needs 8,388,608 events. No run reaches even 65,536, so the
  carry flag into the upper half of every counter is never set, which is
  also what coverage misses. An idle stretch of 66,000 cycles
  took 4.2 s of RTL simulation. We left it out to keep gate-level and
  mutant runs short.
* The SRAM models' read enable during a write. A read in a write cycle
  changes ``rd_out`` at the edge after the write, but every read's data is
  taken at the edge after its read and no later, so no register sees the
  change.
* The skid queue's SRAM enable while idle. An extra read changes the
  macro's output in a cycle after which nothing takes it, since the output
  register only takes data in the cycle after an issued read.
* A clock gate's reset term while its enable is low. Only data registers
  without a reset sit behind the gates (RGS entries, fill buffer entries,
  lane data), and each is loaded again before it is used. Two-state runs
  cannot see the term. The four-state check also passes with the term
  removed, because it judges control outputs only. Lane data then stays
  unknown until the first transfer, which the interface allows.

Responses from before a core reset
----------------------------------

The link partners drop every response still owed when ``rst_n`` is
asserted, as the specification requires of the memory side. Every beat
carries the count of core resets seen when it was requested, and the
testbench fails if a beat sent after a reset was requested before it. The
``core_reset`` run holds one response of slot 0 for 400 edges across its
first reset. A copy of the testbench whose partner keeps what it owed
fails that run with "link 0 sent tag 0x016, requested before the last core
reset". The block itself cannot tell such a beat from a legal one, so this
checks the rule at the link, not a function of the block.

Survivors of the latest draw
----------------------------

The mutant check in CI passed at both levels on the current testbench
(``make ci``, 1,241 s at the top and 1,263 s at the partition on 3 cores),
and its draw left these survivors, which still need better tests:

* top: an RGS entry's valid bit not cleared by the core reset
  (``rgs``, entry 4 of ``u_part0``); a case that leaves cached groups in
  the store across a core reset and then releases the same tags would show
  it.
* top: the window bit of a fill buffer's second entry stuck at "in the
  window" (``fill_arb``, ``u_part2``).
* top: ``err_no_credit`` of link 0 not cleared by the core reset
  (``link_rx``).
* top: the counter carry into bit 23, the 64x21 model's read enable during
  a write, the reset of the APB port's own reset synchronizer, and the skid
  queue's SRAM enable while idle, as in the earlier draw.
* partition: two cached fills in one cycle moving the RGS pointer by one
  (``rgs``), the 64x256 model's read enable during a write, and the head
  entry's reset behind its clock gate (``fill_arb``).

Weaknesses
----------

* The testbench cannot know ``RGS_DEPTH``. The FIFO test accepts any depth
  from 2 to 16 that is the same in all partitions, so a store that keeps
  fewer entries than its parameter says would pass it.
* The stall figure rests on the testbench's own return order (see the table
  above) and on the simulator's random stream.
* ``fills_per_cycle`` reads 2.0000 in every run at both depths. The skid
  queues absorb every stall at this load, so the figure does not tell one
  design from another.
* No run sets a counter's upper half (see above).
* The APB clock keeps one phase (1.3 ns after the core clock) and one ratio,
  so the handshake meets only a few phase relations.
* Three collisions that the interface defines are not forced: an ERROR
  clear and a new error of that kind at one edge, a COUNT_CLEAR write and
  counted events at one edge, and a reset release in every phase of an APB
  access.
* The idle lane check skips the first 3 edges after a core reset, and lane
  data is not checked after a reset until the bus's first transfer.
* The released data of a group with a duplicate quarter is not checked,
  because the specification leaves it undefined.
* The four-state check drives one short traffic pattern and is shown to fail
  for one missing reset only.
* The partition's mutant and coverage checks draw only from ``u_part0``.
