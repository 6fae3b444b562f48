// Result link to the canceller

module pim_result_link (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             set_done,
  input  logic [3:0][31:0] set_power,
  input  logic [3:0][1:0]  set_branch,
  input  logic [3:0]       set_edge,
  input  logic [3:0]       set_no_fraction,
  input  logic [3:0]       set_align_error,
  input  logic [3:0][15:0] set_delay,
  input  logic [3:0][15:0] set_distance,
  input  logic             res_ready,
  output logic             res_valid,
  output logic [63:0]      res_data,
  output logic             dropped
);

  logic [3:0][63:0] beat;
  logic [4:0][63:0] entry;
  logic [2:0]       count;
  logic             taken;
  logic             pending;
  logic [4:0][63:0] held;
  logic [2:0]       held_count;

  // Format one beat per rank
  for (genvar rank = 0; rank < 4; rank++) begin : g_beat
    assign beat[rank] = {set_distance[rank],
                         set_delay[rank],
                         set_power[rank][31:8],
                         rank == 3,
                         set_no_fraction[rank],
                         set_edge[rank],
                         set_align_error[rank],
                         set_branch[rank],
                         2'(rank)};
  end

  // Retire the beat taken at the last edge
  // res_ready loads only the taken register, so the entries learn of a transfer
  // one cycle late and the outputs show the next entry meanwhile. A set that
  // completes while the last beat of the previous set is shown waits behind it
  // as pending, and is kept only if that beat was taken at the same edge.
  always_comb begin
    held = entry;
    held_count = count;
    if (taken) begin
      held = {64'd0, entry[4:1]};
      held_count = count - 3'd1;
    end else if (pending) begin
      held = {256'd0, entry[0]};
      held_count = 3'd1;
    end
  end

  assign res_valid = held_count != 3'd0;
  assign res_data = held[0];

  // Take a new set when the link is empty or shows its last beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry <= '0;
      count <= 3'd0;
      taken <= 1'b0;
      pending <= 1'b0;
      dropped <= 1'b0;
    end else begin
      taken <= res_ready && res_valid;
      entry <= held;
      count <= held_count;
      pending <= 1'b0;
      dropped <= pending && !taken;

      if (set_done) begin
        if (held_count == 3'd0) begin
          entry <= {64'd0, beat};
          count <= 3'd4;
        end else if (held_count == 3'd1) begin
          entry <= {beat, held[0]};
          count <= 3'd5;
          pending <= 1'b1;
        end else begin
          dropped <= 1'b1;
        end
      end
    end
  end

endmodule
