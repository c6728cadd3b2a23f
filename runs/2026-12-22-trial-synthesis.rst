Trial synthesis and the lane count
==================================

The first synthesis of the whole RTL (flow/pspg/synth.tcl, flat, mapped at the SS corner with LVT and RVT cells) was run at the planned six lanes and then at four.

=====  ========  ===========  =================  =====================
LANES  cells     flip-flops   mapped area (um2)  RTL
=====  ========  ===========  =================  =====================
6      197,519                                    snapshot of 20:2x
6      222,304   20,122       38,879 (macros      commit before 4cfd4c6
                              14,393 of it)
4      146,140                                    snapshot of 20:2x
4      160,939   16,055       30,806 (macros      4cfd4c6
                              11,280 of it)
=====  ========  ===========  =================  =====================

From the yosys report of the 4cfd4c6 run (build/pspg/reports/synth_stat.txt)::

   160939 2.93E+04 cells
    16055 ...       DFFHQNx1_ASAP7_75t_L

Diagnosis. The plan estimated 52,800 cells at six lanes. A lane alone maps to about 25,700 cells against the planned 6,500: its two 48-bit forward-difference engines (about 4,200 cells each), the registered record, the slot, link and request tables, and the divider. The manager maps to about 17,000 to 23,500 cells against 5,000, mostly the 16-entry opening sorter and the write crossbar of six lanes into eight banks. The library has no multiplexer cell, so every register with an enable costs a few gates.

Decision. ``LANES`` is 4, the lowest value that the architects accept and the one nearest 50,000 cells. The locked plan size of the limits file is 100,000 cells, and sign-off allows 1.5 times that in the synthesized netlist, buffers and ties aside. The 4cfd4c6 netlist holds 150,004 such cells, four over that bar, so the size check fails there by 4 cells until the lane's area work lands.

Not checked. No timing was measured on these netlists; placed timing is in the placement record.
