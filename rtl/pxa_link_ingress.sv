// One die's link ingress. Each word is sampled into the port register (the valid bit on the free
// clock, the data bits clocked with it) and checked in the next cycle against the credits that
// the die holds. A request goes on to the pending queue, and a retire mark or error word is
// absorbed here with its credit owed back at once. Owed credits are sent one per cycle, so a
// request's credit goes back only once the crossbar has taken the request from the queue or its
// bypass.
module pxa_link_ingress
  import pxa_pkg::*;
(
  input  logic               core_clk,
  input  logic               core_rst_n,
  input  logic               scan_en,
  input  logic               links_closed,

  // Link pins
  input  logic               req_valid,
  input  logic [63:0]        req_data,
  output logic               req_credit,

  // Accepted request toward the pending queue
  output logic               request_valid,
  output logic [TILE_W-1:0]  request_tile,
  output logic [SEQ_W-1:0]   request_first,
  output logic [COUNT_W-1:0] request_count,
  output logic               lane_active,
  input  logic               request_dispatched,

  // Latest watermark
  output logic               watermark_valid,
  output logic [SEQ_W-1:0]   watermark,

  // Error pulses toward the status registers
  output logic               error_word,
  output logic [4:0]         error_flag
);

  localparam int CREDIT_W = $clog2(LINK_CREDITS + 1);

  // Port register
  logic        port_valid;
  logic [63:0] port_data;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= req_valid && !links_closed;
    end
  end

  // The data bits are clocked only with the valid bit that comes with them, straight from the pin,
  // so the first word after any idle time is caught, and a die's idle data never reaches the lane.
  // They are read only with port_valid.
  logic data_clk;

  pxa_clock_gate u_data_gate (
    .clk         (core_clk),
    .enable      (req_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    port_data <= req_data;
  end

  // Word fields
  logic [1:0]         kind;
  logic [SEQ_W-1:0]   word_sequence;
  logic [SEQ_W-1:0]   word_last;

  assign kind = port_data[63:62];
  assign word_sequence = port_data[45:26];
  assign word_last = port_data[25:6];
  assign request_tile = port_data[61:46];
  assign request_first = word_sequence;
  assign request_count = port_data[5:0];

  // Credit check and decode
  logic [CREDIT_W-1:0] credits_held;
  logic                accepted;
  logic                overflow;
  logic                is_request;
  logic                is_retire;
  logic                is_error;

  assign accepted = port_valid && (credits_held != '0);
  assign overflow = port_valid && (credits_held == '0);
  assign is_request = accepted && (kind == KIND_REQUEST);
  assign is_retire = accepted && (kind == KIND_RETIRE);
  assign is_error = accepted && kind[1];
  assign request_valid = is_request;

  // Watermark
  logic sequence_stale;
  logic last_before_first;

  assign sequence_stale = watermark_valid && seq_before(word_sequence, watermark);
  assign last_before_first = seq_before(word_last, word_sequence);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      watermark_valid <= 1'b0;
      watermark <= '0;
    end else if ((is_request || is_retire) && !sequence_stale) begin
      watermark_valid <= 1'b1;
      watermark <= word_sequence;
    end
  end

  // Error pulses
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      error_word <= 1'b0;
      error_flag <= '0;
    end else begin
      error_word <= is_error;
      error_flag[0] <= is_request && !watermark_valid;
      error_flag[1] <= is_retire && sequence_stale;
      error_flag[2] <= is_request && sequence_stale;
      error_flag[3] <= is_request && last_before_first;
      error_flag[4] <= overflow;
    end
  end

  // Credit return
  logic                credit_sent;
  logic [CREDIT_W-1:0] credits_owed;
  logic                credit_send;
  logic [CREDIT_W-1:0] credits_freed;

  assign credit_send = (credits_owed != '0) && !links_closed;
  assign credits_freed = CREDIT_W'(is_retire || is_error) + CREDIT_W'(request_dispatched);

  // The die may spend a credit in the cycle it arrives, so the credit on the pin this cycle
  // counts as held when the word it paid for reaches the port register.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      credit_sent <= 1'b0;
      credits_owed <= CREDIT_W'(LINK_CREDITS);
      credits_held <= '0;
    end else begin
      credit_sent <= credit_send;
      credits_owed <= credits_owed + credits_freed - CREDIT_W'(credit_send);
      credits_held <= credits_held + CREDIT_W'(credit_sent) - CREDIT_W'(accepted);
    end
  end

  // Masked by the synchronizer's asynchronous assertion, so no credit shows during reset
  assign req_credit = credit_sent && core_rst_n;

  assign lane_active = port_valid || (credits_owed != '0);

endmodule
