B0 pin-move trial
=================

In B0 the 522 ``lane3_*`` ports leave ``vlrb_top`` on the upper east edge
instead of above ``u_part3``, and the link inputs and lane outputs get
340 ps outside instead of 270. The trial makes that change on a copy of an
A0 top stage, routes it globally and times it at the slow corner, so that
anything the ECO needs from A0 is known before A0 is frozen. It is run by
``make top-b0-trial`` with ``B0_TRIAL_FROM`` naming the A0 stage (final by
default), and writes only to ``build/b0_trial/``.

Runs A to E were made before the top was routed, on the placed top (ideal
clocks) and on a clock tree database that was still being reworked. Run F
is the trial on the first routed A0 top (``route.odb`` of run H in the top's
routing record).

What the trial does
-------------------

* It copies the A0 stage, reads it with the B0 functional constraints,
  globally routes it at the route's adjustment (10% on M2 to M7) and takes
  the A0 figures.
* It lifts the hard placement blockages of the B0 area (the east channel
  and the east end of the north channel), where A0 has 769 whole rows with
  their taps and rails, and stops if a row there ends short of the east
  edge. For runs A to K, whose tops had no rows there, it laid the rows and
  a tap at each end of every new row.
* It finds the ``lane3_*`` ports by query and moves them, west to east on
  the north edge becoming north to south on the east edge, onto M4 from
  y = 98.4 to 303.6 um at a pitch of 0.394 um. ``lane3_data[0]`` is at the
  north end and ``lane3_data[511]`` at the south end, so no two wires need
  cross. The edge has room for 2,142 pins at two tracks a pin.
* Each port buffer moves next to its new pin. Repair works on the lane 3
  buffers and nets alone, with every other cell and net held, so it can
  only size and add buffers. From run N on it may also size the gate on
  ``lane3_valid`` and the inverter ahead of it. Other A0 buffers of the
  lane 3 paths stay where they are.
* The touched nets are routed again incrementally, the figures are taken
  again, and the changed instances are counted against 5% of the stage's
  instances. Fillers are left out of the count. The trial fails when the
  count is over the limit.

Results
-------

Runs:

* A, the placed top as it stands, with the B0 budgets
* B, the trial on the placed top
* C, as B, in a copy of the script that also moves lane 3's reset
  synchronizer, its gate on ``lane3_valid`` and the repeater after the gate
  to the east end of the north channel (x = 656 to 668 um)
* D, the clock tree database as it stands, with the B0 budgets
* E, the trial on the clock tree database

The placed top (sha256 8bd0f817...) has 57,095 instances, with a setup
WNS of +7.1 ps in its own report, and the clock tree database
(2359e9b1...) has 62,251. Slack is in ps at the slow corner on
global-route parasitics, and overflow in tracks from the router's table.

=========================  ======  ======  ======  ======  ======
Figure                     A       B       C       D       E
=========================  ======  ======  ======  ======  ======
overflow, total            1       0       0       3       3
overflow in the B0 area    0       0       0       0       0
``lane3`` data, tag, last  +186.5  +12.8   +27.9   +144.8  +5.3
``lane3_valid``            +36.2   -152.9  +25.3   +35.5   -63.1
lanes 0 to 2               +56.8   +56.8   +49.5   +45.2   +45.2
link inputs                +70.4   +70.4   +70.4   -7.1    -7.1
whole design WNS           -57.4   -152.9  -57.4   -108.7  -108.7
changed instances                  2,959   2,609           2,967
share of the instances             5.18%   4.57%           4.77%
=========================  ======  ======  ======  ======  ======

The overflow that remains lies in the south strip (x = 356 and 470 um),
where A0 overflows by itself. Where the lane bus crosses into the B0 area
in run B:

===========================================  =====  ===========  ======
Cut                                          Layer  Lane 3 nets  Tracks
===========================================  =====  ===========  ======
north channel at x = 673.0 um, y 293 to 305  M2     174          308
                                             M4     163          248
                                             M6     103          185
north band over ``u_part3``, y 283 to 293    M6     109          157
east channel at y = 293 um                   M3     205          333
                                             M5     129          250
                                             M7     84           187
===========================================  =====  ===========  ======

