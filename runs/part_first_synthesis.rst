Partition first synthesis and the RGS depth
===========================================

We synthesized ``vlrb_part`` at 676 ps against the slow corner (SS RVT and LVT
cells, SRAM views last) at three depths of the recent-group store, to count
cells before choosing ``RGS_DEPTH``. Slack is the synthesis tool's own layout
estimate with a throwaway clock-only constraint, so it only ranks the depths.

=====  ======  ======  =============  ===========
Depth  Cells   Flops   Area (um2)     Est. slack
=====  ======  ======  =============  ===========
2      12,025  4,241   14,032         +6 ps
14     28,538  10,518  16,798         -3 ps
16     33,376  11,564  17,377         +8 ps
=====  ======  ======  =============  ===========

The area includes the eight SRAMs (12,139 um2). The top's own logic
synthesized to 28,982 cells and 9,276 flops with the partitions as black
boxes.

With four partitions at depth 16 and the top, the synthesized design holds
about 162,000 cells against the planned 310,000. The planned count assumed
60,000 cells per partition, and the datapath needs about half of that. The
requirements let the depth range from 2 to 16 to reach the size, and 16 is
the nearest, so it is the default. We do not pad the design; the
specification's cell count table records the measured figures.

Not checked here: timing with real constraints and placement, which the
placement records cover.
