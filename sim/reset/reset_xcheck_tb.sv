// ============================================================================
// reset_xcheck_tb.sv  Both resets of the top from an unknown start
// ============================================================================

`timescale 1ns/1ps

module reset_xcheck_tb;

  // Clocks and reset lengths of the interface specification, section 6
  localparam real CLK_HALF    = 0.37035;
  localparam real RING_HALF   = 5.0;
  localparam int  CORE_LOW    = 16;
  localparam int  RING_LOW    = 4;
  localparam int  READY_LIMIT = 64;

  // Power-up order: both resets low from time 0, the ring reset released here
  localparam real RING_RELEASE = 100.0;

  // Watch after each release, and limits of the traffic that follows
  localparam int  CORE_WATCH  = 900;
  localparam int  RING_WATCH  = 64;
  localparam int  BIND_LIMIT  = 400;
  localparam int  FETCH_LIMIT = 40;
  localparam int  RING_LIMIT  = 4;
  localparam int  RING_SETTLE = 4;
  localparam int  ALL_LIMIT   = 4000;

  // ==========================================================================
  // Ports, every input unknown at the start
  // ==========================================================================
  logic          clk = 1'b0;
  logic          ring_clk = 1'b0;
  logic          rst_n = 1'bx;
  logic          ring_rst_n = 1'bx;
  logic          scan_en = 1'b0;
  logic [39:0]   scan_in = 'x;
  wire  [39:0]   scan_out;

  logic          upd_valid = 1'bx;
  logic [2:0]    upd_slot = 'x;
  logic [5:0]    upd_line = 'x;
  logic [511:0]  upd_data = 'x;
  logic [63:0]   upd_be = 'x;
  wire           upd_ready;

  logic          drw_begin_valid = 1'bx;
  logic [5:0]    drw_begin_id = 'x;
  wire           drw_begin_ready;
  logic          drw_done_valid = 1'bx;
  logic [5:0]    drw_done_id = 'x;
  wire           drw_bind_valid;
  wire  [5:0]    drw_bind_id;
  wire  [55:0]   drw_bind_version;

  logic          fch0_req_valid = 1'bx;
  logic [6:0]    fch0_req_version = 'x;
  logic [5:0]    fch0_req_line = 'x;
  wire           fch0_req_ready;
  wire           fch0_ret_valid;
  wire  [511:0]  fch0_ret_data;
  wire           fch0_ret_err;

  logic          fch1_req_valid = 1'bx;
  logic [6:0]    fch1_req_version = 'x;
  logic [5:0]    fch1_req_line = 'x;
  wire           fch1_req_ready;
  wire           fch1_ret_valid;
  wire  [511:0]  fch1_ret_data;
  wire           fch1_ret_err;

  logic          ring_in_valid = 1'bx;
  logic          ring_in_write = 1'bx;
  logic [15:0]   ring_in_addr = 'x;
  logic [31:0]   ring_in_data = 'x;
  wire           ring_out_valid;
  wire           ring_out_write;
  wire  [15:0]   ring_out_addr;
  wire  [31:0]   ring_out_data;

  cbr_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .upd_valid        (upd_valid),
    .upd_slot         (upd_slot),
    .upd_line         (upd_line),
    .upd_data         (upd_data),
    .upd_be           (upd_be),
    .upd_ready        (upd_ready),
    .drw_begin_valid  (drw_begin_valid),
    .drw_begin_id     (drw_begin_id),
    .drw_begin_ready  (drw_begin_ready),
    .drw_done_valid   (drw_done_valid),
    .drw_done_id      (drw_done_id),
    .drw_bind_valid   (drw_bind_valid),
    .drw_bind_id      (drw_bind_id),
    .drw_bind_version (drw_bind_version),
    .fch0_req_valid   (fch0_req_valid),
    .fch0_req_version (fch0_req_version),
    .fch0_req_line    (fch0_req_line),
    .fch0_req_ready   (fch0_req_ready),
    .fch0_ret_valid   (fch0_ret_valid),
    .fch0_ret_data    (fch0_ret_data),
    .fch0_ret_err     (fch0_ret_err),
    .fch1_req_valid   (fch1_req_valid),
    .fch1_req_version (fch1_req_version),
    .fch1_req_line    (fch1_req_line),
    .fch1_req_ready   (fch1_req_ready),
    .fch1_ret_valid   (fch1_ret_valid),
    .fch1_ret_data    (fch1_ret_data),
    .fch1_ret_err     (fch1_ret_err),
    .ring_in_valid    (ring_in_valid),
    .ring_in_write    (ring_in_write),
    .ring_in_addr     (ring_in_addr),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_write   (ring_out_write),
    .ring_out_addr    (ring_out_addr),
    .ring_out_data    (ring_out_data)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // The ring clock starts at a phase that the seed picks, or with
  // +power_up_ring_start at the given time in the power-up order
  real ring_start;
  bit  power_up = $test$plusargs("power_up_ring_start");

  always #(CLK_HALF) clk = ~clk;

  initial begin
    if (!$value$plusargs("power_up_ring_start=%f", ring_start))
      ring_start = $urandom_range(0, 9999) / 1000.0;
    #(ring_start);
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Verdicts
  // ==========================================================================
  int failures = 0;

  // The first twenty failures are told, the rest only counted
  task automatic fail(input string text);
    failures++;
    if (failures <= 20)
      $error("RESET_X FAIL %s at %0.3f ns", text, $realtime);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  // Each reset is asserted after a number of its clock's edges that the seed picks,
  // and is held for exactly its minimum length. In the power-up order both are low
  // from time 0, and the ring reset is held until RING_RELEASE. Valids go low with the
  // reset; data stays unknown throughout.
  bit core_released = 0;
  bit ring_released = 0;
  int core_delay;
  int ring_delay;

  initial begin
    core_delay = power_up ? 0 : $urandom_range(2, 60);
    repeat (core_delay) @(posedge clk);
    if (!power_up)
      @(negedge clk);
    rst_n = 1'b0;
    upd_valid = 1'b0;
    drw_begin_valid = 1'b0;
    drw_done_valid = 1'b0;
    fch0_req_valid = 1'b0;
    fch1_req_valid = 1'b0;
    repeat (CORE_LOW) @(posedge clk);
    @(negedge clk);

    // Readies and outputs of the core after the last edge in reset
    if ({upd_ready, drw_begin_ready, fch0_req_ready, fch1_req_ready} !== 4'b0000)
      fail($sformatf("readies %b%b%b%b at the end of the core reset, where all must be low",
                     upd_ready, drw_begin_ready, fch0_req_ready, fch1_req_ready));
    if ({drw_bind_valid, fch0_ret_valid, fch1_ret_valid} !== 3'b000)
      fail($sformatf("bind and return valids %b%b%b in the core reset", drw_bind_valid, fch0_ret_valid, fch1_ret_valid));
    rst_n = 1'b1;
    core_released = 1;
  end

  initial begin
    ring_delay = power_up ? 0 : $urandom_range(1, 6);
    repeat (ring_delay) @(posedge ring_clk);
    if (!power_up)
      @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    if (power_up) begin
      #(RING_RELEASE);
    end else begin
      repeat (RING_LOW) @(posedge ring_clk);
      @(negedge ring_clk);
    end
    if (ring_out_valid !== 1'b0)
      fail($sformatf("ring_out_valid %b at the end of the ring reset", ring_out_valid));
    ring_rst_n = 1'b1;
    ring_released = 1;
  end

  // ==========================================================================
  // Monitors
  // ==========================================================================
  // Outputs are sampled in the middle of each cycle of their clock, from the release
  // of their reset on. Data buses count only while their valid is high.
  int core_cycles = 0;
  int ring_cycles = 0;
  int ready_cycle = -1;

  always @(negedge clk) begin
    if (core_released && core_cycles < CORE_WATCH) begin
      core_cycles++;
      if ($isunknown({upd_ready, drw_begin_ready, drw_bind_valid, fch0_req_ready, fch1_req_ready,
                      fch0_ret_valid, fch1_ret_valid}))
        fail($sformatf("control output unknown %0d cycles after the core reset: %s", core_cycles,
                       $sformatf("upd_ready %b drw_begin_ready %b drw_bind_valid %b fch_req_ready %b%b fch_ret_valid %b%b",
                                 upd_ready, drw_begin_ready, drw_bind_valid, fch0_req_ready, fch1_req_ready,
                                 fch0_ret_valid, fch1_ret_valid)));
      if ($isunknown(scan_out))
        fail($sformatf("scan_out %h unknown %0d cycles after the core reset", scan_out, core_cycles));
      if (drw_bind_valid === 1'b1 && $isunknown({drw_bind_id, drw_bind_version}))
        fail($sformatf("bind id %h or versions %h unknown", drw_bind_id, drw_bind_version));
      if (fch0_ret_valid === 1'b1 && ($isunknown(fch0_ret_err) || $isunknown(fch0_ret_data)))
        fail($sformatf("fch0 return error flag %b or data unknown", fch0_ret_err));
      if (fch1_ret_valid === 1'b1 && ($isunknown(fch1_ret_err) || $isunknown(fch1_ret_data)))
        fail($sformatf("fch1 return error flag %b or data unknown", fch1_ret_err));
      if (ready_cycle < 0 && {upd_ready, drw_begin_ready, fch0_req_ready, fch1_req_ready} === 4'b1111)
        ready_cycle = core_cycles;
      if (ready_cycle < 0 && core_cycles == READY_LIMIT)
        fail($sformatf("readies %b%b%b%b not all high %0d cycles after the core reset",
                       upd_ready, drw_begin_ready, fch0_req_ready, fch1_req_ready, READY_LIMIT));
    end
  end

  // In the power-up order no write is sent on the ring, so the core must load none
  // from its crossing. The simulator takes an unknown if-condition as false, which
  // leaves the injection setting known under an unknown load, so the load itself
  // is watched from the end of the core reset on.
  always @(negedge clk) begin
    if (power_up && core_released && core_cycles < CORE_WATCH && dut.u_ring.write_load !== 1'b0)
      fail($sformatf("core loads a write from the ring (load %b) %0d cycles after the core reset, with none sent",
                     dut.u_ring.write_load, core_cycles));
  end

  always @(negedge ring_clk) begin
    if (ring_released && ring_cycles < RING_WATCH) begin
      ring_cycles++;
      if ($isunknown(ring_out_valid))
        fail($sformatf("ring_out_valid unknown %0d ring cycles after the ring reset", ring_cycles));
      if (ring_out_valid === 1'b1 && $isunknown({ring_out_write, ring_out_addr, ring_out_data}))
        fail($sformatf("ring message unknown: write %b addr %h data %h", ring_out_write, ring_out_addr, ring_out_data));
    end
  end

  // ==========================================================================
  // Traffic after the resets
  // ==========================================================================
  // One update writes line 1 of slot 0 whole. One draw then binds the eight versions,
  // fetches line 0 of slot 0's version on port 0 and line 1 on port 1, and ends. A line
  // never written returns zeros, and the written line returns clean, since no
  // injection was armed. Inputs change in the middle of a cycle, and a transfer is the
  // next rising edge with the ready high.
  localparam logic [511:0] UPDATE_DATA = {16{32'hC3A5_0F69}};

  int binds = 0;
  int returns = 0;
  int updates = 0;

  task automatic fetch(input int port, input logic [6:0] version, input logic [5:0] line,
                       input logic [512:0] expected);
    int waited;
    @(negedge clk);
    if (port == 0) begin
      fch0_req_valid = 1'b1;
      fch0_req_version = version;
      fch0_req_line = line;
    end else begin
      fch1_req_valid = 1'b1;
      fch1_req_version = version;
      fch1_req_line = line;
    end
    waited = 0;
    while ((port == 0 ? fch0_req_ready : fch1_req_ready) !== 1'b1 && waited < FETCH_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    @(negedge clk);
    fch0_req_valid = 1'b0;
    fch1_req_valid = 1'b0;
    fch0_req_version = 'x;
    fch1_req_version = 'x;
    fch0_req_line = 'x;
    fch1_req_line = 'x;
    while ((port == 0 ? fch0_ret_valid : fch1_ret_valid) !== 1'b1 && waited < FETCH_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (waited == FETCH_LIMIT) begin
      fail($sformatf("no return on fch%0d", port));
    end else begin
      returns++;
      if ((port == 0 ? {fch0_ret_err, fch0_ret_data} : {fch1_ret_err, fch1_ret_data}) !== expected)
        fail($sformatf("fch%0d return of line %0d is error flag %b data %h, expected %b %h", port, line,
                       port == 0 ? fch0_ret_err : fch1_ret_err, port == 0 ? fch0_ret_data : fch1_ret_data,
                       expected[512], expected[511:0]));
    end
  endtask

  initial begin : core_traffic
    logic [55:0] bound;
    int          waited;
    wait (core_released && ready_cycle > 0);

    // First update after the readys
    @(negedge clk);
    upd_valid = 1'b1;
    upd_slot = 3'd0;
    upd_line = 6'd1;
    upd_data = UPDATE_DATA;
    upd_be = '1;
    waited = 0;
    while (upd_ready !== 1'b1 && waited < FETCH_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    @(negedge clk);
    upd_valid = 1'b0;
    upd_slot = 'x;
    upd_line = 'x;
    upd_data = 'x;
    upd_be = 'x;
    if (waited == FETCH_LIMIT)
      fail("update after the core reset not taken");
    else
      updates++;

    // Draw over the written slot
    drw_begin_valid = 1'b1;
    drw_begin_id = 6'd5;
    while (drw_begin_ready !== 1'b1)
      @(negedge clk);
    @(negedge clk);
    drw_begin_valid = 1'b0;
    drw_begin_id = 'x;
    waited = 0;
    while (drw_bind_valid !== 1'b1 && waited < BIND_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (waited == BIND_LIMIT) begin
      fail("no bind for the draw begun after the core reset");
    end else begin
      binds++;
      bound = drw_bind_version;
      if (drw_bind_id !== 6'd5)
        fail($sformatf("bind id %h for begin 5", drw_bind_id));
      fetch(0, bound[6:0], 6'd0, 513'd0);
      fetch(1, bound[6:0], 6'd1, {1'b0, UPDATE_DATA});
    end
    @(negedge clk);
    drw_done_valid = 1'b1;
    drw_done_id = 6'd5;
    @(negedge clk);
    drw_done_valid = 1'b0;
    drw_done_id = 'x;
  end

  // Reads of STATUS and a counter as soon as the stop has left its reset, which it does
  // some ring edges after the pin, before a status copy is due; then of ID, STATUS and
  // INJECT once the copies run. No injection may then be armed or set, since none was
  // written. Each read is a message of one ring cycle.
  int ring_answers = 0;

  task automatic ring_read(input logic [15:0] address, output logic [31:0] data);
    int waited;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_write = 1'b0;
    ring_in_addr = address;
    ring_in_data = 32'd0;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_write = 1'bx;
    ring_in_addr = 'x;
    ring_in_data = 'x;
    waited = 0;
    while (!(ring_out_valid === 1'b1 && ring_out_addr === address) && waited < RING_LIMIT) begin
      @(negedge ring_clk);
      waited++;
    end
    data = ring_out_data;
    if (waited == RING_LIMIT)
      fail($sformatf("no ring answer to the read of %h", address));
    else
      ring_answers++;
  endtask

  initial begin : ring_traffic
    logic [31:0] data;
    wait (ring_released);
    repeat (RING_SETTLE) @(posedge ring_clk);
    ring_read(16'h0C01, data);
    ring_read(16'h0C02, data);
    repeat (20) @(posedge ring_clk);
    ring_read(16'h0C00, data);
    if (data !== 32'h43425201)
      fail($sformatf("ID reads %h", data));
    ring_read(16'h0C01, data);
    if (data !== 32'd0)
      fail($sformatf("STATUS reads %h once the copies run, where core_reset and inject_armed must be 0", data));
    ring_read(16'h0C08, data);
    if (data !== 32'd0)
      fail($sformatf("INJECT reads %h with no write to it", data));
  end

  // ==========================================================================
  // End
  // ==========================================================================
  initial begin
    fork
      wait (core_cycles == CORE_WATCH && ring_cycles == RING_WATCH);
      begin
        repeat (ALL_LIMIT) @(posedge clk);
        fail($sformatf("watch not complete after %0d cycles: %0d core, %0d ring", ALL_LIMIT, core_cycles, ring_cycles));
      end
    join_any
    if (updates != 1 || binds != 1 || returns != 2 || ring_answers != 5)
      fail($sformatf("traffic after the resets incomplete: %0d updates, %0d binds, %0d returns, %0d ring answers",
                     updates, binds, returns, ring_answers));
    if (failures == 0 && power_up)
      $display("RESET_X PASS: %s, %s",
               $sformatf("both resets from time 0, core reset of %0d cycles, ring reset released at %0.1f ns, ring clock from %0.3f ns",
                         CORE_LOW, RING_RELEASE, ring_start),
               $sformatf("%0d core and %0d ring cycles checked, readies high %0d cycles after the core reset",
                         core_cycles, ring_cycles, ready_cycle));
    else if (failures == 0)
      $display("RESET_X PASS: %s, %s",
               $sformatf("core reset of %0d cycles after %0d, ring reset of %0d ring cycles after %0d, ring clock %0.3f ns late",
                         CORE_LOW, core_delay, RING_LOW, ring_delay, ring_start),
               $sformatf("%0d core and %0d ring cycles checked, readies high %0d cycles after the core reset",
                         core_cycles, ring_cycles, ready_cycle));
    else
      $error("RESET_X FAIL: %0d failures", failures);
    $finish;
  end

endmodule
