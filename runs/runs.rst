Runs
====

Slacks are in ps, setup at SS and hold at the worse of SS and FF. Area is
that of the standard cells without taps, fill and decap cells, spare cells
included (release 2.1). A run that
stopped in detailed routing gives the slacks of its global route. Flat timing
rows give the column's own cell area and the slacks of both levels together.
Rows of the 900 MHz grade are timed at its period of 1.111 ns, the others at
1.25 ns.

==============  =========  ==========================  =========  ===  =====  ========  ===  ========
Run             Id         Stage reached               Setup WNS  TNS  Hold   Overflow  DRC  Area um2
==============  =========  ==========================  =========  ===  =====  ========  ===  ========
trial-1         slice-0    placement                   +151.6     0    +20.0  --        --   1,784.0
trial-1         column-0   placement                   +228.6     0    -2.4   --        --   2,557.0
slice-route-1   slice-1a   detailed route, not closed  +165.7     0    +15.0  0         328  2,339.9
slice-route-1   slice-1b   sign-off                    +139.6     0    +10.8  0         0    2,337.5
column-route-2  slice-1c   sign-off, PASS              +139.6     0    +10.8  0         0    2,337.5
column-route-1  column-1a  global route, stopped       +29.6      0    +10.5  7         --   4,204.3
column-route-1  column-1b  sign-off                    +140.9     0    +8.7   0         0    4,088.2
column-route-1  column-1c  final report, stopped       +139.8     0    +8.5   --        --   4,158.9
column-route-1  column-1d  sign-off                    +162.5     0    +10.0  0         0    3,984.7
column-route-2  column-2a  sign-off, PASS              +78.8      0    +10.4  0         0    3,948.0
flat-clock-1    column-2a  flat timing, budget missed  +72.4      0    +7.0   --        --   3,948.0
column-route-3  slice-1d   sign-off, PASS              +139.6     0    +10.8  0         0    2,337.5
column-route-3  column-3a  sign-off, PASS              +155.4     0    +10.6  0         0    3,933.6
column-route-3  column-3a  flat timing, budget met     +142.8     0    +9.3   --        --   3,933.6
release-1.0     slice-1e   release sign-off, PASS      +139.6     0    +10.8  0         0    2,337.5
release-1.0     column-3b  release sign-off, PASS      +155.4     0    +10.6  0         0    3,933.6
release-1.0     column-3b  flat timing, budget met     +142.8     0    +9.3   --        --   3,933.6
eco-1           eco-1a     ECO, sign-off in part       +52.7      0    +10.8  0         --   --
release-1.1     slice-1f   release sign-off, PASS      +139.6     0    +10.8  0         0    2,337.5
release-1.1     column-3c  release sign-off, PASS      +155.4     0    +10.6  0         0    3,933.6
release-1.1     eco-1b     release sign-off, PASS      +69.5      0    +10.6  0         0    3,939.4
release-1.1     eco-1b     flat timing, budget met     +57.3      0    +10.3  --        --   3,939.4
grade-900-1     slice-2a   sign-off, PASS              +104.6     0    +11.2  0         0    2,362.7
grade-900-2     column-4a  sign-off, PASS              +62.0      0    +10.2  4         0    3,914.8
grade-900-2     column-4a  flat timing, budget met     +63.5      0    +11.6  --        --   3,914.8
release-2.0     slice-1g   release sign-off, PASS      +139.6     0    +10.8  0         0    2,337.5
release-2.0     column-3d  release sign-off, PASS      +155.4     0    +10.6  0         0    3,933.6
release-2.0     eco-1c     release sign-off, PASS      +69.5      0    +10.6  0         0    3,939.4
release-2.0     eco-1c     flat timing, budget met     +57.3      0    +10.3  --        --   3,939.4
release-2.0     slice-2b   release sign-off, PASS      +104.6     0    +11.2  0         0    2,362.7
release-2.0     column-4b  release sign-off, PASS      +62.0      0    +10.2  4         0    3,914.8
release-2.0     column-4b  flat timing, budget met     +63.5      0    +11.6  --        --   3,914.8
spare-1         slice-3a   sign-off, PASS              +63.6      0    +12.8  0         0    2,387.0
spare-2         column-5a  global route, 40 groups     +49.2      0    +12.6  5         --   --
spare-2         column-5b  sign-off, FAIL (drop)       +70.7      0    +11.9  0         0    4,019.3
spare-2         column-5c  global route, trial         +70.6      0    --     1         --   --
spare-2         column-5d  sign-off, PASS              +78.3      0    +10.3  0         0    4,051.8
spare-2         column-5d  flat timing, budget met     +58.6      0    +10.4  --        --   4,051.8
release-2.1     slice-3b   release sign-off, PASS      +63.6      0    +12.8  0         0    2,387.0
release-2.1     column-5e  release sign-off, PASS      +78.3      0    +10.3  0         0    4,051.8
release-2.1     column-5e  flat timing, budget met     +58.6      0    +10.4  --        --   4,051.8
release-2.1     slice-1h   release sign-off, PASS      +139.6     0    +10.8  0         0    2,337.5
release-2.1     column-3e  release sign-off, PASS      +155.4     0    +10.6  0         0    3,933.6
release-2.1     eco-1d     release sign-off, PASS      +69.5      0    +10.6  0         0    3,939.4
release-2.1     slice-2c   release sign-off, PASS      +104.6     0    +11.2  0         0    2,362.7
release-2.1     column-4c  release sign-off, PASS      +62.0      0    +10.2  4         0    3,914.8
eco-2           eco2-1     ECO route, frozen FAIL      --         --   --     0         0    4,051.8
eco-2           eco2-2     ECO route, neighbours M6    --         --   --     0         0    4,051.8
eco-2           eco2-3     sign-off, FAIL rtl/mutants  +78.0      0    +10.3  0         0    4,051.8
eco-2           eco2-3     sign-off, PASS              +78.0      0    +10.3  0         0    4,051.8
eco-2           eco2-3     flat timing, budget met     +58.6      0    +10.4  --        --   4,051.8
release-2.2     eco2-3     release sign-off, PASS      +78.0      0    +10.3  0         0    4,051.8
power-1         slice-4a   sign-off, PASS              +106.2     0    +5.2   0         0    2,360.6
power-2         column-6a  sign-off, PASS              +115.6     0    +10.9  2         0    3,991.1
power-2         column-6a  flat timing, 5 ps missed    +98.1      0    +6.3   --        --   3,991.1
power-2         column-6c  sign-off, PASS              +115.2     0    +10.4  1         0    4,024.5
power-2         column-6c  flat timing, budget met     +98.1      0    +3.8   --        --   4,024.5
release-2.3     slice-4b   release sign-off, PASS      +106.2     0    +5.2   0         0    2,360.6
release-2.3     column-6b  release sign-off, PASS      +115.6     0    +10.9  2         0    3,991.1
release-2.3     column-6b  flat timing, 5 ps missed    +98.1      0    +6.3   --        --   3,991.1
release-2.3     slice-4c   release sign-off, PASS      +106.2     0    +5.2   0         0    2,360.6
release-2.3     column-6d  release sign-off, PASS      +115.2     0    +10.4  1         0    4,024.5
release-2.3     column-6d  flat timing, budget met     +98.1      0    +3.8   --        --   4,024.5
narrow-1        slice-5a   sign-off, PASS, 54.10%      +84.5      0    +12.9  0         0    2,375.5
narrow-1        slice-5b   sign-off, PASS, 54.10%      +87.9      0    +12.8  0         0    2,368.4
narrow-1        slice-5c   sign-off, PASS              +49.3      0    +13.1  0         0    2,393.1
narrow-2        column-7a  final report, stopped       +22.7      0    +10.9  1         --   --
narrow-2        column-7b  flat timing, budget met     +34.2      0    +12.1  --        --   --
narrow-2        column-7c  sign-off, FAIL (ir)         +59.8      0    +11.8  1         0    4,084.0
narrow-2        column-7c  flat timing, 5 ps missed    +46.7      0    +8.3   --        --   4,084.0
narrow-2        column-7d  sign-off, PASS              +83.9      0    +12.0  1         0    4,135.6
narrow-2        column-7d  flat timing, budget met     +46.7      0    +12.3  --        --   4,135.6
release-3.0     slice-5d   release sign-off, PASS      +49.3      0    +13.1  0         0    2,393.1
release-3.0     column-7e  release sign-off, PASS      +83.9      0    +12.0  1         0    4,135.6
release-3.0     column-7e  flat timing, budget met     +46.7      0    +12.3  --        --   4,135.6
shift-1         slice-5d   sign-off, PASS              +49.3      0    +13.1  0         0    2,393.1
shift-1         column-7e  sign-off, FAIL (sdc)        +83.9      0    +12.0  1         0    4,135.6
shift-1         column-7e  sign-off, PASS              +83.9      0    +12.0  1         0    4,135.6
shift-1         column-7e  flat timing, budget met     +46.7      0    +12.3  --        --   4,135.6
shift-1         slice-5d   release sign-off, PASS      +49.3      0    +13.1  0         0    2,393.1
shift-1         column-7e  release sign-off, PASS      +83.9      0    +12.0  1         0    4,135.6
shift-1         column-7e  flat timing, budget met     +46.7      0    +12.3  --        --   4,135.6
shift-1         slice-4c   sign-off, PASS              +106.2     0    +5.2   0         0    2,360.6
shift-1         column-6d  sign-off, PASS              +115.2     0    +10.4  1         0    4,024.5
shift-1         column-6d  flat timing, budget met     +98.1      0    +3.8   --        --   4,024.5
==============  =========  ==========================  =========  ===  =====  ========  ===  ========

Failed runs
-----------

The first attempt at release 2.0 ran ``make release`` on a clean clone of
commit ``4c99f31``. Releases 1.0 and 1.1 passed in it with the final DEFs of
run release-1.1. The grade's slice, with the final DEF of slice-2a, then
failed its release sign-off, because the patched sources that its design
description names had not been made yet, and the grade's column was not
built (run release-2.0, section First attempt).

==============  =========  ==========================  =========  ===  =====  ========  ===  ========
Run             Id         Stage reached               Setup WNS  TNS  Hold   Overflow  DRC  Area um2
==============  =========  ==========================  =========  ===  =====  ========  ===  ========
release-2.0     slice-2a   release sign-off, FAIL      +104.6     0    +11.2  0         0    2,362.7
==============  =========  ==========================  =========  ===  =====  ========  ===  ========
