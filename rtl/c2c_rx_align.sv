module c2c_rx_align (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] phy_rx_data,
  input  logic         rx_enable,
  input  logic         far_running,
  output logic [127:0] aligned_data,
  output logic         aligned_marker,
  output logic         aligned_filler,
  output logic         aligned_high,
  output logic         aligned_low,
  output logic         locked,
  output logic         lock_lost
);

  localparam logic [6:0] MARKER = 7'h3C;
  localparam logic [6:0] FILLER = 7'h4A;

  logic [127:0] history [4];
  logic [15:0]  marker_seen [4];
  logic [15:0]  lane_found;
  logic         found;
  logic [1:0]   select [16];
  logic [1:0]   select_next [16];
  logic [127:0] aligned_next;
  logic [15:0]  lane_marker;
  logic [15:0]  lane_filler;
  logic [15:0]  lane_high;
  logic         acquiring;
  logic         aligned;
  logic [2:0]   phase;
  logic [2:0]   groups;
  logic         expected;
  logic         inconsistent;
  logic         restart;

  // input register and lane delays
  always_ff @(posedge clk) begin
    history[0] <= phy_rx_data;
    history[1] <= history[0];
    history[2] <= history[1];
    history[3] <= history[2];
  end

  // markers in the four-deep window
  always_comb begin
    for (int depth = 0; depth < 4; depth++)
      for (int lane = 0; lane < 16; lane++)
        marker_seen[depth][lane] = history[depth][8*lane +: 7] == MARKER;
    lane_found = marker_seen[0] | marker_seen[1] | marker_seen[2] | marker_seen[3];
  end

  // the latest lane has its marker in the input register when every lane has one in the window
  assign found = ~acquiring & ~aligned & (&lane_found) & (|marker_seen[0]);

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      select_next[lane] = select[lane];
      if (found) begin
        if (marker_seen[0][lane])
          select_next[lane] = 2'd0;
        else if (marker_seen[1][lane])
          select_next[lane] = 2'd1;
        else if (marker_seen[2][lane])
          select_next[lane] = 2'd2;
        else
          select_next[lane] = 2'd3;
      end
      aligned_next[8*lane +: 8] = history[select[lane]][8*lane +: 8];
      lane_marker[lane] = aligned_next[8*lane +: 7] == MARKER;
      lane_filler[lane] = aligned_next[8*lane +: 7] == FILLER;
      lane_high[lane] = aligned_next[8*lane + 7];
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 16; lane++) begin
      if (!rst_n)
        select[lane] <= 2'd0;
      else
        select[lane] <= select_next[lane];
    end
  end

  // aligned flit and its training class
  always_ff @(posedge clk) begin
    aligned_data <= aligned_next;
    aligned_marker <= &lane_marker;
    aligned_filler <= &lane_filler;
    aligned_high <= &lane_high;
    aligned_low <= ~|lane_high;
  end

  // group checks on the aligned flit
  assign expected = (phase == 3'd0) ? aligned_marker : aligned_filler;
  assign inconsistent = (phase == 3'd0) ? aligned_filler : aligned_marker;
  assign restart = aligned & ~locked & ~expected;

  // new delays reach the aligned flit one cycle after the search, so checks start at its first filler
  always_ff @(posedge clk) begin
    if (!rst_n || !rx_enable) begin
      acquiring <= 1'b0;
      aligned <= 1'b0;
      locked <= 1'b0;
      lock_lost <= 1'b0;
      phase <= 3'd0;
      groups <= 3'd0;
    end else begin
      lock_lost <= 1'b0;
      acquiring <= found;
      phase <= phase + 3'd1;
      if (acquiring)
        aligned <= 1'b1;
      if (found) begin
        phase <= 3'd0;
        groups <= 3'd0;
      end else if (restart) begin
        aligned <= 1'b0;
      end else if (aligned && !locked && phase == 3'd7) begin
        groups <= groups + 3'd1;
        if (groups == 3'd7)
          locked <= 1'b1;
      end else if (locked && !far_running && inconsistent) begin
        aligned <= 1'b0;
        locked <= 1'b0;
        lock_lost <= 1'b1;
      end
    end
  end

endmodule
