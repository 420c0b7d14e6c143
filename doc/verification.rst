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

===============================  ============================================
File                             Contents
===============================  ============================================
``tb/vlrb_tb.sv``                clocks, resets, the pin engine, the traffic
                                 generators, the APB master, the ten runs
                                 and one probe
``tb/vlrb_model.sv``             reference model: slot occupancy, release
                                 head, the block's view of the partners'
                                 credits, ERROR, ERROR_TAG, counters and
                                 STATUS
``tb/vlrb_load.sv``              one occupancy of a slot: length, data of
                                 each quarter, which quarters arrived and
                                 when, and the data released
``tb/vlrb_link_partner.sv``      one link partner: credit count, the beats
                                 it holds, the order in which it sends them
``tb/vlrb_beat.sv``              one beat waiting at a partner, and the edge
                                 at which it was sampled
``tb/cells/``                    a behavioural model of the kit's clock gate
``tests/cases/bench_faults.py``  copies of the RTL with one fault each, and
                                 the run that must fail on each (see Faults
                                 in copies of the RTL)
===============================  ============================================

The engine acts twice in each core cycle. At every edge with ``rst_n``
high it commits what the block did at that edge (credit pulses, beats
taken, the dispatch handshake, lane transfers) into the model. A quarter of
a period later it drives the inputs for the next edge. A test runs between
the two, so it never races the engine. A fall of ``rst_n`` resets the model
and the partners at once, even when the pulse ends before the next edge,
because the block's synchronizers clear on any pulse.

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
                          counters, ERROR, and with plusargs the mean stall
                          figure of many windows against a limit
``random``      0.8 us    6-cycle lane-ready latency on every release while
                          ``lane_ready`` toggles
``lengths``     2.2 us    9-cycle fill-to-lane latency, 32 slots in flight, a
                          dispatch of the slot after next at each edge around
                          the head leaving its slot
``credits``     2.2 us    credit exhaustion, idle credit count, backlogs
                          draining while single beats follow, a partner that
                          keeps 40 credits across a reset
``conflicts``   6.6 us    alternating conflict priority (9 or 10 edges), one
                          stall per isolated conflict, no RGS hit from
                          sustained conflicts with caching off, link 1 lagging
                          by one to three cycles at six windows, slot reuse
                          after 31 short loads, the window of a group in the
                          second buffer entry while the head moves
``illegal``     7.8 us    every error bit, ERROR_TAG after a DUPLICATE or
                          BAD_LENGTH, on both links at one edge, across a clear
                          and across core resets, beats before the first
                          credit, NO_CREDIT on link 0 alone, NO_CREDIT beats
                          up to a core reset, a copy of a quarter around its
                          group's release and the slot's next occupancy
``apb``         55.7 us   every register, RW1C, byte offsets, every unmapped
                          word below 0x080 and every mapped word with one of
                          address bits 7 to 11 set, STALLS and RGS_HITSq,
                          CYCLES past 65,535, STATUS around releases with all
                          32 slots in use and in traffic, ``disp_ready`` after
                          a full block frees its tail slot
``core_reset``  2.4 us    ``rst_n`` in mid-traffic and just before an edge with
                          a dispatch, a credit pulse or a release, an access in
                          the first cycle after release, cached groups across
                          a core reset
``apb_reset``   27.3 us   ``presetn`` alone, during a write and while
                          ``apb_pready`` is high, accesses during and across a
                          core reset, 380 single accesses against ``rst_n``
                          pulses, partly at a core period of 714 ps
``mixed``       14.9 us   RGS hits per partition, window edges, fills far
                          outside the window, FIFO replacement order with one
                          and with two fills a cycle, the window of a group
                          at the buffer head while the head moves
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

The window on a moving head
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fill is cached only if its group passes the window test both as the beat
enters its fill buffer entry and in its first cycle at the buffer head (VLRB
specification, section Recent-group store). The two tests differ only for
a group at the window's edge while the head moves. Before the cases below,
two fault copies that break the entry test alone passed every run: bit 3 of
the caching distance stuck at 0, and the window bit of the second buffer
entry of ``u_part2`` stuck at 1.

