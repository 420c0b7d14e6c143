Top placement and trial global route
====================================

Placement of ``vlrb_top`` with the four partitions as hardened macros (their
abstract and slow view written from the placed partition), at the slow
corner with ideal clocks, scan flops, 5% derates and 10% on the SRAMs and
typical-only views. The die is 686.7 x 304.6 um.

Skid macro rows and the trial global route
------------------------------------------

With each link's six skid macros in one row, the pin channels between the
macros were 7.5 um wide and the trial global route overflowed by 112,513
(227% in the channels). The row now pairs the macros of the two banks that
hold the same half of a beat, with their pins facing across a 17.3 um
channel, and the two tag macros sit face to face on top. Overflow fell to
6,326:

=====  ===  =====  ===  =====  ===
M2     M3   M4     M5   M6     M7
=====  ===  =====  ===  =====  ===
1,466  76   2,185  68   2,487  44
=====  ===  =====  ===  =====  ===

At the east end of link 0's row (x = 343.3 um) 1,645 nets cross the strip,
against 2,519 M2, 2,025 M4 and 1,519 M6 tracks before the kit's 25%
adjustment, and 248 of them cross the macro row itself. The tightest gcell
is 125%, in link 0's pin channel for bits 511:256. Routing is not started
until this overflow is gone.

Placement
---------

Placement regions for the link registers, crossbar registers and control
units gave -1,362 ps, because repair buffers join their driver's region and
crowd it. Without the regions during timing-driven placement the run gave::

    setup_wns_ps -244.3
    setup_tns_ps -180514.0
    instances 54982
    utilization_pct 67.8
    slvt_pct 13.4

The worst paths were the synchronized core reset fanning out to every unit
and to the partitions' reset pins (-60 to -244 ps on about 40 endpoints),
the link legality check that had been moved ahead of the input register
(-184 ps from ``rsp1_tag``), release select (-149 ps from the head to the
row lookup) and paths into the partitions judged against views whose inputs
still had logic behind them.

Fix
---

* The port gates take their reset from synchronizers of their own by their
  ports, and every unit and partition takes the core reset through one
  pipeline register.
* Each link checks legality from its input register against a local copy
  of the slot table, which follows allocations and frees two edges late.
* Release select keeps the head, head+1 and head+2 in registers and checks
  duplicates a cycle later.
* The partition views were written again from the partition whose release
  inputs go straight into flops.

=============================  ========  ========  =====  =====
Run                            WNS (ps)  TNS (ps)  Util.  SLVT
=============================  ========  ========  =====  =====
regions kept                   -1,362
first, regions removed         -244.3    -180,514  67.8%  13.4%
old RTL, new partition views   -73.6     -1,058           7.1%
new RTL (commit 58a86e1)       +32.3     0         68.1%  12.7%
=============================  ========  ========  =====  =====

The last run, repeated by CI on commit 886eb09::

    setup_wns_ps 32.3
    setup_tns_ps 0.0
    instances 59071
    utilization_pct 68.1
    slvt_pct 12.7

The worst paths now are in release select (+32.3 ps) and from the link
input register to the credit return (+38.0 ps).

The trial global route got worse with the new RTL: 24,959 in all (M2
6,135, M4 7,829, M6 10,361, about 200 on each vertical layer), with the
tightest area at (289.6, 20.5) um, inside link 0's macro row, at 136% and
3.3% of the die above 100%. The per-unit reset registers and the links'
slot table copies added wires along the strip. The cut at the east end of
link 0's row now carries 1,680 nets. This must reach zero before the top
is routed.

Partition views with the clock tree path
----------------------------------------

The partition's views are now written from its routed database with the
clock propagated, so each arc carries the partition's 234 ps clock tree
path, and the partition is 0.27 um taller for the gap between its stacked
SRAMs. The top was synthesized, floorplanned and placed again on them (1 min
35 s in all, on commit 8bc1fdf)::

    setup_wns_ps 15.4
    setup_tns_ps 0.0
    instances 58527
    utilization_pct 68.1
    slvt_pct 11.5

The top's own registers still have ideal clocks here, while the partition
pins arrive after the partition's tree, so this figure reads the crossing
paths pessimistically until the top's tree pads its registers to the
partitions' latency.

Not run: clock tree, hold, routing, the shift mode.
