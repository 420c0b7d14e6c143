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
``tests/cases/bench_faults.py``              copies of the RTL with one fault each, and the
                              run that must fail on each (see Faults in
                              copies of the RTL)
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
``conflicts``   2.0 us    alternating conflict priority (9 or 10 edges), one
                          stall per isolated conflict, no RGS hit from
                          sustained conflicts with caching off, link 1 lagging
                          by one to three cycles at six windows, slot reuse
                          after 31 short loads
``illegal``     2.8 us    every error bit, ERROR_TAG after a DUPLICATE or
                          BAD_LENGTH, on both links at one edge, across a clear
                          and across core resets, beats before the first
                          credit, NO_CREDIT on link 0 alone, NO_CREDIT beats
                          up to a core reset
``apb``         52.6 us   every register, RW1C, byte offsets, every unmapped
                          word below 0x080 and every mapped word with one of
                          address bits 7 to 11 set, STALLS and RGS_HITSq,
                          CYCLES past 65,535
``core_reset``  2.4 us    ``rst_n`` in mid-traffic and just before an edge with
                          a dispatch, a credit pulse or a release, an access in
                          the first cycle after release, cached groups across
                          a core reset
``apb_reset``   1.5 us    ``presetn`` alone, during a write and while
                          ``apb_pready`` is high, accesses during and across a
                          core reset
``mixed``       11.7 us   RGS hits per partition, window edges, fills far
                          outside the window, FIFO replacement order with one
                          and with two fills a cycle
==============  ========  =====================================================

Some of the cases need a word of explanation.

* Far fills. With a window of 4 and the head held, the ``mixed`` run sends
  groups 4 to 23, 32 to 35, 64 to 67, 128 to 131 and 252 to 255 ahead of the
  head, then the near groups with caching off. No release may hit, so every
  bit of the distance compare is exercised.
* FIFO order. Twenty groups are cached while the head is held and then
  released one at a time, with RGS_HITSq read after each. Each partition
  must hit on the last D releases alone, with one D in all four partitions
  and 2 <= D <= 16. The test must allow every legal depth, because the
  testbench cannot read ``RGS_DEPTH``. Two passes with the links swapped
  write every entry from both fill ports. A third pass sends groups 2k and
  2k+1 on links 0 and 1 at the same edges, so that every partition caches
  two fills in one cycle, and these must take consecutive entries.
* Paced loads send each partition its quarter from the two links by turns,
  so that every partition's RGS is written from both ports.
* Conflicts with caching off. The ``conflicts`` run sends both links to one
  partition and bank at a time with a window of 0. Every stalled fill head
  then has the next beat waiting in its second buffer entry, and RGS_HITSq
  must not move.
* Cached groups across a core reset. At the end of the ``core_reset`` run
  twenty groups are cached ahead of a held head with a window of 31, which
  leaves every RGS entry valid, and ``rst_n`` is then asserted. After the
  reset the same three slots are loaded again with a window of 0 and
  released. An entry left valid would hit. Its tag and data are those that
  fill port 1 held while the store's clock gates stood open in the reset
  (zero, since the links are idle), so it hits group 0 of slot 0 and shows
  as a data mismatch and in RGS_HITSq.
* NO_CREDIT after a core reset. In the ``illegal`` run link 0 alone sends
  beats before the block has returned any credit, and ERROR and ERROR_TAG
  must show them. Then both links send beats without credit at every edge
  until ``rst_n`` falls, and ERROR must read zero after the reset.
* ``apb_pready`` at a ``presetn``. The ``apb_reset`` run asserts ``presetn``
  after the ``pclk`` edge that raises ``apb_pready`` and before the edge at
  which the master samples it. The port's own gate must take ``apb_pready``
  low at once, which the engine checks at that edge.
* Counter carry. The ``apb`` run ends with 65,600 idle cycles after a
  COUNT_CLEAR, so that CYCLES carries into its upper half and must still
  match the cycles counted between the accesses. The run's watchdog is
  44.5 us longer for this.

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

All ten runs took 3.68 s together in Verilator in the sign-off's bench
check of the top and 3.63 s in that of the partition (runs
``signoff_top`` and ``signoff_part`` below), against the 40 s that the
sign-off allows. The carry stretch of the ``apb`` run adds about 2 s, as
timed with ``make sim``.

