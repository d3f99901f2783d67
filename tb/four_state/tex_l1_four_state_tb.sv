`timescale 1ns/1ps

module tex_l1_four_state_tb;
  import tex_l1_pkg::*;

  localparam real CLK_HALF = 0.5555;
  localparam real HCLK_HALF = 1.0;
  localparam real TCK_HALF = 10.0;
  localparam int REQUESTS = 8;
  localparam int FILL_DELAY = 30;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic cold_rst_n = 1'b0;
  logic req0_valid = 1'b0;
  logic req0_ready;
  logic [ADDR_W-1:0] req0_addr = '0;
  logic [WAVE_W-1:0] req0_wave = '0;
  logic [RTAG_W-1:0] req0_tag = '0;
  logic req1_valid = 1'b0;
  logic req1_ready;
  logic [ADDR_W-1:0] req1_addr = '0;
  logic [WAVE_W-1:0] req1_wave = '0;
  logic [RTAG_W-1:0] req1_tag = '0;
  logic ret0_valid;
  logic [SECTOR_W-1:0] ret0_data;
  logic [RTAG_W-1:0] ret0_tag;
  logic [WAVE_W-1:0] ret0_wave;
  logic ret0_credit = 1'b0;
  logic ret1_valid;
  logic [SECTOR_W-1:0] ret1_data;
  logic [RTAG_W-1:0] ret1_tag;
  logic [WAVE_W-1:0] ret1_wave;
  logic ret1_credit = 1'b0;
  logic l2_req_valid;
  logic l2_req_ready = 1'b1;
  logic [ADDR_W-1:5] l2_req_addr;
  logic [L2_ID_W-1:0] l2_req_id;
  logic l2_fill_valid = 1'b0;
  logic [L2_ID_W-1:0] l2_fill_id = '0;
  logic [SECTOR_W-1:0] l2_fill_data = '0;
  logic hclk = 1'b0;
  logic hresetn = 1'b0;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic hready;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic tck = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic trst_n = 1'b0;
  logic tdo;
  logic [16:0] scan_out;

  // a single slave, so the bus ready is the slave's own
  assign hready = hreadyout;

  tex_l1 dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .cold_rst_n   (cold_rst_n),
    .req0_valid   (req0_valid),
    .req0_ready   (req0_ready),
    .req0_addr    (req0_addr),
    .req0_wave    (req0_wave),
    .req0_tag     (req0_tag),
    .req1_valid   (req1_valid),
    .req1_ready   (req1_ready),
    .req1_addr    (req1_addr),
    .req1_wave    (req1_wave),
    .req1_tag     (req1_tag),
    .ret0_valid   (ret0_valid),
    .ret0_data    (ret0_data),
    .ret0_tag     (ret0_tag),
    .ret0_wave    (ret0_wave),
    .ret0_credit  (ret0_credit),
    .ret1_valid   (ret1_valid),
    .ret1_data    (ret1_data),
    .ret1_tag     (ret1_tag),
    .ret1_wave    (ret1_wave),
    .ret1_credit  (ret1_credit),
    .l2_req_valid (l2_req_valid),
    .l2_req_ready (l2_req_ready),
    .l2_req_addr  (l2_req_addr),
    .l2_req_id    (l2_req_id),
    .l2_fill_valid(l2_fill_valid),
    .l2_fill_id   (l2_fill_id),
    .l2_fill_data (l2_fill_data),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata),
    .tck          (tck),
    .tms          (tms),
    .tdi          (tdi),
    .trst_n       (trst_n),
    .tdo          (tdo),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (17'h00000),
    .scan_out     (scan_out)
  );

  always #(CLK_HALF) clk = !clk;
  always #(HCLK_HALF) hclk = !hclk;
  always #(TCK_HALF) tck = !tck;

  // outputs watched, control first, then fields qualified by a valid, then data for information
  localparam int WATCHED = 14;
  localparam int CONTROLS = 8;
  localparam int QUALIFIED = 12;
  string name [WATCHED] = '{"req0_ready", "req1_ready", "ret0_valid", "ret1_valid", "l2_req_valid", "hreadyout",
                            "hresp", "tdo", "ret0_tag,ret0_wave", "ret1_tag,ret1_wave", "l2_req_addr,l2_req_id",
                            "hrdata", "ret0_data", "ret1_data"};
  integer samples [WATCHED];
  integer unknown [WATCHED];
  real first [WATCHED];

  initial begin
    for (int index = 0; index < WATCHED; index++) begin
      samples[index] = 0;
      unknown[index] = 0;
      first[index] = 0.0;
    end
  end

  task automatic sample(input int index, input logic value_xor);
    samples[index] = samples[index] + 1;
    if (value_xor === 1'bx || value_xor === 1'bz) begin
      if (unknown[index] == 0) begin
        first[index] = $realtime;
      end
      unknown[index] = unknown[index] + 1;
    end
  endtask

  // each output is watched from the edge by which its reset must have acted
  integer core_edges = 0;
  integer bus_edges = 0;
  integer tap_edges = 0;
  logic core_watch = 1'b0;
  logic bus_watch = 1'b0;
  logic tap_watch = 1'b0;

  always @(posedge clk) begin
    core_edges = rst_n && cold_rst_n ? core_edges : core_edges + 1;
    core_watch = core_watch || core_edges >= 5;
  end

  always @(posedge hclk) begin
    bus_edges = hresetn ? bus_edges : bus_edges + 1;
    bus_watch = bus_watch || bus_edges >= 2;
  end

  always @(negedge tck) begin
    tap_edges = trst_n ? tap_edges : tap_edges + 1;
    tap_watch = tap_watch || tap_edges >= 1;
  end

  always @(negedge clk) begin
    if (core_watch) begin
      sample(0, req0_ready);
      sample(1, req1_ready);
      sample(2, ret0_valid);
      sample(3, ret1_valid);
      sample(4, l2_req_valid);
      if (ret0_valid === 1'b1) begin
        sample(8, ^{ret0_tag, ret0_wave});
        sample(12, ^ret0_data);
      end
      if (ret1_valid === 1'b1) begin
        sample(9, ^{ret1_tag, ret1_wave});
        sample(13, ^ret1_data);
      end
      if (l2_req_valid === 1'b1) begin
        sample(10, ^{l2_req_addr, l2_req_id});
      end
    end
  end

  always @(negedge hclk) begin
    if (bus_watch) begin
      sample(5, hreadyout);
      sample(6, hresp);
    end
  end

  always @(posedge tck) begin
    if (tap_watch) begin
      sample(7, tdo);
    end
  end

  // L2: always ready, answers each request after FILL_DELAY cycles with the id it was given
  logic [L2_ID_W-1:0] l2_ids [$];
  logic [ADDR_W-1:5] l2_addrs [$];
  integer l2_due [$];
  integer cycle = 0;
  integer l2_requests = 0;

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (l2_req_valid === 1'b1 && l2_req_ready) begin
      l2_ids.push_back(l2_req_id);
      l2_addrs.push_back(l2_req_addr);
      l2_due.push_back(cycle + FILL_DELAY);
      l2_requests = l2_requests + 1;
    end
  end

  always @(negedge clk) begin
    l2_fill_valid = 1'b0;
    if (l2_due.size() > 0 && l2_due[0] <= cycle) begin
      l2_fill_valid = 1'b1;
      l2_fill_id = l2_ids.pop_front();
      l2_fill_data = {8{l2_addrs.pop_front(), 11'h0}};
      void'(l2_due.pop_front());
    end
  end

  // filter unit: one credit back for each return, a cycle later
  integer returns [2] = '{0, 0};

  always @(posedge clk) begin
    ret0_credit <= ret0_valid === 1'b1;
    ret1_credit <= ret1_valid === 1'b1;
    if (ret0_valid === 1'b1) begin
      returns[0] = returns[0] + 1;
    end
    if (ret1_valid === 1'b1) begin
      returns[1] = returns[1] + 1;
    end
  end

  // requests, held until taken or given up
  integer taken = 0;

  task automatic request(input int lane, input logic [ADDR_W-1:0] addr, input int number);
    integer waited;
    @(negedge clk);
    if (lane == 0) begin
      req0_valid = 1'b1;
      req0_addr = addr;
      req0_wave = WAVE_W'(number);
      req0_tag = RTAG_W'(number);
    end else begin
      req1_valid = 1'b1;
      req1_addr = addr;
      req1_wave = WAVE_W'(number);
      req1_tag = RTAG_W'(number);
    end
    waited = 0;
    while (waited < 400) begin
      @(posedge clk);
      if ((lane == 0 && req0_ready === 1'b1) || (lane == 1 && req1_ready === 1'b1)) begin
        taken = taken + 1;
        waited = 400;
      end
      waited = waited + 1;
    end
    @(negedge clk);
    if (lane == 0) begin
      req0_valid = 1'b0;
    end else begin
      req1_valid = 1'b0;
    end
  endtask

  // one AHB-Lite read, address phase then data phase
  task automatic bus_read(input logic [11:0] addr, output logic [31:0] value, output logic error);
    integer waited;
    @(posedge hclk);
    #0.1;
    hsel = 1'b1;
    haddr = addr;
    htrans = 2'b10;
    hwrite = 1'b0;
    hsize = 3'b010;
    @(posedge hclk);
    #0.1;
    hsel = 1'b0;
    htrans = 2'b00;
    waited = 0;
    while (hreadyout !== 1'b1 && waited < 200) begin
      @(posedge hclk);
      #0.1;
      waited = waited + 1;
    end
    value = hrdata;
    error = hresp;
    sample(11, ^hrdata);
  endtask

  // TAP: drive on the falling edge, sample tdo on the rising edge
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_idcode(output logic [31:0] value);
    logic bit_out;
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int index = 0; index < 32; index++) begin
      tap_step(index == 31, 1'b0, bit_out);
      value[index] = bit_out;
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
  endtask

  // reset sequence: all resets low from power-up, each released as its interface requires
  logic [31:0] id_value;
  logic [31:0] status_value;
  logic [31:0] idcode_value;
  logic id_error;
  logic status_error;

  initial begin
    fork
      begin
        repeat (8) @(posedge clk);
        #0.2;
        rst_n = 1'b1;
        cold_rst_n = 1'b1;
        repeat (100) @(negedge clk);
        for (int index = 0; index < REQUESTS; index++) begin
          request(index % 2, 48'h0000_1234_0000 | (48'(index) << 6), index);
        end
        repeat (3 * FILL_DELAY) @(negedge clk);
        for (int index = 0; index < REQUESTS; index++) begin
          request(index % 2, 48'h0000_1234_0000 | (48'(index) << 6), index);
        end
        repeat (100) @(negedge clk);
      end
      begin
        repeat (4) @(posedge hclk);
        #0.1 hresetn = 1'b1;
        repeat (20) @(posedge hclk);
        bus_read(12'h000, id_value, id_error);
        repeat (100) @(posedge hclk);
        bus_read(12'h008, status_value, status_error);
      end
      begin
        repeat (2) @(posedge tck);
        #3.0 trst_n = 1'b1;
        repeat (2) @(posedge tck);
        tap_idcode(idcode_value);
      end
    join

    $display("four-state: %0d of %0d requests taken, %0d and %0d returns, %0d L2 reads", taken, 2 * REQUESTS,
             returns[0], returns[1], l2_requests);
    $display("four-state: ID read %h (hresp %b), STATUS read %h (hresp %b), IDCODE %h", id_value, id_error,
             status_value, status_error, idcode_value);
    $display("four-state: epoch %b at the end", dut.u_core_ctrl.epoch);
    for (int index = 0; index < WATCHED; index++) begin
      $display("four-state: %-5s %-22s %6d samples %6d unknown, first at %0.3f ns",
               index < CONTROLS ? "control" : index < QUALIFIED ? "field" : "data", name[index], samples[index],
               unknown[index], first[index]);
    end
    $finish;
  end

endmodule
