Partition sign-off
==================

The whole sign-off ran once on the routed partition (``signoff run
signoff/vlrb_part.toml -j 4 --record``, 93 minutes), on the final database
of ``runs/part_route.rst`` at 8 threads, in both modes at every corner. Its
figures are in ``runs/signoff.csv``.

Every check passed its own items. The run still ends in SIGNOFF FAIL,
because 14 rows of the pending file named checks that had not run yet, and
the command fails a pending row under which nothing fails::

    FAIL  drc          3 of 4 items passed, 5159 s
            fail pending/*: nothing fails under the pending row vlrb_part:drc: remove the row
    SIGNOFF FAIL vlrb_part (not signed off): 15 passed; failed: gatesim, equiv,
    rtl, structure, crossings, routing, antenna, power, ir, drc, lvs, corners,
    parasitics, record

Those rows were removed, and a second whole run (``signoff run
signoff/vlrb_part.toml -j 8 --record``, 54 minutes) on the same database and
GDS ended in a pass::

    PASS  slack        36 of 36 items passed, 1488 s
    PASS  drc          3 of 3 items passed, 2506 s
    PASS  mutants      2 of 2 items passed, 2863 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vlrb_part: 27 passed; not applicable: frozen, antenna, rebuilt,
    levels, goals, faults, record

Its figures equal the first run's, so ``runs/signoff.csv`` did not change.
The figures below are those of both runs.

=========================  ==========================================
Figure                     Value
=========================  ==========================================
setup slack, worst corner  +9.6 ps
hold slack, worst corner   +5.4 ps
timed endpoints            51,589, no endpoint excepted
static IR drop             1.15% (7.2 mV), against 1.5% for the block
power                      63.8 mW
coverage                   100% of lines and branches
mutants                    passed, 2 survivors
fill stall                 1.3% (``workload``)
wire length                737,570 um
=========================  ==========================================

The notes that the run gives, and which stand as estimates or gaps of the
kit rather than faults:

* The SRAMs have a typical view only, so every path that touches them, and
  their power and IR drop, are estimates.
* The kit has no antenna rules and no LVS deck. LVS traced the GDS's metal
  and vias to the cells' pins, with the SRAMs as black boxes.
* DRC ran on 64 of the die's 320 windows. 34,971 markers lie in 10 rules
  that stock blocks break too, and are not judged.
* One set of RC rules serves both corners.

The two surviving mutants are the 64x256 model's read enable during a write,
and the reset of a fill buffer head register behind its clock gate, both
listed among the survivors in the verification notes.

Third run, with the budgets read on the wires
---------------------------------------------

The partition's route stage now reads its port budgets again after each
global route and extraction, and gives an SLVT buffer to each output whose
hold lies within the 5 ps margin (see the partition's routing record). The
GDS is merged without timestamps, and the new ``rebuilt`` item compares its
digest with the one committed under ``runs/digests``. The whole run on that
database (commit ``61c49ee``, ``signoff run signoff/vlrb_part.toml -j 4
--record``) took 92 minutes at 4 jobs, beside the top's flow, and ended in
SIGNOFF PASS::

    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  slack        36 of 36 items passed, 2621 s
    PASS  ir           2 of 2 items passed, 3584 s
    PASS  clocks       10 of 10 items passed, 5018 s
    PASS  drc          3 of 3 items passed, 5089 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS vlrb_part: 29 passed; not applicable: frozen, antenna, levels, faults, record

=========================  ===============  ===============
Figure                     second run       third run
=========================  ===============  ===============
setup slack, worst corner  +9.6 ps          +14.0 ps
hold slack, worst corner   +5.4 ps          +5.1 ps
static IR drop             1.15%            1.15% (7.3 mV)
power                      63.8 mW          63.8 mW
die area (goal 31,200)     30,591 um2       30,591 um2
wire length                737,570 um       737,441 um
=========================  ===============  ===============

The die area goal of the specification's limits passes (30,591 against
31,200 um2).

Fourth run, on a new build
--------------------------

The build folder was empty at the start of this run: ``make part-final
part-views THREADS=8`` rebuilt the partition from the RTL in about five
minutes, and its GDS digest equalled the committed one
(``ff464f12...``). The whole sign-off then ran on commit ``2909a16``
(``signoff run signoff/vlrb_part.toml -j 6 --record``), beside the top's
flow; its last check ended after 3,733 s, and it ended in SIGNOFF PASS::

    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  lvs          7 of 7 items passed, 352 s
    PASS  slack        36 of 36 items passed, 1456 s
    PASS  ir           2 of 2 items passed, 2929 s
    PASS  drc          3 of 3 items passed, 3106 s
    PASS  mutants      2 of 2 items passed, 3612 s
    PASS  clocks       10 of 10 items passed, 3731 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS vlrb_part: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its figures (``report.json``) equal the third run's: setup +14.0 ps at SS,
hold +5.1 ps at FF, static drop 1.15% (7.3 mV), 63.8 mW, port skew
24.3 ps, 737,441 um of wire, and ``runs/signoff.csv`` did not change.
