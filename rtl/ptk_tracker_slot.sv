module ptk_tracker_slot (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              measure_load,
  input  logic              measure_open,
  input  logic [7:0]        measure_x,
  input  logic [7:0]        measure_y,
  input  logic [7:0]        measure_area,
  input  logic [7:0]        open_number,

  input  logic              track_load,
  input  logic [7:0]        next_px,
  input  logic [7:0]        next_py,
  input  logic signed [8:0] next_vx,
  input  logic signed [8:0] next_vy,
  input  logic signed [9:0] next_qx,
  input  logic signed [9:0] next_qy,
  input  logic [4:0]        next_age,
  input  logic [3:0]        next_misses,

  output logic              opened,
  output logic [7:0]        number,
  output logic [7:0]        mx,
  output logic [7:0]        my,
  output logic [7:0]        marea,
  output logic [7:0]        px,
  output logic [7:0]        py,
  output logic signed [8:0] vx,
  output logic signed [8:0] vy,
  output logic signed [9:0] qx,
  output logic signed [9:0] qy,
  output logic [4:0]        age,
  output logic [3:0]        misses
);

  logic measure_clk;
  logic track_clk;

  ptk_clock_gate u_measure_gate (
    .clk         (clk),
    .enable      (measure_load),
    .test_enable (scan_en),
    .gated_clk   (measure_clk)
  );

  ptk_clock_gate u_track_gate (
    .clk         (clk),
    .enable      (track_load),
    .test_enable (scan_en),
    .gated_clk   (track_clk)
  );

  // measurement of the current frame, written in A4
  always_ff @(posedge measure_clk or negedge rst_n) begin
    if (!rst_n) begin
      opened <= 1'b0;
      number <= '0;
      mx     <= '0;
      my     <= '0;
      marea  <= '0;
    end else begin
      opened <= measure_open;
      if (measure_open) begin
        number <= open_number;
      end
      mx     <= measure_x;
      my     <= measure_y;
      marea  <= measure_area;
    end
  end

  // track state, written by the sweep
  always_ff @(posedge track_clk or negedge rst_n) begin
    if (!rst_n) begin
      px     <= '0;
      py     <= '0;
      vx     <= '0;
      vy     <= '0;
      qx     <= '0;
      qy     <= '0;
      age    <= '0;
      misses <= '0;
    end else begin
      px     <= next_px;
      py     <= next_py;
      vx     <= next_vx;
      vy     <= next_vy;
      qx     <= next_qx;
      qy     <= next_qy;
      age    <= next_age;
      misses <= next_misses;
    end
  end

endmodule
