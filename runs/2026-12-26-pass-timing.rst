Pass and continuation timing
============================

The pass and continuation figures of the specification (Active-edge manager, Pass time) were measured on the RTL of commit 5277004 with the testbench and cases of commit 56bd804, which leaves that RTL unchanged. Two monitors were bound into the manager and into each lane and compiled with the testbench by the same Verilator command that sign-off's bench check uses, and the runs ``basic``, ``geometry``, ``topology``, ``long_records``, ``capacity``, ``bursts`` and ``workload`` were made with seed 1. Every run ended with 0 errors. The monitors are not part of the repository's build. Their source follows.

Manager monitor. A pass starts at ``pass_start`` and ends at ``pass_done``. It counts the cycles in which the strip generator holds the sweep (``stalls``), in which the first read slot is a placeholder (``holds``) and in which it is not yet written (``unknowns``), and those in which the request queue is full (``full``).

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
final passes                        2,010     70 of them with no stall, hold, unknown or full cycle, which took
                                              ``(n + 1) / 2`` plus 4 (28), 7 (16), 10 (7), 13 (12), 19 (2),
                                              22 (4) or 25 (1) cycles
continuations                       14,536    8 cycles (13,832) beside the steps, 3 for each halving or
                                              doubling, chain loads, division and waits, and 4 to 34 in the rest
division                            14,536    at most 11 cycles
==================================  ========  ==================================================================

The steps of 3 cycles in the final passes without a counted wait were not traced to their cause. Runs with a held shot output (``stalls``, ``capacity_stalls``), the reset runs and ``done_irq`` were not measured.
