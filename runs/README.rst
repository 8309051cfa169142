Runs
====

One row a run that decided something. Figures are at the slow corner
(1.08 V, 125 C) with a 7.44 ns clock, 0.22 ns of setup uncertainty and 5%
derates unless a row says otherwise. "--" means not reached.

========================== ======= ============== ========= ========== ====== ======== ===== ===================== ==========================================
run                        commit  stage reached  WNS (ns)  TNS (ns)   hold   overflow DRC   area                  record
========================== ======= ============== ========= ========== ====== ======== ===== ===================== ==========================================
unit synthesis             c94b0b9 synthesis      see rec.  --         --     --       --    rotation cell 87,400  2026-12-24-units-and-schedule.rst
                                   (units alone)                                             cells (sum of units)
rotator study              aae48c3 synthesis      see rec.  --         --     --       --    best 54,500 cells     2026-12-24-rotator-study.rst
                                   (units alone)
tile trial, first synth    e345afa placement      -6.955    -16,748    --     --       --    156,909 logic cells,  2026-12-24-tile-trial.rst
                                                                                             1.83 mm2; core 3.23
                                                                                             mm2 at 62%
tile trial, second place   e345afa placement      -3.382    -2,671     --     --       --    229,786 instances,    2026-12-24-tile-trial.rst
                                                                                             2.60 mm2, placed 81%
tile control pipelining    e345afa synthesis      +1.249    --         --     --       --    12,043 flops; not     2026-12-24-tile-control-pipelining.rst
                           +patch  (tile alone)   (no wire)                                  landed (mutants)
bench mutants              93e252f RTL mutants    --        --         --     --       --    --                    2026-12-25-bench-mutants.rst
bench, staggered rotators  07559c6 RTL mutants    --        --         --     --       --    control 13 of 20,     2026-12-25-bench-staggered-rotators.rst
                                                                                             check fails
gate-level checks          42ab1a5 synthesis      --        --         --     --       --    reset check passes;   2026-12-24-gate-level-checks.rst
                           e345afa placement                                                 scan chains 734 to
                                                                                             735 flops, all pass
tile place, control fixed  6c7a7b1 placement      -2.566    -2,121     --     --       --    225,773 instances,    2026-12-25-tile-placement.rst
                                                                                             2.56 mm2 in 3.24
tile place, ABC &nf        6c7a7b1 placement      -3.094    -1,753     --     --       --    178,502 instances,    2026-12-25-tile-placement.rst
                           +flow                                                             2.37 mm2 in 3.02
tile place, no ABC buffers 4006c36 placement      -2.351    -1,586     --     --       --    220,099 instances,    2026-12-25-tile-placement.rst
                                                                                             2.53 mm2 in 3.21
tile place, 29-cycle slot  a5ad934 placement      -2.107    -1,542     --     --       --    229,151 instances,    2026-12-25-tile-placement.rst
                                                                                             2.75 mm2 in 3.53
top placement              141a32e placement      -2.676    -147.1     -0.268 --       --    35,158 instances,     2026-12-24-top-placement.rst
                                                                       (fast)                0.59 mm2, 21.3% of
                                                                                             core outside macros
tile route trial           ee9d415 global route   -4.678    -7,265     -0.045 0        --    233,347 instances,    2026-12-24-tile-route-trial.rst
                           (flow)  (e345afa                            fast                  2.72 mm2 with 921
                                   placement)                                                hold cells
top placement, new tile    06974a6 placement      -5.924    -271.1     -0.243 --       --    34,486 instances,     2026-12-24-top-placement.rst
                                                                       (fast)                0.59 mm2, outline
                                                                                             6693 x 3360 um
tile clock tree            ab48dcd clock tree     -3.877    -1,884     +0.030 --       --    233,085 instances,    2026-12-25-tile-clock-tree.rst
                           (flow)  (a5ad934                            (fast)                2.90 mm2 in 3.53
                                   placement)
tile place, mapping        08a92b3 placement      -1.751    -881       -0.201 --       --    224,532 instances,    2026-12-25-rtl-timing.rst
without ABC buffers                                                    (fast)                2.69 mm2 in 3.47
tile place, kit's mapping  08a92b3 placement      -1.837    -322       -0.201 --       --    218,572 instances,    2026-12-25-rtl-timing.rst
script                                                                 (fast)                2.63 mm2 in 3.47
tile clock tree, kit's     08a92b3 clock tree,    -1.821    -414.5     +0.031 913      --    222,638 instances,    2026-12-25-rtl-timing.rst
mapping script                     global route                        (fast)                2.78 mm2 in 3.47
                                   (overflow)
