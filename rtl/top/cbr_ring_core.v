// ============================================================================
// cbr_ring_core.v  Core side of the ring stop: counters, injection
// ============================================================================

module cbr_ring_core (
  input              clk,
  input              rst_n,
  input              scan_en,

  // Events and free lines
  input  [4:0]       corrected_events,
  input  [4:0]       uncorrectable_events,
  input  [2:0]       lost_events,
  input              dropped_event,
  input  [9:0]       free_lines0,
  input  [9:0]       free_lines1,
  input  [9:0]       free_lines2,
  input  [9:0]       free_lines3,

  // Injection setting
  output reg         inject_armed,
  output reg [1:0]   inject_mode,
  output reg         inject_target,
  output reg [7:0]   inject_words,
  input              inject_taken,

  // Status copies to the ring
  output             status_valid,
  input              status_launch,
  output reg [179:0] status_held,

  // Writes from the ring
  input              write_load,
  input  [12:0]      write_held
);

  reg  [4:0]  corrected_step;
  reg  [4:0]  uncorrectable_step;
  reg  [2:0]  lost_step;
  reg         dropped_step;
  reg  [5:0]  settle_count;
  reg         write_valid;
  reg  [12:0] write_received;
  wire        counter_clear;
  wire        inject_write;
  wire [31:0] corrected_count;
  wire [31:0] uncorrectable_count;
  wire [31:0] lost_count;
  wire [31:0] dropped_count;
  wire        status_clk;

  // ==========================================================================
  // Event counters
  // ==========================================================================

  always @(posedge clk) begin
    if (!rst_n) begin
      corrected_step     <= 5'd0;
      uncorrectable_step <= 5'd0;
      lost_step          <= 3'd0;
      dropped_step       <= 1'b0;
    end else begin
      corrected_step     <= corrected_events;
      uncorrectable_step <= uncorrectable_events;
      lost_step          <= lost_events;
      dropped_step       <= dropped_event;
    end
  end

  assign counter_clear = write_valid & write_received[12];

  cbr_status_counter #(
    .STEP_WIDTH (5)
  ) u_corrected (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clear   (counter_clear),
    .step    (corrected_step),
    .count   (corrected_count)
  );

  cbr_status_counter #(
    .STEP_WIDTH (5)
  ) u_uncorrectable (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clear   (counter_clear),
    .step    (uncorrectable_step),
    .count   (uncorrectable_count)
  );

  cbr_status_counter #(
    .STEP_WIDTH (3)
  ) u_lost (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clear   (counter_clear),
    .step    (lost_step),
    .count   (lost_count)
  );

  cbr_status_counter #(
    .STEP_WIDTH (1)
  ) u_dropped (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clear   (counter_clear),
    .step    (dropped_step),
    .count   (dropped_count)
  );

  // ==========================================================================
  // Writes from the ring
  // ==========================================================================

  // Received write: bit 12 clear, bit 11 INJECT written, bits 10:0 INJECT
  always @(posedge clk) begin
    if (write_load)
      write_received <= write_held;
  end

  always @(posedge clk) begin
    if (!rst_n)
      write_valid <= 1'b0;
    else
      write_valid <= write_load;
  end

  assign inject_write = write_valid & write_received[11];

  // Injection setting
  // The taken input is high for every update accepted on the last edge, which
  // takes the armed injection if there is one. A write on that edge wins.
  always @(posedge clk) begin
    if (!rst_n) begin
      inject_armed  <= 1'b0;
      inject_mode   <= 2'd0;
      inject_target <= 1'b0;
      inject_words  <= 8'd0;
    end else if (inject_write) begin
      inject_armed  <= |write_received[1:0];
      inject_mode   <= write_received[1:0];
      inject_target <= write_received[2];
      inject_words  <= write_received[10:3];
    end else if (inject_taken) begin
      inject_armed  <= 1'b0;
    end
  end

  // ==========================================================================
  // Status copies to the ring
  // ==========================================================================

  // Hold off the first copy for 64 cycles after reset. A copy that the ring
  // saw requested before the reset may still be loading there, and the held
  // word must not change under it.
  always @(posedge clk) begin
    if (!rst_n)
      settle_count <= 6'd0;
    else if (!status_valid)
      settle_count <= settle_count + 6'd1;
  end

  assign status_valid = &settle_count;

  cbr_clock_gate u_status_gate (
    .clk       (clk),
    .enable    (status_launch),
    .scan_en   (scan_en),
    .gated_clk (status_clk)
  );

  always @(posedge status_clk) begin
    status_held <= {inject_armed,
                    inject_words,
                    inject_target,
                    inject_mode,
                    free_lines3,
                    free_lines2,
                    free_lines1,
                    free_lines0,
                    dropped_count,
                    lost_count,
                    uncorrectable_count,
                    corrected_count};
  end

endmodule
