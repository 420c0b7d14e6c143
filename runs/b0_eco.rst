B0 ECO
======

B0 is a scripted stage on A0's final top database. Runs A to F were made
on run P4 of the top's routing record, and run G on run P5, A0's final
database. It reads that database with the B0 constraints, in which
the link inputs and all four lane buses have 340 ps outside instead of 270,
moves the 522 ``lane3_*`` ports to the upper east edge as the pin-move trial
does, rebuffers the port paths, routes the changed nets incrementally,
extracts and reports as A0's final stage does, and merges a GDS. It is run
by ``make top-b0`` (``flow/vlrb_top_b0/eco.tcl``) and writes only into
``build/vlrb_top_b0/``. A0's stages are read, never rebuilt.

Runs A to F were made at 4 threads on the same A0 database (sha256
``536263c4...``). Slack is in ps, setup at the slow corner and hold at the
fast one, on extracted wires read back as SPEF for each corner, as the final
stage and the sign-off read them.

Cause
-----

We timed A0's final database with the B0 budgets before moving anything. A0
itself then misses by 54.3 ps on 1,043 link inputs and by 39.7 ps on two
lane 0 and 1 outputs. The lane 3 bits meet by 0.7 ps, and only because their
pins are next to ``u_part3``. Every failing path has the same shape, a port
buffer followed by a chain of up to six hold buffers that A0's route stage
added, each 28 to 47 ps at the slow corner. A link input in A0, timed with
the B0 constraints in a session of its own on A0's final database and
extraction::

    rsp0_data[223] (in)                          944.0
    input91052/Y (BUFx2_ASAP7_75t_R)     58.6   1007.8
    hold121074/Y (BUFx2_ASAP7_75t_R)     42.2   1053.6
    hold99982/Y (BUFx4_ASAP7_75t_R)      39.8   1093.5
    hold99983/Y (BUFx4_ASAP7_75t_R)      40.8   1134.4
    hold99984/Y (BUFx2_ASAP7_75t_R)      30.2   1164.7
    hold118643/Y (BUFx2_ASAP7_75t_R)     28.4   1193.2
    hold118644/Y (BUFx2_ASAP7_75t_R)     28.6   1221.9
    slack (VIOLATED)                            -54.3

The budgets left hold untouched, and A0 keeps 32.3 ps of hold on the link
inputs and 53.5 ps on the lane 3 outputs, so part of each chain can go. The
lane 3 bits hold 2,743 buffers in A0, about five a bit, all in the north
channel above ``u_part3``. The pin-move trial kept them and added
repeaters on the new 200 um route, which is why it missed by 57 ps on the
data bits and 79 ps on ``lane3_valid`` (run O). The new route adds delay at
both corners, so lane 3 can give up most of its hold buffers.

``lane3_valid`` has a second cause. Its first buffer stood at A0's pin
(x = 597 um), 60 um west of the valid gate, so the gate drove a wire back
west before the route turned east. That buffer now moves beside the gate.
Its synchronizer is still clocked 34 ps after the mean arrival, which no
ECO may change, but the valid meets by 16.2 ps with it.

What the stage does
-------------------

* It writes the instance list of A0 and reads A0's timing with the B0
  budgets.
* Each failing link and lane 0 to 2 end loses hold buffers, the slowest
  first, until its estimated setup slack reaches 5 ps or its estimated hold
  slack would fall under 15 ps. Each buffer taken out is reckoned to cost
  0.45 of its slow-corner delay in hold slack. The port buffers stay.
* It lifts the hard blockages of the B0 area, where A0 keeps 769 whole rows
  with their taps and rails, and moves the ``lane3_*`` pins as the trial
  does, onto M4 from y = 98.4 to 303.6 um.
* In each lane 3 chain the port buffer and the next buffer become
  ``BUFx12f`` repeaters along the route, east in the north channel and south
  in the east channel. The strongest of the remaining buffers stays where A0
  put it to drive the first leg (30% of the route behind a ``BUFx4``, 22%
  behind a ``BUFx2``), with the buffer nearest ``u_part3`` when that one
  comes first. The others come out.
* Every other cell is held and locked, so that legalization moves only the
  moved buffers. The edited nets lose their wires and are routed again by an
  incremental global route and the detailed router.
* Ends that still miss lose one more hold buffer where hold allows (a second
  cut), and the router runs again.