tile place, present RTL    a88fdef placement      -1.154    -143.6     -0.201 --       --    217,620 instances,    2026-12-25-rtl-timing.rst
                                                                       (fast)                2.62 mm2 in 3.52
tile first full pass       6abf17e detailed       -7.747    -2,191     -0.030 0        0     235,996 instances,    2026-12-25-tile-route.rst
                           flow on route, fill,                        (fast)                2.92 mm2 in 3.53
                           a5ad934 GDS (no ECO)
top route                  06974a6 route, ECO,    -5.058    -262.0     -0.045 0        0     39,590 instances,     2026-12-25-top-route.rst
                           (flow)  fill; GDS                           (fast)                0.685 mm2 in 23.3;
                                   w/o tile                                                  tile pins 0.35 apart
top second pass            fb21811 synthesis to   -0.439    -4.69      -0.016 0        0     37,626 instances,     2026-12-25-top-second-pass.rst
                           RTL,    GDS, partial   (sign-off            shift,                0.667 mm2 at route;
                           8324eed sign-off       slow)                slow                  electrical 12 + 1
                           flow                                                              pins over at slow
tile clock tree, present   a88fdef clock tree     -1.262    -186.1     +0.031 --       --    221,638 instances,    2026-12-25-tile-control-registers.rst
RTL                                                                    (fast)                2.77 mm2 in 3.52
tile place, bus z tap      c428afe placement      -0.940    -131.9     -0.201 --       --    219,425 instances,    2026-12-25-tile-control-registers.rst
early                                                                  (fast)                2.64 mm2 in 3.57
tile place, rotator        94b255e placement      -1.070    -104.1     -0.202 --       --    211,635 instances,    2026-12-25-tile-control-registers.rst
controls a cycle early     and                                         (fast)                2.59 mm2 in 3.76
                           d61e42b
tile place, kept rotator   4c4d968 placement      -0.914    -100.0     -0.201 --       --    204,247 instances,    2026-12-25-tile-control-registers.rst
control registers                                                      (fast)                2.54 mm2 in 3.74
tile place, phase and      074765b placement      -0.567    -21.8      -0.201 --       --    203,601 instances,    2026-12-25-tile-control-registers.rst
vectoring controls                                                     (fast)                2.55 mm2 in 3.81
tile place, lane Booth     46ff98d placement      -0.897    -211.0     -0.201 --       --    209,150 instances,    2026-12-25-tile-control-registers.rst
digits registered                                                      (fast)                2.59 mm2 in 3.73
first pass, whole runs     6abf17e sign-off,      -5.404    --         -0.212 --       err.  top SIGNOFF FAIL,     2026-12-25-first-pass-signoff.rst
and own checks             57edff0 both modes     (top)                (slow,                19 checks passed;
                           RTL                                         top)                  flat, models, clock
                                                                                             checks run
tile clock tree, present   46ff98d clock tree     -1.106    -207.4     +0.030 --       --    213,061 instances,    2026-12-25-tile-control-registers.rst
RTL                                                                    (fast)                2.74 mm2 in 3.73;
                                                                                             latency 2.102 to
                                                                                             2.405 ns
tile global route,         46ff98d global route,  -1.974    -1,875     -0.065 0        --    213,671 instances;    2026-12-25-tile-control-registers.rst
present RTL                        antenna                             (fast)                570 diodes; Metal2
                                   repair                                                    71.6% used
tile place, sizing without 46ff98d placement      -0.531    -37.3      -0.200 --       --    200,426 instances,    2026-12-25-tile-mapping.rst
wire loads (s5v2)                                                      (fast)                2.51 mm2 in 3.73
tile place, repair trials  46ff98d placement      -0.201    -1.0       --     --       --    two legalized         2026-12-25-tile-mapping.rst
(r1 to r4)                         + repair       (r4)      (r4)                             rounds, 2.52 mm2
tile place, d0f6b3c flow   d0f6b3c placement      -0.208    -0.737     -0.163 --       --    202,216 instances,    2026-12-25-tile-mapping.rst
(p9)                       flow,                                       (fast)                2.526 mm2 in 3.733;
                           46ff98d                                                           67.7% placed
                           RTL
