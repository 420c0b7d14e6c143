Top outline study
=================

The die of ``vlrb_top`` is 684.99 x 310.23 um (212,504 um2, 2.21:1), where
the requirement asks for about 2.5:1, taken here as 2.4 to 2.6. The
specification's limits give the top at most 218,000 um2 and the partition
at most 31,200 um2. The partition starts at 62% utilization, plain channels
are at most 12 um, and the clock's insertion delay must stay under 640 ps.
We tried three outlines and judged each at placement and at the trial
global route of the top.

Every run below is ``make top-groute`` with ``THREADS=4`` and
``PART_VIEWS_FROM=final``: floorplan, placement and trial global route at
the slow corner with ideal clocks, on the present netlist and the routed
partition's views. No attempt changed the partition, so its views are the
ones the present top was placed on. The trial route takes the kit's
adjustment of 0.25 on M2 to M7. The attempts were built in a build folder
of their own from copies of the top's floorplan, power, setup and trial
route scripts that took the outline by name. Those copies are not kept in
the project, since no attempt is carried further. Built again from them at
4 threads, the present outline gave a placed database identical to the
recorded one at 8 threads. The overflow pictures are drawn by
``flow/congestion_map.py`` (``make top-congestion-map``) over the placed
cells and macros.

Where the ratio has to come from
--------------------------------

With the present partition the row of partitions sets the die's width at
685 um. At that width, 2.4:1 leaves a strip of 78 um and 2.5:1 one of 67
um. Within 218,000 um2 a die of 2.4:1 is at most 723 x 301 um and one of
2.5:1 at most 738 x 295 um, so a die that gains the most width it can
still loses 9 to 15 um of height. Only the strip (102.6 um) can give it.

* A lower, wider partition was not run. Four stacked SRAMs need 4 x 46.8 +
  3 x 0.096 + 2 x 4.032 = 195.55 um (195.75 on the row grid), and at
  31,200 um2 such a partition is at most 159.4 um wide, for a die of at
  most 698 um (2.25:1). A 170 x 180 um partition cannot hold columns of
  four. Columns of three are 148.7 um high and, at 62%, 205.8 um wide, for
  a die of about 883 x 263 um (3.35:1, 232,500 um2). Rows of SRAMs facing
  pin channels put the 1,024 data pins of two macros into each channel,
  which the partition can leave upright only on M3 and M5 (its top layer
  is M6): about 800 tracks in a 16.5 um channel.
* Slot and release control stay in the middle of the strip. On the
  present placement, release control reaches ``u_part3``'s release pins
  with +79.8 ps, ``u_part3``'s done reports reach release select with
  +64.8 ps and slot control reaches release control with +73.2 ps. A
  region at the west end puts them about 340 um further from ``u_part3``,
  some 280 ps at the specification's 250 ps for 300 um of buffered wire.
* The east end stays free for the B0 lane bus, so the width is added as a
  logic region west of ``u_part0``'s channel. Only the APB registers go
  there (304 um2), so the region is nearly empty.
* The strip's height must be a whole number of rows (0.27 um) and gcells
  (0.57 um), so the heights below 102.6 um are 97.47, 92.34 and 87.21 um.
  The M6 strap pitch (5.4 um), which the specification also asks for, can
  not be kept below 102.6 um.

The clock trunk's length to ``u_part3`` is measured as the clock tree
stage lays it: from the southwest pin up to 4 um above the skid macros,
east to the middle of the partitions, to the east tap 12 um under them and
on to the clock pin. Along the routed trunk of the present top (run G3c of
the run record "Top clock tree and routing", slow corner) the arrival grows by 0.418 ps/um (47.2 ps at the first trunk
buffer, 160.0 ps at the fifth, 269.4 um further), so each outline's
insertion is estimated as 591.8 ps + 0.418 ps/um times its extra length.

Attempt 1: west
---------------

