First placements at full size
=============================

Three placements of the whole block at ``LANES = 4`` were run on the SS corner with ideal clocks, 28 ps setup uncertainty and 5% derating, as flow/pspg/place.tcl reports them. Hold is also read before the clock tree, so it says little yet.

Run A: timing-driven global placement
-------------------------------------

RTL 4cfd4c6, ``make place THREADS=8``. Global placement was timing-driven and routability-driven with two timing checkpoints, then ``repair_design`` and detailed placement. The stage took 47 minutes, most of it in the two virtual sizing passes of global placement.

::

   worst slack max -188.1
   tns max -41562.4
   worst slack min -15.7
   Design area 31622 um^2 55% utilization.
   u_ingest.flush$_SDFFE_PP0P_/D  884.81 1072.87 -188.06 (VIOLATED)
   u_ingest.state[2]$_SDFFE_PP0P_/D  876.70 1057.62 -180.92 (VIOLATED)
   g_lane[3].u_lane.u_axis_y.first_value[38]$_DFFE_PP_/D  881.98 1020.72 -138.74 (VIOLATED)

The worst path starts at the band-height setting, which fans out to every lane, and runs through the ingest's slot and band checks into the deadlock detector and the stripe state machine. Its first 240 ps are three buffers of the setting's fan-out tree.

.. image:: img/placement-timing-driven.png
   :width: 480

Run B: routability-driven global placement
------------------------------------------

RTL 4cfd4c6, the flow split into global placement (routability-driven only, 8 min 43 s on 6 threads) and ``repair_design`` with detailed placement (3 min 47 s on 4 threads). The global placement estimated a routing congestion of 1.26 in the worst 0.5% of tiles and 1.06 in the worst 5%.

::

   worst slack max -758.6
   tns max -1716750.8
   Startpoint: core_reset_stage2$_DFF_P_
   Endpoint: u_aem.searching$_SDFF_PP0_
   ^ core_reset_stage2$_DFF_P_/QN     102.0
   ^ _159575_/Y (AND2x2_ASAP7_75t_R)  239.5
   ... 15 buffers ...
   ^ _291567_/Y (OA21x2_ASAP7_75t_R) 1642.9

Diagnosis. The core reset, ORed with the abort flush, reached every one of the 16,000 flops from a single register, and without timing weights the placer spread its loads over the whole die, so ``repair_design`` built a chain of 15 buffers. Run A hid the same net because its timing checkpoints pulled the reset's loads together.

Fix. A reset stage per unit (``pspg_reset_stage``, one register for each lane, the manager, the strip generator and the merger), made of a kit flop so that synthesis cannot merge the copies back into one. The ingest's deadlock detector and the error inputs of its state machine were registered too (commit 9af7e5b).

Run C
-----

RTL 9af7e5b with the manager and lane work that was in the tree at 22:33 (the bench passed 9 of 10 runs on it), the same split flow as run B, ``make place THREADS=8``: synthesis 162,428 cells, core 295.38 by 195.48 um, 17 minutes in all.

::

   worst slack max -700.3
   tns max -1304730.5
   Startpoint: g_lane[3].u_lane.bounds_valid$_SDFF_PN0_
   Endpoint: g_lane[3].u_lane.u_axis_y.first_value[14]$_DFFE_PP_
   ^ _231856_/Y (BUFx6f_ASAP7_75t_L)   110.0
   ^ _233493_/Y (BUFx2_ASAP7_75t_L)    597.2   (five buffers of fan-out 10)
   ^ _236288_/Y (BUFx3_ASAP7_75t_L)   1373.1
   v _242961_/Y (OA22x2_ASAP7_75t_R)  1593.8

The reset chain is gone. The worst paths are now the selects of the lane's 48-bit engine registers: one control flop drives several hundred multiplexer inputs through buffer trees of fan-out 10 that synthesis built from weak LVT buffers, and nothing after placement resizes them, because ``repair_design`` sees no slew or capacitance fault and the stage has no ``repair_timing``.

.. image:: img/4_place.png
   :width: 480

Run D: timing repair after placement
------------------------------------

Run C's placed database with ``repair_timing -setup -setup_margin 0 -max_passes 3`` and detailed placement, from a scratch script on 4 threads (7 min 58 s). flow/pspg/place.tcl now holds the same step.

::

   worst slack max -320.7
   tns max -130916.8
   Startpoint: u_ingest.set_band_h[0]$_SDFFE_PP0P_
   Endpoint: u_aem.sweep_edge_valid[1]$_SDFFE_PP0P_
   ^ u_ingest.set_band_h[0]$_SDFFE_PP0P_/QN   122.3
   ^ _167545_/Y (AND2x6_ASAP7_75t_L)          320.1
   ^ _294645_/Y (AOI211x1_ASAP7_75t_L)       1197.5

The lane selects are repaired. The worst path now runs from the band-height setting through a lane's first-band test of its queued side and its ``opening_busy`` output into the manager's decision to start a final pass and on to the sweep's output register, about 25 gates across three units. The next RTL change registers ``opening_busy`` in the lane and lengthens the ingest's ``records_in_flight`` by the same cycle, so that the manager's start condition stays exact.

Summary
-------

===  =======  ============  ========  ========  =========  =========  ==========
run  RTL      placement     WNS (ps)  TNS (ns)  hold (ps)  util. (%)  time
===  =======  ============  ========  ========  =========  =========  ==========
A    4cfd4c6  timing        -188.1    -41.6     -15.7      55.07      47 min
B    4cfd4c6  routability   -758.6    -1716.8   -15.7      54.99      13 min
C    9af7e5b  routability   -700.3    -1304.7   -15.6      54.94      17 min
D    9af7e5b  C and repair  -320.7    -130.9    not read              8 min more
===  =======  ============  ========  ========  =========  =========  ==========

Not checked in these runs: the clock tree, routing, parasitics and every sign-off check but the early one (lock, taps, constraints and exceptions passed on the global placement of run B).
