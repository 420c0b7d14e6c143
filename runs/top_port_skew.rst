Top port skew
=============

Port budgets count from the mean clock arrival at the registers, and
sign-off's ``clocks`` check holds every register on a port path within 5%
of the period (33.8 ps) of that mean at each corner. The whole sign-off
run on run G3c found 2 of its 1,116 port registers outside::

    fail port_skew/func/SS/clk: 0.051139 ns (at most 0.0338),
    g_lane_port[1].u_reset.release_stage$_DFF_PN0_/CLK at 0.5135,
    mean 0.5647; 2 of 1116 port registers over

Both are the release stages of the lane 0 and lane 1 port reset
synchronizers, which gate ``lane0_valid`` and ``lane1_valid``, 51.1, 47.3
and 46.8 ps early at the slow, typical and fast corners.

Cause
-----

The tree does not see port registers as a group: they are sinks like any
other, and its skew bound (40 ps at the taps) holds only on estimated wires.
On G3c's clock tree database (``report_arrival`` at the slow corner, on
placement estimates) the two synchronizers were 45 ps before the mean, and on its final database, with the extracted wires of each corner,
48.6 ps before it. The tree stage of this pass, with the check below, found
no port register more than 12 ps early on its estimates, while the ECO stage
on the same layout found four on the extracted wires. Most of the offset
therefore comes with the routed clock wires, and a fix in the tree stage
alone does not hold.

Fix
---

A port register is a register that starts a path to an output port or ends
a path from an input port (``port_register_pins`` in
``flow/route_lib.tcl``, from the timing paths). In rounds, each that lies
more than 12 ps before the mean arrival at the slow corner gets a
``BUFx2_ASAP7_75t_SL`` on its own clock pin (``balance_port_registers``).
The tree stage runs the rounds on estimated wires, and the ECO stage runs
them again on the extracted wires of the routed database, before its
repair, and routes the new buffers. A late register would need an earlier
leaf, which a buffer cannot give, so late ones are only counted.

======================================  =========  ======================
Run (see "Top clock tree and routing")  Stage      Rounds
======================================  =========  ======================
P2                                      tree       0 early, 0 late
P2                                      ECO        4 early, then none
P4                                      tree       0 early, 54 late
P4                                      ECO        15 early, 4, then none;
                                                   54 late
P5                                      tree       0 early, 0 late
P5                                      ECO        22 early, then none;
                                                   0 late
======================================  =========  ======================

The late registers of P4 are link 0's input registers
(``u_link0.in_data``), up to 20.1 ps after the mean in a check on the
route stage's extracted wires, inside the 33.8 ps limit.

The ECO stage reads its clock arrivals on the wires it extracts in its own
session, where the mean came out 40 to 44 ps lower than on the final
stage's parasitics, read a corner at a time. The offsets from the mean
agree between the two to within a few ps, and the balance works on
offsets. On P2's final database the lane port synchronizers stood at 537.3
to 539.1 ps against a mean of 540.6 ps. On P5's (slow corner, final SPEF,
the same script), the 1,185 port registers lie between 18.6 ps before and
21.8 ps after the mean of 551.3 ps, the earliest the lane 2 port
synchronizer and the latest a crossbar register.

Results
-------

The whole sign-off run on P5 passes ``clocks``, 16 of 16 items, with a port
skew of 31.0 ps against the limit of 33.8 ps (``port_skew_ns`` in the
run's ``report.json``). The margin is small: the ECO stage balances to
within 12 ps of its own mean, and the final stage and sign-off read the
offsets a few ps wider.

=====================  ===============  ===============
Figure                 G3c              P5
=====================  ===============  ===============
port skew (sign-off)   51.1 ps, fails   31.0 ps, passes
port registers over    2 of 1,116       none
=====================  ===============  ===============

