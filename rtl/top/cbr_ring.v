// ============================================================================
// cbr_ring.v  Register ring stop and its crossings to the core
// ============================================================================

module cbr_ring (
  // Ring domain
  input         ring_clk,
  input         ring_rst_n_pin,
  input         ring_in_valid,
  input         ring_in_write,
  input  [15:0] ring_in_addr,
  input  [31:0] ring_in_data,
  output        ring_out_valid,
  output        ring_out_write,
  output [15:0] ring_out_addr,
  output [31:0] ring_out_data,

  // Core domain
  input         clk,
  input         rst_n,
  input         scan_en,
  input  [4:0]  corrected_events,
  input  [4:0]  uncorrectable_events,
  input  [2:0]  lost_events,
  input         dropped_event,
  input  [9:0]  free_lines0,
  input  [9:0]  free_lines1,
  input  [9:0]  free_lines2,
  input  [9:0]  free_lines3,
  output        inject_armed,
  output [1:0]  inject_mode,
  output        inject_target,
  output [7:0]  inject_words,
  input         inject_taken
);

  wire         ring_rst_n;
  wire         ring_rst_n_core;
  wire         write_receive_rst_n;
  wire         status_valid;
  wire         status_launch;
  wire         status_load;
  wire [179:0] status_held;
  wire         write_valid;
  wire         write_launch;
  wire         write_load;
  wire [12:0]  write_held;

  // Ring reset
  cbr_reset_sync #(
    .STAGES (2)
  ) u_ring_reset_sync (
    .clk         (ring_clk),
    .reset_pin_n (ring_rst_n_pin),
    .rst_n       (ring_rst_n)
  );

  // Ring reset seen by the core. The core takes no write from the ring while
  // the ring reset pin is low, because until its own reset has acted the stop
  // runs on its power-up state, also before ring_clk starts, and may launch.
  cbr_reset_sync #(
    .STAGES (3)
  ) u_ring_reset_core_sync (
    .clk         (clk),
    .reset_pin_n (ring_rst_n_pin),
    .rst_n       (ring_rst_n_core)
  );

  assign write_receive_rst_n = rst_n & ring_rst_n_core;

  // Ring side
  cbr_ring_stop u_stop (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .core_rst_n     (rst_n),
    .status_load    (status_load),
    .status_held    (status_held),
    .write_valid    (write_valid),
    .write_launch   (write_launch),
    .write_held     (write_held)
  );

  // Core side
  cbr_ring_core u_core (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .corrected_events     (corrected_events),
    .uncorrectable_events (uncorrectable_events),
    .lost_events          (lost_events),
    .dropped_event        (dropped_event),
    .free_lines0          (free_lines0),
    .free_lines1          (free_lines1),
    .free_lines2          (free_lines2),
    .free_lines3          (free_lines3),
    .inject_armed         (inject_armed),
    .inject_mode          (inject_mode),
    .inject_target        (inject_target),
    .inject_words         (inject_words),
    .inject_taken         (inject_taken),
    .status_valid         (status_valid),
    .status_launch        (status_launch),
    .status_held          (status_held),
    .write_load           (write_load),
    .write_held           (write_held)
  );

  // Status copies, core to ring
  cbr_ring_handshake u_status_handshake (
    .source_clk    (clk),
    .source_rst_n  (rst_n),
    .source_valid  (status_valid),
    .source_launch (status_launch),
    .receive_clk   (ring_clk),
    .receive_rst_n (ring_rst_n),
    .receive_load  (status_load)
  );

  // Writes, ring to core
  cbr_ring_handshake u_write_handshake (
    .source_clk    (ring_clk),
    .source_rst_n  (ring_rst_n),
    .source_valid  (write_valid),
    .source_launch (write_launch),
    .receive_clk   (clk),
    .receive_rst_n (write_receive_rst_n),
    .receive_load  (write_load)
  );

endmodule
