Flat clock 1: the slice clock budget in place, and the paths across the spine
=============================================================================

This run measured the partition's clock budget at each of the four placed
slices and the worst paths between the slices and the spine, on the layouts
of run column-route-2 (slice from slice-route-1). ``make flat-timing`` now
does both, after its usual slack, insertion and skew figures. The slice's own
figures come from a ``make clock-slice`` run with the same script, because
the budget needs its mean insertion and its arrival at the slice's root clock
buffer. Nothing in the layouts was changed or rebuilt.

Budget at each slice
--------------------

All figures are late arrivals in ps from the column's ``clk`` port, in
``func`` mode. The pin latency is read at the input of the slice's root clock
buffer. The slice alone is counted from the same point, which removes the
driving cell of the slice SDC (15.3 ps at SS, 7.7 ps at FF). That is why it
reads 205.6 to 241.2 ps at SS, not the 201.7 to 235.2 ps that slice-route-1
gives midway between early and late from the slice's port.

==========================  ==============================  ==============================
Reference                   SS                              FF
==========================  ==============================  ==============================
slice alone, from its pin   205.6 to 241.2, mean 213.2,     105.9 to 128.3, mean 113.1,
                            window 35.6                     window 22.4
top's own registers         442.6 to 463.7, mean 453.0,     231.4 to 252.0, mean 242.5,
                            spread 21.0                     spread 20.6
pin budget                  239.9 +- 21.7                   129.4 +- 28.5
==========================  ==============================  ==============================

The first row of each table is the budget that the figures below it are
held to.

=========  ==============  ==============  ============  ===============  ======
SS         Pin latency     Sinks           Window        From the pin     Met
=========  ==============  ==============  ============  ===============  ======
budget     239.9 +- 21.7                   at most 40.6  213.2 +- 5.0
u_slice_0  199.5 (-40.3)   404.2 to 439.8  35.6          212.2            no
u_slice_1  199.5 (-40.4)   404.1 to 439.7  35.6          212.2            no
u_slice_2  200.1 (-39.7)   402.7 to 438.2  35.6          210.1            no
u_slice_3  200.6 (-39.3)   403.4 to 439.0  35.6          210.3            no
=========  ==============  ==============  ============  ===============  ======

=========  ==============  ==============  ============  ===============  ======
FF         Pin latency     Sinks           Window        From the pin     Met
=========  ==============  ==============  ============  ===============  ======
budget     129.4 +- 28.5                   at most 27.4  113.1 +- 5.0
u_slice_0  110.2 (-19.2)   216.9 to 239.3  22.4          113.9            yes
u_slice_1  110.1 (-19.3)   216.8 to 239.2  22.4          113.9            yes
u_slice_2  112.4 (-17.0)   219.0 to 241.4  22.4          113.9            yes
u_slice_3  112.8 (-16.6)   219.7 to 242.1  22.4          114.1            yes
=========  ==============  ==============  ============  ===============  ======

=============================  ===============  ===============
Flat figure                    SS               FF
=============================  ===============  ===============
four pins matched within       1.1 (64.4)       2.7 (77.6)
insertion                      463.7 (600)      252.0 (600)
skew                           61.0 (100)       35.2 (100)
=============================  ===============  ===============

Each slice in place repeats the slice alone to within 3.1 ps, and the four
pins match to 1.1 ps. The pins themselves come about 40 ps early at SS. The
top's registers average 453.0 ps and the slices' sinks 410 to 412 ps, so the
slice taps would have to be about 40 ps later for the mean arrivals to meet,
as the plan asks. The tolerance at SS is 21.7 ps, and all four slices miss it,
so ``make flat-timing`` now fails on this layout:

.. code-block:: text

   slice clock pin latency off its budget, ps u_slice_0 (slow func)      40.34   <= 21.68  FAIL
   slice clock pin latency off its budget, ps u_slice_1 (slow func)      40.40   <= 21.68  FAIL
   slice clock pin latency off its budget, ps u_slice_2 (slow func)      39.74   <= 21.68  FAIL
   slice clock pin latency off its budget, ps u_slice_3 (slow func)      39.28   <= 21.68  FAIL
   4 targets missed

The flat skew still holds at 61.0 ps, because the top's own registers spread
only 21 ps and the early slices stay inside the 100 ps. The offset goes
straight into the crossings, though. A slice launches early and the spine
captures late, which eats hold from slice to spine, and setup from spine to
slice loses the same amount. We have not changed the tree in this run.

Paths across the spine
----------------------

No path starts in one slice and ends in another, timed or untimed. Every
crossing is registered in the spine, so a result spans three trees over two
cycles, and each hop spans only two. These are the worst hops:

==============  ==========  =======  ============  =============
Kind            Check       Slack    Launch clock  Capture clock
==============  ==========  =======  ============  =============
slice to spine  hold, FF    +43.3    194.0         244.1
spine to slice  hold, FF    +78.2    208.6         224.5
slice to spine  setup, SS   +72.4    408.8         394.7
spine to slice  setup, SS   +303.4   451.1         350.7
==============  ==========  =======  ============  =============

