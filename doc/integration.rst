=================
Integration notes
=================

``vlrb_top`` is a hard macro of 684.99 x 310.23 um (212,504 um2) in ASAP7,
with four copies of the hardened partition ``vlrb_part`` in a row along its
north edge and the link, crossbar and control logic in a strip along its
south edge. It runs ``clk`` at 676 ps (1.48 GHz) and ``pclk`` at 5 ns. The
ports, their protocols and the registers are described in the VLRB
interface. These notes give what the chip needs to place, clock, feed and
time the block. Figures name the run that made them, under ``runs/``.

The A0 revision is the one delivered. B0, which moves the ``lane3_*``
ports to the upper east edge and widens the link and lane budgets, is made
from A0 by an ECO and is not built yet (see the B0 pin-move trial record).

Outline and pins
----------------

Every signal pin stands on the die edge, on M4 on the west edge and on M5
on the north and south edges. Positions are in um from the southwest
corner. From the final DEF of run P5:

================================  ====  =====  ============================
Pins                              Side  Layer  Span
================================  ====  =====  ============================
``clk``                           S     M5     x = 3.8
``rst_n``                         S     M5     x = 8.7
``rsp0_*``, ``rsp1_*``            S     M5     x = 183.8 to 487.7, link 0
                                                under ``u_part1``, link 1
                                                under ``u_part2``
``scan_en``, ``test_mode``        S     M5     x = 340.9 and 344.1
``scan_in``, ``scan_out``         S     M5     x = 13.1 to 672.3, each chain's
                                                pair by the logic it serves
``apb_*``, ``pclk``, ``presetn``  W     M4     y = 6.2 to 51.1
``disp_*``, ``lane_ready``        W     M4     y = 56.6 to 95.4
``laneQ_*``                       N     M5     above ``u_partQ``, x = 14.1
                                                to 671.1
================================  ====  =====  ============================

The east edge and the east end of the north channel (x above about 657 um)
hold no pin and no logic in A0. They are kept for the B0 lane 3 bus.

Layers
------

Signals use M2 to M7, and nothing of the block lies above M7. Over the
partitions the block's own wires use M7 only. The chip may route over the
whole block on M8 and M9.

Clock
-----

``clk`` enters at the southwest corner. A buffered trunk on M4 to M7 runs
east along the strip to the middle of the die and branches to the two
pairs of partitions. From the clock check across both levels of run P5
(final SPEF, the partitions' own netlists and parasitics):

======  ==========================  ======================  ====
Corner  Insertion (latest register)  Skew over all flops    Mean
======  ==========================  ======================  ====
SS      577.2 ps                    64.9 ps                 543.0 ps
FF      400.1 ps                    60.6 ps                 370.2 ps
======  ==========================  ======================  ====

Port budgets count from the mean clock arrival at the block's registers,
as the constraints set them with ``at_mean_arrival``. When the chip times
paths to and from these ports, it should take that mean (543.0 ps at SS
and 370.2 ps at FF on P5) as the block's clock latency. The registers on port paths lie within 5% of the
period of the mean (31.0 ps at most, against 33.8 ps, in the top's sign-off on P5). ``pclk`` has
a tree of its own from its west pin.

Port budgets
------------

External delays are the latest, in ps from the clock edge at the mean
arrival, and the same at every corner. The earliest is 0 on every port. Inputs are driven by a
``BUFx4_ASAP7_75t_R`` and outputs see 10 fF, as the constraints set them.

=================================  ========  =======================
Ports                              A0        B0
=================================  ========  =======================
``rspK_*`` in, ``rspK_credit`` out 270       340 in, 270 out
``laneQ_*`` out                    270       340
``disp_*``, ``lane_ready``         300 in,   as A0
                                   270 out
APB                                2,000     as A0
scan and test                      270       as A0
=================================  ========  =======================

Supply
------

VDD and VSS are fed on M7, where each has straps across the whole die at a
10.8 um pitch, all of them pins. The chip's M8 grid must reach them all. The top's own static
drop, fed at those pins at the workload's power, is 2.03% on VDD and 1.80%
on VSS in its sign-off run on P5, over the top's 1.5% at three of the four
skid tag SRAMs and under 0.9% everywhere else. The partition's own is 1.15%
(7.3 mV, limit 1.5%). Of 3% of the supply for each rail, the chip's grid
down to M7 may take what the block leaves, which is less than planned at
the tag SRAMs until their grid is mended. The block draws 373 mW at the
typical corner at the workload's activity (the same run).

Resets
------

``rst_n`` and ``presetn`` are asserted asynchronously and released through
two-flop synchronizers in their own domains: one for the core, one for the
APB logic, and one at each port group (dispatch, each link's credit output,
each lane bus and the APB port). While ``rst_n`` is low the memory
side must drop every response it requested before, and the link partners
must clear their credit counts. The first credit pulse comes no earlier
than 16 cycles after ``rst_n`` rises, and the 128 initial credits follow at
one a cycle. The sequencer may dispatch once ``disp_ready`` is high.

Scan and test
-------------

The block has 160 scan chains (``scan_in`` and ``scan_out``), 32 a
partition and 32 for the top, each under 400 flops, shifted by ``scan_en``
with ``test_mode`` high. ``test_mode`` holds both synchronized resets inactive
during shift and must be low in functional operation. The scan shift check
shifts a stream through all 160 chains of the final netlists.

Views
-----

``make top-views`` writes an abstract (``build/vlrb_top/views/vlrb_top.lef``)
and one Liberty view a corner (slow, typical, fast), each from a session of
its own, and the final stage writes the netlist (``final.v``), the
extracted parasitics (``final.spef``) and the GDS. The partition's views are
made the same way (``make part-views``). One set of RC rules serves every
corner.

Not checked
-----------

* The SRAMs have a typical view only, which stands in at every corner.
* The kit has no antenna rules and no LVS deck of its own. Sign-off's LVS
  traces the GDS's metal to the cells' pins, with the SRAMs as black boxes.
* Signal integrity, electromigration and dynamic drop were not analysed.