Each case dispatches three slots of 256 elements with caching off and the
lanes held, so that the head H is group 0 of the first slot. H is filled,
and H + 1 as well where two releases follow. CONFIG then takes the window W,
and group H + d is sampled at edge m on both links, each for its own
partition. ``lane_ready`` is high at one or two edges, so that release
select moves the head at known edges. From the pipeline table of the
specification, the entry test at m + 3 sees the head that release select
left at m + 1, and the test at the buffer head sees the head left one edge
before the group's first cycle there. The testbench predicts from this
whether each partition caches the group. After a drain with caching off,
RGS_HITSq must have risen by one where the group was cached and stayed put
everywhere else. The testbench also checks the sampling edges and the
release select edges that the prediction rests on.

=============  ==  ==  ==============  ========================  ======
Run            W   d   Head moves at   Group waits in            Cached
=============  ==  ==  ==============  ========================  ======
``mixed``      4   4   m + 1           head entry                yes
``mixed``      4   4   m + 2           head entry                no
``mixed``      12  12  m + 2           head entry                no
``conflicts``  4   4   m + 1, m + 2    second entry, one cycle   yes
``conflicts``  12  13  m + 1, m + 2    second entry, one cycle   no
=============  ==  ==  ==============  ========================  ======

In the ``conflicts`` cases a beat for the bank of H goes one edge ahead of
the group on the same link. It meets the bank read of H's release in its
first cycle at the buffer head, so the group waits one cycle in the second
entry, and STALLS must rise by exactly one. The ``mixed`` cases run on two
pairs of partitions, and the ``conflicts`` cases on every partition from
each link, so that both fill ports of every partition are tried.

A hit is predicted only with a window of 4, because the partition limits
its window to 2 x ``RGS_DEPTH`` and the testbench cannot read the depth.
With a window of 12 the group fails the entry test at every depth. A
partition that caches it anyway hits on the group's release, which only
RGS_HITSq shows, since the store holds the right data.

We ran ``tests/cases/bench_faults.py`` on the current RTL and testbench, and
it ended with FAULTS CAUGHT. The distance fault failed ``mixed`` (RGS_HITS0
to RGS_HITS3 rose by one in the window 12 cases) and ``conflicts``. The
second entry fault failed ``conflicts`` in both cases of a window of 12
that use ``u_part2``, once from each link. Both faults also failed their
runs with the simulator seeds 2 and 31 (``+verilator+seed+N``), and the
RTL itself passed ``conflicts`` and ``mixed`` with seeds 2 to 10, and at
depth 2 with seeds 3 to 6.

Late duplicates
~~~~~~~~~~~~~~~

In each case of the ``illegal`` run slot s holds one group of two quarters,
both written, and ``lane_ready`` is high at one edge n alone. Release select
then takes the group at edge r = n+2 and frees the slot. A second copy of
quarter (s, 0, 0) with other data is sampled at one edge from r-4 to r+1, on
link 0 and then on link 1. ERROR must read DUPLICATE alone, and the
testbench checks the copy's sampling edge and the release select edge.

Slot s is then taken again after 31 loads of one element. Their beats are
sent while the lanes hold their head, so only the first two are cached in
partition 0. A copy cached after its group's release would therefore still
be in the store at depth 16, and the new group 0 would read it. The new
occupancy must release its own data, and ERROR must stay clear.

Two more cases, one on each link, send the copy at r-2 right behind a beat
of another load for partition 0. That beat meets the bank read of the
release at r-1, whose group was filled with caching off, and waits one
cycle, so the copy waits in the fill port's second buffer entry. STALLS
must rise by exactly one.

On the RTL of commit ``f9a3026`` the two cases at r-2 and the two behind
another beat fail, and lane bus 0 carries the OR of the new quarter and the
copy (``make sim TEST=illegal``, and a copy of the testbench that ran each
case alone). The other cases pass there too, because a copy cached by r+1 is
cleared by the release's compare and a later one lies outside the window.

STATUS with every slot in use
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench cannot choose the core cycle that executes a read, so the
``apb`` run holds every STATUS read to a rule. Slots in use must equal the
tail slot less the head slot, mod 32, and must be 0 or 32 when the two are
equal.

The run fills all 32 slots with one-group loads, sends every beat and keeps
a 33rd load waiting at the sequencer. In each of 32 trials a STATUS read is
started and ``lane_ready`` is high at one edge, which frees the head slot at
release select edge r. The edge moves by one core cycle a trial over 16
cycles around the read, twice, so that some read executes in the cycle
after r. The run then makes 48 reads back to back while one-group loads
come and go at random with ``lane_ready`` high half of the time.

