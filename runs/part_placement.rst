Partition placement at 676 ps
=============================

Placement of ``vlrb_part`` at depth 16 with scan flops, clock gates, 5%
derates (10% on the SRAMs) and the setup uncertainty, timed at the slow
corner with ideal clocks. The partition is 156.7 x 195.5 um, sized for 62%
utilization at floorplan.

First run
---------

The first run missed by 142 ps on about 8,900 endpoints::

    setup_wns_ps -142.3
    setup_tns_ps -577969.2
    utilization_pct 65.6

The worst paths started at the partition's inputs from the top's release
logic, which arrive 300 ps into the cycle after crossing the strip:

* ``rel_head`` and ``cfg_rgs_window`` through the caching-window compare into
  the RGS entry loads and clock-gate enables (-142 ps),
* ``rel_row`` and ``rel_bank`` straight into the early RGS compare (-141 ps),
* the reset input into the ready and valid outputs, which were gated by it
  (-142 ps from the south pin to ``lane_valid`` at the north edge),
* the fill buffer's read pointer through the head-data mux into the RGS
  write data (-32 ps).

Repair chased the unreachable input paths with SLVT cells, which took the
SLVT share to 35.4%.

Fix
---

Every input from the release logic now goes straight into a flop at the
south edge, and the RGS compares against the release register in stage 7.
The caching decision is taken as a beat enters its fill buffer entry, and
the RGS copy comes from the head entry's flops. The partition registers its
reset once, and its outputs carry no reset gate. The lane data register
holds the complement of the data, which takes an inverter off the output
path of the QN-only scan flops.

========================  ========  ========  =======  =====  =====
Run                       WNS (ps)  TNS (ps)  Failing  Util.  SLVT
========================  ========  ========  =======  =====  =====
first                     -142.3    -577,969  ~8,900   65.6%  35.4%
input stages moved        -34.6     -207      13       64.3%  8.6%
lane register inverted    -27.4     -113      9        64.3%  7.7%
lane register held north  +5.6      0         0        64.4%  8.9%
========================  ========  ========  =======  =====  =====

The nine paths left after the RTL change were ``lane_data`` outputs whose
flops the placer had put next to the SRAM read pins, 45 to 110 um below the
north edge, against an output budget of 135 ps. The 523 lane output flops
and their clock gate are now held in a region 15 um deep under the north
edge, between the SRAM columns, and the farthest sits 14.6 um from it. The
last run, on commit 103e56f (the same figures in the CI run of 886eb09)::

    setup_wns_ps 5.6
    setup_tns_ps 0.0
    instances 41621
    utilization_pct 64.4
    slvt_pct 8.9

The worst paths are still ``lane_data`` outputs, at +5.6 ps.

Not run: hold, clock tree, routing.