* The repair in rounds on extracted wires then works on the chains of the
  ports that still miss setup or a 10 ps hold margin, with every other cell
  held, without cell moves and without the finish of setup repair, which
  may change the clock tree.
* Lane 3 repeaters whose port has less than 12 ps in hand take their SLVT
  twins, which changes no further instance (see Flat timing below). An end
  that still misses takes the SLVT twin of its slowest chain buffer.
* Fill, DRC, wiring, antenna and placement checks follow, then the change
  count, the final database, netlist and extraction, and the report
  ``reports/final.txt`` with the counter's figures (``changed_instances``,
  ``changes_changed_pct`` and the rest). The stage fails when the count is
  over 5% or when a clock cell changed or a register was added.

Results
-------

Runs:

* A, repeaters at the middle of the route, repair free on every port chain
* B, repeaters at a third and two thirds, repair only on the chains that
  still miss
* C, the first leg sized by the kept buffer's strength, repair without cell
  moves
* D, as C with the SLVT step, which stopped because the held cells were
  still dont_touch
* E, as D with the SLVT step after the hold is released
* F, as E with the lane 3 margin for flat timing (the committed script)

================================  ========  ========  ========  ========  ========  ========
Figure                            A0        A         B         C         E         F
================================  ========  ========  ========  ========  ========  ========
``lane3`` data, after the move    +0.7      -97.9     -37.5     -16.2     -16.2     -16.2
``lane3_valid``, after the move   +7.6      -151.5    +4.4      +16.0     +16.0     +16.0
links, after the first cut        -54.3     -38.1     -36.5     -36.8     -36.8     -36.8
``lane3`` data, final             +0.7      -77.1     -0.9      +0.4      +0.4      +4.1
``lane3_valid``, final            +7.6      -139.7    +4.1      +16.2     +16.2     +16.2
lanes 0 to 2, final               -39.7     +5.4      +5.0      +5.0      +5.0      +5.0
links, final                      -54.3     -22.1     -0.4      -0.8      +0.1      +0.1
setup WNS, final                  -54.3     -139.7    -0.9      -0.8      +0.1      +0.1
setup TNS, final                  -39,855   -6,651    -2.0      -1.2      0         0
hold WNS                          +17.4     +10.9     +10.9     +11.0     +11.0     +11.0
changed instances                           5,468     4,088     4,067     4,070     4,070
share of 82,192                             6.65%     4.97%     4.95%     4.95%     4.95%
================================  ========  ========  ========  ========  ========  ========

A0's column is A0's final database timed with the B0 constraints. Run A's
final figures are from its report after repair. The stage then failed on the
count, and make deleted its database. Runs C, D, E and F gave the same
figures at every step that they share, so the stage repeats at 4 threads.

From ``build/vlrb_top_b0/reports/final.txt`` of run F::

    slow_setup_wns_ps 0.1
    fast_hold_wns_ps 11.0
    drc_violations 0
    clock_cells_added 0
    lane3_data_wns_ps 4.1
    lane3_valid_slack_ps 16.2
    lane0_2_wns_ps 5.0
    links_wns_ps 0.1
    changed_instances 4070
    changes_changed_pct 4.95
    changes_change_limit within 4070 of 4109

The counter's figures of run F:

================================  =========
Change                            Instances
================================  =========
buffers added                     8
buffers removed                   2,536
resized (SLVT twins included)     1,319
moved                             1,260
changed, counted once             4,070
allowed (5% of 82,192)            4,109
clock cells changed or added      0
registers added                   0
================================  =========

The stage listed 2,540 buffers for removal: 1,418 in link and lane 0 to 2
chains, 1,059 in lane 3 chains and 63 in the second cut. The counter finds
2,536 of them gone. The lane 3 chains now hold 1,673 buffers, 415 chains of
three and 107 of four, against 2,743 in A0. Sign-off's frozen check counts
the same 8, 2,536, 1,319 and 1,260.

Lane 3 paths
------------

The worst data bit before the move, in A0 with the B0 budgets (from
``reports/a0.lane3_paths.txt``)::

    u_part3/lane_data[409] (vlrb_part)           639.5
    output93910/Y (BUFx2_ASAP7_75t_R)    28.8    668.6
    hold126365/Y (BUFx4_ASAP7_75t_R)     39.3    708.0
    hold127924/Y (BUFx4_ASAP7_75t_R)     40.8    748.8
    hold103203/Y (BUFx2_ASAP7_75t_R)     30.3    779.2
    hold129374/Y (BUFx2_ASAP7_75t_R)     28.6    807.8
    hold129375/Y (BUFx2_ASAP7_75t_R)     55.3    863.2
    lane3_data[409] (out)                        864.4
    slack (MET)                                    0.7

