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

=============  ======================================================
Check          Result
=============  ======================================================
lock, size,    passed
design, bench,
coverage
structure      29 unread APB inputs were not listed; listed since under
               ``[[allow]]`` with their reason, after which a run of
               this check alone passed
equiv, rtl,    passed every item; each failed only on its pending row,
gatesim,       now removed
placement,
lvs, power,
antenna,
crossings,
grid
mutants        passed
=============  ======================================================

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
