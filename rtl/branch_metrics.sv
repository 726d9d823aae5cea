module branch_metrics (
  input  logic               clk,
  input  logic signed [10:0] value,
  input  logic               path,
  input  logic               blank,
  output logic [6:0][4:0]    metric,
  output logic [6:0]         decision
);

  // every reference is a multiple of 32 once a direct-path value is moved down by 16, so one
  // grid of 15 distances serves both paths. grid point g sits at 32 * (g - 7)
  function automatic logic [4:0] distance(logic signed [8:0] coarse, logic exact, int grid);
    logic signed [9:0] offset;
    logic [9:0]        magnitude;
    offset = 10'(coarse) - 10'(4 * (grid - 7));
    magnitude = offset[9] ? 10'(~offset) + 10'(exact) : 10'(offset);
    return magnitude > 10'd31 ? 5'd31 : magnitude[4:0];
  endfunction

  // distances to the grid
  logic signed [11:0] shifted;
  logic signed [8:0]  coarse;
  logic               exact;
  logic [14:0][4:0]   grid_distance;

  assign shifted = path ? 12'(value) : 12'(value) - 12'sd16;
  assign coarse = shifted[11:3];
  assign exact = shifted[2:0] == 3'd0;

  always_comb
    for (int g = 0; g < 15; g++)
      grid_distance[g] = distance(coarse, exact, g);

  logic [14:0][4:0] grid_distance_q;
  logic             path_q;
  logic             blank_q;

  always_ff @(posedge clk) begin
    grid_distance_q <= grid_distance;
    path_q <= path;
    blank_q <= blank;
  end

  // label metrics: comb difference c = i - 3, direct label k = i
  logic [6:0][4:0] near;
  logic [6:0][4:0] far;
  logic [6:0]      far_better;

  always_comb
    for (int i = 0; i < 7; i++) begin
      if (path_q || i > 3) begin
        near[i] = grid_distance_q[i + 4];
        far[i] = grid_distance_q[i + 8] < grid_distance_q[i] ? grid_distance_q[i + 8] : grid_distance_q[i];
      end else begin
        near[i] = grid_distance_q[i + 3];
        far[i] = grid_distance_q[i + 7];
      end
      far_better[i] = far[i] < near[i];
    end

  always_ff @(posedge clk)
    for (int i = 0; i < 7; i++) begin
      metric[i] <= blank_q ? 5'd0 : (far_better[i] ? far[i] : near[i]);
      decision[i] <= far_better[i] & ~blank_q;
    end

endmodule