The bus fits, but the router takes M2 for a third of it along the north
channel, where M2 is twice as resistive as M4 and also carries the row
rails. Without M2 the 522 wires would fill 98% of the 531 tracks of M4 and
M6 that the route's adjustment leaves.

In run B the changes are 1,538 taps, 894 new buffers and 526 moved cells
(the 522 port buffers and four A0 buffers that legalization shifted by
under half a micron), 522 of them also resized. No
cell was removed, no clock cell changed and no register was added. That is
2,959 against a limit of 2,854, so the run fails. From its report::

    pins M4 y 98.412 to 303.612 um, pitch 0.394 um, track 0.048 um
    moved_cut_north_band_M6 nets 109 lane3 109 tracks 157
    moved_lane3_data_wns_ps 12.8
    moved_lane3_valid_slack_ps -152.9
    changes_cells_added_tap 1538
    changes_cells_added_buffer 894
    changes_clock_cells_changed 0
    changes_change_limit exceeded 2959 of 2854

With ``lane3_valid`` far out of reach, repair adds 371 buffers beyond one
a net in run B and leaves the data bits at +12.8 ps. In run C, where that
path is short, it adds 11 beyond one a net and the data bits meet by
27.9 ps. On the clock tree database (run E) repair started from 518
failing ends on placement estimates and left the data bits at +5.3 ps. A
data bit takes about 195 ps from the partition pin to the port over about
200 um, against the 90 ps for 150 um that the plan assumed.

Run F, on the routed A0 top
---------------------------

