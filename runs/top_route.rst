Top clock tree and routing
==========================

The placed top (WNS +16.5 ps after the congestion rework) was taken through
its clock tree, global and detailed routing, the final stage and GDS, on
the routed partition's views. Every run below starts from the same RTL and
partition, at 8 threads, and repeats exactly.

Clock tree
----------

The trunk is built by script: a buffer by the southwest pin, five along the
strip 4 um above the skid macro rows to its middle, and two branches of four
buffers to taps between partitions 0 and 1 and between 2 and 3. Every sink
west of the middle hangs on the west tap, the rest on the east one, and the
tree builder builds below the taps. The trunk and branch wires take twice
the width and spacing.

=====  ===========================================  ========  ==========  =========
Run    Tree                                         Mean      Spread      Setup WNS
=====  ===========================================  ========  ==========  =========
A      taps only                                    n/a       926 ps      n/a
B      taps and clock-gate outputs in one call      631 ps    175 ps      -233.1 ps
C      clock-gate outputs first, then the taps      532 ps    22 ps       +0.3 ps
=====  ===========================================  ========  ==========  =========

Slow corner, top registers, at the clock tree stage. In run A the builder
left the eight clock-gate outputs of the crossbar without a tree (3 ns
edges). In run B the gated branches were not counted when the taps' trees
were balanced, so the crossbar registers came 130 to 150 ps late and the
latest register saw 736 ps, over the 640 ps limit. Built in two calls, the
taps' trees count the delay behind each gate, and the top's registers
arrive with the partitions' own (partition pins at about 311 ps plus the
partition's 220 ps).

Run C also showed that the APB clock's scan chain was timed from ``clk``:
``scan_in[128]`` reached ``u_apb_regs.request_addr[8]`` 192 ps late under the
crossing's 676 ps bound. That chain's ports are now timed against ``pclk``,
and the stitch fails if another domain takes the chain.

Routing
-------

=====  =========================================  ========  ===========  =========
Run    Change                                     Overflow  Router DRC   Setup WNS
=====  =========================================  ========  ===========  =========
D      a tenth of every layer in hand             3         not run      n/a
E      M3 and M4 keep all their tracks            0         4,582        not run
F      abstract and grid mended, see below        3         not run      n/a
G      strip of 102.6 um                          0         3,962        not run
H      wide-metal notches, abstract read again    0         0            -67.0 ps
=====  =========================================  ========  ===========  =========

Run E's violations had three causes, read from the router's report:

* 3,382 M5 spacing faults between the top's wires and ``u_partN``: the
  abstract listed the partition's own wire on each pin as an obstruction.
  The views now drop obstructions on the pin layer that lie within a pin.
* 936 V6 cut spacing faults on VSS: the top's M6 straps crossed the
  partitions' north band, where the partitions leave M6 open, and got two
  via arrays each. The top's M6 straps are now kept off the partitions,
  which also keeps the band free for the B0 lane bus.
* The first M5 straps' via stacks touched the west edge's M4 pins, so they
  now stand 1.2 um in. M5 straps also stop 1 um short of the partitions,
  whose pins do not keep clear of them.

In run F the overflow came back, on the gcell row just under the
partitions. The router's gcells are 0.57 um, and the 97.2 um strip cut that
row in half. A strip of 102.6 um is a whole number of rows, M6 strap pitches
and gcells, and run G routed globally with no overflow. Its 2,727 M6 shorts
and 388 M5 spacing faults were at the pins again: the notches kept one
minimum spacing (0.024 um) from the obstruction, where M5's table asks 0.072
um next to wide metal. Run H has wide-metal notches, and the top's floorplan
now reruns when the partition's abstract changes, since the database keeps
a copy of it. The first detailed route was clean, and so was the one after
repair.

Final figures
-------------

From ``build/vlrb_top/reports/final.txt`` (run H)::

    slow_setup_wns_ps -67.0
    slow_setup_tns_ps -4894.9
    slow_clock_mean_ps 556.4
    slow_clock_spread_ps 85.8
    fast_hold_wns_ps 6.9
    fast_clock_spread_ps 79.9
    drc_violations 0
    antenna_violations 0

Repair on extracted wires inserted 10,298 hold buffers, nearly all for the
fast corner. The clock spread at the top's registers grew from 54 ps at the
tree to 86 ps once routed.

The worst paths are the link broadcasts to the far partitions' crossbar
registers (``u_link1.out_data[126]`` to ``u_xbar.g_link[1].g_part[0]``, -67
ps): some 450 um of wire behind chains of BUFx2, launched from a register
clocked at 613 ps and caught behind a clock gate at 495 ps. The ready path
back from the partitions into the link output registers also misses
(-17.6 ps into ``u_link1.out_data``), so skew cannot move the slack from one
to the other.

