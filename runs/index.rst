Runs
====

Each run that decided something has a record in this folder. Timing is at the SS corner with the specification's uncertainty and 5% derating, with ideal clocks until a clock tree exists. Hold is read at both corners; before a clock tree it says little. Overflow comes from global routing and the DRC count from detailed routing.

=====  ==============  =========================  ===========  =========  =========  ==========  ========  =====  ===========  =========================================
run    RTL             stage reached              WNS (ps)     TNS (ns)   hold (ps)  overflow    DRC       LANES  cells        record
=====  ==============  =========================  ===========  =========  =========  ==========  ========  =====  ===========  =========================================
S1     20:2x snapshot  synthesis                                                                            6      197,519      2026-12-22-trial-synthesis.rst
S2     4cfd4c6^        synthesis                                                                            6      222,304      2026-12-22-trial-synthesis.rst
A      4cfd4c6         placement (timing-driven)  -188.1       -41.6      -15.7      not run     not run   4      160,939      2026-12-22-placement.rst
B      4cfd4c6         placement (routability)    -758.6       -1716.8    -15.7      not run     not run   4      160,939      2026-12-22-placement.rst
C      9af7e5b         placement (routability)    -700.3       -1304.7    -15.6      not run     not run   4      162,428      2026-12-22-placement.rst
D      9af7e5b         C and timing repair        -320.7       -130.9                not run     not run   4      162,428      2026-12-22-placement.rst
E      e691b8c         clock tree                 -310.9       -31.2      +4.9       not run     not run   4      166,530      2026-12-23-first-full-pass.rst
E      e691b8c         global routing             -542.5       -290.4     +5.0       0           not run   4      166,530      2026-12-23-first-full-pass.rst
E      e691b8c         detailed routing (2 it.)   not read     not read   not read   0           17,768    4      166,530      2026-12-23-first-full-pass.rst
F      74a91f3         placement and repair       -77.7        -14.2      -12.0      not run     not run   4      170,228      2026-12-23-first-full-pass.rst
G      59591f2         placement and repair       -7.2         -0.04      -11.9      not run     not run   4      170,139      2026-12-23-first-full-pass.rst
H      59591f2         clock tree                 -71.4        -0.07      +4.8       not run     not run   4      170,139      2026-12-23-routed-frozen-rtl.rst
H      59591f2         global routing             -90.4        -2.08      -5.1       0           not run   4      170,139      2026-12-23-routed-frozen-rtl.rst
H      59591f2         final (4 router it.)       -126.3       -12.80     -6.2       0           548       4      170,139      2026-12-23-routed-frozen-rtl.rst
I      59591f2         clock tree                 -1.9         -0.003     +2.6       not run     not run   4      171,042      2026-12-23-merger-on-the-strip.rst
I      59591f2         global routing             -20.4        -0.04      +9.4       0           not run   4      171,042      2026-12-23-merger-on-the-strip.rst
I      59591f2         final (9 router it.)       -47.1        -4.99      -2.5       0           0         4      171,042      2026-12-23-merger-on-the-strip.rst
J      59591f2         placement                  -90.1        -36.6      -11.6      not run     not run   4      171,042      2026-12-24-run-j.rst
J      59591f2         clock tree                 +0.1         0.0        -9.4       not run     not run   4      171,042      2026-12-24-run-j.rst
J      59591f2         global routing (repairs)   not read     not read   -48.6      0           not run   4      171,042      2026-12-24-run-j.rst
K      59591f2         placement                  -14.0        -0.35      -11.7      not run     not run   4      171,042      2026-12-24-run-j.rst
K      59591f2         clock tree                 +0.2         0.0        -10.5      not run     not run   4      171,042      2026-12-24-run-j.rst
L      59591f2         placement                  -14.0        -0.35      -11.7      not run     not run   4      171,042      2026-12-24-run-l.rst
L      59591f2         clock tree                 +0.2         0.0        -10.5      not run     not run   4      171,042      2026-12-24-run-l.rst
L      59591f2         global routing (repairs)   -1.3         -0.004     +1.5       0           not run   4      171,042      2026-12-24-run-l.rst
L      59591f2         routed, extracted          -19.9        -0.36      -5.1       0           0         4      171,042      2026-12-24-run-l.rst
L      59591f2         ECO and sign-off           -2.2         -0.003     +7.9       0           0 (*)     4      171,042      2026-12-24-run-l.rst
M      59591f2         clock tree                 -0.8         -0.001     -13.4      not run     not run   4      171,042      2026-12-24-run-m.rst
M      59591f2         global routing (repairs)   +4.0         0.0        +5.6       0           not run   4      171,042      2026-12-24-run-m.rst
M      59591f2         routed, extracted          -6.1         not read   -2.3       0           0         4      171,042      2026-12-24-run-m.rst
M      59591f2         ECO and sign-off (**)      +7.1         0.0        +1.6       0           0         4      171,042      2026-12-24-run-m.rst
N      59591f2         clock tree                 -11.5        -0.38      -0.4       not run     not run   4      171,042      2026-12-24-run-m.rst
N      59591f2         global routing (repairs)   +5.3         0.0        +3.7       0           not run   4      171,042      2026-12-24-run-m.rst
N      59591f2         routed, extracted          -4.7         not read   -1.0       0           0         4      171,042      2026-12-24-run-m.rst
N      59591f2         ECO stage                  +5.6         0.0        +1.2       0           0         4      171,042      2026-12-24-run-m.rst
O      59591f2         global routing (repairs)   +5.3         0.0        +3.7       0           not run   4      171,042      2026-12-25-run-o.rst
O      59591f2         routed, extracted          -4.7         not read   -4.2       0           0         4      171,042      2026-12-25-run-o.rst
O      59591f2         ECO and sign-off           +5.9         0.0        +1.4       0           0         4      171,042      2026-12-25-run-o.rst
P      59591f2         global routing (repairs)   +5.3         0.0        +3.7       0           not run   4      171,042      2026-12-25-run-p.rst
P      59591f2         routed, extracted          -4.7         not read   -4.2       0           0         4      171,042      2026-12-25-run-p.rst
P      59591f2         ECO and sign-off           +5.9         0.0        +1.4       0           0         4      171,042      2026-12-25-run-p.rst
Q      59591f2         hold ECO, first sign-off   +5.9         0.0        +6.9       0           0         4      171,042      2026-12-26-run-q.rst
Q      59591f2         hold ECO, rebuilt          +5.9         0.0        +6.9       0           0         4      171,042      2026-12-26-run-q.rst
R      59591f2         global routing (repairs)   +5.3         0.0        +3.7       0           not run   4      171,042      2026-12-26-run-r.rst
R      59591f2         release 1.0, sign-off      +5.9         0.0        +1.4       0           0         4      171,042      2026-12-26-run-r.rst
R      59591f2         hold ECO, sign-off         +5.9         0.0        +6.9       0           0         4      171,042      2026-12-26-run-r.rst
S      5277004         clock tree                 +0.1         0.0        +4.9       not run     not run   4      169,879      2026-12-26-run-s.rst
S      5277004         global routing (repairs)   -46.6        -0.27      -13.9      0           not run   4      169,879      2026-12-26-run-s.rst
S      5277004         routed, extracted          -63.8        not read   +2.2       0           0         4      169,879      2026-12-26-run-s.rst
S      5277004         ECO, before its routing    +5.6         not read   +2.3       0           not run   4      169,879      2026-12-26-run-s.rst
T      5277004         ECO clock rounds (est.)    -47.9        not read   -8.3       0           0         4      169,879      2026-12-27-run-t.rst
T      5277004         final, sign-off            +5.9         0.0        +1.3       0           22 (#)    4      169,865      2026-12-27-run-t.rst
U      5277004         final, sign-off            +5.9         0.0        +1.2       0           5 (#)     4      169,865      2026-12-27-run-u.rst
V      5277004         final, sign-off            +5.9         0.0        +0.6       0           0         4      169,865      2026-12-27-run-v.rst
V      5277004         hold ECO, sign-off         +5.9         0.0        +6.8       0           0         4      169,865      2026-12-27-run-v.rst
=====  ==============  =========================  ===========  =========  =========  ==========  ========  =====  ===========  =========================================

Standard-cell area after placement: run A 31,622 um2 (55.07%), run B 31,579 um2 (54.99%), run C 54.94% of the core with the macros. Design area as the flow reports it (cells and macros): run E 33,179 um2 after the clock tree and 33,202 um2 after global routing (57% of the core), run F 32,638 um2 and run G 32,880 um2 after placement (55%).

Run O (12 threads, a clean checkout, the machine to itself): synthesis to the global-route database 68 minutes, detailed routing 50 minutes at 39.6 GB (5 iterations); its global-route database is run N's bit for bit. Its routed hold figure is that of scan shift, read by the ECO stage's shift session, the mode in which sign-off on run N missed. Time and peak memory of detailed routing on 8 threads: run H 1 h 32 min and 47.8 GB (4 iterations, partly in swap), run I 1 h 51 min and 47.8 GB (9 iterations, partly in swap), run L 2 h 5 min and 36.7 GB (7 iterations, no swap). Run L's stages on 8 threads: synthesis to the clock tree 47 min, global routing with its repairs 63 min, the ECO stage's extraction 3 min, its repair 17 min and its routing 3 h 30 min (three attempts, two of them stopped by DRT-1231), at a peak of 42.0 GB. Run M: synthesis to the clock tree 42 min, global routing 72 min, detailed routing 2 h 18 min at 36.6 GB (8 iterations, no swap, beside a 5-thread run and CI). Run N: detailed routing 3 h 25 min at 35.5 GB (5 iterations, no swap, beside up to three other jobs), the ECO stage 20 minutes without routing. The clean-checkout run of ``make signoff`` on 8 threads: synthesis 8 min, floorplan and grid 2 min, placement 20 min, the clock tree 34 min and global routing 80 min, beside run N's detailed routing.

Run P, the release run of release 1.0 (``make signoff THREADS=12`` from a clean checkout of commit 4956ac1, run from one commit to its end): synthesis to the global-route database 64 minutes, detailed routing 55 minutes at 39.7 GB, the ECO stage 20 minutes without routing, the final stage and stream 8 minutes, sign-off 75 minutes with the views and the own checks beside it for 81; 3 h 49 min in all. Its databases up to the final one are run O's bit for bit, and its sign-off ended SIGNOFF PASS (29 checks passed).

Run Q, the hold-margin ECO on run P's databases (``make hold``): the two timing sessions about 10 minutes each, the routing of its 15 nets 2.5 minutes at 5.3 GB on 4 threads with every other wire held, the final session and hold reports about 10 minutes. Its first sign-off run failed the frozen check (a release hold buffer moved by the legalizer); the row "rebuilt" is the sign-off of the fixed ECO.

Run R, the release run of release 1.1 (``make signoff THREADS=12`` from a clean checkout of commit 683aa22): release 1.0's flow to the stream 2 h 19 min, detailed routing 50 minutes with 8 GB left on the machine, its databases run P's bit for bit; the first sign-off 64 minutes with the hold-margin ECO (39 minutes, its routing 144 s at 5.6 GB) beside it; the ECO's sign-off 70 minutes with the views and own checks beside it; 5 h 2 min in all. Its ECO database is run Q's rebuilt one bit for bit.

Run S, the first layout of the RTL of commit 5277004 (``make gds THREADS=12``): synthesis to the clock tree 22 minutes, global routing with its repairs 2 h 1 min (run R 40 minutes), most of it in the hold repair of the paths into lane 0's SRAM, detailed routing 52 minutes at a peak of 40.1 GB (7 iterations), and the ECO stage killed by the OOM killer at 49 GB in its in-place routing pass on 8 threads. Its cell count is Yosys's, where the rows before give sign-off's.

Run T, the ECO stage of run S's layout rebuilt with the clock session and held routing (``make final THREADS=12`` from run S's routed database, then ``make signoff THREADS=12 SIGNOFF_FLAGS=--record``): the clock session's two rounds with their routing and extraction 22 minutes, the two rounds of the timing sessions 44 minutes, every routing pass 1 to 5 minutes at 5.4 to 9.5 GB on 8 threads. Its sign-off of ``pspg`` ended SIGNOFF FAIL on routing and drc (22 corner-spacing markers between nets of the held passes and held nets, marked (#) above) and electrical (one driver 0.37 fF over its capacitance limit); the clock report passed. The first row's hold figure is the clock session's estimate before the timing sessions' repairs.

Run U, the ECO stage with the router's checker after each held pass on run S's routed database (``make final THREADS=12`` at commit 3f47d78, then ``make signoff THREADS=12 SIGNOFF_FLAGS=--record``): the clock session's passes ended with no corner-spacing pair, and the first timing pass kept 5 after its four attempts. Both sign-off runs ended open on routing and drc (those 5 markers, marked (#) above, and a sixth from the hold-margin ECO's pass on its database) and on electrical (the same capacitance pin as run T's).

Run V, the ECO stage with the held nets near each pass's new guides given to the router as FIXED wires and the capacitance read mended, on run S's routed database (``make final THREADS=12`` at commit 5cebeaf, then ``make gds hold-gds`` and ``make signoff THREADS=12 SIGNOFF_FLAGS=--record``): every held pass routed in one attempt with no marker, the passes took 10 to 22 minutes at 14.1 to 30.0 GB, and both sign-off runs ended SIGNOFF PASS. This is the layout of release 1.2.

The record The VSS drop of run V: a rail that the grid leaves unstrapped under the bank pair (``2026-12-27-vss-drop-study.rst``) traces run V's 1.55% on ``VSS`` with sign-off's voltage file, a listing of the grid's shapes and the project's drop study on run V's final database: the last row's ``VSS`` rail below banks 5 and 6 gets no via to M5 over 29.6 um, since the core grid's straps end at the macro grid's halo; with that halo 0.3 um smaller the study gave 0.95%. No layout was built with the change.

The record Pass and continuation timing (``2026-12-26-pass-timing.rst``) measures the RTL of commit 5277004 in simulation and compares it with the specification's pass and continuation bounds. It is not a layout run.

(*) Run L's ECO left 420 markers in the router's own report; sign-off's routing check, which runs the router's checker afresh, found none. Its row gives the sign-off figures of the ECO result (``--only timing,layout``).

(**) Sign-off's figures on run M's ECO result, in which 45 nets had lost their wires to repair_timing's threshold swaps (routing, lvs and parasitics failed on them); see the record.