The routed top has 75,335 instances without fillers and 618 clock cells.
Its figures here are on global-route parasitics with the B0 budgets, which
read the A0 crossbar paths 114 ps worse than extraction does (-180.9 ps
against -67.0 ps in the final stage's own report). From
``build/b0_trial/reports/b0_trial_route.txt``::

    a0_overflow_Total 0
    a0_lane3_wns_ps 29.7
    a0_lane3_valid_slack_ps 71.5
    moved_overflow_Total 0
    moved_lane3_data_wns_ps -71.4
    moved_lane3_valid_slack_ps -27.5
    moved_cut_north_band_M6 nets 130 lane3 130 tracks 156
    changes_cells_added_tap 1538
    changes_cells_added_buffer 983
    changes_cells_resized 2582
    changes_clock_cells_changed 0
    changes_registers_added 0
    changes_change_limit exceeded 5103 of 3766

The moved bus routes globally with no overflow. The ``lane3_*`` paths miss
by 71 ps on the data bits and 28 ps on ``lane3_valid``, and the trial
changes 6.77% of the instances, over the 5% limit. Besides the taps and
new buffers, repair resized all 2,582 A0 buffers of the lane 3 paths.
The trial fails, and its miss is listed in the pending file.

What A0 should change
---------------------

* ``lane3_valid`` misses by 153 ps in run B. Its reset gate and the lane 3
  reset synchronizer stand at x = 398 to 454 um, above ``u_part2`` and up
  to 200 um west of the A0 pin, so in B0 the path runs about 380 um to the
  east edge. A register cannot be moved in B0 without moving a clock sink.
  With the synchronizer, the gate and its repeater at the east end of the
  north channel (run C) the valid meets by 25 ps and the change count drops
  to 4.57%. A0 should hold lane 3's synchronizer and gate there with a
  placement region, which also shortens the A0 path.
* The taps of the new rows are 1,538 of the 2,959 changes in run B, and the
  new rows have no supply rails. A0 should keep its rows, taps and rails in
  the B0 area under the hard placement blockage, so that the area is free
  of pins and logic cells only. Run C would then change 1,071 cells (1.9%).

Left and unchecked
------------------

* Runs A to C have ideal clocks, and D and E a clock tree database that was
  being reworked, whose worst path (``u_link0.out_data`` into the crossbar)
  misses by 109 ps in A0 as well. Run F is on the routed top.
* Neither A0 change above is in the A0 scripts yet, and run F was made
  without them.
* The whole design WNS of runs A and C also comes from A0's crossbar paths,
  which meet on placement estimates and miss by 57 ps on global-route
  parasitics. They run from register to register, so the B0 budgets do
  not touch them.
* On the placed top repair reports a clock gate enable missing by over
  1 ns that timing reports as met by 174 ps, and takes the worst end as out
  of reach. The route's repair setting (closing the ends within reach) is
  used for that reason. The clock tree database shows no such end.
* Three runs of the final script on one copy gave the same figures.
  Earlier versions gave up to 6 ps and 2 tracks apart on one copy, from the
  global route.
* The new rows have no M1 or M2 rails, so the B0 area routed with a little
  more M2 than it will have. Hold, the shift mode, detailed routing and
  extraction were not run, and the ECO's incremental detailed route around
  the frozen A0 wires was not tried.
* The clock cell and register figures come from the trial's own instance
  lists. B0 sign-off's frozen check is the judge of those.

Runs G1 to G3, with the A0 changes
----------------------------------

Both changes asked for above were tried in builds of their own, from commit
e33515d with the changes, G1 and G2 at 4 threads and G3 at 8. They are not
in the A0 scripts: the route stage stopped on overflow in every run, and the
trial still failed. What the changes were:

* The floorplan no longer cuts the rows of the B0 area, so the taps and the
  M1 and M2 rails reach the east edge there (1,521 taps and end caps, 770
  rails on each layer). A tap under a hard placement blockage fails
  check_placement ("Placed in rows check failed (1521)"), and sign-off's
  placement check asks for a clean check_placement. The hard blockages
  therefore stand between the tap columns, six boxes in all. A column is
  0.108 um wide, and no logic cell fits there in the rows that have no tap.
  The floorplan check lets taps stand in the keep-out and still fails on a
  logic cell there.
* The region ``lane3_valid`` (x = 656.9 to 668.9 um, in the north channel)
  takes the two registers of ``g_lane_port[3].u_reset``, the gate that
  drives ``lane3_valid`` and the two inverters between them. The gate is
  found as the driver of the port. Grown like the other groups, the region
  took every port reset synchronizer through their shared tie cell, so it
  is not grown. Without it the second placement pass pulls these cells
  back towards the A0 pin (x = 469 um in the main build).
* The trial now stops unless every row east of ``u_part3`` reaches the east
  edge, lifts the hard blockages and lays nothing. On the placed A0
  database of runs A to C it stops with "0 rows reach the east edge and 0
  stop short of it". It also drops the congestion markers that the
  database holds before each global route, because the router copied the
  11 markers of the route stage's repair route into the trial's report, and
  the area figures counted them.

In G1 the region was kept through both timing-driven placement passes. In
G2 it was kept through the first, and its cells stayed fixed through the
second. G3 has the rows, taps and rails alone, without the region, and the
ECO stage of run I. In all three the route stage stopped at its
global route, on one overflowing gcell in G1 (M2 at x = 211.5, y = 93 um),
two in G2 (M2 at x = 469.1, y = 90.6 um and M5 at x = 265.6, y = 43.9 um)
and two in G3 (M2 at x = 310.1, y = 101.5 um, the gcell row just under
``u_part1``). All of them lie in the south strip, far from the B0 area,
where A0 is tight by itself. G2's route, final stage and GDS were then made with a copy
of the route script, kept outside the repository, in which that stop only
prints a message. Detailed routing was clean. The main build's figures come
from its own reports.

===========================  ============  ==========  =============
Figure (slow corner, ps)     main build    G1          G2
===========================  ============  ==========  =============
placement WNS, TNS           +27.0, 0      +12.0, 0    +17.8, 0
placed instances             57,530        58,887      59,045
trial global route overflow  not rerun     8           15
clock tree WNS, TNS          -29.0, -132   -11.4, -15  -5.7, -9
route global route overflow  0             1, stopped  2, stopped
route global route WNS, TNS  -63.9, -3234              -74.7, -3237
route WNS, TNS               -67.0, -4895              -79.4, -12251
router DRC violations        0                         0
repair route overflow edges  0                         11
instances without fillers    75,335                    76,701
===========================  ============  ==========  =============

The trial global route is ``make top-groute`` on the placed top, and the
main build's report of it predates its placement. The route stage's global
route found 0.4% (G1) and 0.6% (G2) less M2 resource than the main build's,
the rails of the B0 area among it, and no overflow in that area. The worst
route path is the known crossbar miss, ``u_link1.out_data[137]`` into
``u_xbar.g_link[1].g_part[0]``, now 12 ps worse than in the main build.

The B0 trial, on G1's clock tree database and on G2's routed top:

==============================  =======  ===========  ===========
Figure                          F        G1, cts      G2, route
==============================  =======  ===========  ===========
A0 ``lane3`` data               +29.7    +163.6       -10.4
A0 ``lane3_valid``              +71.5    +126.7       -61.7
moved ``lane3`` data            -71.4    -5.0         -113.5
moved ``lane3_valid``           -27.5    +0.1         -104.7
overflow after the move         0        1            0
A0 buffers of the lane 3 paths  2,582    658          3,294
taps added                      1,538    0            0
buffers added                   983      789          993
cells resized                   2,582    658          3,294
changed instances               5,103    1,448        4,287
share of the instances          6.77%    2.24%        5.59%
==============================  =======  ===========  ===========

From ``build/b0_trial/reports/b0_trial_route.txt`` of G2::

    lane3_buffers_a0 3294
    b0_area_rows 769
    b0_area_taps 1521
    a0_lane3_valid_slack_ps -61.7
    moved_lane3_data_wns_ps -113.5
    moved_lane3_valid_slack_ps -104.7
    changes_cells_resized 3294
    changes_change_limit exceeded 4287 of 3835

The taps have left the count. On the clock tree database ``lane3_valid``
meets by 0.1 ps and the data bits miss by 5.0 ps, with 2.24% changed. On
the routed top the route's hold repair has put six to seven buffers into
every lane 3 chain (3,294, against 2,582 in run F), and the trial's repair
resizes every one of them. They are 3,294 of the 4,287 changes. The seven
buffers of ``lane3_data[102]`` take 254 ps at the slow corner in A0,
before anything moves.

``lane3_valid`` misses for two reasons. Its gate drives the A0 port
buffer 60 um west at the A0 pin, and three hold buffers follow there. The
trial moves only the buffer that drives the port, so the path runs west
and back before it turns to the east edge. The synchronizer's clock also
arrives 60 to 100 ps after the clock that the port budget is taken from,
since it stands at the end of the east clock branch. A copy of the trial
that moves every buffer of a lane 3 chain next to the new pin gave -59.3
ps on the data bits, -102.5 ps on ``lane3_valid``, 4 tracks of M6
overflow in the north band at the partition's east corner and 3,963
changes (5.17%). That copy is not kept.

What A0 still needs, from these runs:

* The hold buffers of the lane 3 outputs now decide the count. We have not
  tried holding them out of the trial's repair, nor padding the A0 hold
  elsewhere.
* The late clock at the lane 3 synchronizer takes most of the B0 valid
  budget. A clock cell cannot change in B0, so any cure lies in A0's tree.
* The route stage stops on one or two overflowing gcells in the south strip
  in all three runs, though the main build's placement passed. The rows of
  the B0 area cost 0.4 to 0.6% of M2, and each new placement moves the
  tightest gcell. The strip needs more room on M2 before these changes
  can go in.

Not run: hold and the shift mode in the trial, the ECO's detailed route
and extraction, and a whole sign-off. The scripts of these runs are not
kept in the project. ``signoff run --only placement`` on
G2's final DEF passed (4 of 4 items), with the taps in the keep-out.
``make top-final`` in this build also merged the partition's GDS again,
since the merge script was newer than the copied GDS.

Run J, on the top after its ECO stage
-------------------------------------

The A0 scripts are unchanged by runs G1 to G3, so the trial was run again on
the top's final database after its ECO stage (run I3 in the top's routing
record), from ``final.odb`` at 4 threads. From
``build/b0_trial/reports/b0_trial_final.txt``::

    a0_lane3_data_wns_ps 29.7
    a0_lane3_valid_slack_ps 71.8
    moved_overflow_Total 0
    moved_lane3_data_wns_ps -68.8
    moved_lane3_valid_slack_ps -14.3
    changes_cells_added_tap 1538
    changes_cells_added_buffer 973
    changes_cells_resized 2582
    changes_change_limit exceeded 5093 of 4027

