// Engine slot timing: 24-cycle symbol slots that pop both input buffers together.
module slot_sequencer (
  input  logic       clk,
  input  logic       rst_dp_n,
  input  logic [8:0] level_a,
  input  logic [8:0] level_b,
  input  logic       run,
  input  logic       init_done,
  output logic       slot_begin,           // last cycle before a slot, in_pos loads here
  output logic       slot_start,
  output logic       slot_busy,
  output logic [4:0] slot_cycle,
  output logic       pop
);

  localparam logic [4:0] LAST_CYCLE = 5'd23;

  logic slot_end;
  logic ready;

  // START CONDITION
  // A slot needs two samples in each buffer, so both antennas always pop in the same cycles.
  assign ready      = run & init_done & (|level_a[8:1]) & (|level_b[8:1]);
  assign slot_end   = slot_busy & (slot_cycle == LAST_CYCLE);
  assign slot_begin = ready & (~slot_busy | slot_end);

  // SLOT COUNTER
  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      slot_busy  <= 1'b0;
      slot_cycle <= 5'd0;
      slot_start <= 1'b0;
      pop        <= 1'b0;
    end else begin
      slot_start <= slot_begin;
      pop        <= slot_begin | slot_start;
      if (slot_begin) begin
        slot_busy  <= 1'b1;
        slot_cycle <= 5'd0;
      end else if (slot_end) begin
        slot_busy <= 1'b0;
      end else if (slot_busy) begin
        slot_cycle <= slot_cycle + 5'd1;
      end
    end
  end

endmodule
