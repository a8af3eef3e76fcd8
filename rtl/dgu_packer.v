module dgu_packer #(
  parameter LANES = 8
) (
  input                     clk,
  input                     reset,
  input                     scan_en,
  input                     g_valid,
  output                    g_ready,
  input      [LANES-1:0]    g_lane_valid,
  input      [LANES*64-1:0] g_value,
  input                     g_last,
  output reg                val_valid,
  output reg [511:0]        val_data,
  output reg [3:0]          val_count,
  output reg                val_last,
  input                     val_ready,
  output     [3:0]          ev_values,
  output                    ev_stall,
  output                    ev_chunk
);

  reg [447:0] stage_data;
  reg [2:0]   stage_count;
  reg         flush;
  reg         skid_full;
  reg [511:0] skid_data;
  reg [3:0]   skid_count;
  reg         skid_last;

  // values in the arriving group
  reg [3:0] group_count;
  integer i;

  always @(*) begin
    group_count = 4'd0;
    for (i = 0; i < LANES; i = i + 1) begin
      group_count = group_count + {3'd0, g_lane_valid[i]};
    end
  end

  assign g_ready = ~skid_full & ~flush;

  wire       accept = g_valid & g_ready & ~reset;
  wire [4:0] total = {2'd0, stage_count} + {1'b0, group_count};
  wire       full_beat = total[4] | total[3];
  wire       group_emit = accept & (full_beat | g_last);
  wire       flush_emit = flush & ~skid_full & ~reset;
  wire       emit = group_emit | flush_emit;

  // beat of staged values followed by the group, and what stays behind
  reg [511:0] joined;
  reg [447:0] rest;
  reg [63:0]  value;
  integer p;
  integer k;

  always @(*) begin
    joined = 512'd0;
    rest = 448'd0;
    for (p = 0; p < 8; p = p + 1) begin
      value = 64'd0;
      for (k = 0; k < 8; k = k + 1) begin
        if (k < LANES && p >= k && stage_count == p - k && g_lane_valid[k % LANES]) begin
          value = g_value[64*(k % LANES) +: 64];
        end
      end
      if (p < 7 && p < stage_count) begin
        value = stage_data[64*(p % 7) +: 64];
      end
      joined[64*p +: 64] = value;
    end

    for (p = 0; p < 7; p = p + 1) begin
      value = 64'd0;
      for (k = 1; k < 8; k = k + 1) begin
        if (p + k < LANES && stage_count == 8 - k && g_lane_valid[(p + k) % LANES]) begin
          value = g_value[64*((p + k) % LANES) +: 64];
        end
      end
      rest[64*p +: 64] = value;
    end
  end

  wire [511:0] beat_data = flush ? {64'd0, stage_data} : joined;
  wire [3:0]   beat_count = flush ? {1'b0, stage_count} : full_beat ? 4'd8 : total[3:0];
  wire         beat_last = flush | g_last & ~full_beat;

  // staging row
  wire stage_clk;

  dgu_clock_gate u_stage_gate (
    .clk(clk),
    .enable(accept | flush_emit),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  always @(posedge stage_clk) begin
    if (group_emit) begin
      stage_data <= rest;
    end else begin
      stage_data <= joined[447:0];
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      stage_count <= 3'd0;
      flush <= 1'b0;
    end else if (flush_emit) begin
      stage_count <= 3'd0;
      flush <= 1'b0;
    end else if (accept) begin
      if (group_emit) begin
        stage_count <= full_beat ? total[2:0] : 3'd0;
        flush <= g_last & full_beat;
      end else begin
        stage_count <= total[2:0];
      end
    end
  end

  // output register and skid
  // the reset opens the output gate too, so that the value port clears in the
  // same cycle as val_valid even while a stalled beat holds the gate shut
  wire out_load = val_ready | ~val_valid;
  wire skid_load = ~skid_full & emit & ~out_load;
  wire out_clk;
  wire skid_clk;

  dgu_clock_gate u_out_gate (
    .clk(clk),
    .enable(out_load | reset),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  dgu_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always @(posedge out_clk) begin
    if (skid_full & ~reset) begin
      val_data <= skid_data;
      val_count <= skid_count;
      val_last <= skid_last;
    end else if (emit) begin
      val_data <= beat_data;
      val_count <= beat_count;
      val_last <= beat_last;
    end else begin
      val_data <= 512'd0;
      val_count <= 4'd0;
      val_last <= 1'b0;
    end
  end

  always @(posedge skid_clk) begin
    skid_data <= beat_data;
    skid_count <= beat_count;
    skid_last <= beat_last;
  end

  always @(posedge clk) begin
    if (reset) begin
      val_valid <= 1'b0;
      skid_full <= 1'b0;
    end else begin
      if (out_load) begin
        val_valid <= skid_full | emit;
      end
      if (out_load) begin
        skid_full <= 1'b0;
      end else if (emit) begin
        skid_full <= 1'b1;
      end
    end
  end

  // events
  assign ev_values = val_valid & val_ready ? val_count : 4'd0;
  assign ev_stall = val_valid & ~val_ready;
  assign ev_chunk = val_valid & val_ready & val_last;

endmodule
