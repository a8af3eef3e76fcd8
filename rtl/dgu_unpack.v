module dgu_unpack #(
  parameter LANES = 8
) (
  input                     clk,
  input                     reset,
  input                     scan_en,
  input                     cmp_valid,
  output                    cmp_ready,
  input      [31:0]         cmp_select,
  input      [95:0]         cmp_lane,
  input      [1:0]          cmp_pops,
  input                     cmp_last,
  input                     cmp_first,
  input                     cmp_empty_chunk,
  input      [4:0]          cmp_tail_rows,
  input      [767:0]        window_data,
  input      [1:0]          window_count,
  input      [2:0]          word_count,
  input      [19:0]         word_width,
  output     [1:0]          drop,
  output reg                x_valid,
  input                     x_ready,
  output reg [LANES-1:0]    x_lane_valid,
  output reg [LANES*11-1:0] x_code,
  output reg                x_last,
  output reg                width_error
);

  localparam RECORD = 14 + 11 * LANES;

  reg              ext_valid;
  reg [RECORD-1:0] ext_record;
  reg              skid_valid;
  reg [RECORD-1:0] skid_record;
  reg              x_skid_valid;
  reg [LANES-1:0]  x_skid_lane_valid;
  reg [LANES*11-1:0] x_skid_code;
  reg              x_skid_last;

  reg [1:0] pending;
  reg [3:0] pending_raw;
  reg [3:0] group_raw;
  reg [3:0] group_width;
  reg [7:0] group_base;

  wire [1:0] ext_drop = ext_record[RECORD-5:RECORD-6];

  // width of the chunk, from its first word when the group opens a chunk
  // a group fires here only while the skid entry is empty, so just the pending
  // drop and the extract stage's drop lie ahead of its first word
  wire [3:0] pending_at = 4'b0001 << pending;
  wire [3:0] ext_at = ext_valid ? 4'b0001 << ext_drop : 4'b0001;
  reg  [4:0] first_at;
  reg  [3:0] first_raw;
  reg  [3:0] first_width;
  reg  [3:0] word_clamped;
  integer p;
  integer e;
  integer c;

  always @(*) begin
    first_at = 5'd0;
    for (p = 0; p < 4; p = p + 1) begin
      for (e = 0; e < 4; e = e + 1) begin
        if (p + e < 5) begin
          first_at[p+e] = first_at[p+e] | pending_at[p] & ext_at[e];
        end
      end
    end

    first_raw = 4'd0;
    first_width = 4'd0;
    for (c = 0; c < 5; c = c + 1) begin
      word_clamped = word_width[4*c +: 4];
      if (word_width[4*c +: 4] == 4'd0 || word_width[4*c +: 4] > 4'd11) begin
        word_clamped = 4'd11;
      end
      first_raw = first_raw | (word_width[4*c +: 4] & {4{first_at[c]}});
      first_width = first_width | (word_clamped & {4{first_at[c]}});
    end
  end

  wire first_word_held = |(first_at & ~(5'b11111 << word_count));
  wire [3:0] raw = cmp_first ? first_raw : group_raw;

  wire [3:0] width = cmp_first ? first_width : group_width;

  wire ofs_fire = cmp_valid & ~skid_valid & (~cmp_first | cmp_empty_chunk | first_word_held);
  assign cmp_ready = ofs_fire;

  // the first group of a chunk starts at bit 0, so its bit positions need no
  // base and are formed apart, which keeps the late first-word width away from
  // the base adders
  function [9:0] scaled;
    input [5:0] count;
    input [3:0] factor;
    begin
      scaled = ({4'd0, factor[0] ? count : 6'd0} + {3'd0, factor[1] ? count : 6'd0, 1'b0})
             + ({2'd0, factor[2] ? count : 6'd0, 2'b0} + {1'd0, factor[3] ? count : 6'd0, 3'b0});
    end
  endfunction

  function [9:0] position;
    input [5:0] count;
    input       first;
    input [3:0] first_factor;
    input [3:0] group_factor;
    input [7:0] group_start;
    begin
      if (first) begin
        position = scaled(count, first_factor);
      end else begin
        position = {2'd0, group_start} + scaled(count, group_factor);
      end
    end
  endfunction

  // lane bit offsets
  reg [LANES-1:0]    lane_valid;
  reg [LANES*5-1:0]  lane_distance;
  reg [LANES*10-1:0] lane_offset;
  reg [4:0]          distance;
  integer i;
  integer j;

  always @(*) begin
    lane_valid = {LANES{1'b0}};
    lane_distance = {LANES*5{1'b0}};
    lane_offset = {LANES*10{1'b0}};
    for (i = 0; i < LANES; i = i + 1) begin
      distance = 5'd0;
      for (j = 0; j < 32; j = j + 1) begin
        if (cmp_select[j] && cmp_lane[3*j +: 3] == i) begin
          lane_valid[i] = 1'b1;
          distance = distance | j;
        end
      end
      lane_distance[5*i +: 5] = distance;
      lane_offset[10*i +: 10] = position({1'b0, distance}, cmp_first, first_width, group_width, group_base);
    end
  end

  // words of the window that the group's last code reaches, found here so
  // that the extract stage fires and drops words straight from flops
  reg [4:0] last_distance;
  integer m;

  always @(*) begin
    last_distance = 5'd0;
    for (m = 0; m < LANES; m = m + 1) begin
      if (lane_valid[m] && (m == LANES - 1 || !lane_valid[(m + 1) % LANES])) begin
        last_distance = last_distance | lane_distance[5*m +: 5];
      end
    end
  end

  wire [5:0] span = {1'b0, last_distance} + 6'd1;
  wire [9:0] group_end = position(span, cmp_first, first_width, group_width, group_base);
  wire       end_partial = group_end[7:0] != 8'd0;

  // words passed by this group, or the rest of the chunk after its last group
  wire [5:0] chunk_rows = {cmp_pops[1], 4'd0} + {1'b0, cmp_tail_rows};
  wire [9:0] advance = position({cmp_pops, 4'd0}, cmp_first, first_width, group_width, group_base);
  wire [9:0] chunk_end = position(chunk_rows, cmp_first, first_width, group_width, group_base) + 10'd255;
  wire [1:0] group_drop = cmp_empty_chunk ? 2'd0 : cmp_last ? chunk_end[9:8] : advance[9:8];

  wire [RECORD-1:0] ofs_record = {group_end[9:8], end_partial, cmp_last, group_drop, raw, width, lane_valid, lane_offset};

  always @(posedge clk) begin
    if (reset) begin
      group_raw <= 4'd0;
      group_width <= 4'd11;
      group_base <= 8'd0;
    end else if (ofs_fire) begin
      group_raw <= raw;
      group_width <= width;
      group_base <= advance[7:0];
    end
  end

  // extract stage fields
  wire [LANES*10-1:0] ext_offset = ext_record[LANES*10-1:0];
  wire [LANES-1:0]    ext_lane_valid = ext_record[LANES*11-1:LANES*10];
  wire [3:0]          ext_width = ext_record[LANES*11+3:LANES*11];
  wire [3:0]          ext_raw = ext_record[LANES*11+7:LANES*11+4];
  wire                ext_last = ext_record[RECORD-4];
  wire                ext_end_partial = ext_record[RECORD-3];
  wire [1:0]          ext_end_word = ext_record[RECORD-1:RECORD-2];

  // the window must hold the word in which the last code ends, and a chunk's
  // last group waits for every word of its chunk, so that each word is width
  // checked before the chunk's val_last beat leaves
  wire ext_codes_held = ~|ext_lane_valid | (ext_end_partial ? window_count > ext_end_word : window_count >= ext_end_word);
  wire ext_words_held = ext_codes_held & (~ext_last | {1'b0, ext_drop} <= word_count);
  wire ext_send = |ext_lane_valid | ext_last;
  wire ext_fire = ext_valid & (pending == 2'd0) & ext_words_held & (~ext_send | ~x_skid_valid);

  // funnel per lane
  wire [LANES*11-1:0] codes;

  genvar f;
  generate
    for (f = 0; f < LANES; f = f + 1) begin : lane
      dgu_funnel u_funnel (
        .window(window_data),
        .offset(ext_offset[10*f +: 10]),
        .width(ext_width),
        .code(codes[11*f +: 11])
      );
    end
  endgenerate

  // column words dropped and their width check
  // both outcomes of the fire are clamped to the held words from flops, so
  // that the window select waits only for ext_fire
  wire [1:0] fire_drop = {1'b0, ext_drop} > word_count ? word_count[1:0] : ext_drop;
  wire [1:0] wait_drop = {1'b0, pending} > word_count ? word_count[1:0] : pending;

  assign drop = ext_fire ? fire_drop : wait_drop;

  wire [3:0] check_raw = ext_fire ? ext_raw : pending_raw;
  reg        width_bad;
  integer t;

  always @(*) begin
    width_bad = 1'b0;
    for (t = 0; t < 3; t = t + 1) begin
      if (t < drop) begin
        if (word_width[4*t +: 4] != check_raw || word_width[4*t +: 4] == 4'd0 || word_width[4*t +: 4] > 4'd11) begin
          width_bad = 1'b1;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      pending <= 2'd0;
      pending_raw <= 4'd0;
      width_error <= 1'b0;
    end else begin
      pending <= ext_fire ? ext_drop - fire_drop : pending - wait_drop;
      if (ext_fire) begin
        pending_raw <= ext_raw;
      end
      width_error <= width_bad;
    end
  end

  // extract stage register and its skid entry
  wire ext_load = ~ext_valid | ext_fire;
  wire skid_load = ~skid_valid & ofs_fire & ~ext_load;
  wire ext_clk;
  wire skid_clk;

  dgu_clock_gate u_ext_gate (
    .clk(clk),
    .enable(ext_load),
    .test_enable(scan_en),
    .gated_clk(ext_clk)
  );

  dgu_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always @(posedge ext_clk) begin
    ext_record <= skid_valid ? skid_record : ofs_record;
  end

  always @(posedge skid_clk) begin
    skid_record <= ofs_record;
  end

  always @(posedge clk) begin
    if (reset) begin
      ext_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (ext_load) begin
        ext_valid <= skid_valid | ofs_fire;
      end
      if (ext_load) begin
        skid_valid <= 1'b0;
      end else if (ofs_fire) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // group output and its skid entry
  wire x_load = ~x_valid | x_ready;
  wire x_new = ext_fire & ext_send;
  wire x_skid_load = ~x_skid_valid & x_new & ~x_load;
  wire x_clk;
  wire x_skid_clk;

  dgu_clock_gate u_x_gate (
    .clk(clk),
    .enable(x_load),
    .test_enable(scan_en),
    .gated_clk(x_clk)
  );

  dgu_clock_gate u_x_skid_gate (
    .clk(clk),
    .enable(x_skid_load),
    .test_enable(scan_en),
    .gated_clk(x_skid_clk)
  );

  always @(posedge x_clk) begin
    if (x_skid_valid) begin
      x_lane_valid <= x_skid_lane_valid;
      x_code <= x_skid_code;
      x_last <= x_skid_last;
    end else begin
      x_lane_valid <= ext_lane_valid;
      x_code <= codes;
      x_last <= ext_last;
    end
  end

  always @(posedge x_skid_clk) begin
    x_skid_lane_valid <= ext_lane_valid;
    x_skid_code <= codes;
    x_skid_last <= ext_last;
  end

  always @(posedge clk) begin
    if (reset) begin
      x_valid <= 1'b0;
      x_skid_valid <= 1'b0;
    end else begin
      if (x_load) begin
        x_valid <= x_skid_valid | x_new;
      end
      if (x_load) begin
        x_skid_valid <= 1'b0;
      end else if (x_new) begin
        x_skid_valid <= 1'b1;
      end
    end
  end

endmodule
