Repairs after release 1.0
=========================

Four defects in the RTL, one in a flat timing check and two wrong comments in
the partition's constraints were repaired together, and both levels and B0
were laid out again from the repaired RTL. The RTL repairs are in commit
``8f874dc``, and the testbench checks that fail without them in ``c10f93d``.

Causes and repairs
------------------

* A duplicate quarter that reached the head of its fill buffer after its
  group's release compare was copied into the RGS at r+2, because the copy
  decision used the head of the cycle in which the beat entered the buffer.
  It survived into the slot's next occupancy, whose release ORed it into
  its own data. The copy now also needs the tag inside the window against
  the head of the copy cycle.
* The APB side saw a core reset only through its copy of the core's armed
  bit. A short reset let the core execute an access that the APB side then
  failed, and an answer from before a reset could still complete normally.
  The APB side now takes ``rst_n`` through a ``pclk`` reset synchronizer of
  its own and refuses every access that starts or is under way while it is
  low.
* STATUS subtracted a freed slot one edge after the head moved, so a read in
  the cycle after a release select could show 32 slots in use with the head
  one past the tail. It now reads the count less the slot freed at that
  edge.
* At ``RGS_DEPTH`` 2 a window of 12 filled the two RGS entries faster than
  the releases reached them, and 99.7% of the releases that missed had been
  cached and replaced. The partition now holds its window to
  2 x ``RGS_DEPTH``.
* Flat timing printed the count of unconstrained endpoints without judging
  it. It now fails on any endpoint that ``flow/flat_unconstrained.txt`` does
  not name, and a fault case with no output delays on lane bus 2 must fail.
* The partition's ``rst_n`` feeds one register, and in shift it carries scan
  data from the top's ``part_rst_n`` flop, so its case analysis in shift was
  dropped and its comments corrected.

Two flow changes came out of the first build of the repaired RTL. Global
placement left the OR of the four partitions' stall outputs in the north
channel, and the final top missed by 48.0 ps on the STALLS counter. The top's
placement now moves such status cells under the partitions. The partition
ended 0.6 ps short after its repair on extracted wires stopped 0.1 ps short,
and that repair now keeps 3 ps in hand.

Build
-----

All stages ran from the RTL on the build folder at ``THREADS=8``. Figures are
the flow's own, from ``build/*/reports``.

=============================  ==============  ====================
Figure                         Release 1.0     This build
=============================  ==============  ====================
partition, routed setup (SS)   +1.6 ps         +0.8 ps
partition, routed hold (FF)    +2.9 ps         +4.1 ps
top, placed setup (ideal)      -30.1 ps        +17.9 ps
top, final setup (SS)          +38.2 ps        +21.9 ps
top, final hold (FF)           +5.9 ps         +15.2 ps
B0, final setup (SS)           n/a             +0.1 ps
B0, final hold (FF)            n/a             +10.5 ps
B0 changes                     2,037 (2.77%)   3,747 (4.73%)
B0 change limit                3,671           3,958
=============================  ==============  ====================

A0's final top holds 79,169 instances, against 73,420 in release 1.0, and
the B0 stage takes out 2,114 of them, most of them hold buffers on the port
paths that B0's budgets no longer need.

============  ============================
GDS           sha256, first 8 digits
============  ============================
vlrb_part     ``b107ed7d``
vlrb_top      ``8b202f4b``
vlrb_top_b0   ``279ebac5``
============  ============================

Own checks
----------

``make -k own-checks`` and ``make -k own-checks-b0`` on this build, beside
the partition's sign-off:

===============================  ===============================  ===============================
Check                            A0                               B0
===============================  ===============================  ===============================
four-state reset                 XCHECK PASS                      same RTL
testbench faults                 14 of 14 judged caught, see      same RTL
                                 below
scan shift                       part 32 and top 160 chains pass  160 chains pass
flat timing, setup and hold      +3.6 ps, +6.1 ps                 +0.7 ps, +6.1 ps
unconstrained endpoints          29, all named                    29, all named
clock across levels, SS          572.7 ps, skew 56.3 ps           572.7 ps, skew 56.3 ps
clock across levels, FF          398.0 ps, skew 48.9 ps           398.0 ps, skew 48.0 ps
equivalence with the RTL         both levels EQUIVALENT           EQUIVALENT
floorplan and scan targets       part and top, all passed         as A0
B0 pin-move trial                2,809 changes (3.55%), lane 3    n/a
                                 -70.8 ps, links -82.5 ps