Depth regression
----------------

``make sim-depth`` copies the RTL twice, sets the partition's
``RGS_DEPTH`` default to 2 in one copy and 16 in the other, and runs all
ten runs on each. ``vlrb_top`` never overrides the parameter. Both depths
pass with the present testbench, which we ran with the same steps in
folders of our own (``build/bench/depth2`` and ``build/bench/depth16``).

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

We ran the sign-off's bench, coverage and mutant checks on the present
testbench at both levels, one level at a time with two threads::

   signoff run signoff/vlrb_top.toml --only lock,design,bench,coverage,mutants -j 2 --out build/bench/signoff_top
   signoff run signoff/vlrb_part.toml --only lock,design,bench,coverage,mutants -j 2 --out build/bench/signoff_part

Every check that ran passed, and each run ended SIGNOFF PARTIAL because
``--only`` left the others out.

=========  =================  =================  ===============  ===============
Level      Lines              Branches           Mutants, all     Mutants,
                                                                  control
=========  =================  =================  ===============  ===============
top        100% (480 of 480)  100% (189 of 189)  30 of 30 caught  16 of 20 caught
partition  100% (105 of 105)  100% (33 of 33)    29 of 30 caught  19 of 20 caught
bar        90%                90%                26 of 30         14 of 20
=========  =================  =================  ===============  ===============

The runs took 37 minutes at the top and 34 at the partition, while other
jobs ran on the machine. The draw is the one that CI made before (see
below), since neither the RTL nor the seed has changed. An earlier pair of
the same runs, before the ``illegal`` run sent NO_CREDIT beats on link 0
alone, gave the same coverage and left top mutant 26 as a survivor (29 of
30 caught at the top).

Faults in copies of the RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/cases/bench_faults.py`` copies ``rtl/`` once for each fault into a folder of its
own, edits the copy, runs all ten runs on it with ``make sim-all`` and fails
unless the run named for the fault fails. A fault of one instance goes into
a renamed copy of its module that only that instance uses. ``rtl/`` itself
is never edited. We ran ``tests/cases/bench_faults.py --out build/bench/faults``, which
ended with FAULTS CAUGHT:

=======================================================  ========================
Fault                                                    Runs that failed
=======================================================  ========================
APB request address bit 7 stuck at 0                     ``apb``
lane tag loaded while the read stage is idle             all ten
ERROR_TAG hold flag stuck at 1                           ``illegal``
bit 3 of the caching distance stuck at 0                 ``mixed``
RGS write pointer bit 2 inverted                         ``mixed``
RGS entry 14 loaded from port 1 on a port 0 fill         ``credits``,
                                                         ``conflicts``, ``apb``,
                                                         ``mixed``
port 1 head valid kept through a core reset              ``core_reset``,
                                                         ``apb_reset``
RGS entry 4 valid kept through a reset (``u_part0``)     ``core_reset``
two cached fills moving the RGS pointer by one           ``mixed``
second buffer entry always in the window (``u_part2``)   ``conflicts``
``err_no_credit`` of ``u_link0`` never set               ``illegal``
``err_no_credit`` kept through a core reset              ``illegal``
APB port gate synchronizer without ``presetn``           ``apb_reset``
upper half of every counter never incremented            ``apb``
=======================================================  ========================

The first seven answer survivors of an earlier draw, and the next four
answer the CI draw. The last three check the new cases for NO_CREDIT
across a reset, ``apb_pready`` at a ``presetn`` and the counter carry. The
script also runs the faults of the next two sections and prints their
outcome without judging it. It took 3 min 5 s. A copy of the script whose
entry for the RGS entry 4 fault named ``workload`` as the run that must fail
ended with "FAULTS MISSED: rgs_entry4_valid_kept" and exit 1. CI does not
run the script yet.

The CI draw
~~~~~~~~~~~

The mutant check in CI (``make ci``, 1,241 s at the top and 1,263 s at the
partition on 3 cores) left seven survivors at the top and three at the
partition. Four of them now fail a run, as the table above shows: the
valid bit of RGS entry 4 in ``u_part0`` not cleared by the core reset
(mutant 16, ``core_reset``), the window bit of a second buffer entry in
``u_part2`` stuck at 1 (mutant 20, ``conflicts``), ``err_no_credit`` of
``u_link0`` (mutant 26, ``illegal``) and two cached fills moving the RGS
pointer by one (partition mutant 28, ``mixed``). Mutant 26 was listed as a
flag not cleared by the reset, but the mutated netlist holds the flag's
whole next value at 0, so link 0 never reports NO_CREDIT. No run sent a
NO_CREDIT beat on link 0 alone before. The others survived our runs too
and are listed below.

