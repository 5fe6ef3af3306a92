// Survivor decisions in three single-port banks whose write, traceback and decode roles rotate.
module survivor_memory (
  input  logic            clk,
  input  logic            rst_dp_n,
  input  logic            write_active,
  input  logic [3:0]      write_step,
  input  logic [5:0]      write_offset,
  input  logic [1:0]      write_bank,
  input  logic [3:0][1:0] decision,
  input  logic            read_request,
  input  logic [1:0]      read_bank,
  input  logic [7:0]      read_address,
  output logic [31:0]     read_word,
  input  logic            bist_en,
  input  logic [13:0]     bist_cmd,
  output logic [2:0]      bist_pass,
  input  logic            scan_en
);

  logic [31:0]      word;
  logic             write_request;
  logic [7:0]       write_address;
  logic [2:0]       enable;
  logic [2:0]       write_enable;
  logic [2:0]       read_enable;
  logic [2:0][7:0]  address;
  logic [2:0][31:0] dout;
  logic [1:0]       data_bank;

  // DECISION WORDS
  // Word w of a symbol holds the 16 states with theta' from 4w to 4w + 3, state (theta', a)
  // at bits 2 * (4 * theta'[1:0] + a).
  logic word_clk;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (write_active),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk)
    word <= {decision[3], decision[2], decision[1], decision[0], word[31:8]};

  assign write_request = write_active && write_step[1:0] == 2'd3;
  assign write_address = {write_offset, write_step[3:2]};

  // BANK REQUESTS
  // The traceback never reads the bank being written, so each bank sees one request at a time.
  always_ff @(posedge clk or negedge rst_dp_n)
    if (!rst_dp_n) begin
      enable       <= '0;
      write_enable <= '0;
      read_enable  <= '0;
    end else
      for (int bank = 0; bank < 3; bank++) begin
        enable[bank]       <= !bist_en && ((write_request && write_bank == 2'(bank))
                                           || (read_request && read_bank == 2'(bank)));
        write_enable[bank] <= !bist_en && write_request && write_bank == 2'(bank);
        read_enable[bank]  <= !bist_en && read_request && read_bank == 2'(bank);
      end

  always_ff @(posedge clk)
    for (int bank = 0; bank < 3; bank++)
      address[bank] <= (write_request && write_bank == 2'(bank)) ? write_address : read_address;

  // The traceback keeps one read outstanding, so the bank of the last request selects the data.
  always_ff @(posedge clk)
    if (read_request)
      data_bank <= read_bank;

  always_comb
    case (data_bank)
      2'd1:    read_word = dout[1];
      2'd2:    read_word = dout[2];
      default: read_word = dout[0];
    endcase

  // BANKS
  for (genvar bank = 0; bank < 3; bank++) begin : g_bank
    mem_1p_256x32 u_bank (
      .clk       (clk),
      .men       (enable[bank]),
      .wen       (write_enable[bank]),
      .ren       (read_enable[bank]),
      .addr      (address[bank]),
      .din       (word),
      .dout      (dout[bank]),
      .bist_en   (bist_en),
      .bist_cmd  (bist_cmd),
      .bist_pass (bist_pass[bank]),
      .scan_en   (scan_en)
    );
  end

  // ASSERTIONS
  // Checks wait for a first reset, since a random start state need not be a legal one.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk or negedge rst_dp_n)
    if (!rst_dp_n)
      reset_seen <= 1'b1;
    else
      reset_seen <= reset_seen;

  always_ff @(posedge clk)
    if (rst_dp_n && reset_seen) begin
      assert (!(write_request && read_request && write_bank == read_bank))
        else $error("traceback reads the bank being written");
    end

endmodule