===============================  ===============================  ===============================

Every fault case failed its check, as it must: ``late_fill`` and the new
``untimed_lane`` (522 unnamed unconstrained endpoints) in flat timing,
``late_clock`` in the clock check, and the floorplan, scan and B0 change
count cases.

On the testbench of commit ``c10f93d`` the fault script missed two faults
that break the window test at buffer entry, ``distance_bit3_stuck`` and
``second_entry_always_near``, because the second window test hides them
except for a beat that fails the first test and passes the second. Commit
``49204fe`` adds cases with a head that moves between the two tests, and the
script then ended with FAULTS CAUGHT, 14 of 14 judged faults caught (run
of the script in the verification notes, section Faults in copies of the
RTL).

Sign-off
--------

The partition's whole sign-off ran on the build's digests with ``-j 6``,
beside the B0 stage and the own checks, from 22:02 to 23:26 UTC::

    SIGNOFF PASS vlrb_part: 29 passed; not applicable: frozen, antenna, levels, faults, record

==========================  ==============  ====================
Figure (sign-off)           Release 1.0     This build
==========================  ==============  ====================
setup, SS                   +14.0 ps        +9.5 ps
hold, FF                    +5.1 ps         +5.6 ps
port registers, SS          24.3 ps         24.3 ps
static drop, VDD and VSS    1.06%, 1.15%    0.94%, 1.05%
power                       63.8 mW         64.0 mW
die area                    30,591 um2      30,612 um2
mutants, all and control    not recorded    27 of 30, 19 of 20
==========================  ==============  ====================

Its mutant check left four survivors: a stuck read enable in the SRAM
model, bit 4 of the distance in the second window test stuck at 0, bit 3 of
the caching distance stuck at 0 in port 0 (the same kind as the bench fault
above), and the reset term of a fill buffer clock gate. The second shows
only if the release head moves backwards, which the partition's free input
allows and the block never does. The check ran on the testbench as it stood
before ``49204fe``. Run again alone on that testbench (``--only mutants``,
``-j 4``, 31 minutes), it caught 28 of 30 and 19 of 20, the third among
them.

The top's whole sign-off ran next with ``-j 12``, from 23:23 to 02:25 UTC
(3 h 2 min), its first 3 minutes beside the end of the partition's::

    SIGNOFF PASS vlrb_top: 30 passed; not applicable: frozen, antenna, faults, record

==========================  ==============  ====================
Figure (sign-off)           Release 1.0     This build
==========================  ==============  ====================
setup, SS                   +32.1 ps        +19.0 ps
hold, FF                    +5.2 ps         +14.8 ps
port registers, SS          15.4 ps         19.4 ps
static drop, VDD and VSS    0.96%, 0.92%    1.05%, 1.07%
power                       374.5 mW        374.8 mW
die area                    212,504 um2     212,671 um2
mutants, all and control    not recorded    30 of 30, 16 of 20
==========================  ==============  ====================

The worst setup path runs from ``u_part3/stat_stall`` to the STALLS
counter, the path that the status gathering placement mends.

Clean checkout
--------------

Commit ``d325594`` was cloned into an empty folder, with ``build/`` linked
to an empty folder under ``/var/cache``, and built with the targets that
``make signoff`` builds, ``make part-final part-views`` and then
``make top-final top-b0``, at ``THREADS=8``. The build took 32 min 43 s and
gave the three digests above. The own checks (``make -k own-checks`` and
``make -k own-checks-b0``) then ran on that build in 17 minutes, beside
B0's sign-off, and each passed with the figures of the table above. Each
fault case failed its check.

B0 sign-off
-----------

B0's whole sign-off ran on the clean build with ``-j 8``, from 04:22 to
08:22 UTC (4 h 0 min, beside the own checks and other runs)::

    SIGNOFF FAIL vlrb_top_b0 (not signed off): 29 passed; failed: slack, levels; not applicable: antenna, faults, record

``levels`` failed because that folder held no sign-off run of the
partition's own, and for the same reason the run counted no partition
power (120.4 mW in all). ``make signoff`` runs the partition first, and the
partition's run of this build passed. The real miss is setup on ten link
input ends, the worst by 1.1 ps (10 of 26,019 ends, 5.5 ps in all)::

    fail setup/func/SS: -0.001132 ns (at least 0), rsp1_data[392] to u_link1.in_data[392]$_DFF_P_/D; 10 of 26019 endpoints miss

