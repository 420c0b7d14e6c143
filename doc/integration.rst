=================
Integration notes
=================

``vlrb_top`` is a hard macro of 685.53 x 310.23 um (212,671 um2) in ASAP7,
with four copies of the hardened partition ``vlrb_part`` in a row along its
north edge and the link, crossbar and control logic in a strip along its
south edge. It runs ``clk`` at 676 ps (1.48 GHz) and ``pclk`` at 5 ns. The
ports, their protocols and the registers are described in the VLRB
interface. These notes give what the chip needs to place, clock, feed and
time the block. Figures name the run that made them, under ``runs/``.

Two revisions are delivered. A0 is the base design. B0 moves the
``lane3_*`` ports to the upper east edge and takes the wider link and lane
budgets of the B0 stepping. It is made from A0's routed database by a
scripted ECO stage, with the same RTL and the same clock tree (see the B0
ECO record). Where the two differ, the notes say so.

Outline and pins
----------------

Every signal pin stands on the die edge, on M4 on the west edge and on M5
on the north and south edges. Positions are in um from the southwest
corner. From the final DEF of the repair build (A0, record "Repairs after
release 1.0"):

================================  ====  =====  ============================
Pins                              Side  Layer  Span
================================  ====  =====  ============================
``clk``                           S     M5     x = 3.8
``rst_n``                         S     M5     x = 8.7
``rsp0_*``, ``rsp1_*``            S     M5     x = 183.9 to 488.1, link 0
                                                under ``u_part1``, link 1
                                                under ``u_part2``
``scan_en``, ``test_mode``        S     M5     x = 341.1 and 344.4
``scan_in``, ``scan_out``         S     M5     x = 13.1 to 672.8, each chain's
                                                pair by the logic it serves
``apb_*``, ``pclk``, ``presetn``  W     M4     y = 6.3 to 51.0
``disp_*``, ``lane_ready``        W     M4     y = 56.6 to 95.4
``laneQ_*``                       N     M5     above ``u_partQ``, x = 14.1
                                                to 671.4
``lane3_*`` in B0                 E     M4     y = 103.8 to 309.0
================================  ====  =====  ============================

In A0 the east edge and the east end of the north channel (x above about
657 um) hold no pin and no logic. They are kept for the B0 lane 3 bus, which
turns clockwise onto the east edge, so that the westmost lane 3 pin of A0's
north edge is the northmost of B0's east edge. The other pins are the same
in both revisions.

Layers
------

Signals use M2 to M7, and nothing of the block lies above M7. Over the
partitions the block's own wires use M7 only. The chip may route over the
whole block on M8 and M9.

Clock
-----

``clk`` enters at the southwest corner. A buffered trunk on M4 to M7 runs
east along the strip to the middle of the die and branches to the two
pairs of partitions. From the clock check across both levels (final SPEF,
the partitions' own netlists and parasitics), on A0 and B0 of the repair
build:

=========  ============================  ====================  ========
Corner     Insertion (latest register)   Skew over all flops   Mean
=========  ============================  ====================  ========
SS, A0     572.7 ps                      56.3 ps               543.3 ps
FF, A0     398.0 ps                      48.9 ps               370.2 ps
SS, B0     572.7 ps                      56.3 ps               543.3 ps
FF, B0     398.0 ps                      48.0 ps               370.2 ps
=========  ============================  ====================  ========

B0 has A0's clock tree cell for cell, so the figures differ only through
the wires that the ECO rerouted.

Port budgets count from the mean clock arrival at the block's registers,
as the constraints set them with ``at_mean_arrival``. When the chip times
paths to and from these ports, it should take that mean (543.3 ps at SS
and 370.2 ps at FF on A0 of the repair build) as the block's clock
latency. The registers on port paths must lie within 5% of the period of
the mean (33.8 ps). In the top's sign-off of the repair build they lie within
19.4 ps.
``pclk`` has a tree of its own from its west pin.

Port budgets
------------

External delays are the latest, in ps from the clock edge at the mean
arrival, and the same at every corner. The earliest is 0 on every port. Inputs are driven by a
``BUFx4_ASAP7_75t_R`` and outputs see 10 fF, as the constraints set them.

===================================  ===============  ===============
Ports                                A0               B0
===================================  ===============  ===============
``rspK_*`` in, ``rspK_credit`` out   270              340 in, 270 out
``laneQ_*`` out                      270              340
``disp_*``, ``lane_ready``           300 in, 270 out  as A0
APB                                  2,000            as A0
scan and test                        270              as A0
===================================  ===============  ===============

Supply
------

VDD and VSS are fed on M7. Each net has straps across the whole height of
the die at a 10.8 um pitch (ground straps centred at x = 2.0 + 10.8k um,
supply straps 1.024 um east of them, 0.544 um wide), and four more pairs
over the skid tag SRAMs on the south edge, with ground straps centred at
x = 221.608, 230.856, 451.600 and 462.456 um. Every M7 strap is a pin, and
the chip's M8 grid must reach them all. B0 has A0's grid.

The block's figures take every M7 strap as a source. The four tag SRAMs
draw about 7 mA each, so the chip's drop along M7 down to them counts. The
chip's M8 straps of each net must therefore cross the tag SRAM rows
(y = 0 to 11.2 um, x = 217 to 233 um and 451 to 468 um). What the block
leaves of the 3% there is about 13.6 mV on each rail (18.9 mV less the
5.3 mV at the worst tag SRAM in the top's sign-off on P6).

The top's own static drop at the workload's power is 1.05% on VDD and 1.07%
on VSS (6.6 and 6.7 mV, limit 1.5%) in its sign-off run of the repair
build. The partition's own is 1.05% (6.6 mV, limit 1.5%), and adds to the
top's inside a partition: up to 2.1% in all. The
chip's grid down to M7 may take the rest of the 3% of the supply for each
rail, about 0.9%.
The block draws 374.8 mW at the slow corner at the workload's activity,
its four partitions 64.0 mW each (the same run).

Resets
------

``rst_n`` and ``presetn`` are asserted asynchronously and released through
two-flop synchronizers in their own domains: one for the core, one for the
APB logic, one that brings ``rst_n`` to the APB logic, and one at each port
group (dispatch, each link's credit output, each lane bus and the APB
port). An APB access that meets a core reset completes with
``apb_pslverr`` and has no effect. While ``rst_n`` is low the memory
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

``make handoff`` collects the views into ``build/handoff``, one folder for
each revision (``vlrb_top_a0``, ``vlrb_top_b0``) and one for the partition:

============  ================================================  =================
View          Revisions                                         Partition
============  ================================================  =================
GDS           ``vlrb_top.gds``                                  ``vlrb_part.gds``
Abstract      ``vlrb_top.lef``                                  ``vlrb_part.lef``
Liberty       ``vlrb_top_slow.lib``, typical, fast              the same three
Netlist       ``vlrb_top.v``                                    ``vlrb_part.v``
Parasitics    ``vlrb_top_slow.spef``, typical, fast             none
Constraints   ``vlrb_top.func.sdc``, ``vlrb_top.shift.sdc``     none
============  ================================================  =================

Each Liberty view is written in a session of its own, from the final
database, its extracted wires and the constraints without port drivers, so
that the chip's own drivers are not counted twice. The kit has one set of
RC rules, so the three SPEF files hold the same extraction. The SDC files
are the block's own constraints, drivers included, with each port budget's
reference register written out.

B0
--

B0 is A0's routed top with these changes, made by ``make top-b0``
(``flow/vlrb_top_b0/eco.tcl``) and recorded in the B0 ECO record:

* The 522 ``lane3_*`` pins stand on the east edge, and their route runs
  east along the north channel above ``u_part3`` and down the east channel,
  in the rows and taps that A0 keeps free there.
* The link inputs and all four lane buses' outputs have 340 ps outside,
  where A0 has 270 ps. The stage takes out A0's hold buffers on those paths
  where setup needs it, and repairs and routes them again.
* No clock cell is added, removed, resized or moved, and no register is
  added. On the repair build 3,894 (4.92%) of A0's 79,169 instances
  change, fillers left out.
* The partitions are A0's, in all four places.

Not checked
-----------

* The SRAMs have a typical view only, which stands in at every corner.
* The kit has no antenna rules and no LVS deck of its own. Sign-off's LVS
  traces the GDS's metal to the cells' pins, with the SRAMs as black boxes.
* Signal integrity, electromigration and dynamic drop were not analysed.
* The flow's own extraction and sign-off's differ by up to 33 ps an end on
  the longest top-level wires (the top's routing record, run P6). The ECO
  stages keep margin for it there, and the views carry the flow's
  extraction.
