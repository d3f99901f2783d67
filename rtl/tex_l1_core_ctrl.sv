module tex_l1_core_ctrl #(
  parameter int INIT_CYCLES = 8,
  parameter int DRAIN_CYCLES = 16,
  parameter int SETTLE_CYCLES = 15
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       cold_rst_n,

  output logic       core_rst_n,
  output logic       core_rst_next_n,
  output logic       credit_rst_n,
  output logic       count_rst_n,
  output logic       epoch,
  output logic       core_ready,
  output logic       core_running,

  output logic [7:0] bank_rst_n,
  output logic [7:0] bist_run,
  output logic [7:0] bank_invalidate,
  input  logic [7:0] bank_bist_done,
  output logic       top_bist_run,
  input  logic       top_bist_done,

  input  logic       lane0_idle,
  input  logic       lane1_idle,
  input  logic [1:0] fills_owed,
  input  logic       invalidate_start,
  output logic [3:0] status,

  input  logic       bist_request,
  output logic       bist_start,
  output logic       bist_finished
);

  // reset release on clk
  logic warm_reset_n;
  logic cold_reset_n;
  logic reset_n;

  tex_l1_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (warm_reset_n)
  );

  tex_l1_reset_sync u_cold_reset_sync (
    .clk       (clk),
    .rst_n_in  (cold_rst_n),
    .rst_n_out (cold_reset_n)
  );

  assign reset_n = warm_reset_n & cold_reset_n;
  assign credit_rst_n = reset_n;
  assign count_rst_n = cold_reset_n;

  // The epoch is cleared only with the count of fills owed, because the
  // initialization below relies on the count of each epoch value.
  logic reset_seen_n;

  always_ff @(posedge clk) begin
    reset_seen_n <= reset_n;
    if (!cold_reset_n) begin
      epoch <= 1'b0;
    end else if (reset_n && !reset_seen_n) begin
      epoch <= !epoch;
    end
  end

  // bank resets
  logic [7:0] bank_reset_q;

  always_ff @(posedge clk) begin
    bank_reset_q <= {8{reset_n}};
  end

  assign bank_rst_n = bank_reset_q;

  // registered inputs
  logic       lanes_idle;
  logic [1:0] owed_by_epoch;
  logic       owed;
  logic       owed_current;
  logic       engines_done;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lanes_idle <= 1'b1;
      owed_by_epoch <= '0;
      engines_done <= 1'b0;
    end else begin
      lanes_idle <= lane0_idle && lane1_idle;
      owed_by_epoch <= fills_owed;
      engines_done <= (&bank_bist_done) && top_bist_done;
    end
  end

  assign owed = owed_by_epoch != '0;
  assign owed_current = epoch ? owed_by_epoch[1] : owed_by_epoch[0];

  // bist sequencing
  localparam int DRAIN_W = $clog2(DRAIN_CYCLES);
  localparam logic [DRAIN_W-1:0] DRAIN_LAST = DRAIN_W'(DRAIN_CYCLES - 1);
  localparam int SETTLE_W = $clog2(SETTLE_CYCLES + 1);
  localparam logic [SETTLE_W-1:0] SETTLE_LAST = SETTLE_W'(SETTLE_CYCLES);

  logic                request_seen;
  logic                bist_waiting;
  logic [DRAIN_W-1:0]  quiet_count;
  logic                bist_active;
  logic [SETTLE_W-1:0] settle_count;
  logic                settled;
  logic [7:0] bist_run_q;

  assign settled = settle_count == SETTLE_LAST;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_seen <= 1'b0;
      bist_waiting <= 1'b0;
      quiet_count <= '0;
      bist_active <= 1'b0;
      settle_count <= '0;
      bist_run_q <= '0;
      top_bist_run <= 1'b0;
      bist_start <= 1'b0;
      bist_finished <= 1'b0;
    end else begin
      request_seen <= bist_request;
      bist_start <= 1'b0;
      bist_finished <= 1'b0;

      // BIST waits with ready low until no request is outstanding and no fill is owed
      if (bist_waiting) begin
        if (!bist_request) begin
          bist_waiting <= 1'b0;
        end else if (!lanes_idle || owed) begin
          quiet_count <= '0;
        end else if (quiet_count == DRAIN_LAST) begin
          bist_waiting <= 1'b0;
          bist_active <= 1'b1;
          settle_count <= '0;
          bist_run_q <= '1;
          top_bist_run <= 1'b1;
          bist_start <= 1'b1;
        end else begin
          quiet_count <= quiet_count + 1'b1;
        end
      end else if (!bist_active) begin
        if (bist_request && !request_seen) begin
          bist_waiting <= 1'b1;
          quiet_count <= '0;
        end
      end else begin
        // done flags of an earlier run are ignored until the engines have restarted
        if (!settled) begin
          settle_count <= settle_count + 1'b1;
        end
        if (!bist_request || (settled && engines_done)) begin
          bist_active <= 1'b0;
          bist_run_q <= '0;
          top_bist_run <= 1'b0;
          bist_finished <= settled && engines_done;
        end
      end
    end
  end

  assign bist_run = bist_run_q;

  // core reset and initialization
  localparam int INIT_W = $clog2(INIT_CYCLES);
  localparam logic [INIT_W-1:0] INIT_LAST = INIT_W'(INIT_CYCLES - 1);

  logic [INIT_W-1:0] init_count;

  assign core_rst_next_n = reset_n && !bist_active;

  always_ff @(posedge clk) begin
    core_rst_n <= core_rst_next_n;
  end

  // A read of the current epoch still owed was taken before an earlier release,
  // and its fill would match a new miss with the same id. Initialization waits
  // until every such fill has arrived, and no entry waits for them meanwhile.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      init_count <= '0;
      core_running <= 1'b0;
    end else if (!core_running) begin
      if (init_count != INIT_LAST) begin
        init_count <= init_count + 1'b1;
      end else if (!owed_current) begin
        core_running <= 1'b1;
      end
    end
  end

  // invalidation: ready held low, drained, then one pulse to every bank
  logic               invalidating;
  logic [DRAIN_W-1:0] drain_count;
  logic [7:0] invalidate_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      invalidating <= 1'b0;
      drain_count <= '0;
      invalidate_q <= '0;
    end else begin
      invalidate_q <= '0;
      if (!invalidating) begin
        if (invalidate_start && core_running) begin
          invalidating <= 1'b1;
          drain_count <= '0;
        end
      end else if (!lanes_idle) begin
        drain_count <= '0;
      end else if (drain_count == DRAIN_LAST) begin
        invalidating <= 1'b0;
        invalidate_q <= '1;
      end else begin
        drain_count <= drain_count + 1'b1;
      end
    end
  end

  assign bank_invalidate = invalidate_q;

  // ready and status
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= core_running && !invalidating && !invalidate_start && !bist_waiting;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      status <= 4'b0001;
    end else begin
      status <= {owed, bist_active, invalidating, lanes_idle};
    end
  end

endmodule
