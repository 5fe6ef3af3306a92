// March C- sequencer for every SRAM, started and read through the TAP.
module mbist_ctrl (
  input  logic        clk,
  input  logic        rst_clk_n,
  input  logic        run,                // MBIST_CTRL.RUN, tck domain
  input  logic        dp_in_reset,
  input  logic        adc_in_reset,
  input  logic [10:0] bist_pass,
  output logic        soft_reset_request,
  output logic        bist_en,
  output logic [13:0] bist_cmd,           // {clear, port, men, wen, ren, data, addr[7:0]}
  output logic [28:0] status              // {cycles[15:0], pass[10:0], done, running}
);

  typedef enum logic [2:0] {
    IDLE,
    HOLD,        // soft reset requested, waiting for both acknowledgements
    ENABLE,      // bist_en high, bus idle
    MARCH,
    DRAIN,       // last reads still in the collars
    DISABLE,     // bist_en low, soft reset still held
    RELEASE,
    DONE
  } mbist_state_t;

  localparam int DRAIN_CYCLES   = 4;
  localparam int DISABLE_CYCLES = 2;

  // RUN SYNCHRONIZER
  logic run_sync;
  logic run_q;
  logic start;

  synchronizer #(
    .WIDTH (1)
  ) u_run_sync (
    .clk   (clk),
    .rst_n (rst_clk_n),
    .d     (run),
    .q     (run_sync)
  );

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n)
      run_q <= 1'b0;
    else
      run_q <= run_sync;
  end

  assign start = run_sync & ~run_q;

  // MARCH POSITION
  // Elements 0 to 5 are up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0).
  mbist_state_t state;
  logic [2:0]   element;
  logic [7:0]   count;
  logic         second_op;
  logic         port;
  logic [2:0]   wait_count;

  logic         two_ops;
  logic         last_op;
  logic         last_address;
  logic         last_element;

  assign two_ops      = (element != 3'd0) && (element != 3'd5);
  assign last_op      = !two_ops || second_op;
  assign last_address = (count == 8'hFF);
  assign last_element = (element == 3'd5);

  // OPERATION DECODE
  logic       op_write;
  logic       op_data;
  logic [7:0] op_addr;

  always_comb begin
    op_write = 1'b0;
    op_data  = 1'b0;
    case (element)
      3'd0: begin
        op_write = 1'b1;
        op_data  = 1'b0;
      end
      3'd1, 3'd3: begin
        op_write = second_op;
        op_data  = second_op;
      end
      3'd2, 3'd4: begin
        op_write = second_op;
        op_data  = ~second_op;
      end
      default: begin
        op_write = 1'b0;
        op_data  = 1'b0;
      end
    endcase
  end

  assign op_addr = (element == 3'd3 || element == 3'd4) ? ~count : count;

  // SEQUENCER
  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      state              <= IDLE;
      element            <= 3'd0;
      count              <= 8'd0;
      second_op          <= 1'b0;
      port               <= 1'b0;
      wait_count         <= 3'd0;
      soft_reset_request <= 1'b0;
      bist_en            <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state              <= HOLD;
            soft_reset_request <= 1'b1;
          end
        end

        HOLD: begin
          if (!run_sync) begin
            state      <= DRAIN;
            wait_count <= 3'd0;
          end else if (dp_in_reset && adc_in_reset) begin
            state   <= ENABLE;
            bist_en <= 1'b1;
          end
        end

        // The macros allow no access in the cycle before and after BIST_EN changes, so the
        // bus stays idle for one more cycle after bist_en rises.
        ENABLE: begin
          if (!run_sync) begin
            state      <= DRAIN;
            wait_count <= 3'd0;
          end else begin
            state     <= MARCH;
            element   <= 3'd0;
            count     <= 8'd0;
            second_op <= 1'b0;
            port      <= 1'b0;
          end
        end

        MARCH: begin
          if (!run_sync) begin
            state      <= DRAIN;
            wait_count <= 3'd0;
          end else if (!last_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            count     <= count + 8'd1;
            if (last_address) begin
              element <= element + 3'd1;
              if (last_element) begin
                element <= 3'd0;
                port    <= 1'b1;
                if (port) begin
                  state      <= DRAIN;
                  wait_count <= 3'd0;
                end
              end
            end
          end
        end

        DRAIN: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == 3'(DRAIN_CYCLES - 1)) begin
            state      <= DISABLE;
            bist_en    <= 1'b0;
            wait_count <= 3'd0;
          end
        end

        DISABLE: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == 3'(DISABLE_CYCLES - 1)) begin
            state              <= RELEASE;
            soft_reset_request <= 1'b0;
          end
        end

        RELEASE: begin
          state <= run_sync ? DONE : IDLE;
        end

        DONE: begin
          if (!run_sync)
            state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // COMMAND BUS
  // Reset drives clear, so every collar starts with its pass flag set.
  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      bist_cmd <= 14'b10_0000_0000_0000;
    end else begin
      bist_cmd <= 14'd0;
      if (state == HOLD && dp_in_reset && adc_in_reset && run_sync)
        bist_cmd[13] <= 1'b1;
      if (state == MARCH && run_sync)
        bist_cmd <= {1'b0, port, 1'b1, op_write, ~op_write, op_data, op_addr};
    end
  end

  // CYCLE COUNT
  logic [15:0] cycles;
  logic        running;
  logic        status_running;
  logic        status_done;

  assign running = (state != IDLE) && (state != DONE);

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n)
      cycles <= 16'd0;
    else if (start && state == IDLE)
      cycles <= 16'd1;
    else if (running && cycles != 16'hFFFF)
      cycles <= cycles + 16'd1;
  end

  // The flags cross into tck, so they leave from flops and never glitch with a state change.
  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      status_running <= 1'b0;
      status_done    <= 1'b0;
    end else begin
      status_running <= running;
      status_done    <= state == DONE;
    end
  end

  assign status = {cycles, bist_pass, status_done, status_running};

endmodule
