// ============================================================================
// cbr_map_bank.v  One map bank: word writes, increments, port
// ============================================================================

module cbr_map_bank #(
  parameter BANK       = 0,
  parameter WAIT_LIMIT = 3
) (
  input            clk,
  input            rst_n,
  input            scan_en,

  // Slot state of this bank's lines, word i = {slot, half}
  input  [15:0]    dirty,
  output [15:0]    dirty_clear,
  input  [63:0]    pending,
  input  [639:0]   entries,
  input  [55:0]    slot_versions,
  input  [7:0]     version_renewed,
  output [7:0]     busy_slots,
  output [7:0]     old_slots,
  output [15:0]    read_next,

  // Update in the issue stage, whose word is written ahead when the bank is idle
  input            stage_fresh,
  input  [2:0]     stage_slot,
  input  [5:0]     stage_line,

  // Injected check error for the next write of one word
  input            inject_valid,
  input  [2:0]     inject_slot,
  input  [5:0]     inject_line,
  input  [5:0]     inject_check,
  output           inject_consume,

  // Update of the last edge, whose line's increment is no longer pending
  input            cancel_valid,
  input  [2:0]     cancel_slot,
  input  [5:0]     cancel_line,

  // Increments
  output           increment_valid,
  output [8:0]     increment_line,
  input            increment_take,
  output           pending_clear_valid,
  output [2:0]     pending_clear_slot,
  output [5:0]     pending_clear_line,

  // Port
  input            fetch_hit,
  input  [7:0]     fetch_address,
  input            retire_request,
  input  [7:0]     retire_address,
  output           retire_grant,
  output           reserved,
  output [63:0]    rdata
);

  localparam [2:0] BANK_BITS = BANK;

  function [3:0] first_of_sixteen;
    input [15:0] bits;
    integer position;
    begin
      first_of_sixteen = 4'd0;
      for (position = 15; position >= 0; position = position - 1)
        if (bits[position])
          first_of_sixteen = position[3:0];
    end
  endfunction

  function [1:0] first_of_four;
    input [3:0] bits;
    begin
      if (bits[0])
        first_of_four = 2'd0;
      else if (bits[1])
        first_of_four = 2'd1;
      else if (bits[2])
        first_of_four = 2'd2;
      else if (bits[3])
        first_of_four = 2'd3;
      else
        first_of_four = 2'd0;
    end
  endfunction

  // Entry j and pending bits of the selected word, an AND-OR on the one-hot
  // selection
  function [9:0] read_entry;
    input [15:0] onehot;
    input integer entry;
    integer position;
    begin
      read_entry = 10'd0;
      for (position = 0; position < 16; position = position + 1)
        read_entry = read_entry | ({10{onehot[position]}} & entries[(position*4 + entry)*10 +: 10]);
    end
  endfunction

  function [3:0] read_pending;
    input [15:0] onehot;
    integer position;
    begin
      read_pending = 4'd0;
      for (position = 0; position < 16; position = position + 1)
        read_pending = read_pending | ({4{onehot[position]}} & pending[position*4 +: 4]);
    end
  endfunction

  // Selection state
  reg        select_valid;
  reg [3:0]  select_word;
  reg [15:0] select_onehot;
  reg        select_write;
  reg        select_increment;

  // Write register
  reg        write_valid;
  reg        write_old;
  reg [2:0]  write_slot;
  reg [7:0]  write_address;
  reg [39:0] write_data;
  reg [23:0] write_flip;
  reg [1:0]  write_wait;
  reg        write_urgent;

  // Increment buffer
  reg [2:0]  buffer_slot;
  reg        buffer_half;
  reg [35:0] buffer_line;
  reg [3:0]  buffer_mask;

  reg [1:0]  retire_wait;
  reg        retire_urgent;

  genvar j;
  genvar w;

  // Word selection
  // The pick is kept one-hot for the flags and clears, and encoded only for
  // the word register.
  wire [15:0] pending_word;

  generate
    for (w = 0; w < 16; w = w + 1) begin : g_word
      assign pending_word[w] = |pending[w*4 +: 4];
    end
  endgenerate

  wire        buffer_empty    = buffer_mask == 4'd0;
  wire [15:0] write_candidate = dirty & {16{~write_valid & ~select_valid}};
  wire [15:0] count_candidate = pending_word & {16{buffer_empty & ~select_valid}};

  // The word of a fresh update in the issue stage is picked in the cycle that
  // the update goes, so that it is read on the next edge with the update in it.
  // A new version taken on that edge then finds the word already read with the
  // present version's address. The pick waits for any other dirty word.
  wire [3:0]  stage_word      = {stage_slot, stage_line[5]};
  wire [15:0] stage_onehot    = 16'd1 << stage_word;
  wire        stage_pick      = stage_fresh & (stage_line[2:0] == BANK_BITS) & ~write_valid & ~select_valid &
                                ~(|(dirty & ~stage_onehot));

  wire        pick_write      = stage_pick | (|write_candidate);
  wire [15:0] candidate       = pick_write ? write_candidate : count_candidate;
  wire        select          = stage_pick | (|candidate);
  wire [15:0] write_first     = write_candidate & ~(write_candidate - 16'd1);
  wire [15:0] count_first     = count_candidate & ~(count_candidate - 16'd1);
  wire [15:0] pick_onehot     = stage_pick ? stage_onehot : (pick_write ? write_first : count_first);
  // A count pick always has increments pending, so only a write pick looks
  // up its word's flags.
  wire        pick_pending    = pick_write ? |(pick_onehot & pending_word) : |count_candidate;
  wire [3:0]  pick            = stage_pick ? stage_word : first_of_sixteen(candidate);

  // A word is clean once it has been read, so an update on the edge of its
  // pick is in the word as written.
  assign dirty_clear = (select_valid & select_write) ? select_onehot : 16'd0;
  assign read_next   = (select & pick_write) ? pick_onehot : 16'd0;

  // Map injection, matched as the word is read
  wire [15:0] inject_onehot = 16'd1 << {inject_slot, inject_line[5]};
  wire        select_flip   = select_valid & select_write & inject_valid & (|(select_onehot & inject_onehot)) &
                              (inject_line[2:0] == BANK_BITS);

  assign inject_consume = select_flip;

  always @(posedge clk) begin
    if (!rst_n)
      select_valid <= 1'b0;
    else
      select_valid <= select;
    if (select) begin
      select_word      <= pick;
      select_onehot    <= pick_onehot;
      select_write     <= pick_write;
      select_increment <= buffer_empty & pick_pending;
    end
  end

  // Word read from the slot registers
  // Invalid entries are written as all zeros, whatever their line field holds.
  wire [2:0]  select_slot = select_word[3:1];
  wire [39:0] word;
  wire [23:0] word_flip;
  wire [63:0] write_word;
  wire [35:0] word_line;
  wire [3:0]  word_pending = read_pending(select_onehot);

  generate
    for (j = 0; j < 4; j = j + 1) begin : g_entry
      wire [9:0] raw;
      wire [5:0] check;

      assign raw = read_entry(select_onehot, j);

      assign word[j*10 +: 10]     = raw[9] ? raw : 10'd0;
      assign word_flip[j*6 +: 6]  = (select_flip & (inject_line[4:3] == j)) ? inject_check : 6'd0;
      assign word_line[j*9 +: 9]  = raw[8:0];

      // The check bits are encoded after the register, at the SRAM's input
      cbr_ecc16_encode u_encode (
        .data  (write_data[j*10 +: 10]),
        .check (check)
      );

      assign write_word[j*16 +: 16] = {check ^ write_flip[j*6 +: 6], write_data[j*10 +: 10]};
    end
  endgenerate

  wire write_clk;

  cbr_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (select_valid & select_write),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always @(posedge write_clk) begin
    write_slot    <= select_slot;
    write_address <= {slot_versions[select_slot*7 +: 7], select_word[0]};
    write_data    <= word;
    write_flip    <= word_flip;
  end

  // Port
  wire write_go  = write_valid & ~fetch_hit & ~(retire_request & retire_urgent & ~write_urgent);
  wire retire_go = retire_request & ~fetch_hit & ~write_go;

  // A word read before its slot took a new version belongs to the version
  // superseded then, which stays unbound until the word is written.
  wire write_superseded = write_old | version_renewed[write_slot];

  always @(posedge clk) begin
    if (!rst_n) begin
      write_valid   <= 1'b0;
      write_old     <= 1'b0;
      write_wait    <= 2'd0;
      write_urgent  <= 1'b0;
      retire_wait   <= 2'd0;
      retire_urgent <= 1'b0;
    end else begin
      write_valid   <= (select_valid & select_write) | (write_valid & ~write_go);
      write_old     <= ~(select_valid & select_write) & write_valid & ~write_go & write_superseded;
      write_wait    <= (write_valid & ~write_go) ? (write_wait + {1'b0, write_wait != WAIT_LIMIT}) : 2'd0;
      write_urgent  <= write_valid & ~write_go & (write_wait >= WAIT_LIMIT - 1);
      retire_wait   <= (retire_request & ~retire_go) ? (retire_wait + {1'b0, retire_wait != WAIT_LIMIT}) : 2'd0;
      retire_urgent <= retire_request & ~retire_go & (retire_wait >= WAIT_LIMIT - 1);
    end
  end

  assign reserved     = write_urgent | retire_urgent;
  assign retire_grant = retire_go;

  cbr_sram_256x64 u_sram (
    .clk   (clk),
    .ce    (fetch_hit | write_go | retire_go),
    .we    (write_go),
    .addr  (fetch_hit ? fetch_address : (write_go ? write_address : retire_address)),
    .wdata (write_word),
    .rdata (rdata)
  );

  // Increment buffer
  // The buffer keeps its own copy of the word's pending bits, loaded with the
  // word and cleared by the update of the last edge, so the increment path
  // starts at local registers. An update on the edge of a take sees it sent.
  wire       cancel_word = cancel_valid & (cancel_slot == buffer_slot) & (cancel_line[5] == buffer_half) &
                           (cancel_line[2:0] == BANK_BITS);
  wire [3:0] cancelled   = cancel_word ? (4'd1 << cancel_line[4:3]) : 4'd0;
  wire [3:0] buffer_live = buffer_mask & ~cancelled;
  wire [1:0] send_entry = first_of_four(buffer_live);

  assign increment_valid     = |buffer_live;
  assign increment_line      = buffer_line[send_entry*9 +: 9];
  assign pending_clear_valid = increment_take;
  assign pending_clear_slot  = buffer_slot;
  assign pending_clear_line  = {buffer_half, send_entry, BANK_BITS};

  wire buffer_load = select_valid & select_increment;
  wire buffer_clk;

  cbr_clock_gate u_buffer_gate (
    .clk       (clk),
    .enable    (buffer_load),
    .scan_en   (scan_en),
    .gated_clk (buffer_clk)
  );

  always @(posedge buffer_clk) begin
    buffer_slot <= select_slot;
    buffer_half <= select_word[0];
    buffer_line <= word_line;
  end

  always @(posedge clk) begin
    if (!rst_n)
      buffer_mask <= 4'd0;
    else if (buffer_load)
      buffer_mask <= word_pending;
    else
      buffer_mask <= buffer_live & ~(increment_take ? (4'd1 << send_entry) : 4'd0);
  end

  // Slots with a word on its way to the map, and with one of a superseded version
  generate
    for (w = 0; w < 8; w = w + 1) begin : g_busy
      assign busy_slots[w] = (select_valid & select_write & (select_slot == w)) |
                             (write_valid & (write_slot == w));
      assign old_slots[w]  = write_valid & write_superseded & (write_slot == w);
    end
  endgenerate

  // ==========================================================================
  // Assertions
  // ==========================================================================
`ifndef SYNTHESIS
  // Checks start once the reset has been low for eight edges. From a random
  // start the reset copies can read low for a few edges before the pin's
  // reset reaches them, while other registers still hold random values.
  reg       checked;
  reg [3:0] low_edges;

  initial checked = 1'b0;
  initial low_edges = 4'd0;

  always @(posedge clk) begin
    if (rst_n !== 1'b0)
      low_edges <= 4'd0;
    else if (low_edges != 4'd8)
      low_edges <= low_edges + 4'd1;
    if (low_edges == 4'd8)
      checked <= 1'b1;
  end

  // Background word writes and retire reads have a bounded wait
  integer write_held;
  integer retire_held;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_held  <= 0;
      retire_held <= 0;
    end else begin
      write_held  <= (write_valid & ~write_go) ? write_held + 1 : 0;
      retire_held <= (retire_request & ~retire_go) ? retire_held + 1 : 0;
    end
  end

  bounded_write_wait: assert property (@(posedge clk) disable iff (!rst_n || !checked)
    write_held < 4 * WAIT_LIMIT && retire_held < 4 * WAIT_LIMIT)
    else $error("map bank %0d: a word write or retire read waited %0d cycles", BANK, write_held);
`endif

endmodule
