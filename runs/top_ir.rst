Top static IR drop
==================

The top is fed at its M7 supply pins, which sign-off takes as the feed
points, and must keep its own static drop within 1.5% of the 0.63 V
supply, so that the partition's own share (1.15% in its sign-off) fits in
the 3% a rail. The whole sign-off run on run G3c (see "Top sign-off")
failed ``ir`` at 4.63% on VDD and 4.24% on VSS.

Where the drop was
------------------

We read that run's ``ir/VDD.voltage.csv`` and ``ir/VDD.current.csv``
before changing the grid. The drop is not spread over the strip: of the
2,083,968 pins only 11 are over 1.5%, all at or beside the four skid tag
SRAMs (fakeram7_64x21) on the south edge.

=====================================================  ========  ========
Pin                                                    VDD drop  VSS drop
=====================================================  ========  ========
``u_link0.u_queue.g_bank[0].u_tag.u_macro``            29.2 mV   26.7 mV
``u_link0.u_queue.g_bank[1].u_tag.u_macro``            25.7 mV   22.2 mV
``u_link1.u_queue.g_bank[1].u_tag.u_macro``            21.7 mV   17.9 mV
``u_link1.u_queue.g_bank[0].u_tag.u_macro``            17.2 mV   14.2 mV
worst standard cell (a filler beside link 0's tags)    9.6 mV    9.6 mV
=====================================================  ========  ========

A tag SRAM is 5.51 x 11.2 um and drew 4.1 mW in the run's power analysis
(``power/instances.tsv``), with the 0.4 mW that the limits add, about 7 mA.
Its supply pins are 14 M4 rails a net, 0.096 um wide. The strip's M5 straps
stand at a 5.4 um pitch, so one VDD strap crossed each tag SRAM and each
rail met it through a single via. The current then climbed one 0.12 um M5
strap to the M6 straps (three of them over the SRAM) and along M6 to the
nearest M7 straps, 3.8 um away. The largest segment currents near the worst
SRAM were 0.74 mA through each M4-M5 via, 2.9 mA through each M5-M6 via
and 3.4 mA along M6 into M7. The 64x256 data SRAMs, four times larger and
crossed by six straps each, stay under 1.5%.

The map below bins the worst VDD drop in 2.5 um squares, on a scale up to
1.5% (``make top-ir-map``, ``flow/ir_map.py``, from the G3c run). The dots
inside the partitions are their instance pins.

.. image:: ../doc/images/vlrb_top_ir_vdd_g3c.png
   :width: 700

What changed
------------

Each tag SRAM has a grid of its own (``tag_srams`` in
``flow/vlrb_top/pdn.tcl``) with M5 straps at a 0.96 um pitch, so that each
rail meets five VDD straps and a via on each, where it met one. The straps
join the strip's M6 straps that cross the SRAM, and reach 0.5 um beyond it.
The data SRAMs keep the strip's straps.

The first version (runs P1 to P4 in the top's routing record) also had M6
straps at 1.8 um and M7 straps at 2.7 um over each tag SRAM, with the M7
straps made supply pins. Those straps cut the strip's M6 and M7 straps
around the SRAM, so that each tag grid was an island fed only by its own
pins, and the row just above each tag pair lost its only via stacks. LVS
in the sign-off run on P4 found that row's rail open. The M5 straps alone
join the strip's grid, and ``check_power_grid`` finds every shape
connected (run P5).

Results
-------

The whole sign-off run on P5 (see "Top sign-off")::

    FAIL  ir           0 of 2 items passed, 5482 s
            fail drop/VDD: 2.0262 % (at most 1.5), 12.8 mV at
            u_link1.u_queue.g_bank[1].u_tag.u_macro (464.341, 5.424)
            fail drop/VSS: 1.7951 % (at most 1.5), 11.3 mV at
            u_link0.u_queue.g_bank[0].u_tag.u_macro (220.639, 5.424)
    PASS  grid         7 of 7 items passed, 4931 s

======================================  ===============  ===============
Figure (from ``ir/*.voltage.csv``)      G3c              P5
======================================  ===============  ===============
worst drop, VDD                         29.2 mV (4.63%)  12.8 mV (2.03%)
worst drop, VSS                         26.7 mV (4.24%)  11.3 mV (1.80%)
tag SRAM pins over 1.5%                 4                3
other pins over 1.5%                    7                0
worst standard cell, VDD                9.6 mV           5.5 mV
largest M4-M5 via current               0.74 mA          0.24 mA
largest M6 to M7 current near a tag     3.4 mA           3.0 mA
======================================  ===============  ===============

The map on P5, on the same scale:

.. image:: ../doc/images/vlrb_top_ir_vdd_p5.png
   :width: 700

The rails and their vias now carry a third of what they did, and no
standard cell is over 0.9%. What is left lies above M5: each tag SRAM's
current still reaches M7 through the two or three strip M6 straps that cross
it, and each of those through the one M6-M7 via array at the nearest M7
strap, 2.7 to 3.0 mA in one array. The top therefore still misses its 1.5%
at three of the four tag SRAMs, by up to 3.4 mV, and ``ir`` fails.

Third attempt, run P6
---------------------

We read P5's ``ir/VDD.current.csv`` around the worst pin, link 1's bank 1
tag SRAM (461.586 to 467.096 um). The strip's M7 pairs stand 10.8 um apart,
so the nearest VDD strap ran at 467.152 um, just past the SRAM's east edge,
and the next at 456.352 um. The current from the SRAM's west half therefore
ran up to 5.5 um east along the two 0.288 um M6 straps that cross it, 1.2
to 3.0 mA a segment, and stepped up to M7 through one via array at each
crossing: 2.5 to 3.5 mA through six cuts. The other tag SRAMs had their
strap at or just beyond an edge too. The M6 run and that via array made up
most of the 12.8 mV.

Two changes went into ``flow/vlrb_top/pdn.tcl``:

* Each tag SRAM gets one more M7 pair, full height like the strip's, with
  its supply straps among the top's pins. The script places it, clear of
  the strip's pairs, where it leaves the shortest M6 run from any point of
  the SRAM to a strap of each net (1.8 to 2.4 um, from 5.5).
* M6 to M7 vias use a 0.08 um cut pitch both ways, 48 nm between cuts
  against the rules' 45 nm. Where a 0.288 um M6 strap meets a 0.544 um M7
  strap the array now has 21 cuts, against 6 at the 0.34 um pitch across
  the M7 strap. The partitions' M6 pins get the same arrays.

We judged the changes before the full run with an own estimate: the P5
final database with its grid rebuilt, the instance powers of P5's sign-off
run (``power/instances.tsv``), the kit's layer resistances and every M7
strap as a source. On P5 as built it read 11.5 mV on VDD and 12.2 mV on
VSS, against sign-off's 12.8 and 11.3 mV, so it ranks the variants but is
not a sign-off figure.

======================================  ========  ========
Grid (own estimate, on P5's cells)      VDD       VSS
======================================  ========  ========
P5 as built                             11.5 mV   12.2 mV
denser M6-M7 cuts alone                 10.2 mV   10.6 mV
and an M7 pair per tag SRAM (P6)        6.8 mV    8.0 mV
======================================  ========  ========

The full flow then ran with the new grid (run P6 in the top's routing
record). On P6's final database ``check_power_grid`` finds every VDD and
VSS shape connected, and the estimate reads 6.8 mV and 8.0 mV. The top's
whole sign-off on P6 is recorded in the top's sign-off record.

Result of the third attempt
---------------------------

The whole sign-off on P6, rebuilt on an empty build folder (commit
``2909a16``, ``signoff run signoff/vlrb_top.toml -j 12 --record``; see
"Top sign-off")::

    PASS  ir           2 of 2 items passed, 8700 s
            note: static, with ideal supplies: VDD over its 68 pin shapes on M7; VSS over its 68 pin shapes on M7

Its ``VDD.log`` and ``VSS.log`` give a worst drop of 6.03 mV (0.96%) on VDD
and 5.79 mV (0.92%) on VSS at 374 mW. We read ``ir/*.voltage.csv`` for the
worst pin of each kind:

======================================  ===============  ===============
Figure (from ``ir/*.voltage.csv``)      P5               P6
======================================  ===============  ===============
worst drop, VDD                         12.8 mV (2.03%)  6.03 mV (0.96%)
worst drop, VSS                         11.3 mV (1.80%)  5.79 mV (0.92%)
worst tag SRAM pin, VDD                 12.8 mV          5.30 mV
worst tag SRAM pin, VSS                 11.3 mV          5.26 mV
worst data SRAM pin, VDD                not read         3.13 mV
worst standard cell, VDD                5.5 mV           5.44 mV
pins over 1.5%                          3                0
======================================  ===============  ===============

The worst pin is now a partition's supply (``u_part1`` on VDD, ``u_part2``
on VSS, which the file places at the partition's middle), no longer a tag
SRAM. The
partition's own drop (1.15% in its sign-off) comes on top of the top's, so
a register in a partition sees up to 2.1% of the supply within the block,
against 3% a rail. The own estimate (6.8 and 8.0 mV) read 0.8 and 2.2 mV
high.

The map on P6 (``make top-ir-map``, renamed to keep the earlier maps), on
the same scale as those above:

.. image:: ../doc/images/vlrb_top_ir_vdd_p6.png
   :width: 700

Open
----

* Nothing in the top's drop. The via currents of P6 were not read.
* The partition's share was not changed (1.15% in its own sign-off).
