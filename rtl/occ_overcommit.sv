// Overcommit control: filters the queue depth of accepted headers and maps it to the degree.
// The filter moves F by ((depth << 4) - F) >>> k for every accepted header and keeps four
// fraction bits. The degree is 8 less the number of thresholds that F[15:4] has reached,
// and it reaches the scheduler four edges after the header's intake edge.
module occ_overcommit
  import occ_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     sample_valid,
  input  logic [DEPTH_W-1:0]       sample_depth,
  input  logic [2:0]               filter_shift,
  input  logic [6:0][DEPTH_W-1:0]  thresholds,
  output logic [DEPTH_W-1:0]       filtered_depth,
  output logic [3:0]               degree
);

  localparam int FILTER_W = DEPTH_W + 4;

  logic [FILTER_W-1:0]        filtered;
  logic signed [FILTER_W:0]   error;
  logic [FILTER_W-1:0]        step;
  logic [6:0]                 reached;
  logic [3:0]                 reached_count;
  logic [3:0]                 degree_next;

  // filter; F stays between its old value and the sample, so 16 bits hold it
  assign error = {1'b0, sample_depth, 4'b0000} - {1'b0, filtered};

  assign step = FILTER_W'(error >>> filter_shift);

  always_ff @(posedge clk) begin
    if (rst) begin
      filtered <= '0;
    end else if (sample_valid) begin
      filtered <= filtered + step;
    end
  end

  assign filtered_depth = filtered[FILTER_W-1:4];

  // thresholds reached
  always_ff @(posedge clk) begin
    if (rst) begin
      reached <= '0;
    end else begin
      for (int level = 0; level < 7; level++) begin
        reached[level] <= filtered_depth >= thresholds[level];
      end
    end
  end

  // degree
  always_comb begin
    reached_count = '0;
    for (int level = 0; level < 7; level++) begin
      reached_count = reached_count + 4'(reached[level]);
    end
  end

  // The last register only delays the degree by one edge, so that the
  // scheduler sees the degree after header t in the cycle after edge t + 4.
  always_ff @(posedge clk) begin
    if (rst) begin
      degree_next <= 4'd8;
      degree <= 4'd8;
    end else begin
      degree_next <= 4'd8 - reached_count;
      degree <= degree_next;
    end
  end

endmodule
