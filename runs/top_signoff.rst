Top sign-off, first whole run
=============================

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

Left and unchecked
------------------

* The checks that were not judged stand in the pending file with that
  reason. The top's setup miss (-67.0 ps in the flow's own extracted
  timing and in flat timing) is expected to fail slack.
* At a top, DRC takes most of the run. A run with ``--only`` for the
  checks left, in its own folder, is the next step.
* The partition's own whole run ended in SIGNOFF FAIL on stale pending rows
  only, so the top's ``levels`` check cannot pass until the partition is
  run again.
