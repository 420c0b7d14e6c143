Top congestion in the south strip
=================================

After the per-unit reset registers and the links' slot table copies went
in, the trial global route of ``vlrb_top`` overflowed by 24,959 tracks. We
read where and why, and changed only the top's floorplan and placement
scripts. Every run below is floorplan, placement and trial global route at
the slow corner with ideal clocks, on the current netlist and the partition
views written from the placed partition, with the kit's adjustment of 0.25
on M2 to M7.

Cause
-----

We drew the router's congestion report as a map and listed, for the worst
gcells, the units that their nets join. The overflow lay in two bands of
the strip above the macro rows, x 270 to 300 um and 380 to 430 um, and
inside the macros just behind their pin edges, where only M6 runs. The
tightest area, (289.6, 20.5) um at 136%, lies in link 0's bank 0 macro for
bits 511:256, beside its write data pins. Counting the route guides that
cross a vertical line, and sorting them by the units that each net joins:

=========  =====  ==========  =====  =======  =====
x (um)     All    Broadcast   Link   Control  Other
=========  =====  ==========  =====  =======  =====
290        2,712  1,029       934    461      288
340        1,666  1,014       20     473      159
390        2,698  1,008       998    487      205
=========  =====  ==========  =====  =======  =====

The broadcasts are the share that the plan counted. The rest came from
four things that stacked up in the same places:

* The regions held only the first placement. Timing-driven placement then
  moved each link's stages away from their channel. Link 0's registers of
  bits 255:0 stood west of the macro row (x 160 to 177 um) and those of
  bits 511:256 at x 181 to 240 um, while that half's channel is at 292 to
  310 um. Link 1 mirrored this to the east. The read and write data then
  ran sideways over the macros on M6 and along the strip above them.
* The control region (x 288 to 398 um) covered link 0's channel for bits
  511:256 and link 1's for bits 255:0, so release control's own nets added
  some 470 crossings to both of the worst cuts.
* The link pins lie under the macros, so their port buffers were legalized
  at the foot of the pin channels (1,242 buffers there). Every link input
  wire went into a channel and up again, and the channels also filled
  vertically at the top of the read data pins.
* The tag macros on top of the rows took M2 and M4 over 11 um more height,
  just where each link's control logic sits.

The crossbar registers had also drifted toward the middle, partition 0's to
x 147 to 196 um and some into the channels between the partitions, so that
their fill wires ran along the band in which the broadcasts end.

Fix
---

* Each skid row now holds its tag macros between the two halves, facing
  across a 4 um channel, and the rows stand 50 um apart in the middle of
  the strip (link 0 from x 133.4 to 317.9 um, link 1 from 367.9 to
  552.4 um). Release and slot control fill that gap from the south edge up
  to y = 55.2 um, below the band in which the broadcasts run.
* Each half of a link's data path (its input, hold and output registers and
  the logic that they draw in) has a region 50 um wide over its own pin
  channel, and the link's control one between the halves.
* Each partition's crossbar registers take 16 regions of 32 bits, each
  under the fill pins that it drives, in a band 25 um deep.
* Timing-driven placement runs twice, first with every region held and no
  cell changed, then free but for the crossbar slices. With regions held
  while placement buffered, new buffers stayed in their drivers' boxes and
  timing missed by 143 to 227 ps (run A). The first pass alone left -93 ps.
* The link pins keep out from under the pin channels. A port buffer whose
  pin lies under a macro goes straight up to 4 um above the macro, over
  three rows.
* The first ``lane_ready`` register stands by its pin in a small region of
  its own, as the pipeline of the specification has it.

Runs
----

* A, rows apart, halves over their channels and control in the gap, with
  the regions held through one timing-driven placement that buffers
* B, regions held through a pass that changes no cell, then a free pass
* C, crossbar slices of 64 bits also held in the free pass
* D, port buffers above the macros, pins off the channels, rows 25 um
  outward
* E, the scripts as they stand, with the tag macros in the row, slices of
  32 bits and control below y = 55.2 um

=====  =====  ===  =====  ===  ======  ===  ======  ========================  =========  =====
Run    M2     M3   M4     M5   M6      M7   Total   Tightest area             WNS (ps)   Util.
=====  =====  ===  =====  ===  ======  ===  ======  ========================  =========  =====
start  6,135  203  7,829  232  10,361  199  24,959  (289.6, 20.5) um, 136%    +32.3      68.1%
A      671    40   1,338  44   913     35   3,041   (289.6, 10.3) um, 111%    -143.2     68.0%
B      180    14   374    15   457     1    1,041   (413.8, 2.3) um, 105%     +20.6      68.0%
C      14     48   11     49   170     51   343     (411.5, 29.6) um, 105%    -32.3      68.0%
D      2      0    1      0    13      0    16      (230.3, 59.3) um, 102%    +14.4      68.0%
E      4      0    9      0    4       0    17      (517.6, 51.3) um, 106%    +19.5      68.0%
=====  =====  ===  =====  ===  ======  ===  ======  ========================  =========  =====

The share of the die above 100% went from 3.3% to under 0.1%. The same
cuts now carry 1,547 guides at x = 290 um (1,044 broadcasts, 192 link, 123
control) and 1,893 at x = 340 um, where control has the whole height of the
strip. Run E, from the place and trial route reports::

    setup_wns_ps 19.5
    setup_tns_ps 0.0
    instances 57280
    utilization_pct 68.0
    slvt_pct 12.0

    cut at x 317.924 um, east end of link 0's macro row
    macro row, y 0 to 46.8 um
      M6  nets   107  tracks   731
    whole strip, y 0 to 97.2 um
      M2  nets   604  tracks  2519
      M4  nets   710  tracks  2025
      M6  nets   512  tracks  1519
      all nets  1826

The closest paths are release select (+19.5 ps), the duplicate check
(+20.3 ps) and the dispatch count (+27.9 ps). The floorplan check passes on
the placed DEF.

Left and unchecked
------------------

* 17 tracks of overflow remain on 16 gcell edges, each one track over the
  adjusted capacity with the physical tracks free. They lie in the crossbar
  band at M5 strap columns (x 356, 367 and 470 um), where the straps' vias
  down to the rails leave 21 horizontal tracks a gcell instead of 26, and at
  the exit of link 1's channel for bits 511:256.
* Placement is sensitive to small changes. With the placer's seed at 2 and
  3, in a copy of the scripts, the same floorplan gave 16 and 4 tracks at
  +13.0 and +9.1 ps. Earlier variants swung by up to 250 ps at one seed,
  through one gate placed far from its pins.
* Tried and dropped: a crossbar band 30 um deep (8 tracks, -92.5 ps), a
  strip 5.4 um taller (9 and 476 tracks at two seeds), M5 straps at 10.8 um
  pitch in a trial copy of the power grid (21 and 5 tracks), scan chains
  stitched after the final placement (51), 8 um channel exits (24 and 28
  tracks, -229 ps at one seed) and crossbar boxes that overlap the link
  boxes (9,675).
* The floorplan now differs from the specification's South strip section
  in the order of the skid rows, the tag macros and the control gap.
* Not run: detailed routing, the clock tree, hold, the shift mode and
  sign-off.