tile place, arrays mapped  33c7f09 placement      -0.356    -2.071     -0.162 --       --    199,979 instances,    2026-12-25-tile-mapping.rst
first (p10)                flow,                                       (fast)                2.508 mm2 in 3.732;
                           46ff98d                                                           67.2% placed
                           RTL
tile place, rebuffer       063a013 placement      -0.301    -0.332     -0.162 --       --    199,783 instances,    2026-12-25-tile-mapping.rst
chains taken out (p11)     flow,                                       (fast)                2.507 mm2 in 3.732
                           46ff98d
                           RTL
tile clock tree, p11       063a013 clock tree     -0.448    -1.591     +0.018 --       --    204,058 instances,    2026-12-25-tile-mapping.rst
                           flow,                                       (fast)                2.652 mm2 in 3.732;
                           46ff98d                                                           latency 2.108 to
                           RTL                                                               2.461 ns
tile global route, p11     063a013 global route,  -0.998    -1,379     -0.273 0        --    204,214 instances;    2026-12-25-tile-mapping.rst
                           flow,   antenna                             (fast)                156 diodes; Metal2
                           46ff98d repair                                                    63.9% used
                           RTL
tile detailed route, p11   063a013 detailed       -0.474    -47.7      -0.143 0        0     204,283 instances;    2026-12-25-tile-mapping.rst
                           flow,   route, antenna                      (fast)                2.654 mm2; 67 min
                           46ff98d repair                                                    on 14 threads
                           RTL
tile ECO and finish, p11   66f1701 two ECO rounds -0.501    -11.5      +0.039 0        0     204,374 instances,    2026-12-26-frozen-pass.rst
                                   fill, GDS,                          (fast)                2.656 mm2; 378,405
                                   views                                                     with fill
tile whole run, p11        66f1701 sign-off       -0.560    -13.88     +0.017 --       0     22 passed; SIGNOFF    2026-12-26-frozen-pass.rst
                                                  (signoff)            (fast)                FAIL (rtl, record on
                                                                                             stale rows)
top to GDS (t6)            ba92c98 synthesis to   -0.332    -3.108     -0.004 0        0     38,383 instances,     2026-12-26-frozen-pass.rst
                                   GDS, views     (flow)               (fast)                0.675 mm2 in 24.6
top whole run (t6)         ba92c98 sign-off, both -0.672    -13.95     -0.223 0        0     24 passed; SIGNOFF    2026-12-26-frozen-pass.rst
                                   modes          (signoff)            shift,                FAIL (clocks; drc on
                                                                       slow                  a stale row)
power before clock         66f1701 sign-off power --        --         --     --       --    tile 216.0 mW, top    2026-12-26-power-before-gating.rst
gating (whole runs)        ba92c98 (typical)                                                 1,169 mW typical;
                                                                                             activity on 100% of
                                                                                             pins, both levels
flow timing vs sign-off    4244fb4 p11 and t6     -0.560    -13.884    -0.023 --       --    flow equals sign-off  2026-12-26-flow-parasitics.rst
                                   final (timing) tile,     tile       top                   on both databases
                                                  -0.672               fast
                                                  top
ECO electrical trial       4244fb4 two ECO rounds -0.571    -10.249    +0.030 0        0     0 pins over slew or   2026-12-26-eco-electrical.rst
(copy of p11 route)        flow,   (frozen RTL)   (flow)               (fast)                capacitance; 19
                           46ff98d                                                           buffers, 8 resized
                           RTL
tile models, p11 and t6    5cd5e29 views, model   --        --         --     --       --    149, 4 and 0 of       2026-12-26-tile-models.rst
                           flow    check                                                     7,968 pin slacks off
                                                                                             flat (2,872, 670 and
                                                                                             121 before)
scan shift and clock       8a24c84 gate level     --        --         --     --       --    16 chains of 4,976 to 2026-12-26-scan-and-clock-gating.rst
gating, t6 on p11          c644638 (routed and                                               4,982 flops, pass;
                                   synthesized)                                              gated 0.0% and 43.8%