Each trial also finds the first edge after r at which the sequencer samples
``disp_ready`` high. It is r+2 in every trial (``disp_ready_after_free``),
as the VLRB interface document gives in section Dispatch, and the run fails
on any other edge.

On the RTL of commit ``f9a3026`` reads 6 and 22 of the trials returned
0x000A0B20 and 0x001A1B20, 32 slots in use with the head slot one past the
tail slot, and reads in traffic failed as well (``make sim TEST=apb``).

APB accesses against core resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the end of the ``apb_reset`` run the testbench makes 380 single
accesses, each against one ``rst_n`` pulse, with both clocks running. Writes
go to CONFIG and reads to ID, by turns. Each access is classed by where its
pulse fell, with p1, p2 and p3 the first three ``pclk`` edges after ``rst_n``
rises, and must complete as the table gives.

=============================================  ================================
Case                                           Completion
=============================================  ================================
the access completed before ``rst_n`` fell     normal
``apb_pready`` was high when ``rst_n`` fell    normal, or ``apb_pslverr`` and
                                               zero
``rst_n`` fell after the setup edge, with      ``apb_pslverr``, zero, no effect
``apb_pready`` low
``rst_n`` was low at the setup edge            ``apb_pslverr``, zero, no effect
the setup edge is p1                           ``apb_pslverr``, zero, no effect
the setup edge is p2                           ``apb_pslverr`` and no effect, or
                                               normal with its effect
the setup edge is p3 or later                  normal, with its effect
=============================================  ================================

After each write CONFIG is read back. It must hold its reset value 12, or
the written value after a normal completion at p2 or later. A write
completed before the fall is undone by the reset.

The pulses last 0.3, 0.83 and 2.1 ns and 10 and 30 core periods, and fall
every 0.8 ns from 16 ns before the setup edge to 26 ns after it. The cases
first found come before them:

* a write of 15 with ``rst_n`` low from 2.96 ns before its setup edge for
  736 ps
* reads whose setup edge lies inside a pulse of 0.83 ns
* a write of 13 whose setup edge comes 1.6 ns before a pulse of 0.87 ns
* writes at p2 after a pulse of 10 core periods that rises at ten phases
  from 53 ps to 2.3 ns before p1

The run then sets the core period to 714 ps and the ``pclk`` period to
4.998 ns. It repeats a read against a 40 ns pulse that falls 10.1 ns after
its setup edge, and sweeps pulses of 0.4 and 1.3 ns and 10 core periods
every 1.3 ns. Both periods return to their values before the run goes on.

Both edges of a pulse are kept at least 4 ps from every clock edge, so that
the testbench never races a synchronizer. The run fails if a class is never
met. It prints the count of each class, which ``make sim-all`` gave on the
current RTL as follows.

=============================================  ==============  ==============
Case                                           676 ps, pclk    714 ps, pclk
                                               5 ns            4.998 ns
=============================================  ==============  ==============
the access completed before ``rst_n`` fell     5 normal        3 normal
``apb_pready`` was high when ``rst_n`` fell    35 normal       12 normal
``rst_n`` fell after the setup edge            126 refused     46 refused
``rst_n`` was low at the setup edge            34 refused      8 refused
the setup edge is p1                           25 refused      11 refused
the setup edge is p2                           15 normal, 20   7 normal, 4
                                               refused         refused
the setup edge is p3 or later                  20 normal       9 normal
=============================================  ==============  ==============

The writes at p2 after a pulse of 10 core periods complete with
``apb_pslverr`` at nine of the ten phases and normally at the last, on the
current RTL and on that of commit ``f9a3026`` alike. Both outcomes are
allowed at p2.

On the RTL of commit ``f9a3026`` 140 of the 380 accesses broke the table, in
a copy of the testbench that went on after four failures. 124 completed
normally where they had to be refused, and 16 completed with
``apb_pslverr`` but changed CONFIG. All of them had their setup edge before
p2.

A copy behind a backlog
~~~~~~~~~~~~~~~~~~~~~~~

``make sim TEST=duplicate_backlog`` runs a probe that ``design.json`` and
``make sim-all`` leave out, because the interface gives no outcome for its
case. A copy of quarter (s, 0, 0) is sampled on link 0 at the release select
edge r of slot s, behind 40 beats in link 0's skid queue, since both links
send to one bank of partition 1. All 32 slots are in use, so slot s is taken
again at r+2, and its new quarter 0 is sampled on link 1 at r+4. Link 0 gets
its last credit back at r+24, after the copy has left its queue.

