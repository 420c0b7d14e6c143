B0 pin-move trial
=================

In B0 the 522 ``lane3_*`` ports leave ``vlrb_top`` on the upper east edge
instead of above ``u_part3``, and the link inputs and lane outputs get
340 ps outside instead of 270. The trial makes that change on a copy of an
A0 top stage, routes it globally and times it at the slow corner, so that
anything the ECO needs from A0 is known before A0 is frozen. It is run by
``make top-b0-trial`` with ``B0_TRIAL_FROM`` naming the A0 stage (route by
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
* It lifts the hard placement blockages of the B0 area, lays 769 rows
  there (the east channel and the east end of the north channel) and puts
  a tap at each end of every new row, as the floorplan does.
* It finds the ``lane3_*`` ports by query and moves them, west to east on
  the north edge becoming north to south on the east edge, onto M4 from
  y = 98.4 to 303.6 um at a pitch of 0.394 um. ``lane3_data[0]`` is at the
  north end and ``lane3_data[511]`` at the south end, so no two wires need
  cross. The edge has room for 2,142 pins at two tracks a pin.
* Each port buffer moves next to its new pin. Repair works on the lane 3
  buffers and nets alone, with every other cell and net held, so it can
  only size and add buffers. Other A0 buffers of the lane 3 paths stay
  where they are.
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