The worst hold path at FF leaves slice 1's pair egress for the pair crossbar's
input queue. Its capture clock comes 50.1 ps after its launch:

.. code-block:: text

   slice to spine: slack +43.3
     launch clock    194.0  u_slice_1/u_pair_egress.out_token[7]$_DFFE_PP_/CLK
     capture clock   244.1  u_pair_xbar.g_input[1].g_queue.u_queue.g_entry[0].value[7]$_DFF_P_/CLK
       delay    time  pin (master)
        36.6   230.7  u_slice_1/u_pair_egress.out_token[7]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
        13.8   244.4  u_slice_1/_11090_/Y (INVxp33_ASAP7_75t_R)
        21.3   265.7  u_slice_1/output248/Y (BUFx2_ASAP7_75t_R)
        20.0   285.7  rebuffer968/Y (BUFx3_ASAP7_75t_R)
         4.7   290.4  u_pair_xbar.g_input[1].g_queue.u_queue.g_entry[0].value[7]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)

The worst setup path at SS is the column's worst path (+72.4 ps). It leaves
slice 0's pair egress and runs through 23 cells, 21 of them in the spine
(three of those are ``HB1xp67`` hold cells), into the pair crossbar's output
register for port 2:

.. code-block:: text

   slice to spine: slack +72.4
     launch clock    408.8  u_slice_0/u_pair_egress.out_token[75]$_DFFE_PP_/CLK
     capture clock   394.7  u_pair_xbar.g_output[2].token[37]$_DFF_P_/CLK
       delay    time  pin (master)
       109.8   518.7  u_slice_0/u_pair_egress.out_token[75]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
        41.1   559.8  u_slice_0/_11158_/Y (INVxp33_ASAP7_75t_R)
        40.4   600.2  u_slice_0/output247/Y (BUFx2_ASAP7_75t_R)
        28.2   628.4  hold12158/Y (HB1xp67_ASAP7_75t_R)
        30.1   658.5  hold11631/Y (HB1xp67_ASAP7_75t_R)
        46.4   705.0  rebuffer1093/Y (BUFx5_ASAP7_75t_R)
        29.2   734.2  _16761_/Y (INVx1_ASAP7_75t_R)
        59.7   793.9  _16763_/Y (OA332x2_ASAP7_75t_R)
        25.9   819.8  _17225_/Y (INVx1_ASAP7_75t_R)
        61.7   881.5  _17278_/Y (AND3x2_ASAP7_75t_R)
        46.9   928.4  _17281_/Y (AND2x2_ASAP7_75t_R)
        23.5   951.9  _17282_/Y (INVx1_ASAP7_75t_R)
        51.5  1003.4  _17283_/Y (AO32x1_ASAP7_75t_R)
        53.3  1056.7  _17291_/Y (AO32x1_ASAP7_75t_R)
        49.2  1105.8  rebuffer3286/Y (BUFx3_ASAP7_75t_R)
        57.4  1163.3  rebuffer3287/Y (BUFx12_ASAP7_75t_R)
        48.2  1211.5  rebuffer3288/Y (BUFx2_ASAP7_75t_R)
        44.7  1256.2  rebuffer5562/Y (BUFx3_ASAP7_75t_R)
        50.0  1306.1  load_slew10100/Y (BUFx2_ASAP7_75t_R)
        48.5  1354.6  _23225_/Y (AO32x1_ASAP7_75t_R)
        48.2  1402.8  _23226_/Y (AO221x1_ASAP7_75t_R)
        42.5  1445.2  load_slew10760/Y (BUFx2_ASAP7_75t_R)
        41.5  1486.8  rebuffer3646/Y (HB1xp67_ASAP7_75t_R)
        38.5  1525.2  load_slew10207/Y (BUFx2_ASAP7_75t_R)
         0.7  1525.9  u_pair_xbar.g_output[2].token[37]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)

The other paths are in ``build/checks/flat/cross_paths_slow_func.rpt`` and
``cross_paths_fast_func.rpt``, and every figure is in ``clock_budget.json``.
The slack, insertion and skew figures of column-route-2 came out unchanged
(setup +72.4 ps, hold +7.0 ps, 463.7 ps and 61.0 ps).

Checks and what is open
-----------------------

Each new check was seen to fail on a bad input. A budget tolerance of 1 ps
(``CHECK_LIMITS=pin_tolerance_ps=1``) failed all eight pins, and limits of
0.5 ps failed the pin match and the insertion from the pin. Slice logs with the
latest sink 10 ps earlier failed the four windows at SS. Slice logs of the
older script, a missing SPEF and a missing slice log each stopped the target
before its first session. Session logs with the spine to slice search
missing, that path section emptied, a path line cut short, a slice's sinks
missing, the end line missing or two untimed slice to slice paths each failed
it too. These trials replayed the logs of this run into the same script
instead of starting the timer again.

The pin latency stands at the root buffer's input, because the timer keeps no
arrival at a hierarchical pin. Only late arrivals are judged, and only in
``func`` mode. Paths through an SRAM rest on its typical-only view. The hold
paths were searched at FF and the setup paths at SS only.
