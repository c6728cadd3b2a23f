Pass and continuation timing
============================

The pass and continuation figures of the specification (Active-edge manager, Pass time) were measured on the RTL of commit 5277004 with the testbench and cases of commit 56bd804, which leaves that RTL unchanged. Two monitors were bound into the manager and into each lane and compiled with the testbench by the same Verilator command that sign-off's bench check uses, and the runs ``basic``, ``geometry``, ``topology``, ``long_records``, ``capacity``, ``bursts`` and ``workload`` were made with seed 1. Every run ended with 0 errors. The monitors are not part of the repository's build. Their source follows.

Manager monitor. A pass starts at ``pass_start`` and ends at ``pass_done``. It counts the cycles in which the strip generator holds the sweep (``stalls``), in which the first read slot is a placeholder (``holds``) and in which it is not yet written (``unknowns``). It takes ``request_space`` but counts nothing from it, so cycles that waited for request space were not counted and not excluded below.

.. code-block:: systemverilog

   module pass_monitor #(parameter int LANES = 4) (
     input logic clk,
     input logic pass_start,
     input logic start_final,
     input logic pass_done,
     input logic [9:0] source_length,
     input logic [4:0] sorter_count,
     input logic [LANES-1:0] request_valid,
     input logic [LANES-1:0] request_ready,
     input logic sweep_valid,
     input logic sweep_ready,
     input logic [2:0] kind0,
     input logic [1:0] request_space
   );
     int cycles, requests, requests_before, stalls, n_list, n_open, final_pass, holds, unknowns;
     logic active = 0;
     always @(posedge clk) begin
       if (active) begin
         cycles <= cycles + 1;
         if (sweep_valid && !sweep_ready) stalls <= stalls + 1;
         if (kind0 == 3'd2) holds <= holds + 1;
         if (kind0 == 3'd3) unknowns <= unknowns + 1;
       end
       requests <= requests + $countones(request_valid & request_ready);
       if (pass_start) begin
         active <= 1; cycles <= 1; stalls <= 0; holds <= 0; unknowns <= 0; n_list <= source_length; n_open <= sorter_count; final_pass <= start_final;
         requests_before <= requests; requests <= 0;
       end
       if (active && pass_done) begin
         active <= 0;
         $display("PASSLOG final=%0d list=%0d open=%0d cont=%0d cycles=%0d stalls=%0d holds=%0d unknowns=%0d", final_pass, n_list, n_open, requests_before, cycles + 1, stalls, holds, unknowns);
       end
     end
   endmodule
   bind pspg_aem pass_monitor #(.LANES(LANES)) u_pass_monitor (.clk(clk), .pass_start(pass_start), .start_final(start_final),
     .pass_done(pass_done), .source_length(source_length), .sorter_count(sorter_count), .request_valid(request_valid),
     .request_ready(request_ready), .sweep_valid(sweep_valid), .sweep_ready(sweep_ready), .kind0(slot_kind[0]), .request_space(request_space));

Lane monitor. A continuation runs from the cycle in which an idle lane takes a request to its emit. It counts steps, halvings, doublings, the cycles of loading a chain's next record, the divider's cycles and the cycles of waiting for the manager to take the previous continuation. The state numbers are those of the lane's state type.

.. code-block:: systemverilog

   module lane_monitor (
     input logic clk,
     input logic [4:0] state,
     input logic [3:0] queue_count,
     input logic op_step,
     input logic change_halve,
     input logic change_double,
     input logic emit_ready,
     input logic divider_start,
     input logic divider_done,
     input logic job_open
   );
     int cycles, steps, halves, doubles, follows, divide, waits;
     logic active = 0;
     logic dividing = 0;
     always @(posedge clk) begin
       if (active) begin
         cycles <= cycles + 1;
         steps <= steps + op_step;
         halves <= halves + change_halve;
         doubles <= doubles + change_double;
         if (state == 5'd20 || state == 5'd4 || state == 5'd5 || state == 5'd6 || state == 5'd7) follows <= follows + 1;
         if ((state == 5'd16 || state == 5'd17) && !emit_ready) waits <= waits + 1;
         if (divider_start) dividing <= 1;
         if (dividing) divide <= divide + 1;
         if (divider_done) dividing <= 0;
       end
       if (!active && state == 5'd0 && queue_count != 0) begin
         active <= 1; cycles <= 1; steps <= 0; halves <= 0; doubles <= 0; follows <= 0; divide <= 0; dividing <= 0; waits <= 0;
       end
       if (active && !job_open && emit_ready && (state == 5'd16 || state == 5'd17)) begin
         active <= 0;
         $display("LANELOG cycles=%0d steps=%0d halves=%0d doubles=%0d follows=%0d divide=%0d state=%0d waits=%0d", cycles + 1, steps, halves, doubles, follows, divide, state, waits);
       end
     end
   endmodule
   bind pspg_lane lane_monitor u_lane_monitor (.clk(gated_clk), .state(5'(state)), .queue_count(queue_count), .op_step(op_step),
     .change_halve(change_halve), .change_double(change_double), .emit_ready(emit_ready), .divider_start(divider_start),
     .divider_done(divider_done), .job_open(job_open));

Results
-------

==================================  ========  ==================================================================
figure                              count     value
==================================  ========  ==================================================================
merge passes                        200       ``(n + 1) / 2`` plus 23 (2), 24 (13) or 25 (185) cycles, with no
                                              wait of any kind
final passes                        2,010     70 of them with no stall, hold or unknown cycle, which took
                                              ``(n + 1) / 2`` plus 4 (28), 7 (16), 10 (7), 13 (12), 19 (2),
                                              22 (4) or 25 (1) cycles
continuations                       14,536    8 cycles (13,832) beside the steps, 3 for each halving or
                                              doubling, chain loads, division and waits, and 4 to 34 in the rest
division                            14,536    at most 11 cycles
==================================  ========  ==================================================================

A pass with list entries spends its first read cycles on unknown slots, so the 70 final passes without a counted wait are passes over openings alone, and there ``n`` counts openings only. Their steps of 3 cycles for every two openings are the cost of an opening, which takes a cycle of its own and one more while the next one loads (traced below). Runs with a held shot output (``stalls``, ``capacity_stalls``), the reset runs and ``done_irq`` were not measured.

Bounds
------

The bounds of the specification (Active-edge manager, Pass time) were counted from the state machines of ``rtl/pspg_aem.sv`` and ``rtl/pspg_lane.sv`` of commit 5277004, and on 2026-12-27 they were compared with the testbench of commit e704b46, whose RTL is that of 5277004. Two further monitors, whose source follows, were bound into the manager and into each lane. They were compiled by Verilator 5.046 with the testbench, the macro models of ``tb/models`` and two behavioral models written for this run (``DFFHQNx1_ASAP7_75t_R`` as a flop with an inverted output, ``ICGx1_ASAP7_75t_R`` as a latch on the low clock phase and an AND), without C++ optimization. The runs ``basic``, ``stalls`` (seed 3), ``geometry``, ``topology``, ``long_records``, ``bursts``, ``capacity``, ``capacity_stalls`` (seed 4), ``workload``, ``reset_core`` (seed 5) and ``done_irq`` each ended with BENCH PASS. ``reset_axi``, ``reset_both`` and ``registers`` were not run.

The manager monitor takes ``p`` as the requests of the pass before when that pass was a final pass, and 0 otherwise, and counts the waits of the specification: cycles in which the first read slot is a placeholder, cycles of a final pass in which the strip generator holds the sweep, and cycles in which the request at the front of the queue is held by its lane. It prints the cycles of each pass less the bound without its constant 4.

.. code-block:: systemverilog

   module pass_probe2 #(parameter int LANES = 4) (
     input logic clk,
     input logic pass_start, start_final, pass_done, pass_final,
     input logic [9:0] source_length,
     input logic [4:0] sorter_count,
     input logic [2:0] kind0,
     input logic [1:0] out_request, request_count,
     input logic [LANES-1:0] request_ready,
     input logic [17:0] front,
     input logic sweep_free, merge_overflow
   );
     int cycles, l, k, r, r_prev, p, w_hold, w_sweep, w_queue, worst, total, fin;
     logic active = 0;
     logic [7:0] ready_wide;
     initial begin worst = -1000; total = 0; r_prev = 0; end
     assign ready_wide = 8'(request_ready);
     always @(posedge clk) begin
       if (active) begin
         cycles = cycles + 1;
         r = r + $countones(out_request);
         if (kind0 == 3'd2) w_hold = w_hold + 1;
         if (pass_final && !sweep_free) w_sweep = w_sweep + 1;
         if (request_count != 0 && !ready_wide[front[17:15]]) w_queue = w_queue + 1;
         if (pass_done) begin
           int bound, resid;
           active = 0;
           bound = (l + k + 1) / 2 + (3 * k + 1) / 2 + p + r + w_hold + w_sweep + w_queue;
           resid = cycles - bound;
           total = total + 1;
           if (resid > worst) worst = resid;
           $display("PASS2 final=%0d l=%0d k=%0d p=%0d r=%0d hold=%0d sweep=%0d queue=%0d cycles=%0d resid=%0d worst=%0d n=%0d",
                    fin, l, k, p, r, w_hold, w_sweep, w_queue, cycles, resid, worst, total);
           r_prev = fin ? r : 0;
         end
       end
       if (pass_start) begin
         active = 1; cycles = 1; l = source_length; k = sorter_count; fin = start_final; r = 0;
         p = r_prev; w_hold = 0; w_sweep = 0; w_queue = 0;
       end
     end
   endmodule
   bind pspg_aem pass_probe2 #(.LANES(LANES)) u_pass_probe2 (.*, .kind0(slot_kind[0]), .front(request_store[0]));

The lane monitor runs from the cycle in which an idle lane takes a request to the cycle in which it hands over the continuation, and prints the cycles less the steps, three cycles for each halving or doubling, eight for each chain record loaded and the waits.

.. code-block:: systemverilog

   module lane_probe2 (
     input logic clk,
     input logic [4:0] state,
     input logic [3:0] queue_count,
     input logic op_step, change_halve, change_double, emit_ready, job_open, record_valid_q, lane_read, link_ok, end_below
   );
     int cycles, steps, halves, doubles, follows, ingest, emitw, linkw, worst, total;
     logic active = 0;
     initial begin worst = -1000; total = 0; end
     // state codes: 0 idle, 13 seek, 15 divide, 16 emit, 17 dead, 20 follow
     always @(posedge clk) begin
       if (active) begin
         cycles = cycles + 1;
         steps = steps + op_step;
         halves = halves + change_halve;
         doubles = doubles + change_double;
         if (record_valid_q) ingest = ingest + 1;
         if ((state == 5'd16 || state == 5'd17) && !emit_ready) emitw = emitw + 1;
         if (state == 5'd20 && !link_ok) linkw = linkw + 1;
         if (state == 5'd20 && lane_read) follows = follows + 1;
         if (!job_open && emit_ready && (state == 5'd16 || (state == 5'd17 && !end_below))) begin
           int resid;
           active = 0;
           resid = cycles - steps - 3 * (halves + doubles) - 8 * follows - ingest - emitw - linkw;
           total = total + 1;
           if (resid > worst) worst = resid;
           $display("LANE2 cycles=%0d steps=%0d h=%0d d=%0d f=%0d ingest=%0d emitw=%0d linkw=%0d resid=%0d worst=%0d n=%0d state=%0d",
                    cycles, steps, halves, doubles, follows, ingest, emitw, linkw, resid, worst, total, state);
         end
       end
       if (!active && state == 5'd0 && queue_count != 0) begin
         active = 1; cycles = 0; steps = 0; halves = 0; doubles = 0; follows = 0; ingest = 0; emitw = 0; linkw = 0;
         // the taking cycle itself
         cycles = 1; if (record_valid_q) ingest = 1;
       end
     end
   endmodule
   bind pspg_lane lane_probe2 u_lane_probe2 (.clk(gated_clk), .state(5'(state)), .queue_count(queue_count), .op_step(op_step),
     .change_halve(change_halve), .change_double(change_double), .emit_ready(emit_ready), .job_open(job_open),
     .record_valid_q(record_valid_q), .lane_read(lane_read), .link_ok(link_valid[job_slot]), .end_below(end_below));

======================  ========  =========================================================================
figure                  count     value
======================  ========  =========================================================================
final passes            2,924     cycles less the bound without its 4: at most 4 (276 passes at 4,
                                  497 at 3); 1,457 of them had placeholder waits, 654 strip generator
                                  holds and 148 full lane queues
merge passes            382       at most 1
continuations           17,548    cycles less steps, halvings, doublings, chain loads and waits: at most
                                  19 (44 of them), most often 10 (vertical sides, whose division takes
                                  3 cycles); 668 of them loaded chain records
======================  ========  =========================================================================

The continuation count leaves out ``reset_core``, whose lane monitor is not cleared by the core reset and so joins a continuation cut off by the reset with a later one (19 of its figures lie between 44 and 53; its 270 continuations before the first reset are at most 12). No continuation in these runs handed over a dead entry. The largest figure is 19, so the bound's twentieth cycle, the dead state that a side whose last point lies inside the band passes before its division, was not seen to be needed. No continuation waited for its previous one to be taken or for a chain record, so those terms of the bound were not exercised.

The constants were counted as follows. A pass spends its start cycle and two read cycles before its first merge step, and a list entry that the previous pass wrote in its last cycle is read one cycle late (4 in all). A merge step takes two entries when the first is a list edge, and one otherwise. After a head load the head is compared a cycle later, so an opening taken costs that cycle. The request credits are two, and each is free again three cycles after the step that used it. A continuation takes one cycle to leave the queue, one for each of the two rows restored, one before its first step and one after its last, one for the operands, 3 to 12 for the division (its magnitude has up to 10 radix-4 digits) and one to hand over the edge (20 with the dead state of a side that ends inside the band). A chain record costs the cycle that finds the record done, the follow, the load, subtract, combine, setup and fix states, and the seek's first cycle, eight in all.
