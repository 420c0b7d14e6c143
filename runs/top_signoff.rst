Top sign-off
============

First whole run, on run H
-------------------------

The whole sign-off ran on the routed top (``signoff run
signoff/vlrb_top.toml -j 4 --record``), on the final database of run H in
the top's routing record, with the partition's views and GDS from its own
final stage. A first attempt stopped at the netlist: the trunk buffers had
the names of the nets they drive, which the sign-off's netlist reader
refuses (``Cannot add cell `\clk_east_1' because a signal with the same name
was already created``). They were renamed and the top rebuilt, with the same
figures.

Results
-------

================  ======================================================
Check             Result
================  ======================================================
lock, size,       passed
design, bench,
coverage
structure         29 unread APB inputs were not listed; listed since under
                  ``[[allow]]`` with their reason, after which a run of
                  this check alone passed
equiv, rtl,       passed every item; each failed only on its pending row,
gatesim,          now removed
placement,
lvs, power,
antenna,
crossings,
grid
mutants           passed
================  ======================================================

The run was stopped after 2 h 30 min, with the DRC windows, the timing
sessions and IR drop still running, so macros, routing, ir, drc, corners,
parasitics, slack, clocks, electrical, levels and record were not judged,
and the run wrote no figures to ``runs/signoff.csv``.

Left and unchecked after the first run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The checks that were not judged stand in the pending file with that
  reason. The top's setup miss (-67.0 ps in the flow's own extracted
  timing and in flat timing) is expected to fail slack.
* At a top, DRC takes most of the run. A run with ``--only`` for the
  checks left, in its own folder, is the next step.
* The partition's own whole run ended in SIGNOFF FAIL on stale pending rows
  only, so the top's ``levels`` check cannot pass until the partition is
  run again.

Second run, of the checks left, on run H
----------------------------------------

The checks that the first run left were started on the same database in a
folder of their own (``signoff run signoff/vlrb_top.toml -j 8 --only
macros,routing,ir,drc,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,frozen,rebuilt,goals,faults,levels,record``).
It was stopped after 80 minutes, with 186 of the 442 DRC windows done, when
the ECO stage had replaced run H, so no check was judged. Its timing sessions
had written their reports, and these decided the ECO's changes (see the
top's routing record):

=====================  =========================================================
Report (slow corner)   What it held
=====================  =========================================================
func setup             -61.7 ps, ``u_link0.out_data[107]`` into
                       ``u_xbar.g_link[0].g_part[3]``, 5 ends listed
func and shift hold    -5.9 ps at the fast corner, ``rsp1_data[123]`` into
                       ``u_link1.in_data[123]``
max slew               342 pins over 320 ps, the worst ``max_length105322/A``
                       at 464 ps on the scan enable's tree
=====================  =========================================================

Most markers of the DRC windows that finished lie in rules that the
partition's passing run lists as broken by stock blocks too (V5.M6.AUX.2,
V4.M5.AUX.2, M4.S.5, M5.S.5, V2.M3.AUX.2). Some lie in rules that it does
not list: GATE.S.1 (28 in the largest window), V6.M7.AUX.2 (24), M4.W.5 (2)
and M2.A.1 (1). They were not judged.

Whole run on run G3c
--------------------

The whole sign-off ran on the top's final database of this pass (run G3c in
the top's routing record, commit ``c61fb98``) with the partition's passing
database and GDS (``signoff run signoff/vlrb_top.toml -j 10 --record``).
A run on run I3 had been stopped after ten minutes for this one.

It ran for 2 h 40 min at 10 jobs and ended in SIGNOFF FAIL, on a miss that
no pending row listed when it started (``ir``), with ``clocks`` open under
its row. Every other check passed::

    PASS  drc          3 of 3 items passed, 4632 s
    PASS  slack        42 of 42 items passed, 4758 s
    OPEN  clocks       13 of 16 items passed, 7893 s
            fail port_skew/func/SS/clk: 0.051139 ns (at most 0.0338),
            g_lane_port[1].u_reset.release_stage$_DFF_PN0_/CLK at 0.5135,
            mean 0.5647; 2 of 1116 port registers over
    FAIL  ir           0 of 2 items passed, 8758 s
            fail drop/VDD: 4.6287 % (at most 1.5), 29.2 mV at
            u_link0.u_queue.g_bank[0].u_tag.u_macro (220.639, 5.424)
            fail drop/VSS: 4.2389 % (at most 1.5), 26.7 mV at
            u_link0.u_queue.g_bank[0].u_tag.u_macro (220.639, 5.424)
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL vlrb_top (not signed off): 27 passed; failed: ir; open:
    clocks; not applicable: frozen, antenna, rebuilt, faults, record

=========================  ==========================================
Figure                     Value
=========================  ==========================================
setup slack, worst corner  +14.8 ps
hold slack, worst corner   +14.7 ps
timed endpoints            56,643, 1,244 excepted by 12 exceptions
static IR drop             4.63% VDD, 4.24% VSS, against 1.5%
power                      377.1 mW
wire length                1,324,700 um
die                        212,500 um2
=========================  ==========================================

The figures are in ``runs/signoff.csv``. Both misses stand in the pending
file with their figures:

* ``clocks``: the two port reset synchronizers of lanes 0 and 1 sit on early
  leaves of the tree, 47 to 51 ps before the mean at every corner, where the
  limit is 5% of the period. The other 1,114 port registers are within it.
* ``ir``: the worst drop is at the link 0 skid tag SRAM on the die's south
  edge. The supplies enter at 64 M7 pin shapes, and the skid macro rows
  under the strip are far from them. The grid there was not reworked in
  this pass, and the partition's own drop (1.15%) comes on top.

DRC passed its three items. The deck ran on 442 of the die's 2,208
windows, and 174,412 markers lie in 15 rules that stock blocks break too,
which the check does not judge. The levels check found the partition's passing run on
the same GDS and RTL.

Whole run on P4, stopped
------------------------

The whole sign-off ran on run P4 of the top's routing record (commit
``54c6626``, ``-j 10``), the first top with the tag SRAM grids, the port
register balance and the A0 room for B0. LVS failed after 70 minutes::

    FAIL  lvs          5 of 7 items passed, 4175 s
            fail wells: 3489 n-wells reach no tap (fill every row): 506.196,90.99 um,
            506.196,89.37 um, 506.196,88.29 um, 506.196,86.67 um, 506.196,86.13 um and 3484 more
            fail opens: 1 of 72839 nets open: VDD (FILLER_49_8416/VDD on M1 at 454.518 13.230 um
            does not reach port VDD)

The run was stopped there, so that a whole run on the mended top could
start. Lock, rebuilt, structure, placement, equiv, crossings, bench,
coverage, rtl, gatesim, mutants and power had passed. The timing sessions
had written their reports: func setup +11.6 ps at SS and hold +17.0 ps at
FF (``timing/func/*/sta.tsv``), which no check judged. The causes and the
mends are in the top's routing record (run P5).

Whole run on P5
---------------

The whole sign-off ran on run P5 of the top's routing record (commit
``48e23c1``, ``signoff run signoff/vlrb_top.toml -j 12 --record``), with
the partition's passing database and GDS. From its log::

    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  lvs          7 of 7 items passed, 3234 s
    PASS  drc          3 of 3 items passed, 4175 s
    PASS  grid         7 of 7 items passed, 4931 s
    FAIL  ir           0 of 2 items passed, 5482 s
            fail drop/VDD: 2.0262 % (at most 1.5), 12.8 mV at
            u_link1.u_queue.g_bank[1].u_tag.u_macro (464.341, 5.424)
            fail drop/VSS: 1.7951 % (at most 1.5), 11.3 mV at
            u_link0.u_queue.g_bank[0].u_tag.u_macro (220.639, 5.424)
    PASS  electrical   13 of 13 items passed, 5851 s
    PASS  slack        42 of 42 items passed, 5854 s
    PASS  clocks       16 of 16 items passed, 9571 s
    PASS  sdc          21 of 21 items passed, 9578 s
    PASS  routing      6 of 6 items passed, 10533 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF FAIL vlrb_top (not signed off): 29 passed; failed: ir; not
    applicable: frozen, antenna, faults, record

It ran for 2 h 56 min at 12 jobs. ``clocks`` passes now, with port skew at
31.0 ps against 33.8 ps, and the die area goal passes (212,504 against
218,000 um2). Only ``ir`` fails.

=========================  =================  =================
Figure                     G3c                P5
=========================  =================  =================
setup slack, worst corner  +14.8 ps           +10.5 ps
hold slack, worst corner   +14.7 ps           +12.1 ps
static IR drop             4.63% VDD,         2.03% VDD,
                           4.24% VSS          1.80% VSS
power                      377.1 mW           372.7 mW
port skew                  51.1 ps (fails)    31.0 ps
LVS, DRC, grid             pass               pass
=========================  =================  =================

Setup and hold are the worst of the timing sessions' reports
(``timing/*/*/sta.tsv``), and power is the IR run's total. The IR miss is
analysed in the top's IR record, and stands in the pending file.


Whole run on P6
---------------

The build folder was empty at the start. ``make top-final top-b0
THREADS=8`` rebuilt the top from the RTL and the partition's views in about
half an hour, and its GDS digest equalled the committed one of run P6
(``1be629b9...``). The partition's whole sign-off had passed on the same
build just before (see the partition's sign-off record). The top's whole
sign-off then ran on commit ``2909a16`` (``signoff run
signoff/vlrb_top.toml -j 12 --record``) for 3 h 0 min and ended in SIGNOFF
PASS. From its log::

    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1593 s
    PASS  lvs          7 of 7 items passed, 2729 s
    PASS  drc          3 of 3 items passed, 4303 s
    PASS  grid         7 of 7 items passed, 4826 s
    PASS  slack        42 of 42 items passed, 5863 s
    PASS  ir           2 of 2 items passed, 8700 s
    PASS  clocks       16 of 16 items passed, 10291 s
    PASS  sdc          21 of 21 items passed, 10296 s
    PASS  routing      6 of 6 items passed, 10771 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS vlrb_top: 30 passed; not applicable: frozen, antenna, faults, record

=========================  =================  =================
Figure (``report.json``)   P5                 P6
=========================  =================  =================
setup slack, worst corner  +10.5 ps           +32.1 ps (SS)
hold slack, worst corner   +12.1 ps           +5.2 ps (FF)
static IR drop             2.03% VDD,         0.96% VDD,
                           1.80% VSS          0.92% VSS
power                      372.7 mW           374.5 mW
port skew                  31.0 ps            15.4 ps
clock skew, latency (SS)   not read           32.6 ps, 541.4 ps
wire length                1,368,560 um       1,362,413 um
LVS, DRC, grid             pass               pass
=========================  =================  =================

The hold end at FF is a scan input in ``u_link0``, as in the flow's final
report (+5.9 ps there). The IR result is analysed in the top's IR record.
The project's own checks ran on the same build (see the README's table):
the four-state reset check, the scan shift through all 160 chains, flat
timing (setup +4.8 ps, hold +5.0 ps), the clock across both levels (SS
553.1 ps insertion and 45.6 ps skew, FF 381.1 ps and 34.7 ps), the
floorplan and scan targets, both levels' equivalence and the B0 pin-move
trial, each with its fault cases, all passed in ``make -k own-checks
THREADS=8`` (11 min).
