// IEEE 1149.1 TAP with IDCODE, BYPASS and the two MBIST data registers.
// Every flop is reset directly by trst_n, so a parked TCK with trst_n low still
// clears the MBIST start bit. The data registers share one shift register that
// is shifted at the length of the current instruction. The instruction, the
// MBIST start bit and tdo change on the falling edge of TCK.
module pxa_tap (
  input  logic       tck,
  input  logic       trst_n,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,

  // MBIST control
  output logic       mbist_start,
  output logic       tap_ready,

  // MBIST status, core clock domain
  input  logic       mbist_running,
  input  logic       mbist_done,
  input  logic [7:0] mbist_fail
);

  localparam logic [31:0] IDCODE_VALUE = 32'h1505_A0B3;

  // Instructions
  localparam logic [3:0] INSTRUCTION_IDCODE = 4'b0001;
  localparam logic [3:0] INSTRUCTION_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] INSTRUCTION_MBIST_STATUS = 4'b1001;

  // Controller states
  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE = 4'd1;
  localparam logic [3:0] SELECT_DR = 4'd2;
  localparam logic [3:0] CAPTURE_DR = 4'd3;
  localparam logic [3:0] SHIFT_DR = 4'd4;
  localparam logic [3:0] EXIT1_DR = 4'd5;
  localparam logic [3:0] PAUSE_DR = 4'd6;
  localparam logic [3:0] EXIT2_DR = 4'd7;
  localparam logic [3:0] UPDATE_DR = 4'd8;
  localparam logic [3:0] SELECT_IR = 4'd9;
  localparam logic [3:0] CAPTURE_IR = 4'd10;
  localparam logic [3:0] SHIFT_IR = 4'd11;
  localparam logic [3:0] EXIT1_IR = 4'd12;
  localparam logic [3:0] PAUSE_IR = 4'd13;
  localparam logic [3:0] EXIT2_IR = 4'd14;
  localparam logic [3:0] UPDATE_IR = 4'd15;

  logic [3:0]  state;
  logic [3:0]  state_next;
  logic [3:0]  instruction;
  logic [3:0]  instruction_shift;
  logic [31:0] data_shift;
  logic [9:0]  status;

  pxa_sync #(.WIDTH(10)) u_status_sync (
    .clk (tck),
    .d   ({mbist_fail, mbist_done, mbist_running}),
    .q   (status)
  );

  // Controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  // The ready flag has its own flop, so the core synchronizes a clean level
  // rather than a decode of the state bits.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
      tap_ready <= 1'b0;
    end else begin
      state <= state_next;
      tap_ready <= (state_next != TEST_LOGIC_RESET);
    end
  end

  // Instruction register
  // The shift stage captures and shifts on the rising edge of TCK. The
  // instruction is latched on the falling edge in Update-IR, and set to IDCODE
  // on the falling edge in Test-Logic-Reset, as IEEE 1149.1 specifies.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction_shift <= INSTRUCTION_IDCODE;
    end else begin
      case (state)
        CAPTURE_IR: instruction_shift <= INSTRUCTION_IDCODE;
        SHIFT_IR: instruction_shift <= {tdi, instruction_shift[3:1]};
        default: ;
      endcase
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= INSTRUCTION_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= INSTRUCTION_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  // Data registers
  // Codes outside the table select BYPASS, which captures 0.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      data_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        INSTRUCTION_IDCODE: data_shift <= IDCODE_VALUE;
        INSTRUCTION_MBIST_CTRL: data_shift <= {31'd0, mbist_start};
        INSTRUCTION_MBIST_STATUS: data_shift <= {22'd0, status};
        default: data_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        INSTRUCTION_IDCODE: data_shift <= {tdi, data_shift[31:1]};
        INSTRUCTION_MBIST_STATUS: data_shift[9:0] <= {tdi, data_shift[9:1]};
        default: data_shift[0] <= tdi;
      endcase
    end
  end

  // MBIST start bit
  // The parallel output of MBIST_CTRL, latched on the falling edge of TCK in
  // Update-DR and cleared on the falling edge in Test-Logic-Reset, as IEEE
  // 1149.1 specifies, so the bit rises while the TAP is still out of reset.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_start <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      mbist_start <= 1'b0;
    end else if (state == UPDATE_DR && instruction == INSTRUCTION_MBIST_CTRL) begin
      mbist_start <= data_shift[0];
    end
  end

  // Test data out
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= data_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
