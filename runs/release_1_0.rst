Release 1.0
===========

Release 1.0 is commit ``e428dd4``. We cloned it into an empty folder, with
``build/`` linked to an empty folder under ``/var/cache``, and ran one
command from there::

    make signoff THREADS=8

It started at 19:30 UTC and ended at 02:46 UTC, 7 h 16 min in all, and exited
with status 0. It rebuilt the partition, A0's top and B0 from the RTL to GDS,
and ran the sign-off command on each level (the partition at ``-j 6``
beside the top's build, A0's top at ``-j 12``, B0 at ``-j 8``) and the
project's own checks on A0 and B0 beside B0's sign-off.

The commits after ``e428dd4`` change only this record, ``runs/runs.rst``
and the README, so they build the same design.

Build
-----

The partition reached its views at 19:35, 5 minutes in, and A0's top and B0
reached GDS at 20:01 and 20:06. The three merged GDS files have the digests under
``runs/digests``, the same as on the build of commit ``2909a16``:

============  ============================
GDS           sha256, first 8 digits
============  ============================
vlrb_part     ``ff464f12``
vlrb_top      ``1be629b9``
vlrb_top_b0   ``7fa25f7f``
============  ============================

The B0 stage changed 2,037 instances of A0's top, against the limit of
3,671.

Sign-off
--------

The verdict lines of the three runs, from the log of ``make signoff``::

    SIGNOFF PASS vlrb_part: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS vlrb_top: 30 passed; not applicable: frozen, antenna, faults, record
    SIGNOFF PASS vlrb_top_b0: 31 passed; not applicable: antenna, faults, record

==================  ==========  ==========  ==========  =====================
Level               Run time    Setup (SS)  Hold (FF)   Static IR drop
==================  ==========  ==========  ==========  =====================
vlrb_part           70 min      +14.0 ps    +5.1 ps     1.06% VDD, 1.15% VSS
vlrb_top            2 h 55 min  +32.1 ps    +5.2 ps     0.96% VDD, 0.92% VSS
vlrb_top_b0         3 h 7 min   +1.3 ps     +5.2 ps     0.96% VDD, 0.92% VSS
==================  ==========  ==========  ==========  =====================

Power is 63.8 mW for the partition, 374.5 mW for A0's top and 375.7 mW for B0.
The figures equal those of the runs on commit ``2909a16`` in
``runs/signoff.csv``, which the three ``--record`` runs left unchanged.

Own checks
----------

The own checks ran from 23:40 to 23:53 beside B0's sign-off
(``make -k own-checks`` and ``make -k own-checks-b0``, THREADS=8), and
each passed. Each fault case failed its check, as it must.

===============================  ===============================  ===============================
Check                            A0                               B0
===============================  ===============================  ===============================
four-state reset                 XCHECK PASS                      same RTL
testbench faults                 FAULTS CAUGHT                    same RTL
scan shift                       part 32 and top 160 chains pass  160 chains pass
flat timing, setup and hold      +4.8 ps, +5.0 ps                 +0.6 ps, +5.0 ps
clock across levels, SS          553.1 ps, skew 45.6 ps           553.3 ps, skew 45.6 ps
clock across levels, FF          381.1 ps, skew 34.7 ps           381.2 ps, skew 34.7 ps
equivalence with the RTL         both levels EQUIVALENT           EQUIVALENT
floorplan and scan targets       part and top, all passed         as A0
B0 pin-move trial mechanics      2,133 changes (2.91%), limit     n/a
                                 cases as expected
===============================  ===============================  ===============================

The testbench fault script also runs the eight faults that no port shows
and prints them as "not judged" (no run failed on them). The verification
notes list them, with their reasons, under "Survivors that no port
shows".

Not run
-------

* CI ran on the landing of ``e428dd4`` (1,970 s, against the aim of 30
  minutes), not as part of this run.
* The protocol models (``make model``) and ``make handoff`` are outside
  ``make signoff`` and were not run on this build.
* What stays open is listed in ``signoff/pending``: the die ratio (2.21:1
  against about 2.5:1), the B0 pin-move trial on A0 and the placed top's
  slack with ideal clocks. None of them is a check of the sign-off command.
