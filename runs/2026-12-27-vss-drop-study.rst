The VSS drop of run V: a rail that the grid leaves unstrapped under the bank pair
=================================================================================

This record traces the static drop on ``VSS`` of run V's final database, 1.55% of 0.7 V (10.9 mV) at ``clkbuf_3_5_0_u_aem.sweep_clock``, where ``VDD`` drops 0.94% (6.6 mV) and release 1.1 dropped 0.95% on ``VSS`` (run R). It is a design study on a database that exists. Sign-off's ir check is the judgment, and no layout was built with the change that the study points to.

What was read and run
---------------------

All on run V's final database as sign-off copied it (``signoff/pspg/layout/final.odb`` in the build folder), with sign-off's power table of that run (``signoff/pspg/power/instances.tsv``):

- Sign-off's own voltage file of the ``VSS`` run (``signoff/pspg/ir/VSS.voltage.csv``), sorted by voltage.
- A short OpenROAD session (1 thread) that listed the ``VSS`` and ``VDD`` special wires and vias in the window x 95 to 145 um, y 118 to 130 um, and the macros' outlines.
- The project's drop study (``flow/check/ir_study.tcl``, 2 threads each, about 4 minutes) twice: as built, and with the grid removed and rebuilt from a variant of ``flow/pspg/pdn_grid.tcl`` in which only the macro grid's halo changes, from ``macro_halo`` (2.0 um) to 0.3 um less::

      sed -e 's/-halo \[lrepeat 4 \$macro_halo\]/-halo [lrepeat 4 [expr {$macro_halo - 0.3}]]/' \
          flow/pspg/pdn_grid.tcl > /tmp/grid_halo17.tcl
      BUILD_DIR=DIR IR_DB=build/signoff/pspg/layout/final.odb \
          IR_POWER=build/signoff/pspg/power/instances.tsv \
          IR_GRID=/tmp/grid_halo17.tcl IR_TAG="macro grid halo 1.7 um" \
          openroad -no_init -exit -threads 2 flow/check/ir_study.tcl

  The variant is not committed as a file: it is that one line.

Where the drop is
-----------------

In sign-off's voltage file the 25 worst ``VSS`` pins all lie on one rail, y = 123.66 um, between x = 123.0 and 132.0 um (10.9 down to 9.0 mV). The 100th worst pin drops 4.8 mV and the 1,000th 2.4 mV; on ``VDD`` the 10th worst drops 5.2 mV and the 100th 3.7 mV, spread over the banks. The rail is the top edge of the last row below banks 5 and 6 (``u_aem.g_bank[5]`` at x 115.20 to 123.56 um and ``g_bank[6]`` at 127.56 to 135.92 um, both from y = 125.712 um), and the sweep clock's buffers ``clkbuf_3_5_0`` and ``clkbuf_3_4_0``, a clock load cell, wire buffers and hold buffers stand on it.

Why
---

The core grid's M5 straps stop where the macro grid's area begins, the macros' outlines grown by the macro grid's halo of 2.0 um, so at y = 123.712 um below these banks. The placement halo is the same 2.0 um, so the last row ends at 123.66 um, 52 nm below that edge, with a ``VSS`` rail on it. Its via stack from M2 to M5 is not placed there (it would reach past the grid's edge), and the generator trims each strap to its last via:

==========  ============================  ==========================================
net         last rail reached by M5       M5 straps' north end between the banks
==========  ============================  ==========================================
``VDD``     y = 123.39 um                 123.413 um
``VSS``     y = 123.12 um                 123.143 um
==========  ============================  ==========================================

So ``VSS``'s top rail has no via to M5 anywhere under the bank pair. Between banks 5 and 6 the gap is 4.0 um, which the two halos fill, so no strap runs through it. The nearest ``VSS`` straps that run the full height are at x = 110.4 um (between banks 4 and 5) and 140.1 um (between banks 6 and 7), which were found with M3 via stubs on the y = 123.66 um rail, and none between them. That rail is therefore fed from its two ends over 29.6 um of M1 and M2 (about 28 ohm/um together, the specification's Power grid). With a uniform load ``i`` per um, the middle of such a span drops ``i * r * L**2 / 8``, about 3,070 ohm um times ``i``. The rail drops 1.5 mV at its west end and 1.8 mV at its east end in sign-off's file, so the 9.3 mV above them at the middle means about 3.0 uA per um, 1.7 times the cells' average of 1.8 uA per um (the specification, Power grid); the clock buffers stand there. ``VDD``'s top rail under the banks is 0.27 um lower, inside the grid's area, and is strapped. Release 1.1's database, with the same grid and other cells on that rail, was not studied.

What the study gives
--------------------

=============================  ===========================================  ===========================================
study on run V's final         ``VDD`` worst drop                           ``VSS`` worst drop
database
=============================  ===========================================  ===========================================
as built                       6.6 mV (0.94%) at bank 2                     10.9 mV (1.55%) at ``clkbuf_3_5_0_u_aem``
                                                                            ``.sweep_clock`` (125.496, 123.660)
macro grid halo 1.7 um         6.6 mV (0.94%) at bank 2                     6.7 mV (0.95%) at bank 2
=============================  ===========================================  ===========================================

The study as built reproduces sign-off's figures on both nets to 0.1 mV at the same pins. With the macro grid's halo 0.3 um inside the placement halo, the 20 um tile at (120, 120) falls from 10.9 to 2.3 mV and the tile at (100, 120) from 7.4 to 2.9 mV, and the worst ``VSS`` drop moves to bank 2, as on ``VDD``. That the core grid's straps then reach the rail at y = 123.66 um is read from these drops; the rebuilt grid's shapes were not listed. The rebuilt grid gave the same 218 warnings (PDN-0110) at the merger SRAMs' pins as the grid stage of run R (the record Run R: the release run of release 1.1, Grid warnings), and no other warning or error.

What it does not show
---------------------

The study rebuilt the grid on a routed database without moving a signal wire, so it says nothing of whether the new vias and strap ends fit beside the signal routing, of DRC, or of the routing and timing of a layout built with that grid. The change to ``flow/pspg/pdn_grid.tcl`` changes the grid stage's inputs, so every stage after it would be built again (about 7 hours to sign-off, estimated from runs S and V's stage times), and release 1.2 stays as it is. Other rails near a macro grid's edge were not listed one by one; the study's worst tiles after the change lie at the banks.
