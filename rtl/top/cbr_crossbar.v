// ============================================================================
// cbr_crossbar.v  Partition return buses to the two return ports
// ============================================================================

module cbr_crossbar (
  input              clk,
  input              rst_n,
  input              scan_en,

  // Partition return buses
  input  [3:0]       fr_valid,
  input  [3:0]       fr_port,
  input  [3:0]       fr_err,
  input  [2047:0]    fr_data,

  // Return ports
  output reg         fch0_ret_valid,
  output reg [511:0] fch0_ret_data,
  output reg         fch0_ret_err,
  output reg         fch1_ret_valid,
  output reg [511:0] fch1_ret_data,
  output reg         fch1_ret_err
);

  // Crossbar input registers
  reg [3:0]   in_valid;
  reg [3:0]   in_port;
  reg [3:0]   in_err;
  wire [511:0] in_data [0:3];

  genvar p;

  generate
    for (p = 0; p < 4; p = p + 1) begin : g_input
      wire        input_clk;
      reg  [511:0] data;

      cbr_clock_gate u_gate (
        .clk       (clk),
        .enable    (fr_valid[p]),
        .scan_en   (scan_en),
        .gated_clk (input_clk)
      );

      always @(posedge input_clk) begin
        data <= fr_data[p*512 +: 512];
      end

      assign in_data[p] = data;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n)
      in_valid <= 4'd0;
    else
      in_valid <= fr_valid;
    in_port <= fr_port;
    in_err  <= fr_err;
  end

  // Port selection, at most one partition per port in a cycle
  wire [3:0]   to_port0 = in_valid & ~in_port;
  wire [3:0]   to_port1 = in_valid & in_port;
  wire [511:0] data0 = ({512{to_port0[0]}} & in_data[0]) | ({512{to_port0[1]}} & in_data[1]) |
                       ({512{to_port0[2]}} & in_data[2]) | ({512{to_port0[3]}} & in_data[3]);
  wire [511:0] data1 = ({512{to_port1[0]}} & in_data[0]) | ({512{to_port1[1]}} & in_data[1]) |
                       ({512{to_port1[2]}} & in_data[2]) | ({512{to_port1[3]}} & in_data[3]);

  wire port0_clk;
  wire port1_clk;

  cbr_clock_gate u_port0_gate (
    .clk       (clk),
    .enable    (|to_port0),
    .scan_en   (scan_en),
    .gated_clk (port0_clk)
  );

  cbr_clock_gate u_port1_gate (
    .clk       (clk),
    .enable    (|to_port1),
    .scan_en   (scan_en),
    .gated_clk (port1_clk)
  );

  // Return port registers
  always @(posedge clk) begin
    if (!rst_n) begin
      fch0_ret_valid <= 1'b0;
      fch1_ret_valid <= 1'b0;
    end else begin
      fch0_ret_valid <= |to_port0;
      fch1_ret_valid <= |to_port1;
    end
  end

  always @(posedge port0_clk) begin
    fch0_ret_data <= data0;
    fch0_ret_err  <= |(to_port0 & in_err);
  end

  always @(posedge port1_clk) begin
    fch1_ret_data <= data1;
    fch1_ret_err  <= |(to_port1 & in_err);
  end

endmodule
