Runs
====

One row a run that decided something. Setup slack is at the slow corner,
with ideal clocks before the clock tree and on extracted wires after
routing; hold is at the fast corner. Overflow is the global router's total.

=====  ==================  =========  ========  ==========  ========  =======  =====  =================  ====================
Level  Stage reached       WNS (ps)   TNS (ps)  Hold (ps)   Overflow  DRC      Util.  Area (um2)         Record
=====  ==================  =========  ========  ==========  ========  =======  =====  =================  ====================
part   synthesis, depths   est. only  n/a       n/a         n/a       n/a      n/a    17,377 cells+SRAM  part_first_synthesis
part   placement           -142.3     -577,969  not run     n/a       not run  65.6%  30,633 die         part_placement
part   placement           -27.4      -113      not run     n/a       not run  64.3%  30,633 die         part_placement
part   placement           +5.6       0         not run     n/a       not run  64.4%  30,591 die         part_placement
part   detailed route      +0.2       0         +4.6 (FF)   0         12       67.1%  30,591 die         part_route
part   detailed route      +2.4       0         +4.2 (FF)   0         0        67.3%  30,591 die         part_route
top    placement           -244.3     -180,514  not run     n/a       not run  67.8%  209,169 die        top_placement
top    trial global route  n/a        n/a       not run     6,326     not run  67.8%  209,169 die        top_placement
top    placement           +32.3      0         not run     n/a       not run  68.1%  208,903 die        top_placement
top    trial global route  n/a        n/a       not run     24,959    not run  68.1%  208,903 die        top_placement
top    placement           +15.4      0         not run     n/a       not run  68.1%  208,806 die        top_placement
top    trial global route  +16.5      0         not run     13        not run  68.0%  208,806 die        top_congestion
top    clock tree, run B   -233.1     -1,809    +1.4        n/a       not run  68.1%  208,806 die        top_route
top    clock tree, run C   +0.3       0         +5.1        n/a       not run  68.4%  208,806 die        top_route
top    detailed route, E   not run    not run   not run     0         4,582    68.4%  208,806 die        top_route
top    detailed route, G   not run    not run   not run     0         3,962    68.4%  212,504 die        top_route
top    detailed route, H   -67.0      -4,895    +6.9 (FF)   0         0        67.6%  212,504 die        top_route
top    B0 trial, run F     -71.4      n/a       not run     0         not run  67.6%  212,504 die        b0_trial
top    ECO stage, run I1   +0.8       0         +6.9 (FF)   n/a       0        67.7%  212,504 die        top_route
top    ECO stage, run I3   +21.4      0         +15.0 (FF)  n/a       0        67.8%  212,504 die        top_route
top    route, run G3b      not run    not run   not run     1         not run  n/a    212,504 die        top_route
top    ECO stage, run G3c  +19.4      0         +16.5 (FF)  0         0        67.8%  212,504 die        top_route
top    route, runs G1-G3   not run    not run   not run     1 to 2    not run  n/a    212,504 die        b0_trial
top    groute, west        -3.7       -3.7      not run     115,916   not run  65.6%  216,690 die        top_outline
top    groute, north       +19.5      0         not run     3,582     not run  65.5%  216,690 die        top_outline
top    groute, north_tall  +4.8       0         not run     1,723     not run  65.3%  217,463 die        top_outline
top    placement, run N    +18.9      0         not run     n/a       not run  66.9%  212,504 die        b0_trial
top    trial global route  n/a        n/a       not run     12        not run  66.9%  212,504 die        b0_trial
top    ECO stage, run M    +22.6      0         +15.2 (FF)  0         0        67.8%  212,504 die        b0_trial
top    final stage, run N  +15.1      0         +15.1 (FF)  0         0        67.5%  212,504 die        b0_trial
top    B0 trial, run N     -15.9      n/a       not run     0         not run  67.5%  212,504 die        b0_trial
part   detailed route      +1.6       0         +2.9 (FF)   0         0        67.3%  30,591 die         part_route
top    route, run P1       not run    not run   not run     1         not run  n/a    212,504 die        top_route
top    ECO stage, run P2   +15.2      0         +17.2 (FF)  0         0        67.8%  212,504 die        top_route
top    route, run P3       not run    not run   not run     1         not run  n/a    212,504 die        top_route
top    ECO stage, run P4   +15.7      0         +17.4 (FF)  0         0        67.9%  212,504 die        top_route
top    B0 trial, run O     -78.6      n/a       not run     0         not run  67.9%  212,504 die        b0_trial
top    B0 ECO, run F       +0.1       0         +11.0 (FF)  n/a       0        67.8%  212,504 die        b0_eco
top    ECO stage, run P5   +26.8      0         +15.0 (FF)  0         0        67.5%  212,504 die        top_route
top    B0 trial, run Q     -42.6      n/a       not run     0         not run  67.5%  212,504 die        b0_trial
top    B0 ECO, run G       0.0        0         +11.1 (FF)  n/a       0        67.5%  212,504 die        b0_eco
top    ECO stage, P6 (3)   -7.7       -7.7      +17.3 (FF)  0         0        67.6%  212,504 die        top_route
top    ECO stage, run P6   +38.2      0         +5.9 (FF)   0         0        67.5%  212,504 die        top_route
top    whole sign-off, P6  +32.1      0         +5.2 (FF)   n/a       0        67.5%  212,504 die        top_signoff
part   whole sign-off      +14.0      0         +5.1 (FF)   n/a       0        67.3%  30,591 die         part_signoff
top    B0 sign-off, run I  +1.3       0         +5.2 (FF)   n/a       0        67.5%  212,504 die        b0_eco
part   release 1.0         +14.0      0         +5.1 (FF)   n/a       0        67.3%  30,591 die         release_1_0
top    release 1.0         +32.1      0         +5.2 (FF)   n/a       0        67.5%  212,504 die        release_1_0
top    B0, release 1.0     +1.3       0         +5.2 (FF)   n/a       0        67.5%  212,504 die        release_1_0
part   route, repair       +0.8       0         +4.1 (FF)   3         0        67.1%  30,612 die         repairs_after_1_0
part   sign-off, repair    +9.5       0         +5.6 (FF)   n/a       0        67.1%  30,612 die         repairs_after_1_0
top    placement, repair   +17.9      0         not run     n/a       not run  66.9%  212,671 die        repairs_after_1_0
top    final, repair       +21.9      0         +15.2 (FF)  0         0        67.7%  212,671 die        repairs_after_1_0
top    B0 ECO, repair      +0.1       0         +10.5 (FF)  n/a       0        67.6%  212,671 die        repairs_after_1_0
top    sign-off, repair    +19.0      0         +14.8 (FF)  n/a       0        67.7%  212,671 die        repairs_after_1_0
top    B0 sign-off         -1.1       -5.5      +7.9 (FF)   n/a       0        67.6%  212,671 die        repairs_after_1_0
top    B0 ECO, link aim    +5.1       0         +10.5 (FF)  n/a       0        67.6%  212,671 die        repairs_after_1_0
top    B0 ``slack`` alone  +2.4       0         +7.9 (FF)   n/a       n/a      67.6%  212,671 die        repairs_after_1_0
top    B0 sign-off, whole  +2.4       0         +7.9 (FF)   n/a       0        67.6%  212,671 die        repairs_after_1_0
=====  ==================  =========  ========  ==========  ========  =======  =====  =================  ====================