On the current RTL the new occupancy's group 0 carries the copy's data, and
ERROR reads DUPLICATE, because the copy's fill report finds the new
quarter's bit already set. The VLRB interface document, section Errors,
says that such a copy is taken as data of the new occupancy, a case that
the link's no-duplicate rule excludes.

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

Plusargs give the run more windows (``+windows``, ``+window_cycles`` and
``+start_cycles``) and a limit (``+stall_limit``). Each window then starts
from an empty block, after the loads before it have drained, because the
stall rate drifts over tens of thousands of cycles. In two continuous runs
of 100 windows of 5,000 cycles at depth 2 on the RTL of commit ``f9a3026``,
made with a copy of the testbench that printed each window, neighbouring
windows correlated by 0.75 and 0.56, and windows four apart still by 0.28.
The run prints the mean ``fill_stall_pct`` of its windows with their
standard deviation and the standard error of the mean, the cycles measured
and ``fills_per_cycle``. It fails when the mean is at or over the limit, or
when ``fills_per_cycle`` is under 1.9.

Figures
-------

The figures below come from ``make sim-all`` and ``make sim-depth`` on the
current RTL, and from the sign-off's bench check, which runs the same
testbench in Verilator. The two simulators draw different random streams,
so the stall figure of one window differs between them.

==========================  ==========  ==========  ==========  ===============
Figure                      Depth 16    Depth 16    Depth 2     Limit
                            (make       (sign-off)  (make
                            sim-all)                sim-depth)
==========================  ==========  ==========  ==========  ===============
``fill_stall_pct``          1.628       1.315       13.404      5 (15 at depth
                                                                2)
``fills_per_cycle``         2.0000      2.0000      2.0000      at least 1.9
``fill_to_lane_cycles``     9           9           9           10
``ready_to_lane_cycles``    6           6           6           7, fixed for
                                                                all
``disp_ready_after_free``   2           2           2           2
==========================  ==========  ==========  ==========  ===============

The depth 16 stall and fill figures come from one window of 1,500 cycles.
The depth 2 stall figure is the mean of the measurement that ``make
sim-depth`` makes at both depths, which the next table gives. The one
window of its ``workload`` run read 11.584.

=====================================  ===========  ===========  ======
Measurement (``make sim-depth``)       Depth 16     Depth 2      Limit
=====================================  ===========  ===========  ======
windows of 40,000 cycles               32           96
cycles measured                        1,283,312    3,849,940
mean ``fill_stall_pct``                1.379        13.404       5, 15
standard deviation of one window       0.582        1.202
standard error of the mean             0.103        0.123
``fills_per_cycle``                    2.0000       2.0000       1.9
=====================================  ===========  ===========  ======

The RTL of commit ``f9a3026`` gives a mean of 15.653 at depth 2 with the
same measurement (standard error 0.105), which fails its limit.

All ten runs took 3.79 s together in the sign-off's bench check of the top
(``--only design,bench``), against the 40 s that the sign-off allows. The
longest are ``apb`` (1.61 s, most of it the carry stretch), ``apb_reset``
(0.86 s, most of it the accesses against core resets) and ``mixed``
(0.47 s). The moving-head cases add 7.8 us of simulated time to
``conflicts`` and ``mixed``, about 0.25 s at the check's 32 us a second.
The same check gave 6.16 s before they were added. Run back to back with
the simulator's own builds, the ten runs took 7.26 s without the cases and
5.72 s with them, so the wall time varies more than the cases cost. We did
not repeat the partition's bench check, which runs the same ten runs.

Depth regression
----------------

``make sim-depth`` copies the RTL twice, sets the partition's
``RGS_DEPTH`` default to 2 in one copy and 16 in the other, and runs all
ten runs on each. ``vlrb_top`` never overrides the parameter. It then makes
the stall measurement of the ``workload`` run on both copies at once, with
a limit of 15% at depth 2 and 5% at depth 16, and passes only if both
measurements and all 20 runs pass. ``DEPTH_ROOT`` moves the copies out of
``build/sim``.