gated tile to its tree     892962f clock tree,    -0.977    -235.2     --     --       --    195,759 instances,    2026-12-26-gated-tile-and-top-trials.rst
(p13)                              first repair                                              62.0% at floorplan,
                                   round                                                     67.0% placed; 2.434
                                                                                             ns behind the pin
gated top to its trees     892962f clock tree     -0.477    -1.275     --     --       --    47,881 instances;     2026-12-26-gated-tile-and-top-trials.rst
(t7, p11 tile views)               (placement     (placed)                                   spread 0.635 ns
                                   figures)
gated tile placement       b935ed8 placement      -0.595    -2.473     -0.163 --       --    194,146 instances,    2026-12-26-gated-tile-and-top-trials.rst
(p15)                                                                  (fast)                62.0% at floorplan,
                                                                                             67.2% placed
top placement, frozen RTL  1bd5672 placement      0.000     0          -0.362 --       --    47,696 instances;     2026-12-26-gated-tile-and-top-trials.rst
(t8, p11 tile views)                              (met)                fast                  hold not yet repaired
gated tile tree (p15)      b935ed8 clock tree     -0.916    -11.835    +0.019 --       --    200,079 instances;    2026-12-26-gated-tile-and-top-trials.rst
                                                                       (fast)                2.427 ns behind pin
top tree, frozen RTL       afba759 clock tree     -0.421    -3.190     +0.027 --       --    52,700 instances;     2026-12-26-top-clock-spread.rst
(t9, p15 tile views)                                                   (fast)                spread 0.615 ns (0.8
                                                                                             limit)
top global route (t9)      afba759 global route,  -0.806    -96.50     +0.020 0        --    54,960 instances;     2026-12-26-top-clock-spread.rst
                                   antenna                             (fast)                1,876 diodes; spread
                                   repair                                                    0.658 ns
tile p15 detailed route    b935ed8 detailed route -0.920    -89.82     -0.099 0        0     200,447 instances     2026-12-26-gated-pass.rst
(RTL of b935ed8)                   extracted                           (fast)
top t9 ECO                 afba759 ECO, two       -0.554    -6.176     +0.029 0        0     55,541 instances;     2026-12-26-gated-pass.rst
                                   rounds                              (fast)                spread 0.818 ns stops
                                                                                             the finish stage
chain input tap            c1d30ce RTL, proof     --        --         --     --       --    104,756 cones proved  2026-12-26-chain-input-tap.rst
                                                                                             equivalent
tile p16 tree              c1d30ce clock tree     -0.544    -23.46     +0.018 --       --    198,624 instances;    2026-12-26-tile-p16.rst
                                                                       (fast)                spread 0.454 ns
tile p16 global route      c1d30ce global route   -1.363    -1,643     -0.177 0        --    199,042 instances     2026-12-26-tile-p16.rst
                                                                       (fast)
tile p15 ECO               2f6c6b8 ECO reroute    -0.734    -243.5     +0.030 --       --    6,363 touched nets;   2026-12-26-gated-pass.rst
                                   (stopped)      (repair              (fast)                GRT-0232, then
                                                  estimate)                                  DRT-0352
tile p16 route             f442795 detailed route -1.103    -121.8     -0.131 0        --    0 router, 0 antenna   2026-12-26-tile-p16.rst
top t10 ECO                58c4b80 ECO, 2 rounds  -0.447    -4.846     +0.030 --       --    clk spread 0.638 ns   2026-12-26-top-eco-rounds.rst
top t11 ECO                58c4b80 ECO (stopped)  --        --         --     --       --    DRT-0352 in antenna   2026-12-26-top-eco-rounds.rst
top t12 ECO and finish     9c1dfe5 final, signoff -0.798    -5.861     -0.101 --       --    electrical met        2026-12-26-top-eco-rounds.rst
tile p16 ECO               58c4b80 ECO (stopped)  -0.544    --         -0.038 --       --    estimate; 136 slew    2026-12-26-tile-p16.rst
top t13 ECO                5480aff ECO (stopped)  -0.008    --         +0.090 --       --    estimate; 2 pins      2026-12-26-top-eco-rounds.rst
tile p17 ECO (p16 route)   64879de final, views   -0.831    -48.64     -0.028 --       --    electrical met at     2026-12-27-tile-p17-top-t14.rst
                                                                                             sign-off
top t14 ECO (t9 route)     64879de final, views   -0.969    -14.03     -0.012 --       --    electrical met; clock 2026-12-27-tile-p17-top-t14.rst
                                                                                             slew 192 ps typ
