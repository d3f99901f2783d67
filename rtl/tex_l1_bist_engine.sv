module tex_l1_bist_engine #(
  parameter int ADDR_W = 8,
  parameter int DATA_W = 128,
  parameter int DEPTH = 256,
  parameter int MACROS = 2
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     run,
  output logic                     done,
  output logic [MACROS-1:0]        fail,

  output logic                     mem_en,
  output logic                     mem_ce,
  output logic                     mem_we,
  output logic [ADDR_W-1:0]        mem_addr,
  output logic [DATA_W-1:0]        mem_wdata,
  input  logic [MACROS*DATA_W-1:0] mem_rdata
);

  localparam logic [ADDR_W-1:0] LAST_ADDRESS = ADDR_W'(DEPTH - 1);

  // march c- elements, one operation per cycle:
  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  logic              run_seen;
  logic              active;
  logic [2:0]        element;
  logic              second;
  logic [ADDR_W-1:0] address;
  logic              check;
  logic              check_value;
  logic              finishing;

  logic              read_write;
  logic              writing;
  logic              descending;
  logic              last_address;
  logic              last_operation;

  assign read_write = (element != 3'd0) && (element != 3'd5);
  assign writing = (element == 3'd0) || (read_write && second);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign last_address = descending ? (address == '0) : (address == LAST_ADDRESS);
  assign last_operation = !read_write || second;

  // compare in the cycle after the read, the only cycle with valid macro data
  logic [MACROS-1:0] mismatch;

  for (genvar k = 0; k < MACROS; k++) begin : g_compare
    logic [DATA_W-1:0] word;
    assign word = mem_rdata[k*DATA_W +: DATA_W];
    assign mismatch[k] = check_value ? !(&word) : (|word);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_seen <= 1'b0;
      active <= 1'b0;
      element <= 3'd0;
      second <= 1'b0;
      address <= '0;
      check <= 1'b0;
      check_value <= 1'b0;
      finishing <= 1'b0;
      done <= 1'b0;
      fail <= '0;
    end else begin
      run_seen <= run;
      check <= active && !writing;
      check_value <= !element[0];
      finishing <= active && run && (element == 3'd5) && last_address;

      if (check) begin
        fail <= fail | mismatch;
      end
      if (finishing) begin
        done <= 1'b1;
      end

      if (run && !run_seen) begin
        active <= 1'b1;
        element <= 3'd0;
          second <= 1'b0;
        address <= '0;
        done <= 1'b0;
        fail <= '0;
      end else if (!run) begin
        active <= 1'b0;
      end else if (active) begin
        if (!last_operation) begin
          second <= 1'b1;
        end else begin
          second <= 1'b0;
          if (!last_address) begin
            address <= descending ? address - 1'b1 : address + 1'b1;
          end else if (element == 3'd5) begin
            active <= 1'b0;
          end else begin
            element <= element + 3'd1;
            address <= ((element == 3'd2) || (element == 3'd3)) ? LAST_ADDRESS : '0;
          end
        end
      end
    end
  end

  // outputs shared by every macro of the group
  assign mem_en = active;
  assign mem_ce = active;
  assign mem_we = writing;
  assign mem_addr = address;
  assign mem_wdata = {DATA_W{element[0]}};

endmodule