Against run F, ``lane3_valid`` misses by 14.3 ps instead of 27.5 ps and the
count is 6.32% instead of 6.77%, from the larger instance count after the
ECO. The taps of the new rows are still 1,538 of the 5,093 changes. The
trial's A0 figures away from lane 3 (setup -137.4 ps) are on global-route
parasitics with the constraints read before the wires, and are not the
top's own.

Run K, on the final top of this pass
------------------------------------

Run G3c (see the top's routing record) reads the port budgets on the wires
in the clock tree and route stages and leaves M2 5% more tracks. Its route
stage put 7,735 hold buffers in, against 10,298, and the lane 3 chains kept
2,489 buffers against 2,582. The trial on its final database, at 4 threads,
from ``build/b0_trial/reports/b0_trial_final.txt``::

    lane3_buffers_a0 2489
    moved_lane3_data_wns_ps -62.4
    moved_lane3_valid_slack_ps 6.9
    changes_cells_added_tap 1538
    changes_cells_added_buffer 684
    changes_cells_resized 2488
    changes_change_limit exceeded 4711 of 3891

``lane3_valid`` now meets, and the count is 6.05%. Without the 1,538 taps
of the new rows it would be 3,173, or 4.1%, so the rows, taps and rails of
the B0 area in A0 are still the change that the count needs, once the
crossbar band has the M2 room for them.

Runs L to N, with room for B0 in A0
-----------------------------------

These runs put the B0 room into the A0 scripts and take the top through
route, ECO and final stages at 4 threads, from commit 26b6aba with the
changes below. Each run adds to the one before it:

* L, whole rows with their taps and rails in the keep-out, and the lane 3
  region (placement only)
* M, as L, with the crossbar band held to 30% density during placement
* N, as M, with cells kept from under the M5 straps in the crossbar band

The keep-out now has 769 whole rows and 1,521 taps and end caps. Hard
placement blockages fill it between the tap columns, as in runs G1 to G3,
and the floorplan check passes taps there and fails any other cell. The
trial lifts the blockages and lays nothing. It stops when a row of the B0
area ends short of the east edge.

The region ``lane3_valid`` (x = 656.9 to 668.9 um, north channel) takes the
two registers of ``g_lane_port[3].u_reset``, the two inverters after them
and the gate that drives ``lane3_valid``. It is made after the other regions
have grown and is not grown, and it is held through both timing-driven
placement passes.

Cause of the crossbar band overflow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We read the route stage's global route again on G3c's clock tree database,
with a congestion report after every round. It ended with the same layer
table as G3c's route log, after 20 rounds. Every horizontal overflow lay in
the crossbar band (y = 77.6 to 102.6 um). Under ``u_part1`` and ``u_part2``
the band carries both links' broadcasts across the middle of the die: at
x = 312 um, 24 to 45 nets cross each gcell row of the band on M2, M4 and M6,
against fewer than 12 in the rows under it. The broadcast repeaters stand at
the height of the crossbar flops, so their wires keep to the band.

Two things take horizontal tracks there. The crossbar's 4,160 data and tag
flops (``SDFHx1`` and its sizes) carry M2 pins and M2 obstructions, and a gcell
under them loses M2 tracks. With every other layer cut to 3% of its
capacity, the band's gcells from x = 180 to 490 um kept these M2 tracks:

=================  ==========  ===============
Flop cover         gcells      M2 tracks, mean
=================  ==========  ===============
none               5,748       14.6
a quarter          1,875       12.0
a half             1,319       10.4
three quarters     204         8.3
whole              21          6.1
=================  ==========  ===============

Each M5 strap also drops a via stack to every rail of its supply, and the stacks' M3 and
M4 pads leave the strap's gcells 12.1 M4 tracks against 13.6 elsewhere, with
M4 the band's main horizontal layer. The gcells that overflowed longest were
either on a strap column (x = 222.3, 238.3 and 324.9 um) or under two
stacked flops (x = 311.8 and 312.4 um, cover 0.94 and 0.89). The B0 rows lie
far from there. The band is at its capacity, so each new placement moves the
worst gcell, which is why runs G1 to G3 each stopped on a different one.

Two changes in the top's placement answer this:

* A partial placement blockage holds the band to 30% density through both
  timing-driven passes and is lifted before legalization, because the
  band's taps may not stand under a blockage. In M the gcells that flops
  cover at least half fell from 1,441 to 720, and at least three quarters
  from 287 to 106.
* Hard placement blockages cover each M5 strap in the band, but where a tap
  column stands, and stay for the later stages. In N 15 of the band's flops
  stand under a strap, against 1,236 in M.

Neither changes a layer adjustment, the power grid or the route stage's stop
on overflow. Reruns of the route stage's global route on the clock tree
databases, which repeat its own total for every round, gave this overflow
in the band:

=============================  =========  =========  =========
Band overflow, tracks          round 1    round 3    round 5
=============================  =========  =========  =========
M, all                         620        213        55
M, on strap columns            250        91         32
N, all                         586        95         16
N, on strap columns            55         4          0
=============================  =========  =========  =========

Results
~~~~~~~

Slow corner setup and fast corner hold, in ps, from each stage's own report
(``reports/STAGE.txt``). G3c is the present top, from its reports as copied
into this build and the top's routing record. The route stage's rounds are those of its global route before the
overflow cleared.

=============================  =============  ==============  ==============  ==============
Figure                         G3c            L               M               N
=============================  =============  ==============  ==============  ==============
placement WNS, TNS             +27.0, 0       -42.2, -1,066   +21.0, 0        +18.9, 0
placed instances               57,530         58,920          59,172          59,047
clock tree setup, hold         -3.0, +5.8     not run         -5.7, +6.5      -7.0, +5.5
route global route rounds      20, rerun      not run         18              12
route global route overflow    0              not run         0               0
route stage setup, hold        -12.2, +8.6    not run         -120.9, +7.3    -4.5, +7.9
hold buffers, route stage      7,735          not run         7,689           6,381
ECO passes                     1              not run         2               2
ECO setup, hold                +19.4, +16.5   not run         +22.6, +15.2    +15.1, +15.1
final setup, hold              +19.4, +16.5   not run         not run         +15.1, +15.1
router DRC, antennas, limits   0, 0, 0        not run         0, 0, 0         0, 0, 0
instances without fillers      77,829         not run         82,652          72,030
flat timing                    pass           not run         not run         pass
=============================  =============  ==============  ==============  ==============

L's placement missed by 42 ps in release control and the link queues, far
from any change, and was not taken further. In M the route stage's global
route ended without overflow, though a one-track overflow lasted four
rounds, and its repair left the far broadcasts behind chains of ``BUFx2``
at -120.9 ps. The ECO stage brought M to +22.6 ps in two passes. In N the
route stage ended at -4.5 ps and the ECO stage stopped on its 15 ps margin.
N's final setup is 4.3 ps and its hold 1.4 ps under G3c's, both over the
ECO margin, and flat timing passes at +2.4 ps setup and +5.3 ps hold. From
``build/vlrb_top/reports/final.txt``::

    slow_setup_wns_ps 15.1
    fast_hold_wns_ps 15.1
    slow_clock_spread_ps 40.1
    fast_clock_mean_ps 365.8
    drc_violations 0

The trial global route of the placed top (``make top-groute``) on N ends
with 12 tracks of overflow at the kit's adjustment, with the tightest area
at 105%. The floorplan check and its fault cases pass on N's placed top.

The B0 trial on N
~~~~~~~~~~~~~~~~~

The trial on the placed top of M changed 1,329 instances (2.25%), with the
data bits at +15.2 ps and ``lane3_valid`` at +76.6 ps after the move, against
5.18% and -152.9 ps in run B. On the routed tops:

==============================  =========  ===========  ===========
Figure                          K          M, ECO       N, final
==============================  =========  ===========  ===========
A0 ``lane3`` data               n/a        -17.2        +127.3
A0 ``lane3_valid``              n/a        -3.8         +47.1
moved ``lane3`` data            -62.4      -81.1        -15.9
moved ``lane3_valid``           +6.9       -50.2        -6.6
overflow after the move         n/a        2            0
A0 buffers of the lane 3 paths  2,489      3,700        1,092
taps added                      1,538      0            0
buffers added                   684        1,061        524
cells resized                   2,488      3,700        1,093
changed instances               4,711      4,761        1,617
share of the instances          6.05%      5.76%        2.24%
==============================  =========  ===========  ===========

M's trial read a copy of its ECO database as the final stage, since the
final stage only saves that database and extracts it, and ran before the
trial could size the valid gate. From
``build/b0_trial/reports/b0_trial_final.txt`` of N::

    lane3_buffers_a0 1092
    b0_area_rows 769
    b0_area_taps 1521
    moved_overflow_Total 0
    moved_lane3_data_wns_ps -15.9
    moved_lane3_valid_slack_ps -6.6
    changes_cells_added_tap 0
    changes_change_limit within 1617 of 3601

The count now passes with room to spare. The A0 buffers of the lane 3 paths
still decide it, and they fell from 3,700 in M to 1,092 in N, about two a
chain. N's fast corner clock mean, from which the port budgets count, is
365.8 ps against 380.3 ps in M and 374.5 ps in G3c, and its lane outputs
took fewer hold buffers. We have not traced that further.

``lane3_valid`` missed by 23.5 ps in a first trial on N's ECO database. Its
synchronizer is clocked at 612.4 ps at the slow corner, 55 ps after the
register from which its budget counts, and the inverter after
``release_stage`` was an ``INVx1`` with a 103 ps edge. The trial now lets
repair size the gate on ``lane3_valid`` and that inverter as well, which B0
may do like any other cell, and the valid misses by 6.6 ps for one more
resized cell. The data bits miss by 15.9 ps on global-route parasitics.
We take both as within reach of the B0 ECO: on N the route stage read
-61.3 ps on global-route parasitics and -31.6 ps once the wires were drawn
and extracted, before any repair.

Tried and dropped
~~~~~~~~~~~~~~~~~

These ran in scratch builds whose scripts are not kept.

* Padding the 4,172 crossbar flops by 12 and 13 sites, on G3c's floorplan:
  placement WNS +3.9 ps, and no less band overflow in the first round.
* The 30% band limit with 4 sites of padding on each side of those flops:
  placement WNS -197.5 ps.
* A 25% limit on the upper 14.6 um of the band alone: placement WNS
  -72.8 ps.
* Blockages over the strap columns applied by legalization alone, on G3c's
  clock tree database: 2,261 tracks of overflow in the first round against
  1,758, with the displaced flops packed beside the straps.

Left and unchecked
~~~~~~~~~~~~~~~~~~

* No sign-off check was run on N. The top's sign-off record is on G3c, and
  N's IR drop, clocks, placement and DRC by the sign-off are unchecked.
* The top's views, the scan shift, equivalence and CI were not run on N.
* M's final stage and GDS were not made. N's GDS was merged again, and the
  partition's GDS was left as copied.
* The late clock at the lane 3 synchronizer takes 55 ps of the B0 valid
  budget. A clock cell cannot change in B0, and the clock tree script was
  not changed here.
* With the B0 budgets on global-route parasitics, N's link inputs read
  -73.0 ps before and after the move. The move does not touch them, and
  the trial does not judge them.
* Hold and the shift mode in the trial, the ECO's detailed route and
  extraction were not run.

Run O, on P4
------------

Runs L to N came into the A0 scripts together with the tag SRAM grids and
the port register balance, on the new top netlist (run P4 in the top's
routing record). The trial ran on P4's final database at 4 threads
(``make top-b0-trial``). From ``build/b0_trial/reports/b0_trial_final.txt``::

    lane3_buffers_a0 2743
    a0_lane3_data_wns_ps 7.4
    a0_lane3_valid_slack_ps -18.1
    moved_overflow_Total 0
    moved_lane3_data_wns_ps -57.2
    moved_lane3_valid_slack_ps -78.6
    changes_cells_added_tap 0
    changes_cells_added_buffer 527
    changes_cells_resized 2745
    changes_clock_cells_changed 0
    changes_change_limit within 3272 of 4109

====================================  ===========  ===========  ===========
Figure                                K (G3c)      N            O (P4)
====================================  ===========  ===========  ===========
A0 buffers of the lane 3 paths        2,489        1,092        2,743
taps added                            1,538        0            0
changed instances                     4,711        1,617        3,272
share of the instances                6.05%        2.24%        3.98%
moved ``lane3`` data                  -62.4 ps     -15.9 ps     -57.2 ps
moved ``lane3_valid``                 +6.9 ps      -6.6 ps      -78.6 ps
====================================  ===========  ===========  ===========

The count passes with no tap among the changes. B0 timing is not in reach
on P4: ``lane3_valid`` misses by 18.1 ps in A0 already, with the B0
budgets, and by 78.6 ps after the move, and the data bits by 57.2 ps. The
lane 3 paths hold 2,743 A0 buffers against N's 1,092, and repair resized
every one. We have not traced why the new netlist's route stage buffered
these paths so much more than N's, nor where lane 3's synchronizer stands
against the mean clock arrival on P4. The trial's miss stays in the pending
file with these figures.

Run Q, on P5
------------

P5 joins the tag SRAMs' straps to the strip's grid and lifts the crossbar
band's strap blockages after placement (see the top's routing record). The
trial on its final database, at 4 threads, from
``build/b0_trial/reports/b0_trial_final.txt``::

    lane3_buffers_a0 2987
    a0_lane3_data_wns_ps 29.2
    a0_lane3_valid_slack_ps -24.6
    moved_overflow_Total 0
    moved_lane3_data_wns_ps -21.4
    moved_lane3_valid_slack_ps -42.6
    changes_cells_added_buffer 786
    changes_cells_resized 2989
    changes_clock_cells_changed 0
    changes_registers_added 0
    changes_change_limit exceeded 3775 of 3742

