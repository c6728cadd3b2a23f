module pspg_format (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_hold,

  input  logic         shot_valid,
  output logic         shot_ready,
  input  logic [127:0] shot_data,
  input  logic         shot_end,

  input  logic         end_request,
  input  logic         end_error,
  output logic         end_sent,
  output logic         stripe_finished,

  output logic [127:0] shot_out_data,
  output logic         shot_out_valid,
  input  logic         shot_out_ready,

  output logic [63:0]  count_shots
);

  typedef enum logic [1:0] {
    ABORT_IDLE,
    ABORT_WAIT,
    ABORT_SHOWN,
    ABORT_DONE
  } abort_state_t;

  typedef struct packed {
    logic         stripe_end;
    logic [120:0] fields;
  } entry_t;

  abort_state_t abort_state;

  // shot buffer
  // shot_ready comes from registers only, so the port's ready never reaches the merger.
  entry_t     buffer [2];
  entry_t     buffer_head;
  logic       write_slot;
  logic       read_slot;
  logic [1:0] filled;
  logic       push;
  logic       pop;

  assign shot_ready = (filled != 2'd2) & (abort_state == ABORT_IDLE);
  assign push = shot_valid & shot_ready;
  assign buffer_head = buffer[read_slot];

  always_ff @(posedge clk) begin
    if (push) begin
      buffer[write_slot].stripe_end <= shot_end;
      buffer[write_slot].fields <= shot_data[120:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      filled <= '0;
    end else begin
      if (push) begin
        write_slot <= !write_slot;
      end
      if (pop) begin
        read_slot <= !read_slot;
      end
      filled <= filled + 2'(push) - 2'(pop);
    end
  end

  // output register
  // shot_out_ready is only a load enable here, because it arrives late from the pin.
  logic load;
  logic data_load;
  logic load_abort;
  logic abort_offered;
  logic out_normal_end;
  logic out_abort_end;
  logic accepted;

  assign abort_offered = abort_state == ABORT_WAIT;
  assign load = !port_hold & (!shot_out_valid | shot_out_ready);
  assign data_load = !shot_out_valid | shot_out_ready;
  assign pop = load & (filled != 2'd0);
  assign load_abort = load & (filled == 2'd0) & abort_offered;
  assign accepted = shot_out_valid & shot_out_ready;

  always_ff @(posedge clk) begin
    if (rst | port_hold) begin
      shot_out_valid <= 1'b0;
    end else if (load) begin
      shot_out_valid <= pop | load_abort;
    end
  end

  // the data register loads in every free cycle, zero when there is nothing to send, so the pin's
  // ready selects nothing but the load. it loads under port_hold as well, which saves a gate on
  // the pin's path, because shot_out_valid stays low then.
  always_ff @(posedge clk) begin
    if (data_load) begin
      if (filled != 2'd0) begin
        shot_out_data <= {6'd0, buffer_head.stripe_end, buffer_head.fields};
        out_normal_end <= buffer_head.stripe_end;
        out_abort_end <= 1'b0;
      end else begin
        shot_out_data <= {5'd0, end_error & abort_offered, abort_offered, 121'd0};
        out_normal_end <= 1'b0;
        out_abort_end <= abort_offered;
      end
    end
  end

  // end record of an aborted stripe
  // end_request is a level that may stay high for a cycle after end_sent, so a finished request
  // waits for it to fall before another can start.
  always_ff @(posedge clk) begin
    if (rst) begin
      abort_state <= ABORT_IDLE;
    end else begin
      case (abort_state)
        ABORT_IDLE: begin
          if (end_request) begin
            abort_state <= ABORT_WAIT;
          end
        end
        ABORT_WAIT: begin
          if (load_abort) begin
            abort_state <= ABORT_SHOWN;
          end
        end
        ABORT_SHOWN: begin
          if (accepted) begin
            abort_state <= ABORT_DONE;
          end else if (!shot_out_valid) begin
            abort_state <= ABORT_WAIT;
          end
        end
        default: begin
          if (!end_request) begin
            abort_state <= ABORT_IDLE;
          end
        end
      endcase
    end
  end

  // accepted records
  logic shot_accepted;

  always_ff @(posedge clk) begin
    if (rst) begin
      shot_accepted <= 1'b0;
      stripe_finished <= 1'b0;
      end_sent <= 1'b0;
      count_shots <= '0;
    end else begin
      shot_accepted <= accepted & !out_normal_end & !out_abort_end;
      stripe_finished <= accepted & out_normal_end;
      end_sent <= accepted & out_abort_end;
      count_shots <= count_shots + 64'(shot_accepted);
    end
  end

endmodule