Tried and dropped
-----------------

* Half-density rows under the partitions during placement: no gain at
  global route, and placement lost 55 ps.
* A repair price of 100 instead of 20 (the strip has 58,000 um2 free):
  -103.3 ps, worse.
* The broadcasts kept to M4 to M7: 110,718 and 115,875 violations after
  detailed routing, in two runs, the crossbar band full of M4 and M6 shorts.
* Partitions stepped by 10.8 um, so that the top's M5 straps meet the
  partitions' own: the channels fell to 5.7 um and the strip got shorter.
  Dropped for the 1 um keep-out above.

ECO stage, runs I1 to I3
------------------------

The route stage repairs once on extracted wires. Its repair priced the
broadcasts' long nets as out of reach and left them behind chains of BUFx2
at up to 130 ps a stage, so we added a scripted ECO stage on the routed
database (``flow/vlrb_top/eco.tcl``). It runs the layout tool's repair in
rounds: each round repairs, routes the changed nets again and extracts, and a
round that gains too little is taken back. Passes of these rounds follow
while setup misses its margin, three at most.

The first run of the sign-off's timing sessions on run H (stopped with the
rest of that run, see the top's sign-off record) showed three more faults,
and each got a change:

* Setup -61.7 ps on the broadcasts, as in the flow, but hold -5.9 ps at the
  fast corner on ``rsp1_data`` into ``u_link1.in_data``, where the flow read
  +6.9 ps. The port budgets count from the register that ``at_mean_arrival``
  picks by its clock arrival, and every stage read the constraints before
  any wire, so the pick was made on unloaded wires. On extracted wires the
  register chosen (``u_release_ctrl.bitmap[102]``) is clocked at 616 ps
  against a mean of 556 ps, which took 60 ps from every input and gave it to
  every output. The ECO and final stages now read the constraints once the
  extracted wires are in, as the sign-off does, and read the parasitics for
  each corner.
* 342 pins over the 320 ps slew limit at the slow corner, most of them on the
  scan enable's tree. Both modes hold ``scan_en`` and ``test_mode`` by case
  analysis, so the flow's repair never saw a slew there. The ECO now mends
  these trees once with the case analysis lifted, and counts what is left
  (``limit_violations_without_case_analysis``).
* Flat timing (make flat-timing) read the ports about 16 ps worse than the
  top alone, since it counts their budgets from the mean arrival over both
  levels. The ECO keeps 15 ps of setup and hold in hand.

Runs I1 to I3 start from run H's routed database (the same database, rebuilt
byte for byte), at 8 threads:

=====  ==============================  =========  =========  ========  ==========  ===========
Run    ECO                             Setup WNS  Hold WNS   Passes    Router DRC  ECO, final
=====  ==============================  =========  =========  ========  ==========  ===========
H      none (route stage)              -44.4 ps   +6.9 ps    n/a       0           n/a
I1     margins 0                       +0.8 ps    +6.9 ps    2         0           12.5 min
I2     margins 15 ps                   +19.1 ps   +15.0 ps   2         0           10.9 min
I3     as I2, test port trees first    +21.4 ps   +15.0 ps   2         0           16.7 min
=====  ==============================  =========  =========  ========  ==========  ===========

Setup is at the slow corner, hold at the fast one, both on extracted wires
with the constraints read after them (run H's own report read -67.0 ps with
the budgets picked before the wires). In I3 the first pass went from -48.9
ps to -84.6 ps, trading the worst slack for the total, and the second
reached +21.4 ps; a pass after the first must gain to be followed by
another. Flat timing passed on I2 and I3 (+2.4 ps setup, +5.3 ps hold, both
inside the partitions). From
``build/vlrb_top/reports/eco.txt`` of I3::

    slow_setup_wns_ps 21.4
    fast_hold_wns_ps 15.0
    slow_clock_spread_ps 85.5
    antenna_violations 0
    drc_violations 0
    limit_violations_without_case_analysis 0

The top has 80,557 instances without fillers, against 75,335 in run H,
most of the new ones hold buffers on the port paths that the corrected
budgets tightened. The router's own check (``drt::check_drc``) and the
wiring check find nothing after the ECO.

Budgets read on the wires in every stage
----------------------------------------

The clock tree and route stages still read the constraints before the
wires. In a build of its own (run G3b), the top's tree and route stages
read them again on each new estimate. The tree stage then met setup within
3.0 ps (-29.0 ps before), but the route stage's global route overflowed by
one track on M2 at x = 355.7, y = 92.3 um, in the crossbar band under the
partitions, and the stage stopped. Every A0 variant of this pass stopped the
same way on one to two tracks there (see the B0 trial record), so the band
is at the edge of its M2 capacity.

Run G3c added one change to G3b: M2 keeps 95% of its tracks in the route's
global route instead of 90%. It routed globally with no overflow and went
on to GDS:

===========================  ==============  ===============
Figure (8 threads)           I3              G3c
===========================  ==============  ===============
clock tree setup WNS         -29.0 ps        -3.0 ps
route setup WNS              -67.0 ps        -12.2 ps
hold buffers, route stage    10,298          7,735
final setup WNS, hold WNS    +21.4, +15.0    +19.4, +16.5
ECO passes                   2               1
instances without fillers    80,557          77,829
router DRC, limits           0, 0            0, 0
flat timing                  pass            pass
B0 trial, lane3 data, valid  -68.8, -14.3    -62.4, +6.9
B0 trial changes             6.32%           6.05%
===========================  ==============  ===============

G3c is the better top, with 2,728 fewer cells and the B0 trial closer, so
its two changes went into the scripts, and G3c is the top's final database
of this pass. The flat clock check on it: insertion 591.8 ps (slow) and
410.6 ps (fast), skew 92.6 ps and 80.9 ps. A sign-off run on I3 was stopped
after 10 minutes for the one on G3c.

Runs P1 to P4, supply grid, port balance and B0 room
----------------------------------------------------

This pass changed the top in three ways, each for a miss of the sign-off
run on G3c or of the B0 trial:

* a supply grid of its own for each skid tag SRAM (the top's IR record),
  with M5 to M7 straps and M7 pins in P1 to P4 and M5 straps alone in P5,
  and no M6 strap in the 5 um band just under the partitions;
* port registers balanced to the mean clock arrival in the tree and ECO
  stages (the top's port skew record);
* the A0 room for B0 of runs L to N in the B0 trial record: whole rows and
  taps in the keep-out, lane 3's synchronizer held by its B0 pin, and the
  crossbar band's placement limits.

The partition's route stage now reads its budgets on the wires, so its
views changed, and with them the top's synthesis (31,273 cells by its own
count). On that netlist the placed top misses by 50 to 65 ps, in the APB
counters and release control, which the tree stage's repair takes to
-66 to -72 ps with the hold buffers in, and the ECO stage closes.

=====  ===================================  ==========  ==========  =========  ==========
Run    Scripts                              Route GR    Route WNS   ECO WNS    Final
=====  ===================================  ==========  ==========  =========  ==========
P1     tag SRAM grids, tree balance         1 (M6)      stopped     n/a        n/a
P2     as P1, no M6 strap in the band,      0           -41.5 ps    +15.1 ps   +15.2 ps,
       ECO balance                                                             +17.2 ps
P3     P2 with the B0 room                  1 (M2)      stopped     n/a        n/a
P4     as P3, band blockages mended         0           -72.6 ps    +15.7 ps   +15.7 ps,
                                                                               +17.4 ps
=====  ===================================  ==========  ==========  =========  ==========

Route GR is the overflow of the route stage's global route, in tracks,
which stops the stage. Final is setup at the slow corner and hold at the
fast one, from ``build/vlrb_top/reports/final.txt``. All runs are at 8
threads.

* P1 overflowed by one M6 track at (405.8, 98.0) um, in the gcell row with
  the strip's top M6 strap pair, 4 um under ``u_part2``, where the crossbar
  nets turn up into the partition's pins. Giving M6 a twentieth instead of a
  tenth of its tracks, or a region adjustment there, left it in place, so
  the pair was taken out of the band (``crossbar_band`` in the power
  script).
* P3 overflowed by one M2 track at (457.7, 85.5) um. The band's blockages
  under the M5 straps took every M5 strap column of the die, and the tag
  SRAMs' new straps at a 0.96 um pitch cut 4.4 um of the band above link
  1's tag SRAMs into slivers. Only straps that reach the band count now.

P4 was first taken as the top's final database of this pass (commit ``54c6626``), with
82,192 instances without fillers (15,046 of them taps, 1,521 in the B0
area). The ECO stage took it from -82.7 ps to +11.8 ps and +15.7 ps in two
passes. Router violations, antenna violations and slew and load misses
without case analysis are all 0. Flat timing across both levels passes
(+4.8 ps setup, +5.0 ps hold, both inside the partitions), and the clock
check across both levels passes: insertion 580.0 ps at the slow corner,
skew 72.8 ps over all flops of both levels.

Run P5, the grid joined and the rows filled
-------------------------------------------

The whole sign-off run on P4 (see the top's sign-off record) failed LVS on
two counts, and was stopped there:

* ``opens``: VDD of a filler in the row just above link 1's tag SRAMs did
  not reach the port. The tag SRAMs' own M6 and M7 straps had cut the
  strip's straps around them, so each tag grid was an island fed only by
  its own M7 pins, and the rail of the row above each tag pair lost its only
  via stacks (PDN-0195). ``check_power_grid`` on P4's floorplan found 236
  unconnected shapes.
* ``wells``: 3,489 n-wells reached no tap. The crossbar band's blockages
  under the M5 straps stayed through the route stage, so the fillers left
  0.26 um gaps at every strap, and cut the band's rows into pieces of
  5.4 um, most of them without a tap.

In P5 the tag grid has M5 straps alone, at the same pitch, which join the
strip's M6 straps above them, with a halo of 0.5 um, and no pin of its own.
``check_power_grid`` finds no unconnected shape on P5's floorplan or final
database, and the floorplan stage gives no PDN-0195. The band's blockages
are lifted at the end of placement, once the cells are placed.

From ``build/vlrb_top/reports/final.txt`` of P5 (commit ``bafd576``):

==========================  ==============  ==============
Figure                      P4              P5
==========================  ==============  ==============
placed setup WNS            -50.3 ps        -38.8 ps
route global route          0               0
route setup WNS             -72.6 ps        -75.8 ps
ECO port balance, early     15, 4, 0        22, 0
ECO passes                  2               1
final setup WNS (SS)        +15.7 ps        +26.8 ps
final hold WNS (FF)         +17.4 ps        +15.0 ps
instances without fillers   82,192          74,845
SLVT share                  8.1%            9.7%
router DRC, limits          0, 0            0, 0
==========================  ==============  ==============

P5 was the top's final database until run P6.

Run P6, the tag SRAM feeds and the far crossbar margin
------------------------------------------------------

P6 is P5's flow with the tag SRAM feeds of the top's IR record (one more
M7 pair over each tag SRAM, denser M6-M7 cuts). The first ECO stage on it
stopped after its three passes at -7.7 ps (pass gains 42, 23 and 10 ps) on
one end, ``u_link0.out_data[138]`` into ``u_xbar.g_link[0].g_part[3]``. A
fourth pass took it to +16.3 ps, and the stage now allows six.

The extraction that the flow uses and sign-off's were then compared on
P5, with the same database, timer and constraints and only the SPEF
changed. The flow's final SPEF reads the worst end, link 1 into
``u_xbar.g_link[1].g_part[0]``, at +42.8 ps, and sign-off's at +10.3 ps.
Over all 10,052 register inputs the two agree within about 10 ps, except
on the far crossbar groups, where they differ by up to 33 ps an end in
either direction:

===============================  =====  ============  ========  ========
Capture group (P5, SS, func)     Ends   Gap, mean     Gap, min  Gap, max
===============================  =====  ============  ========  ========
``u_xbar.g_link[0].g_part[3]``   520    +5.7 ps       -27.0     +41.6
``u_xbar.g_link[1].g_part[0]``   520    +2.5 ps       -32.5     +45.5
``u_link0``, ``u_link1``         3,650  +3.0, +5.1    -6.7      +28.9
``u_release_ctrl``               1,237  +8.2 ps       -11.3     +16.7
===============================  =====  ============  ========  ========

The gap is sign-off's slack less the flow's. Repair drives these groups'
ends down to the margin in the flow's terms, so the ends that are left
near it are those that the flow reads too fast. The ECO stage therefore
asks for 20 ps more setup uncertainty at those 1,042 registers while it
repairs, and leaves it out of the reports. The second ECO run on P6
reached +38.2 ps in two passes. An OpenROAD extraction of P6 with the
kit's rules and via resistances, read by the same timer, gives +32.1 ps at
the slow corner and +5.2 ps hold at the fast one, where the same on P5 gave
sign-off's +10.3 ps.

From ``build/vlrb_top/reports/final.txt`` of P6 (commit ``9ddcbae``):

==========================  ==============  ==============
Figure                      P5              P6
==========================  ==============  ==============
placed setup WNS            -38.8 ps        -30.1 ps
route setup WNS             -75.8 ps        -80.9 ps
ECO passes                  1               2
final setup WNS (SS)        +26.8 ps        +38.2 ps
final hold WNS (FF)         +15.0 ps        +5.9 ps
SLVT share                  9.7%            8.8%
router DRC, limits          0, 0            0, 0
==========================  ==============  ==============

The hold end at the fast corner is a scan input, ``u_link0.out_data[448]``
into ``u_link0.out_data[465]``, a neighbour in the same chain. P6 is the
top's final database of this pass.

Open
----

* The top's whole sign-off on P5 is recorded in the top's sign-off record.
* The clock tree spread the top's flops over 64 ps at the slow corner on
  P4, with link 0's input registers up to 20 ps after the mean. A late port
  register cannot be mended by a buffer, and the balance in the tree and
  ECO stages only counts them.
* The crossbar band under the partitions stays near its M2 and M6
  capacity: runs P1, P3 and G1 to G3 each overflowed there by one or two
  tracks, each time at another gcell.