The worst after the ECO (from ``reports/final.lane3_paths.txt``). Repair
sized its two repeaters down to SLVT ``BUFx3`` and put a buffer of its own
at the port, and the first leg is driven by A0's output buffer::

    u_part3/lane_data[376] (vlrb_part)           624.0
    output93873/Y (BUFx2_ASAP7_75t_L)    48.6    673.0
    hold124409/Y (BUFx3_ASAP7_75t_SL)    41.8    726.3
    hold121868/Y (BUFx3_ASAP7_75t_SL)    36.8    776.3
    load_slew135220/Y (BUFx2_ASAP7_75t_L) 61.5   854.3
    lane3_data[376] (out)                        860.8
    slack (MET)                                    4.1

Route
-----

The first incremental global route of run F ended without overflow. The
second cut's left one gcell edge a track over the adjusted capacity, and the
repair rounds 61 edges 62 tracks over it, all within the layers' own
capacity. Each detailed route ended with no violation, and the final DRC
check found none. Counted from the routed segments of the lane 3 chain nets
in the final DEF:

=============================  =====  ===========
Cut                            Layer  Lane 3 nets
=============================  =====  ===========
north channel at x = 673 um    M2     137
                               M4     143
                               M6     105
east channel at y = 293 um     M3     159
                               M5     140
                               M7     116
east channel at y = 200 um     M3     92
                               M5     81
                               M7     71
=============================  =====  ===========

No other net crosses these cuts. The lane 3 nets take 113.4 mm of wire, 14.8
mm of it on M2. As the trial found, the router puts about a third of the bus
on M2 along the north channel.

.. image:: ../doc/images/vlrb_top_b0_east.png

The picture (``make top-b0-picture``) shows the east end of the top from
x = 480 um, with the north channel above ``u_part3`` and the east channel
down to the south strip.

Checks
------

* Equivalence of the final netlist with the RTL (``make equiv-top-b0``):
  equivalent, exit 0 after 18 s.
* Sign-off's frozen check (``signoff run signoff/vlrb_top_b0.toml --only
  frozen``): pass on run F, 4 of 4 items (ports, logic, clock tree and
  outline unchanged) in 597 s, with 8 cells added, 2,536 removed, 1,319
  resized, 1,260 moved and 9,979 nets rerouted. It passed on runs C and E
  as well.
* Flat timing across both levels (``make flat-timing
  FLAT_LEVEL=vlrb_top_b0``): fails at -4.9 ps setup at the slow corner
  (TNS -150.7 ps), see below. Hold is +5.0 ps at the fast corner, and the
  shift mode meets.
* The clock across both levels (``make clock-skew FLAT_LEVEL=vlrb_top_b0``):
  pass, with 579.8 ps of insertion and 72.8 ps of skew over the flops at the
  slow corner (limits 640 and 120).
* ``signoff validate signoff/vlrb_top_b0.toml``: valid.

Flat timing
~~~~~~~~~~~

Flat timing counts the port budgets from the mean arrival over the flops of
both levels, 541.0 ps at the slow corner against the top's 550.8 ps, so the
lane outputs read about 10 ps worse there and the link inputs about 10 ps
better. On run E it failed at -8.6 ps (TNS -365.5 ps) on lane 3 data bits,
while the top alone met. Run F gives every lane 3 port with less than 12 ps
its SLVT repeaters for no further change (220 repeaters of 110 ports),
which took the top's lane 3 slack from +0.4 to +4.1 ps. Flat timing still
fails on run F by 4.9 ps, on lane 3, lane 1 and lane 0 data outputs::

    u_part3/u_rel_read.lane_data_n[376] -> lane3_data[376]   -4.9
    u_part1/u_rel_read.lane_data_n[435] -> lane1_data[435]   -4.0
    u_part0/u_rel_read.lane_data_n[506] -> lane0_data[506]   -3.7

Lanes 0 to 2 meet by 5.0 ps at the top, and 93 of their ends have less than
10 ps in hand (counted on run E, which run F leaves as it is there). Their
chains are A0's, so each would cost at least one more change, and the stage
stands at 4,070 of 4,109. This miss is open.

Dropped
-------

These were the first two runs of the stage, stopped early.

