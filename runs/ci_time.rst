CI time
=======

CI (``make ci``) aims at 30 minutes. It passed in 1,970 s on commit
``e428dd4`` (release 1.0) and in 4,061 s on commit ``d325594``, whose log
was not kept. This record measures it again, finds the steps that grew and
why, and gives the figure after the change.

Run on commit ``a9a7029``
-------------------------

``make ci`` in a fresh clone with ``build/`` linked to an empty folder
under ``/var/cache``, on the machine of that session (15 cores, 48 GB):
30 passed, in 3,928 s (1 h 5 min 28 s). B0's whole sign-off at ``-j 8``
started beside it after every step but the two source sign-offs had ended.
Step times, from the status files in ``build/ci``:

=========================  ========  =========================  ========
Step                       Time (s)  Step                       Time (s)
=========================  ========  =========================  ========
part_place                 86        top_route                  1,006
part_route                 171       top_gds                    79
part_early                 182       top_equiv                  30
depth_regression           268       flat_timing                95
top_place                  113       flat_timing_fails          187
top_early                  169       clock_skew_fails           48
floorplan_check_fails      138       scan_shift_fails           30
signoff_sources_top        3,773     signoff_sources_part       3,928
=========================  ========  =========================  ========

Every step but the two source sign-offs had ended 1,707 s after the start.
The two source sign-offs (``--only lock,design,bench,coverage,mutants`` at
each level) took the rest, and set the figure.

Cause
-----

Each source sign-off builds the testbench three times, for ``bench``,
``coverage`` and ``mutants``. At ``-j 3`` the three builds of a run came
one after another. Each build spends about 18 minutes compiling one C++
file of the simulator's output on one core, 7.9 MB, most of it one
coroutine of 120,278 lines that holds the testbench's tasks inlined into
its main process. Release 1.0's testbench
gave a 5.0 MB file that compiled in 395 s. The testbench grew from 1,963
to 2,722 lines with the checks of the repairs after release 1.0 (record
"Repairs after release 1.0"), and the file's compile time grew faster than
its size. The simulator refuses to keep those tasks out of line, since
they use the module's variables (tried outside the project, not kept).

The other steps that grew since release 1.0 (the depth regression with its
windows of 40,000 cycles, the new flat timing fault case, the layout of the
repaired RTL) all end within the first 1,707 s, beside the source
sign-offs, and do not set the figure.

Trials
------

The partition's source sign-off on the same machine, at three job counts:

======  =========  ============================  ==============================
Jobs    Time (s)   Testbench builds              Beside
======  =========  ============================  ==============================
3       3,928      one after another             the rest of CI (run above)
6       2,740      two at once, then the third   B0's whole sign-off, ``-j 8``
9       1,591      all three at once             B0's whole sign-off, ``-j 8``
======  =========  ============================  ==============================

Change
------

``tests/ci.sh`` runs the two source sign-offs at ``-j 9`` (commit
``0a7267f``), so that each run's three testbench builds overlap. No
check was dropped or moved out of CI.

Runs after the change
---------------------

The layout and sign-off tools ran faster on the machine of the next
session: its clean build of the three GDS took 686 s, against 1,963 s
(32 min 43 s) for the same build in the record "Repairs after release
1.0", with the same digests. CI ran there on both commits, each in a
fresh clone with an empty build folder, and both passed 30 of 30:

=======  =========  =====  ============================================
Commit   Time (s)   Jobs   Beside
=======  =========  =====  ============================================
0a7267f  1,030      9      the partition's whole sign-off at ``-j 6``
a9a7029  2,377      3      the partition's whole sign-off at ``-j 6``,
                           and for its last 125 s the top's at ``-j 12``
11a7908  1,201      9      nothing
=======  =========  =====  ============================================

Commit ``11a7908`` changes only documents, ``runs/signoff.csv`` and a
comment in ``tests/ci.sh`` against ``0a7267f``.

Step times of the three runs, from their tallies:

=========================  ===========  ===========  ===========
Step                       ``0a7267f``  ``a9a7029``  ``11a7908``
=========================  ===========  ===========  ===========
signoff_sources_top        979          2,171        1,200      
signoff_sources_part       1,030        2,377        1,142      
depth_regression           121          103          137        
part_place                 41           26           42         
part_route                 110          79           114        
part_early                 96           85           111        
top_place                  55           47           63         
top_early                  78           77           112        
top_route                  410          375          490        
top_gds                    45           35           41         
flat_timing                60           40           53         
flat_timing_fails          118          74           112        
floorplan_check_fails      73           57           71         
=========================  ===========  ===========  ===========

With the source sign-offs at nine jobs, CI takes 1,030 s and 1,201 s,
under the aim of 30 minutes (1,800 s). The run alone on the machine was
the slower one, by 171 s, and the runs were not repeated to find the
spread. On the same machine the earlier setting took 2,377 s, so the
change gains about 1,200 to 1,350 s there; the rest of the gain against
the 3,928 s above is the machine's. The source sign-offs still set the
figure, and the other steps ran slower beside their six testbench builds
at once than beside the three of the earlier setting. CI at nine jobs was
not run to its end on the earlier machine, so its figure there is not
known.
