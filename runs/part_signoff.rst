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
