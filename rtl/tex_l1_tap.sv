module tex_l1_tap #(
  parameter logic [31:0] IDCODE = 32'h17E710F3
) (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  output logic        bist_req,
  input  logic        result_done,
  input  logic [57:0] result_fail
);

  localparam logic [3:0] INSTR_IDCODE = 4'b0001;
  localparam logic [3:0] INSTR_BIST_START = 4'b1000;
  localparam logic [3:0] INSTR_BIST_STATUS = 4'b1001;

  // controller states in the customary encoding
  localparam logic [3:0] EXIT2_DR = 4'h0;
  localparam logic [3:0] EXIT1_DR = 4'h1;
  localparam logic [3:0] SHIFT_DR = 4'h2;
  localparam logic [3:0] PAUSE_DR = 4'h3;
  localparam logic [3:0] SELECT_IR = 4'h4;
  localparam logic [3:0] UPDATE_DR = 4'h5;
  localparam logic [3:0] CAPTURE_DR = 4'h6;
  localparam logic [3:0] SELECT_DR = 4'h7;
  localparam logic [3:0] EXIT2_IR = 4'h8;
  localparam logic [3:0] EXIT1_IR = 4'h9;
  localparam logic [3:0] SHIFT_IR = 4'hA;
  localparam logic [3:0] PAUSE_IR = 4'hB;
  localparam logic [3:0] RUN_IDLE = 4'hC;
  localparam logic [3:0] UPDATE_IR = 4'hD;
  localparam logic [3:0] CAPTURE_IR = 4'hE;
  localparam logic [3:0] TEST_RESET = 4'hF;

  (* fsm_encoding = "none" *) logic [3:0] state;
  logic [3:0] state_next;

  always_comb begin
    case (state)
      TEST_RESET: state_next = tms ? TEST_RESET : RUN_IDLE;
      RUN_IDLE:   state_next = tms ? SELECT_DR : RUN_IDLE;
      SELECT_DR:  state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:   state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:   state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:   state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:   state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:  state_next = tms ? SELECT_DR : RUN_IDLE;
      SELECT_IR:  state_next = tms ? TEST_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:   state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:   state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:   state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:   state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:  state_next = tms ? SELECT_DR : RUN_IDLE;
      default:    state_next = TEST_RESET;
    endcase
  end

  // Controller state, instruction and bist_req are cleared directly by trst_n,
  // so that the TAP is reset even with tck stopped. These flops stay out of scan.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  logic [3:0] ir_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= INSTR_IDCODE;
    end else if (state == TEST_RESET) begin
      instruction <= INSTR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  logic select_idcode;
  logic select_status;

  assign select_idcode = instruction == INSTR_IDCODE;
  assign select_status = instruction == INSTR_BIST_STATUS;

  // bist request, held from run-test/idle until another instruction is loaded
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_req <= 1'b0;
    end else begin
      bist_req <= (instruction == INSTR_BIST_START) && (bist_req || (state == RUN_IDLE));
    end
  end

  // bist results from clk, read only once done has been synchronized
  logic done_sync;

  tex_l1_sync #(
    .RESET_VALUE (1'b0)
  ) u_done_sync (
    .clk   (tck),
    .rst_n (1'b1),
    .d     (result_done),
    .q     (done_sync)
  );

  // data registers
  logic        bypass;
  logic [58:0] data_shift;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      bypass <= 1'b0;
    end else if (state == SHIFT_DR) begin
      bypass <= tdi;
    end
  end

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      if (select_status) begin
        data_shift <= {result_fail & {58{done_sync}}, done_sync};
      end else begin
        data_shift <= {27'd0, IDCODE};
      end
    end else if (state == SHIFT_DR) begin
      data_shift <= {tdi, data_shift[58:1]};
      if (select_idcode) begin
        data_shift[31] <= tdi;
      end
    end
  end

  // tdo changes on the falling edge of tck
  always_ff @(negedge tck) begin
    if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= (select_idcode || select_status) ? data_shift[0] : bypass;
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