Survivors that no port shows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No port shows these in functional operation, or none in a run of the
sign-off's length. The sign-off did not try them for differences that no
output uses, because the design is too large for that analysis. Each was
also run as a copy of the RTL with ``tests/cases/bench_faults.py`` and passed all ten runs.
The design is not changed to remove them.

* Top mutant 106, ``capture`` of the APB port's own reset synchronizer
  without its reset. After ``presetn`` rises the port gate then opens one
  ``pclk`` edge early, at an edge where the main APB synchronizer still
  holds the ready register in reset, so ``apb_pready`` stays low. Only a
  change of ``test_mode`` during the reset would show it. A gate that loses
  ``presetn`` altogether is caught by ``apb_reset``.
* Top mutant 100, bit 23 of the counters' upper half stuck at 0. It needs
  8,388,608 events. The 65,600 cycles of the carry stretch cost about 2 s
  of simulation, so bit 23 would take about four minutes in one run, far
  beyond the 40 s that the sign-off allows all runs together.
* Top mutant 95 and partition mutant 2, the SRAM models' read enable during
  a write (``fakeram7_64x21`` in the skid queue, ``fakeram7_64x256`` in a
  partition bank). A read in a write cycle changes ``rd_out`` at the edge
  after the write, but every read's data is taken at the edge after its
  read and no later, so no register sees the change. The specification and
  the interface document say nothing of the macros' output during a write,
  so the testbench has no rule to check there.
* Top mutant 109, the skid queue's SRAM enable while idle. An extra read
  changes the macro's output in a cycle after which nothing takes it, since
  the output register only takes data in the cycle after an issued read.
* Partition mutant 97, the reset of ``head_held`` in fill port 1 stuck
  inactive (the sign-off names the reset net by the head clock gate's pin).
  A beat left at the head then leaves during the reset. The top holds
  ``rel_valid`` low and the reset has emptied port 0, so the beat wins its
  bank by the partition's second reset edge, and the partition is in reset
  for at least three. Its fill report and RGS copy are reset away, and its
  bank row is written again by the next fill of that group before any
  release reads it.
  A head valid that keeps its value through the reset is caught by
  ``core_reset`` and ``apb_reset``.
* ``err_no_credit`` following its input through a core reset, which we
  tried as well while reading mutant 26. The input register is cleared at
  the link's first reset edge, so the flag can differ from the design's
  only after the second. ERROR takes its reset from its own register of the
  same synchronized reset and is still in reset then, and the flag is zero
  again at the third edge. The synchronizer holds the reset for at least
  two edges however short the ``rst_n`` pulse, unless ``test_mode``
  changes. A variant of the testbench (not kept) that sent NO_CREDIT beats
  at every edge up to 57 resets, with ``rst_n`` falling at 19 phases of the
  period and held for 1 to 3 edges, found no difference either. A flag that
  keeps its value through the reset is caught by ``illegal``.
* A clock gate's reset term while its enable is low (an earlier draw). Only
  data registers without a reset sit behind the gates (RGS entries, fill
  buffer entries, lane data), and each is loaded again before it is used.
  Two-state runs cannot see the term. The four-state check also passes with
  the term removed, because it judges control outputs only. Lane data then
  stays unknown until the first transfer, which the interface allows.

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
* CYCLES is the only counter that passes 65,535, and no counter passes
  131,071, so the carry into the upper half is exercised once and for one
  counter only.
* The carry stretch more than doubles the cycles that the ten runs
  simulate, and the sign-off's gate-level runs will take longer by about as
  much.
* ``test_mode`` stays low in every run. Top mutant 106 differs from the
  design only when it changes during a reset.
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
* At the partition level the sign-off puts each mutant into the
  ``vlrb_part`` module, which all four instances use, so a fault counts as
  caught when any one partition shows it.
* ``tests/cases/bench_faults.py`` runs with ``make bench-faults`` and in
  ``make signoff``, but not in CI, because it builds the testbench once for
  each of its 22 faults.
