Runs
====

Slacks are in ps, setup at SS and hold at the worse of SS and FF. Area is
that of the standard cells without taps, fill and decap cells. A run that
stopped in detailed routing gives the slacks of its global route.

=============  ========  ===========================  =========  =====  ======  ========  =====  =========
Run            Id        Stage reached                Setup WNS  TNS    Hold    Overflow  DRC    Area um2
=============  ========  ===========================  =========  =====  ======  ========  =====  =========
trial-1        slice-0   placement                    +151.6     0      +20.0   --        --     1,784.0
trial-1        column-0  placement                    +228.6     0      -2.4    --        --     2,557.0
slice-route-1  slice-1a  detailed route, not closed   +165.7     0      +15.0   0         328    2,339.9
slice-route-1  slice-1b  sign-off                     +139.6     0      +10.8   0         0      2,337.5
=============  ========  ===========================  =========  =====  ======  ========  =====  =========
