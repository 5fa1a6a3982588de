// Register port on reg_clk, the host side of a four-phase crossing into the core.
// An access is loaded from the pins and signalled by a request level, and the
// core answers with a done level, each synchronized on the receiving side.
// The access fields and read data stay stable while the level that qualifies
// them is high, so they cross without synchronizers.
module pxa_reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  // The core's reset as the core's reset synchronizer gives it (core_clk)
  input  logic        core_reset_n,

  // Register port pins
  input  logic        reg_req,
  input  logic        reg_write,
  // Byte address, bits 1:0 ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  reg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Access toward the core
  output logic        access_request,
  output logic        access_write,
  output logic [7:2]  access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  logic done;
  logic core_ready;
  logic start;

  pxa_sync u_done_sync (
    .clk (reg_clk),
    .d   (access_done),
    .q   (done)
  );

  // The core's reset reaches this domain through a plain two-flop
  // synchronizer, so that core_ready changes only on a reg_clk edge, its fall
  // included, and the flops whose load it enables all see one value. It is low
  // from the third rising edge of reg_clk after core_rst_n falls, so no ack
  // rises from the fourth edge on while the core is in reset. A done still in
  // its synchronizer before then is that of an access the core has done, whose
  // read data the core holds through the reset.
  pxa_sync u_core_ready_sync (
    .clk (reg_clk),
    .d   (core_reset_n),
    .q   (core_ready)
  );

  // A new access waits until the core has dropped done from the previous one,
  // which after a register port reset can still be on its way back.
  assign start = reg_req && !access_request && !reg_ack && !done;

  // Handshake
  // The request falls as the ack rises, so a core reset that follows a
  // finished access never sees its request again.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      access_request <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else if (start) begin
      access_request <= 1'b1;
    end else if (access_request && done && core_ready) begin
      access_request <= 1'b0;
      reg_ack <= 1'b1;
      reg_rdata <= access_rdata;
    end else if (reg_ack && !reg_req && !done) begin
      reg_ack <= 1'b0;
    end
  end

  // Access fields
  always_ff @(posedge reg_clk) begin
    if (start) begin
      access_write <= reg_write;
      access_addr <= reg_addr[7:2];
      access_wdata <= reg_wdata;
    end
  end

endmodule