tile p17 whole sign-off    227413f signoff        -0.831    -48.64     -0.028 --       0     SIGNOFF OPEN, 26      2026-12-27-tile-p17-top-t14.rst
                                                                                             passed; 127.9 mW
top t14 whole sign-off     f8b5a24 signoff (DRC   -0.969    -14.03     -0.012 --       --    24 passed; rtl        2026-12-27-tile-p17-top-t14.rst
                                   stopped)                                                  fails (pairing)
top rtl pairing trial      0b93a43 synthesis,     --        --         --     --       --    rtl check passes on   2026-12-27-top-rtl-register-pairing.rst
                                   floorplan                                                 a -nofsm top
top t15 ECO (rounds 4, 5)  437cc27 final, views   -0.549    -10.96     +0.061 --       --    1 cap pin, clock slew 2026-12-27-top-t15-t16.rst
                                                                                             1 pin (176 ps)
tile p17 release run       ebb2f33 signoff        -0.831    -48.64     -0.028 --       0     SIGNOFF FAIL, 27      2026-12-27-release-runs.rst
                                   --release                                                 passed; 4,448 s
top t15 release run        437cc27 signoff        -0.549    -10.96     +0.061 --       0     SIGNOFF FAIL, 26      2026-12-27-release-runs.rst
                                   --release                                                 passed; 2,009 s
own checks, p17 and t15    437cc27 flat, models,  -1.057    -2,022.6   -0.015 --       --    models 484/87/35 over 2026-12-27-own-checks.rst
                                   clocks, scan   (flat)               (fast)                0.22 ns; scan passes
top t16 ECO (round 6)      bde0434 final, views   -0.544    -16.5      +0.061 --       --    electrical and clock  2026-12-27-top-t15-t16.rst
                                                                                             slew met
top t16 release run        fb14985 signoff        -0.544    -16.5      +0.061 --       0     SIGNOFF FAIL, 28      2026-12-27-release-runs.rst
                                   --release                                                 passed; 1,772 s
own checks, p17 and t16    fb14985 flat, models,  -1.057    -2,034.1   -0.015 --       --    models 487/87/35 over 2026-12-27-own-checks.rst
                                   clocks, scan   (flat)               (fast)                0.22 ns; scan passes
tile mutants, new bench    3540bac RTL mutants    --        --         --     --       --    26 of 30 and 16 of    doc/verification.rst
                                                                                             20 (met); 941 s
model pin slack probe      fb14985 flat, models   --        --         --     --       --    properties off paths  2026-12-27-tile-model-pin-slack.rst
                                   (slow, tile 0)                                            by up to 0.56 ns
tile p18 (hold round)      725ddfe final, views   -0.832    -48.17     +0.019 --       0     DRC, LVS, equiv,      2026-12-27-tile-p18.rst
                                   signoff subset                                            electrical pass
top t17 (-nofsm, skew)     8e6cd37 final, views   -0.079    -0.386     met    --       --    rtl passes; scan      2026-12-27-top-t17.rst
                                   whole run                                                 82,078 flops pass
top t17, fourth round      8e6cd37 ECO (copy)     -0.117    -0.777     +0.090 --       --    not kept              2026-12-27-top-t17.rst
vectoring speculative slot fa73ca5 synthesis      +1.592    --         --     --       --    28,793 cells (+25%)   2026-12-27-vectoring-speculative-slot.rst
                           (h17)   (cell alone)   (no wire)                                  in the cell; not
                                                                                             merged
top t17 record run         f92c2b3 final,         -0.079    -0.386     +0.090 --       0     DRC passes, tiles as  2026-12-27-top-t20.rst
                                   whole run                                                 black boxes
top t19 (launch skew)      8acd102 ECO round 4,   -0.068    -0.091     +0.090 --       --    queue_first 0.16 ns   2026-12-27-top-t20.rst
                                   slack only                                                earlier; 8 nets
top t20                    cf77c73 final,         +0.004    0          +0.090 --       0     29 passed, levels     2026-12-27-top-t20.rst
                                   whole run                                                 open; scan passes
own checks, p18 with t20   41e9279 final, flat    -1.056    -1,969.0   -0.015 --       --    models 485/94/31 off; 2026-12-27-top-t20.rst
                                                                                             domain skew 0.845 ns
