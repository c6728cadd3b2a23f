Runs
====

Each run that decided something has a record in this folder. Timing is at the SS corner with the specification's uncertainty and 5% derating, with ideal clocks until a clock tree exists. Overflow and DRC count need global and detailed routing, which no run has reached yet.

=====  ==============  =========================  ===========  =========  =========  ==========  ========  =====  ===========  =========================================
run    RTL             stage reached              WNS (ps)     TNS (ns)   hold (ps)  overflow    DRC       LANES  cells        record
=====  ==============  =========================  ===========  =========  =========  ==========  ========  =====  ===========  =========================================
S1     20:2x snapshot  synthesis                                                                            6      197,519      2026-12-22-trial-synthesis.rst
S2     4cfd4c6^        synthesis                                                                            6      222,304      2026-12-22-trial-synthesis.rst
A      4cfd4c6         placement (timing-driven)  -188.1       -41.6      -15.7      not run     not run   4      160,939      2026-12-22-placement.rst
B      4cfd4c6         placement (routability)    -758.6       -1716.8    -15.7      not run     not run   4      160,939      2026-12-22-placement.rst
C      9af7e5b         placement (routability)    -700.3       -1304.7    -15.6      not run     not run   4      162,428      2026-12-22-placement.rst
D      9af7e5b         C and timing repair        -320.7       -130.9                not run     not run   4      162,428      2026-12-22-placement.rst
=====  ==============  =========================  ===========  =========  =========  ==========  ========  =====  ===========  =========================================

Standard-cell area after placement: run A 31,622 um2 (55.07%), run B 31,579 um2 (54.99%), run C 54.94% of the core with the macros.