``make sim-depth`` on the current RTL took 3 min 45 s, and both
measurements and all 20 runs passed. The FIFO order test of the ``mixed``
run follows the window limit of the VLRB specification, section
Recent-group store. A store of D entries under 10 is expected to hit on
releases D to 2D-1 of the 20 held groups, since only the first 2D are
cached, and a larger one on the last D.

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

The figures below come from the whole sign-off runs of the repair build
(run record "Repairs after release 1.0"). The partition's run used the
testbench before the moving-head cases, so its mutant check was run again on
the present testbench, alone and on four threads::

   signoff run signoff/vlrb_part.toml --only mutants -j 4 --out build/signoff_mutants_part

That run ended SIGNOFF PARTIAL, because ``--only`` left the other checks
out, and its mutant check passed.

=========  =================  =================  ===============  ===============
Level      Lines              Branches           Mutants, all     Mutants,
                                                                  control
=========  =================  =================  ===============  ===============
top        100% (477 of 477)  99.5% (189 of      30 of 30 caught  16 of 20 caught
                              190)
partition  100% (105 of 105)  97.1% (34 of 35)   28 of 30 caught  19 of 20 caught
                                                 (27 before the
                                                 moving-head
                                                 cases)
bar        90%                90%                26 of 30         14 of 20
=========  =================  =================  ===============  ===============

The branch that no run takes, at both levels, is the clamp of the window to
``WINDOW_LIMIT`` in ``fill_arb``. At the default depth of 16 the limit is
32 groups, and the 5-bit window field of CONFIG can't exceed it, so the
branch can't be taken there. At depth 2 the limit is 4, below the reset
value of 12, so the depth regression's runs clamp the window from reset.
Coverage was not measured at that depth. Partition mutant 21, bit 3 of the caching
distance in fill port 0 stuck at 0, survived the sign-off run and is caught
by the moving-head cases. The survivors of both draws are listed under
"Survivors that no port shows".

Faults in copies of the RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/cases/bench_faults.py`` copies ``rtl/`` once for each fault into a folder of its
own, edits the copy, runs all ten runs on it with ``make sim-all`` and fails
unless the run named for the fault fails. A fault of one instance goes into
a renamed copy of its module that only that instance uses. ``rtl/`` itself
is never edited. On the current testbench and RTL we ran
``tests/cases/bench_faults.py --out build/bench_faults_yours``, which ended
with FAULTS CAUGHT:

=======================================================  ========================
Fault                                                    Runs that failed
=======================================================  ========================
APB request address bit 7 stuck at 0                     ``apb``
lane tag loaded while the read stage is idle             all ten
ERROR_TAG hold flag stuck at 1                           ``illegal``
bit 3 of the caching distance stuck at 0                 ``conflicts``, ``mixed``
RGS write pointer bit 2 inverted                         ``mixed``
RGS entry 14 loaded from port 1 on a port 0 fill         ``credits``,
                                                         ``conflicts``,
                                                         ``illegal``, ``apb``,
                                                         ``mixed``
port 1 head valid kept through a core reset              ``core_reset``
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
outcome without judging it. It took 2 min 17 s. A copy of the script whose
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
* Partition mutant 13, bit 4 of the distance in the window test at the
  fill buffer head stuck at 0. A beat reaches that test only after passing
  the entry test, where its distance from the release head was below the
  window, and the head only moves forward, so the distance at the buffer
  head is smaller again or has wrapped past zero to 224 or more. Clearing
  bit 4 changes the outcome only for a distance of 16 to 31 at or above the
  window, which needs a head that moves back.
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
* The moving-head cases with a window of 12 catch a broken entry test only
  at depths of 6 and more. Below that the partition's window limit keeps
  the group out at the buffer head as well.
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
* Outside the accesses against core resets in the ``apb_reset`` run, the
  APB clock keeps one phase (1.3 ns after the core clock) and one ratio, so
  the handshake meets only a few phase relations. Those accesses move the
  reset, not the clocks, and use two period pairs.
* Two collisions that the interface defines are not forced: an ERROR clear
  and a new error of that kind at one edge, and a COUNT_CLEAR write and
  counted events at one edge.
* The ``duplicate_backlog`` probe is not part of ``make sim-all`` or of the
  sign-off's bench, and nothing fails on its outcome.
* The idle lane check starts at edge 4 after ``rst_n`` rises, where the
  interface first defines the buses, and lane data is not checked after a
  reset until the bus's first transfer.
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
