// Shared NCO

module pim_nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sample_valid,
  input  logic [31:0] frequency,
  output logic        nco_valid,
  output logic [15:0] nco_re,
  output logic [15:0] nco_im
);

  logic [31:0] phase;
  logic        angle_valid;
  logic [1:0]  quadrant;
  logic [7:0]  sin_index;
  logic [7:0]  cos_index;
  logic [14:0] sin_value;
  logic [14:0] cos_value;
  logic [14:0] sin_magnitude;
  logic [14:0] cos_magnitude;
  logic        sin_negative;
  logic        cos_negative;
  logic        magnitude_valid;

  // Step the phase once a downlink sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 32'd0;
      quadrant <= 2'd0;
      sin_index <= 8'd0;
      cos_index <= 8'd0;
      angle_valid <= 1'b0;
    end else begin
      angle_valid <= sample_valid;
      if (sample_valid) begin
        phase <= phase + frequency;
        quadrant <= phase[31:30];
        sin_index <= phase[30] ? ~phase[29:22] : phase[29:22];
        cos_index <= phase[30] ? phase[29:22] : ~phase[29:22];
      end
    end
  end

  pim_nco_table u_sin_table (
    .index (sin_index),
    .value (sin_value)
  );

  pim_nco_table u_cos_table (
    .index (cos_index),
    .value (cos_value)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sin_magnitude <= 15'd0;
      cos_magnitude <= 15'd0;
      sin_negative <= 1'b0;
      cos_negative <= 1'b0;
      magnitude_valid <= 1'b0;
    end else begin
      magnitude_valid <= angle_valid;
      if (angle_valid) begin
        sin_magnitude <= sin_value;
        cos_magnitude <= cos_value;
        sin_negative <= quadrant[1];
        cos_negative <= quadrant[0] ^ quadrant[1];
      end
    end
  end

  // Apply the signs in the output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_re <= 16'd0;
      nco_im <= 16'd0;
      nco_valid <= 1'b0;
    end else begin
      nco_valid <= magnitude_valid;
      if (magnitude_valid) begin
        nco_re <= cos_negative ? -{1'b0, cos_magnitude} : {1'b0, cos_magnitude};
        nco_im <= sin_negative ? -{1'b0, sin_magnitude} : {1'b0, sin_magnitude};
      end
    end
  end

endmodule
