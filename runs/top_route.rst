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

Open
----

The top misses setup by 67 ps on the broadcasts. The next step is in the
RTL or the floorplan: a register stage on the broadcast to the far
partitions, or the link output registers nearer the middle of the strip.
The top's sign-off run and the flat timing are recorded separately.