* Reading A0's SPEF at the start and extracting later: the timer kept the
  SPEF's parasitics for the nets that the stage had rebuilt, and the moved
  bits read -1,002 ps. The stage now writes and reads a SPEF after every
  extraction.
* Extraction alone, without reading it back: the timer did not take it up,
  and A0 read -61.6 ps setup and -23.3 ps hold, against -54.3 and +17.4
  from its own SPEF.

Run G, on P5
------------

A0's final database became run P5 of the top's routing record, in which
the tag SRAMs' straps join the strip's grid and the crossbar band's rows are
filled. The stage ran unchanged on it (``make top-b0``, 4 threads, start
sha256 ``35f822cb...``). From ``build/vlrb_top_b0/reports/final.txt``::

    setup_wns_ps 0.0
    hold_wns_ps 11.1
    lane3_data_wns_ps 12.0
    lane3_valid_slack_ps 36.8
    lane0_2_wns_ps 5.0
    links_wns_ps 0.0
    hold_buffers_removed 2178
    drc_violations 0
    change_limit within 3565 of 3742

==============================  ================  ================
Figure                          F (on P4)         G (on P5)
==============================  ================  ================
A0 instances without fillers    82,192            74,845
changed instances               4,070 (4.95%)     3,565 (4.76%)
removed, resized, moved, added  2,536, 1,319,     2,178, 1,248,
                                1,260, 8          1,214, 4
setup WNS at the top            +0.1 ps           0.0 ps
hold WNS at the top             +11.0 ps          +11.1 ps
``lane3`` data, valid           +4.1, +16.2 ps    +12.0, +36.8 ps
flat timing, setup              -4.9 ps           -4.3 ps (TNS -293.6)
clock check, insertion, skew    579.8, 72.8 ps    577.4, 64.9 ps
frozen check                    pass, 4 of 4      pass, 4 of 4
equivalence                     equivalent        equivalent
==============================  ================  ================

The top meets the B0 budgets with no slack to spare on the links, and flat
timing still misses on lane 3 data outputs (``lane3_data[239]`` the worst),
for the reason given above. The picture showed run G until run I. The committed B0 GDS
digest is run G's.

Runs H and I, on P6
-------------------

A0's final database became run P6 of the top's routing record, with the
tag SRAM feeds and the far crossbar margin. Two causes from run G were
taken up first:

* Flat timing counts the port budgets from the mean arrival over the flops
  of both levels, 9.8 ps before the top's own, and run G missed there on
  lane 2 data outputs (``lane2_data[501]``, -4.3 ps) that met by 5 ps at
  the top. The stage now shortens, repairs and swaps the lane chains to an
  aim 10 ps higher than the links'.
* In P6, A0's route stage left 179 lane 3 chains with their port buffer
  alone, and the first run stopped there (``lane3_data[507] has a chain of
  one buffer``). Such a chain now gets a BUFx12f ahead of its port buffer,
  which counts as an added cell.