The strip drops to 87.21 um and a 50 um logic region stands west of
``u_part0``, for a die of 734.94 x 294.84 um (216,690 um2, 2.49:1). The
APB pins and registers move beside the region. The link regions widen from
50 to 70 um to make up for a band 15.4 um high over the pin channels, and
control stays in the gap below 50.8 um. Run ``west``::

    setup_wns_ps -3.7
    instances 59913
    slvt_pct 18.2
    overflow 115,916: M2 33,252  M3 859  M4 29,483  M5 1,855  M6 48,556  M7 1,911
    tightest area (213.2, 10.3) um, 266%; 5.8% of the die above 100%
    x  214.32  M2 901 / 1047 86%  M4 888 / 842 105%  M6 1199 / 1363 88%  all 2988 / 3252 92%

.. image:: ../doc/images/vlrb_top_west_placed.png
   :width: 600

.. image:: ../doc/images/vlrb_top_west_overflow.png
   :width: 600

The link data paths no longer fit above their pin channels. At the
placer's density they spread west over the empty end of the strip, and
their wires to the channels cross link 0's first macro, where only M5 to
M7 are free. The overflow lies in a column from link 0's low bank 0 macro
up to ``u_part0`` and ``u_part1``. The lesson is that the macro rows'
46.8 um leave too little of a lower strip for the link logic.

Attempt 2: north
----------------

On the same die, every skid macro is turned a quarter (R270), so that its
pins lie on its north edge, one on each M5 track, facing the link logic
above. The rows are 33.25 um high instead of 46.8 um and need no pin
channels, and the band above them is nearly as high as at present (54.0
against 55.8 um). Each half of a link's data path stands over its two
macros (94.6 um), the link's control over the tag macros, and the control
gap widens to 60 um. The turned macros' M4 rails are upright, so they join
the M6 straps through via stacks, and the M5 straps stop a micron short of
each pin edge. Run ``north``::

    setup_wns_ps 19.5
    instances 56412
    slvt_pct 13.3
    overflow 3,582: M2 822  M4 2,063  M6 697
    tightest area (305.5, 45.6) um, 110%; 0.4% of the die above 100%
    x  310.08  M2 823 / 1399 59%  M4 821 / 1124 73%  M6 723 / 1363 53%  all 2367 / 3886 61%

.. image:: ../doc/images/vlrb_top_north_placed.png
   :width: 600

.. image:: ../doc/images/vlrb_top_north_overflow.png
   :width: 600

Of the overflow, 1,147 tracks lie in the link band and 2,339 in the
crossbar band, two thirds of all between x = 280 and 320 um, over link 0's
high half. Each bit's write data and both its read data join pins in the
two banks' macros, 47.8 um apart, so every such net crosses the junction
between them. We counted 521 nets with a skid macro pin across x = 314.9
um, at that junction, against 166 in the middle of the next macro.

Attempt 3: north_tall
---------------------

The turned rows of attempt 2 under a strip 5.13 um taller (92.34 um, the
next whole number of rows and gcells), with the west region narrowed to 40
um to stay inside the area: 724.95 x 299.97 um (217,463 um2, 2.42:1). A taller strip would leave less than 2.4:1
within 218,000 um2. Run ``north_tall``, repeated with
the same placement::

    setup_wns_ps 4.8
    instances 56190
    slvt_pct 12.5
    overflow 1,723: M2 477  M4 1,019  M6 227
    tightest area (307.8, 31.9) um, 106%; 0.1% of the die above 100%
    x  314.64  M2 783 / 1532 51%  M4 691 / 1231 56%  M6 642 / 1443 44%  all 2116 / 4206 50%
    x  316.92  M2 687 / 1532 45%  M4 810 / 1231 66%  M6 606 / 1443 42%  all 2103 / 4206 50%

.. image:: ../doc/images/vlrb_top_north_tall_placed.png
   :width: 600

.. image:: ../doc/images/vlrb_top_north_tall_overflow.png
   :width: 600