==================================  ===========  ===========  ===========
Figure                              N            O (P4)       Q (P5)
==================================  ===========  ===========  ===========
A0 instances without fillers        72,030       82,192       74,845
A0 buffers of the lane 3 paths      1,092        2,743        2,987
changed instances                   1,617        3,272        3,775
share of the instances              2.24%        3.98%        5.04%
moved ``lane3`` data                -15.9 ps     -57.2 ps     -21.4 ps
moved ``lane3_valid``               -6.6 ps      -78.6 ps     -42.6 ps
==================================  ===========  ===========  ===========

On P5 the trial changes 33 instances more than the 3,742 that 5% allows,
and the lane 3 paths miss by 21.4 ps (data) and 42.6 ps (valid). Nearly
all of the count is repair resizing every A0 buffer of the lane 3 paths
(2,989 of 3,775), and that number follows how many buffers the A0 route
stage put into those paths (1,092 in N, 2,987 in P5). ``lane3_valid``
misses by 24.6 ps in A0 already with the B0 budgets. These stand as the
trial's miss in the pending file.

Run R, on P6
------------

The trial ran unchanged on run P6 of the top's routing record (``make
top-b0-trial``, start database A0's final stage). From
``build/b0_trial/reports/b0_trial_final.txt``::

    lane3_buffers_a0 1121
    moved_lane3_data_wns_ps -63.4
    moved_lane3_valid_slack_ps -4.5
    moved_links_wns_ps -77.0
    changes_cells_added_buffer 1010
    changes_cells_resized 1123
    changes_change_limit within 2133 of 3671

==================================  ===========  ===========
Figure                              Q (P5)       R (P6)
==================================  ===========  ===========
A0 instances without fillers        74,845       73,420
A0 buffers of the lane 3 paths      2,987        1,121
changed instances                   3,775        2,133
share of the instances              5.04%        2.91%
moved ``lane3`` data                -21.4 ps     -63.4 ps
moved ``lane3_valid``               -42.6 ps     -4.5 ps
==================================  ===========  ===========

On P6 the trial stays well within the change limit, since A0's route stage
put 1,121 buffers into the lane 3 paths where P5 had 2,987. The lane 3
data bits miss by 63.4 ps on global-route parasitics, and the link inputs,
which the trial leaves as A0 built them, by 77.0 ps. The B0 stage itself,
which takes out A0's hold buffers on the port paths and repairs on the
extracted wires, meets on P6 (run I of the B0 ECO record). The trial's
timing miss stays in the pending file.
