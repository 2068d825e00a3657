// ============================================================================
// cbr_ring_stop.v  Ring domain: message stage, registers, status copies
// ============================================================================

module cbr_ring_stop (
  input             ring_clk,
  input             ring_rst_n,
  input             scan_en,

  // Ring messages
  input             ring_in_valid,
  input             ring_in_write,
  input      [15:0] ring_in_addr,
  input      [31:0] ring_in_data,
  output reg        ring_out_valid,
  output reg        ring_out_write,
  output reg [15:0] ring_out_addr,
  output reg [31:0] ring_out_data,

  // Core reset, still in the core domain
  input             core_rst_n,

  // Status copies from the core
  input             status_load,
  input     [179:0] status_held,

  // Writes to the core
  output            write_valid,
  input             write_launch,
  output reg [12:0] write_held
);

  // Register addresses
  localparam [11:0] STOP_PAGE          = 12'h0C0;
  localparam [3:0]  ID_ADDR            = 4'h0;
  localparam [3:0]  STATUS_ADDR        = 4'h1;
  localparam [3:0]  CORRECTED_ADDR     = 4'h2;
  localparam [3:0]  UNCORRECTABLE_ADDR = 4'h3;
  localparam [3:0]  LOST_ADDR          = 4'h4;
  localparam [3:0]  DROPPED_ADDR       = 4'h5;
  localparam [3:0]  FREE01_ADDR        = 4'h6;
  localparam [3:0]  FREE23_ADDR        = 4'h7;
  localparam [3:0]  INJECT_ADDR        = 4'h8;
  localparam [3:0]  CONTROL_ADDR       = 4'h9;
  localparam [31:0] ID_VALUE           = 32'h4342_5201;

  reg  [179:0] status_copy;
  reg  [10:0]  inject_pending;
  reg          inject_write_pending;
  reg          clear_pending;
  reg  [31:0]  copy_value;
  wire [31:0]  read_value;
  wire         core_rst_n_seen;
  wire         core_in_reset;
  wire         id_read;
  wire         status_read;
  wire         stop_hit;
  wire         read_hit;
  wire         write_hit;
  wire         inject_write;
  wire         clear_write;
  wire         status_clear;
  wire         status_clk;

  // ==========================================================================
  // Core reset seen from the ring
  // ==========================================================================

  cbr_sync #(
    .STAGES (2),
    .WIDTH  (1)
  ) u_core_reset_sync (
    .clk (ring_clk),
    .d   (core_rst_n),
    .q   (core_rst_n_seen)
  );

  assign core_in_reset = ~core_rst_n_seen;

  // ==========================================================================
  // Decode
  // ==========================================================================

  assign stop_hit  = ring_in_addr[15:4] == STOP_PAGE;
  assign read_hit  = ring_in_valid & ~ring_in_write & stop_hit;
  assign write_hit = ring_in_valid & ring_in_write & stop_hit;

  assign inject_write = write_hit & (ring_in_addr[3:0] == INJECT_ADDR);
  assign clear_write  = write_hit & (ring_in_addr[3:0] == CONTROL_ADDR) & ring_in_data[0];

  // Copies by address
  always @(*) begin
    case (ring_in_addr[3:0])
      STATUS_ADDR:        copy_value = {30'd0, status_copy[179], 1'b0};
      CORRECTED_ADDR:     copy_value = status_copy[31:0];
      UNCORRECTABLE_ADDR: copy_value = status_copy[63:32];
      LOST_ADDR:          copy_value = status_copy[95:64];
      DROPPED_ADDR:       copy_value = status_copy[127:96];
      FREE01_ADDR:        copy_value = {6'd0, status_copy[147:138], 6'd0, status_copy[137:128]};
      FREE23_ADDR:        copy_value = {6'd0, status_copy[167:158], 6'd0, status_copy[157:148]};
      INJECT_ADDR:        copy_value = {21'd0, status_copy[178:168]};
      default:            copy_value = 32'd0;
    endcase
  end

  // Register read. Copies read zero while the core is seen in reset, also in
  // the first such ring cycle, before the copy register has been cleared.
  assign id_read     = ring_in_addr[3:0] == ID_ADDR;
  assign status_read = ring_in_addr[3:0] == STATUS_ADDR;

  assign read_value = (id_read ? ID_VALUE : 32'd0)
                    | (core_in_reset ? 32'd0 : copy_value)
                    | {31'd0, status_read & core_in_reset};

  // ==========================================================================
  // Message stage
  // ==========================================================================

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_write <= 1'b0;
      ring_out_addr  <= 16'd0;
      ring_out_data  <= 32'd0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_write <= ring_in_write;
      ring_out_addr  <= ring_in_addr;
      ring_out_data  <= read_hit ? read_value : ring_in_data;
    end
  end

  // ==========================================================================
  // Writes to the core
  // ==========================================================================

  // Pending writes, merged until launched. Writes are dropped while the core
  // is seen in reset, since the core would forget them.
  always @(posedge ring_clk) begin
    if (inject_write)
      inject_pending <= ring_in_data[10:0];
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n || core_in_reset) begin
      inject_write_pending <= 1'b0;
      clear_pending        <= 1'b0;
    end else begin
      inject_write_pending <= inject_write | (inject_write_pending & ~write_launch);
      clear_pending        <= clear_write | (clear_pending & ~write_launch);
    end
  end

  assign write_valid = (inject_write_pending | clear_pending) & ring_rst_n & ~core_in_reset;

  // No reset, so a ring reset never changes a word that the core may be
  // loading. The core loads it only on a request seen after its launch.
  always @(posedge ring_clk) begin
    if (write_launch)
      write_held <= {clear_pending, inject_write_pending, inject_pending};
  end

  // ==========================================================================
  // Status copies
  // ==========================================================================

  // Cleared by a ring reset and while the core is seen in reset, so that no
  // copy taken before a core reset is read after it
  assign status_clear = ~ring_rst_n | core_in_reset;

  cbr_clock_gate u_status_gate (
    .clk       (ring_clk),
    .enable    (status_load | status_clear),
    .scan_en   (scan_en),
    .gated_clk (status_clk)
  );

  always @(posedge status_clk) begin
    if (status_clear)
      status_copy <= 180'd0;
    else
      status_copy <= status_held;
  end

endmodule
