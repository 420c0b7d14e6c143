Partition clock tree, routing and first sign-off checks
=======================================================

The placed partition (WNS +5.6 ps) was taken through the clock tree,
routing and the final stage, and sign-off ran its placement, macro, grid,
routing, slack, clock and electrical checks on the result.

Clock tree
----------

The tree builder's own buffer choice gave 375 ps of insertion delay and
needed 8,500 hold buffers, so the tree is built from named SLVT clock
buffers, with the clock wire RC taken from M5. The SRAM clock pins are taken
off before the tree and each is hung on the nearest ungated leaf after it.
The registers that drive outputs are clocked 20 ps early, because the
135 ps output budget missed by 40 to 60 ps after the tree.

======  =========  ===========  ======
Corner  Mean (ps)  Range (ps)   Spread
======  =========  ===========  ======
slow    236        209 to 256   46 ps
fast    154        136 to 166   31 ps
======  =========  ===========  ======

The SRAM clock pins arrive at 246 to 260 ps at the slow corner. The
partition's latency is therefore about 236 ps, against about 200 ps in the
plan, and the top pads its own registers to it.

Routing
-------

Global route with the kit's flat 0.25 adjustment left 149 tracks over. With
0.10 on M2 and M4 to M6 and none on M3 it has no overflow. Timing on the
global route's estimates read about 100 ps worse on the SRAM paths than on
extracted wires (-118 ps against -21 ps), so timing is repaired once on
extracted wires, followed by an incremental route.

The first detailed route left 12 violations, all on M4 at the SRAMs::

    rules/Metal_Spacing/M4  9 in routing/violations.txt: VSS and _11544_ at 33.180 50.892 um ...
    rules/Short/M4          3 in routing/violations.txt: _11544_ and inst:bank[1].u_lo.u_macro at 33.209 50.892 um ...

The stacked SRAMs abutted, which put the corner pin ``rd_out[0]`` of
banks 1 to 3 0.048 um from the obstruction of the macro below, against
0.072 um of M4 spacing for wide metal. A trial with a 0.096 um gap between
the stacked macros routed with no violation and no overflow, and the
floorplan now keeps that gap.

Sign-off checks
---------------

``signoff run signoff/vlrb_part.toml --only
slack,electrical,clocks,placement,macros,grid,routing`` on the routed
partition before the gap (42 minutes on 4 cores):

===========  =======================================================
Check        Result
===========  =======================================================
placement    pass, 48,305 placed cells, 67.1% utilization
macros       pass
grid         pass
slack        every item passes: setup func SS +14.5 ps, hold FF
             +5.0 ps, shift setup +9.06 ns
clocks       every item passes: latency 236/183/155 ps (SS/TT/FF),
             skew 45 ps, port skew 25.2 ps, clock slew 32 ps
electrical   every item passes after ``test_mode`` got a buffer tree
             to the clock gates (first run: 12 SE pins at 363 ps
             against 320 ps)
routing      12 router violations on M4 (above)
===========  =======================================================

The slack, clocks and electrical checks failed only because their
pending rows no longer covered a failure, and the rows are removed.

Rerun with the macro gap
------------------------

The whole partition flow from the floorplan to the views, with the 0.096 um
gap between stacked macros, took 4 min 49 s on 4 threads. The views are now
written from the final database with the clock propagated and the
extracted wires read, so the Liberty carries the partition's clock tree
path (234 ps at the slow corner). Before, they had ideal clocks.

==========================  ===========  ==========
Figure                      Before gap   With gap
==========================  ===========  ==========
placed WNS (slow)           +5.6 ps      +2.6 ps
routed WNS (slow)           +0.2 ps      +2.4 ps
routed hold WNS (fast)      +4.6 ps      +4.2 ps
router violations           12           0
global route overflow       0            0
instances with fill         368,369      366,624
SLVT share                  11.7%        11.9%
==========================  ===========  ==========

From ``build/vlrb_part/reports/route.txt``::

    slow_setup_wns_ps 2.4
    slow_hold_wns_ps 18.4
    fast_setup_wns_ps 49.1
    fast_hold_wns_ps 4.2
    antenna_violations 0
    drc_violations 0

The sign-off checks have not been run again on this database.

Not run: drc, lvs, antenna, power, ir, gate-level simulation and the
netlist checks.

Port budgets on the routed wires
--------------------------------

The port budgets count from the register that the constraints pick by its
clock arrival, and the route stage had read them once, before any wire.
It now reads the constraints again after its global route and after each
extraction, as the top does. The clock tree stage keeps the budgets read
before the wires: read on placement estimates there, its repair moved
enough cells to leave one M6 track of global-route overflow at the pin edge
of the west SRAM column, (32.5, 100.9) um, and the route stage stopped.

Read on the wires, the worst fast-corner hold was 0.2 ps, on ``scan_out``
outputs whose path is a flop and its port buffer, which the route stage
mended only when hold was negative. It now gives a buffer to each output
within the 5 ps hold margin. A regular-threshold buffer there took up to
40 ps of setup (slow setup -3.8 ps); an SLVT one costs about 20 ps and left
setup unchanged. From ``build/vlrb_part/reports/final.txt``:

==========================  ===========  ==================  ==============
Figure                      before       on wires, R buffer  on wires, SLVT
==========================  ===========  ==================  ==============
slow setup WNS              +2.4 ps      -3.8 ps             +1.6 ps
fast hold WNS               +2.8 ps      +2.9 ps             +2.9 ps
outputs given a buffer      0            24                  24
router violations           0            0                   0
==========================  ===========  ==================  ==============

With the R buffers the guard was 30 ps of setup, and raising it to 45 ps
mended no output and left hold at 0.2 ps. The SLVT version is the one kept
(commit ``61c49ee``), and the partition's third whole sign-off run is on it.