The path is the input buffer and five hold buffers that A0's hold repair
left, with 340 ps outside. The B0 stage held the link inputs to 0 ps in its
last round of swaps, and sign-off's extraction reads them about 2.5 ps
slower than the stage's own. On B0's final database the stage's timing
gave the same end +1.4 ps, and 84 link inputs were under 5 ps. Every other
figure passed: hold +7.9 ps (FF), port registers 19.4 ps (SS), static drop
1.05% and 1.07%, routing, DRC, LVS, clocks and the constraint checks.

The B0 stage now holds the link inputs to its setup aim of 5 ps in that
round, where the SLVT twin of the slowest buffer of a chain is taken while
hold slack allows. The stage was run again on the same A0:

==========================  ====================  ====================
Figure (B0 stage)           Before                After
==========================  ====================  ====================
setup, SS                   +0.1 ps               +5.1 ps
hold, FF                    +10.5 ps              +10.5 ps
links, worst setup          +0.1 ps               +5.1 ps
buffers swapped to SLVT     47                    196
changes                     3,747 (4.73%)         3,894 (4.92%)
change limit                3,958                 3,958
GDS digest                  ``279ebac5``          ``cc3fae99``
==========================  ====================  ====================

The own checks of the new B0 (``make -k own-checks-b0``) passed: flat
timing +0.7 ps and hold +6.1 ps, the clock 572.7 ps with 56.3 ps of skew at
SS, equivalence and the scan shift through 160 chains.

The sign-off checks that the change can touch then ran on the new B0, in
44 minutes at ``-j 6``::

    signoff run signoff/vlrb_top_b0.toml --only rebuilt,slack,electrical,frozen -j 6 --out build/signoff_b0_slack

All four passed, and the run ended SIGNOFF PARTIAL because ``--only`` left
the others out. Setup is +2.4 ps at SS, on ``rsp1_data[37]`` to
``u_link1.in_data[37]``, 2.7 ps under the stage's own figure, and hold is
+7.9 ps at FF.

make signoff
------------

This run was made on another machine, which ran the layout and sign-off
tools faster than the one of the runs above. In a fresh checkout of commit
``0a7267f``, with ``build/`` linked to an empty folder under
``/var/cache``, ``make part-final part-views`` and then
``make top-final top-b0`` at ``THREADS=8`` took 686 s (11 min 26 s) and
gave the digests ``b107ed7d``, ``8b202f4b`` and ``cc3fae99``, those of the
table above and of ``runs/digests``. ``make signoff THREADS=8
SIGNOFF_B0_JOBS=12`` then ran on that build from 16:28 to 20:40 UTC
(4 h 12 min). Its build steps found every stage current and rebuilt none.
The partition's sign-off ran at ``-j 6`` beside two CI runs (record "CI time"),
the top's at ``-j 12`` and B0's at ``-j 12`` beside the own checks::

    SIGNOFF PASS vlrb_part: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS vlrb_top: 30 passed; not applicable: frozen, antenna, faults, record
    SIGNOFF PASS vlrb_top_b0: 31 passed; not applicable: antenna, faults, record

Setup, hold, port registers, drop and power of the partition and the top
are those of their runs above, to the last digit shown: setup +9.5 ps and
+19.0 ps at SS, hold +5.6 ps and +14.8 ps at FF, port registers 24.3 ps
and 19.4 ps. The mutant checks caught 28 of 30 at the partition, the
figure of its run alone above on the testbench of ``49204fe``, and 30 of 30
at the top.

==========================  ====================  ====================
Figure (B0 sign-off)        Earlier B0            This run
==========================  ====================  ====================
GDS digest                  ``279ebac5``          ``cc3fae99``
setup, SS                   -1.1 ps               +2.4 ps
hold, FF                    +7.9 ps               +7.9 ps
port registers, SS          19.4 ps               19.4 ps
static drop, VDD and VSS    1.05%, 1.07%          1.05%, 1.07%
power                       120.4 mW (no          376.3 mW
                            partition run)
==========================  ====================  ====================

B0's worst setup end is ``rsp1_data[37]`` to ``u_link1.in_data[37]``,
the end and figure of the ``slack`` run alone above, and its worst hold end
is ``rsp0_data[482]`` to ``u_link0.in_data[482]``. Its ``levels`` check
passed on the partition's run of the same ``make signoff``.

The own checks (``make -k own-checks`` and ``make -k own-checks-b0``) gave
the figures of the table under Own checks above, on A0 and on B0, and each
fault case failed its check.