tile p18 release run       c40ea5d signoff        -0.832    -48.17     +0.019 --       0     SIGNOFF FAIL (slack), 2026-12-27-release-runs.rst
                                   --release                                                 28 passed; 2,804 s
top t20 release run        0d8e080 signoff        +0.004    0          +0.090 --       0     FAIL (levels alone),  2026-12-27-release-runs.rst
                                   --release                                                 30 passed; 33 min
tile loop region trial     a356f37 placement,     -1.083    -428.8     --     --       --    worse than p16's      2026-12-27-tile-loop-region.rst
                                   two repair                                                -0.306 ns; stopped
                                   rounds
top mutants, ring node     f3982ea RTL mutants    --        --         --     --       --    27 of 30, 15 of 20    2026-12-28-ring-node-and-rebuild.rst
                                                                                             (met); 1,487 s
bench, last-edge cases     dc4cf14 RTL bench      --        --         --     --       --    16 of 16 items;       2026-12-28-ring-node-and-rebuild.rst
                                                                                             test mode fails
                                                                                             before bdc3b23
tile b21 place             3524838 placement      -0.485    -8.726     --     --       --    p16 exactly           2026-12-28-ring-node-and-rebuild.rst
tile b21 tree              3524838 clock tree     -0.544    -23.46     +0.018 --       --    p16 exactly           2026-12-28-ring-node-and-rebuild.rst
tile b21 global route      3524838 global route   -1.363    -1,643     -0.177 0        --    p16 exactly           2026-12-28-ring-node-and-rebuild.rst
tile b21 route             3524838 detailed route -1.103    -121.8     -0.131 0        --    0 router, 0 antenna;  2026-12-28-ring-node-and-rebuild.rst
                                                                                             p16 exactly
top b21 place (early       3524838 placement      +0.005    0          --     --       --    47,951 instances      2026-12-28-ring-node-and-rebuild.rst
tile views)
tile b21 final             3524838 ECO, finish    -0.794    -46.16     +0.015 0        --    199,543 instances;    2026-12-28-ring-node-and-rebuild.rst
                                                                                             0 router, 0 antenna
top b21 place              3524838 placement      +0.009    0          --     --       --    47,947 instances;     2026-12-28-ring-node-and-rebuild.rst
                                                                                             routed tile's views
top b21 tree               3524838 clock tree     -0.261    -1.141     +0.083 --       --    routed tile's views   2026-12-28-ring-node-and-rebuild.rst
top b21 global route       3524838 global route   -0.823    -22.03     -0.006 0        --    routed tile's views   2026-12-28-ring-node-and-rebuild.rst
top b21 route, 14 threads  3524838 detailed route --        --         --     --       --    stopped: 1 antenna    2026-12-28-ring-node-and-rebuild.rst
                                                                                             net after 5 rounds
top b21 route, 5 threads   278e3be detailed route -0.596    -9.771     -0.073 0        --    0 router, 0 antenna   2026-12-28-ring-node-and-rebuild.rst
                                                                                             (placed diodes)
top b21 ECO, 2 rounds      278e3be ECO            -0.182    -0.314     +0.044 0        --    57,415 instances;     2026-12-28-ring-node-and-rebuild.rst
                                                                                             routed tile's views
tile b21 sign-off, slack   278e3be sign-off       -0.794    -46.16     +0.017 --       --    electrical, clocks    2026-12-28-ring-node-and-rebuild.rst
                                                                                             pass; slack open
b21 hierarchy checks       278e3be own checks     -0.794    -240.7     -0.174 --       --    flat, top at route;   2026-12-28-ring-node-and-rebuild.rst
                                                                                             models off at 1,254
                                                                                             pins (slow)
tile b22 tree              7892883 clock tree     -0.544    -23.46     +0.018 --       --    b21 exactly           2026-12-29-rebuild-b22.rst
tile b22 route             7892883 detailed route -1.103    -121.6     -0.131 0        --    0 router, 0 antenna;  2026-12-29-rebuild-b22.rst
                                                                                             2 placed diodes
top b22 route              7892883 detailed route -0.596    -9.771     -0.073 0        --    0 router, 0 antenna;  2026-12-29-rebuild-b22.rst
                                                                                             b21 exactly
========================== ======= ============== ========= ========== ====== ======== ===== ===================== ==========================================