Run H then met at the top. An OpenROAD extraction of its final database
with the kit's rules and via resistances, read by the same timer, gave
-2.0 ps on ``lane3_data[448]``, which the stage's own extraction read at
+12.2 ps: lane 3's new route, 300 um and more, reads slower there as the far
crossbar wires of A0 do (see the top's routing record). Run I keeps 15 ps
more in hand on lane 3. From ``build/vlrb_top_b0/reports/`` of run I
(start sha256 ``5df78e6e...``, 4 threads)::

    b0: 179 lane 3 chains of one buffer got a second
    b0: 1044 lane 3 buffers moved, 924 hold buffers to come out in all
    b0: 105 ports miss their aim of 25.0 ps before repair
    b0: 232 lane 3 repeaters swapped to SLVT
    setup_wns_ps 0.1
    hold_wns_ps 5.9
    lane3_data_wns_ps 27.6
    lane3_valid_slack_ps 44.0
    changes_change_limit within 2037 of 3671

The lane 3 paths at the slow corner, from ``a0``, ``moved`` and ``final``
``.lane3_paths.txt``:

==========================  ================  ================  ================
Path                        A0 with B0        pins moved,       final
                            budgets           repeaters placed
==========================  ================  ================  ================
``lane3_valid``             +82.6 ps          +11.8 ps          +44.0 ps
worst ``lane3_data`` bit    +60.0 ps ([400])  -0.3 ps ([313])   +27.6 ps ([360])
link inputs                 -31.8 ps (819)    -11.3 ps (38)     +0.1 ps (0)
==========================  ================  ================  ================

==============================  ================  ================  ================
Figure                          G (on P5)         H (on P6)         I (on P6)
==============================  ================  ================  ================
A0 instances without fillers    74,845            73,420            73,420
changed instances               3,565 (4.76%)     2,061 (2.81%)     2,037 (2.77%)
removed, resized, moved, added  2,178, 1,248,     930, 942,         930, 916,
                                1,214, 4          886, 180          877, 179
setup WNS at the top            0.0 ps            +0.1 ps           +0.1 ps
hold WNS at the top             +11.1 ps          +5.9 ps           +5.9 ps
``lane3`` data, valid           +12.0, +36.8 ps   +12.2, +44.0 ps   +27.6, +44.0 ps
flat timing, setup and hold     -4.3 ps, fails    +0.6, +5.0 ps     +0.6, +5.0 ps
OpenROAD extraction, SS / FF    not run           -2.0 / +5.2 ps    +1.4 / +5.2 ps
clock check, insertion, skew    577.4, 64.9 ps    553.3, 45.6 ps    553.3, 45.6 ps
frozen check                    pass, 4 of 4      not run           pass, 4 of 4
equivalence                     equivalent        equivalent        equivalent
==============================  ================  ================  ================

The hold end at the fast corner is A0's (a scan input in ``u_link0``),
which B0 leaves as it is. On run I the route east along the north channel
and down the east edge is drawn in the picture of B0's east end above,
which now shows run I.

Run I is B0's final database, and the committed B0 GDS digest is its.

Checks on a new build
---------------------

The build folder was empty at the start of this run. ``make top-final
top-b0 THREADS=8`` rebuilt A0's top and then B0 from the RTL and the
partition's views, and both GDS digests equalled the committed ones
(A0 ``1be629b9...``, B0 ``7fa25f7f...``). The stage's log gave run I's
figures again (2,037 changes within 3,671). On that build, commit
``2909a16``:

=================================  ==========================================
Check                              Result on B0
=================================  ==========================================
equivalence with the RTL           EQUIVALENT (``make equiv-top-b0``)
flat timing, func                  setup +0.6 ps (SS), hold +5.0 ps (FF), pass
flat timing, shift                 setup +40.5 ps (SS), hold +5.0 ps (FF), pass
clock across both levels           SS 553.3 ps insertion, 45.6 ps skew;
                                   FF 381.2 ps, 34.7 ps; pass
scan shift through B0's netlist    all 160 chains return their stream, pass
=================================  ==========================================

The scan shift on B0's netlist (``make scan-shift-b0``) is now one of B0's
own checks in ``make signoff``.

Whole sign-off
--------------

B0's whole sign-off ran on the build of commit ``2909a16`` (``signoff run
signoff/vlrb_top_b0.toml -j 13 --record``), after A0's, for 3 h 1 min, and
ended in SIGNOFF PASS. From its log::

    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 631 s
    PASS  lvs          7 of 7 items passed, 4054 s
    PASS  drc          3 of 3 items passed, 4479 s
    PASS  grid         7 of 7 items passed, 5320 s
    PASS  ir           2 of 2 items passed, 6271 s
    PASS  slack        42 of 42 items passed, 6658 s
    PASS  clocks       16 of 16 items passed, 10016 s
    PASS  routing      6 of 6 items passed, 10851 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS vlrb_top_b0: 31 passed; not applicable: antenna, faults, record

=========================  =================  =================
Figure (``report.json``)   A0 (P6)            B0 (run I)
=========================  =================  =================
setup slack, worst corner  +32.1 ps (SS)      +1.3 ps (SS)
hold slack, worst corner   +5.2 ps (FF)       +5.2 ps (FF)
static IR drop             0.96% VDD,         0.96% VDD,
                           0.92% VSS          0.92% VSS
power                      374.5 mW           375.7 mW
port skew                  15.4 ps            15.4 ps
frozen (clock cells,       n/a                pass, 4 of 4
registers, placement)
LVS, DRC, grid             pass               pass
=========================  =================  =================

The setup end at SS is on B0's 340 ps port budgets; sign-off reads it at
+1.3 ps, where the stage's own extraction read +0.1 ps.

Not run
-------

* CI and the protocol models were not run on B0. B0's views are written by
  ``make handoff``.
* The stage times the functional mode alone. The shift mode was timed only
  in flat timing.