The link band is clear (93 tracks). Of the rest, 1,610 tracks lie in the
crossbar band under ``u_part1`` and ``u_part2``, on the M5 strap columns
(x = 1.2 + 5.4k um, within 0.3 um), where the straps' via stacks down to
the rails take horizontal tracks, and 590 of them in the 5 um just under
the partitions. The present outline's 8 tracks lie in the same places.
The worst cut carries 2,116 nets against the present's 1,911, on about the
same number of free tracks.

The worst paths of all four runs lie inside release control (the
duplicate check, and in ``north`` the row lookup), which no outline moves.
In the run record "Top congestion in the south strip" (section Left and
unchecked), one floorplan gave +19.5, +13.0 and +9.1 ps at three placer
seeds, so the spread of placed WNS here says little about the outline.

As a check outside the judged runs, the same placement was routed globally
with the route stage's own adjustments (M2 0.05, M3 and M4 none, M5 to M7
0.10). It overflowed by 2 tracks on M2, with 3.2% of the die above 100% and
the tightest area at 120%. The present placement gave no overflow there,
2.4% of the die above 100% and 117%.

Comparison
----------

Overflow is the trial route's total, all of it inside the strip. The cut is
the fullest vertical cut across the strip, nets against free tracks of M2,
M4 and M6. Insertion is estimated as above, except for the present outline,
where it was measured across both levels on run G3c.

=================  ==============  ==============  ==============  ==============
Figure             present         west            north           north_tall
=================  ==============  ==============  ==============  ==============
Die (um)           684.99 x        734.94 x        734.94 x        724.95 x
                   310.23          294.84          294.84          299.97
Ratio              2.21:1          2.49:1          2.49:1          2.42:1
Area (um2)         212,504         216,690         216,690         217,463
Partition (um)     156.276 x       same            same            same
                   195.75
Strip (um)         102.6           87.21           87.21           92.34
West region (um)   none            50              50              40
Skid macros        face channels   face channels   face north      face north
Overflow M2        3               33,252          822             477
Overflow M3        0               859             0               0
Overflow M4        5               29,483          2,063           1,019
Overflow M5        0               1,855           0               0
Overflow M6        0               48,556          697             227
Overflow M7        0               1,911           0               0
Overflow, total    8               115,916         3,582           1,723
Fullest cut        x 266.76, 45%   x 214.32, 92%   x 310.08, 61%   x 314.64, 50%
M4 at that cut     56%             105%            73%             56%
Placed WNS (SS)    +27.0 ps        -3.7 ps         +19.5 ps        +4.8 ps
Instances          57,530          59,913          56,412          56,190
SLVT share         12.5%           18.2%           13.3%           12.5%
Trunk to u_part3   693.5 um        728.1 um        728.1 um        723.2 um
Insertion          591.8 ps        about 606 ps    about 606 ps    about 604 ps
=================  ==============  ==============  ==============  ==============

Outcome
-------

No attempt meets the ratio with no overflow, so none is carried further.
``north_tall`` is the best: it meets the ratio (2.42:1), the area (217,463
um2), the partition's size and the insertion limit by estimate, and its
placed WNS is 22.2 ps under the present outline's. Its trial route still
overflows by 1,723 tracks, in the crossbar band at the M5 strap columns.
Closing it would take work in that band (its power straps or its depth),
not in the outline. The top keeps its present outline.

Not run and unchecked
---------------------

* The clock tree, hold, detailed routing, the ECO and final stages, the
  shift mode and sign-off, for every attempt. Insertion delay is an
  estimate from the trunk's length.
* Pin access to the turned SRAMs, whose pins lie on every M5 track along
  their north edge, is unproven until the detailed router has run. Their
  supply joins only through M4 to M6 via stacks, whose drop is unchecked.
* The project's floorplan check, run on the placed ``north_tall``, fails
  two of its rules, since both were written for the present outline: the
  west edge reads as a channel of 51.98 um, and the turned skid pairs
  (``E``/``E``) are not the facing pairs it expects. The specification's
  sections on the die and the south strip describe the present outline.
* Only one placement of each outline was judged, at one thread count.
