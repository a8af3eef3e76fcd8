module dgu_compact #(
  parameter LANES = 8
) (
  input             clk,
  input             reset,
  input             scan_en,
  input      [2:0]  beat_valid,
  input      [47:0] beat_bits,
  input      [15:0] sel_bits,
  output     [1:0]  beat_pop,
  output reg        head_light,
  input             desc_valid,
  input      [31:0] desc_rows,
  output            desc_take,
  output reg        cmp_valid,
  input             cmp_ready,
  output reg [31:0] cmp_select,
  output reg [95:0] cmp_lane,
  output reg [1:0]  cmp_pops,
  output reg        cmp_last,
  output reg        cmp_first,
  output reg        cmp_empty_chunk,
  output reg [4:0]  cmp_tail_rows,
  output     [5:0]  ev_rows
);

  reg        active;
  reg        empty_chunk;
  reg        first_group;
  reg [27:0] beats_left;
  reg [1:0]  beats_popped;
  reg        chunk_started;
  reg [27:0] started_beats;
  reg [3:0]  final_at;
  reg [15:0] head_mask;
  reg [15:0] tail_mask;
  reg [4:0]  tail_rows;

  // copies of the masks feed only the pop decisions, so that synthesis cannot
  // fold them into the binary rank adders, and head_mask_copy resets to zero
  // unlike head_mask only to keep the two registers apart (neither is read
  // before a descriptor is taken)
  reg [15:0] head_mask_copy;
  reg [15:0] next_mask_copy;

  // the head mask carries the tail mask of a final beat and clears the rows
  // that earlier groups took, so ranks start at zero and need no subtraction
  // final_at[k] is set when the chunk's final beat is k beats behind the head
  wire        next_view = beat_valid[1] & ~final_at[0];
  wire [15:0] next_mask = final_at[1] ? tail_mask : 16'hffff;
  wire [15:0] head_live = beat_bits[15:0] & head_mask;
  wire [15:0] next_live = beat_bits[31:16] & next_mask & {16{next_view}};
  wire [31:0] live = {next_live, head_live};

  // ranks within each beat
  reg [2:0] nibble_count [0:7];
  reg [3:0] nibble_base [0:7];
  reg [3:0] low_pair [0:1];
  reg [4:0] beat_count [0:1];
  reg [3:0] beat_rank [0:31];
  integer n;
  integer b;

  always @(*) begin
    for (n = 0; n < 8; n = n + 1) begin
      nibble_count[n] = ({2'd0, live[4*n]} + {2'd0, live[4*n+1]}) + ({2'd0, live[4*n+2]} + {2'd0, live[4*n+3]});
    end

    for (b = 0; b < 2; b = b + 1) begin
      low_pair[b] = {1'b0, nibble_count[4*b]} + {1'b0, nibble_count[4*b+1]};
      nibble_base[4*b] = 4'd0;
      nibble_base[4*b+1] = {1'b0, nibble_count[4*b]};
      nibble_base[4*b+2] = low_pair[b];
      nibble_base[4*b+3] = low_pair[b] + {1'b0, nibble_count[4*b+2]};
      beat_count[b] = {1'b0, low_pair[b]} + ({2'd0, nibble_count[4*b+2]} + {2'd0, nibble_count[4*b+3]});
    end

    for (n = 0; n < 8; n = n + 1) begin
      beat_rank[4*n] = nibble_base[n];
      beat_rank[4*n+1] = nibble_base[n] + {3'd0, live[4*n]};
      beat_rank[4*n+2] = nibble_base[n] + ({3'd0, live[4*n]} + {3'd0, live[4*n+1]});
      beat_rank[4*n+3] = nibble_base[n] + ({3'd0, live[4*n]} + {3'd0, live[4*n+1]} + {3'd0, live[4*n+2]});
    end
  end

  wire [4:0] head_count = beat_count[0];
  wire [4:0] next_count = beat_count[1];
  wire [5:0] total_count = {1'b0, head_count} + {1'b0, next_count};

  // survivor counts in thermometer form, bit k set for more than k survivors
  // and saturated above LANES, which keeps the pop decisions shallow
  function [LANES:0] merge;
    input [LANES:0] first;
    input [LANES:0] second;
    reg [LANES+1:0] first_at_least;
    reg [LANES+1:0] second_at_least;
    integer level;
    integer part;
    begin
      first_at_least = {first, 1'b1};
      second_at_least = {second, 1'b1};
      merge = {(LANES + 1){1'b0}};
      for (level = 1; level <= LANES + 1; level = level + 1) begin
        for (part = 0; part <= level; part = part + 1) begin
          merge[level-1] = merge[level-1] | (first_at_least[part] & second_at_least[level-part]);
        end
      end
    end
  endfunction

  reg [LANES:0] tally [0:62];
  integer t;

  wire [15:0] head_copy_live = beat_bits[15:0] & head_mask_copy;
  wire [15:0] next_copy_live = beat_bits[31:16] & next_mask_copy & {16{beat_valid[1]}};
  wire [31:0] copy_live = {next_copy_live, head_copy_live};

  always @(*) begin
    for (t = 0; t < 32; t = t + 1) begin
      tally[t] = {{LANES{1'b0}}, copy_live[t]};
    end
    for (t = 0; t < 31; t = t + 1) begin
      tally[32+t] = merge(tally[2*t], tally[2*t+1]);
    end
  end

  // tally[60] covers the head, tally[61] the waiting beat, tally[62] both
  wire head_over = tally[60][LANES];
  wire both_over = tally[62][LANES];

  // head_at_least[k] is set for at least k survivors in the head
  wire [LANES+1:0] head_at_least = {tally[60], 1'b1};

  // lane of every candidate row
  reg [31:0] select;
  reg [95:0] lane;
  reg [4:0]  next_lane;
  integer j;

  always @(*) begin
    select = 32'd0;
    lane = 96'd0;
    for (j = 0; j < 16; j = j + 1) begin
      select[j] = head_live[j] & (beat_rank[j] < LANES);
      lane[3*j +: 3] = beat_rank[j][2:0];
    end
    for (j = 16; j < 32; j = j + 1) begin
      next_lane = head_count + {1'b0, beat_rank[j]};
      if (beat_rank[j] < LANES) begin
        select[j] = next_live[j - 16] & ~head_at_least[LANES - beat_rank[j]];
      end
      lane[3*j +: 3] = next_lane[2:0];
    end
  end

  // beats used up by this group
  wire pop_head = ~head_over;
  wire pop_next = next_view & ~both_over;

  wire issue = active & (~cmp_valid | cmp_ready) & (empty_chunk | beat_valid[0]);
  wire group_last = empty_chunk | final_at[0] & pop_head | final_at[1] & pop_next;
  wire [1:0] pops = (issue & ~empty_chunk) ? {1'b0, pop_head} + {1'b0, pop_next} : 2'd0;

  assign beat_pop = pops;
  assign desc_take = desc_valid & (~active | issue & group_last);

  // third beat
  // a third beat is let in only when the coming head is used up by one group.
  // Below eight lanes the running chunk must also go on past the third beat,
  // and the coming head and the beat behind it must hold at most 6 x LANES - 16
  // survivors, so that a dense third beat has its last group issued within five
  // groups. The beat behind is counted by its survivors, also at the pins.
  localparam AHEAD_LIMIT = 6 * LANES - 16;
  localparam AHEAD_FREE = LANES + 16 <= AHEAD_LIMIT;
  localparam BOUNDARY_FREE = LANES >= 8;

  reg [4:0] fresh_count [0:2];
  integer r;

  always @(*) begin
    for (b = 0; b < 3; b = b + 1) begin
      fresh_count[b] = 5'd0;
      for (r = 0; r < 16; r = r + 1) begin
        fresh_count[b] = fresh_count[b] + {4'd0, beat_bits[16*b+r]};
      end
    end
  end

  reg       coming_light;
  reg [5:0] coming_rows;
  reg [4:0] behind_rows;
  reg       chunk_goes_on;
  wire      ahead_fit;

  always @(*) begin
    if (~active | empty_chunk) begin
      coming_light = fresh_count[0] <= LANES;
      coming_rows = {1'b0, fresh_count[0]};
      behind_rows = beat_valid[1] ? fresh_count[1] : 5'd16;
      chunk_goes_on = 1'b0;
    end else if (~issue) begin
      coming_light = pop_head;
      coming_rows = {1'b0, head_count};
      behind_rows = beat_valid[1] ? fresh_count[1] : 5'd16;
      chunk_goes_on = ~|final_at[2:0];
    end else if (~pop_head) begin
      coming_light = head_count <= 2 * LANES;
      coming_rows = {1'b0, head_count} - LANES;
      behind_rows = beat_valid[1] ? fresh_count[1] : 5'd16;
      chunk_goes_on = ~|final_at[2:0];
    end else if (pop_next) begin
      coming_light = fresh_count[2] <= LANES;
      coming_rows = {1'b0, fresh_count[2]};
      behind_rows = 5'd16;
      chunk_goes_on = 1'b0;
    end else if (next_view) begin
      coming_light = total_count <= 2 * LANES;
      coming_rows = total_count - LANES;
      behind_rows = beat_valid[2] ? fresh_count[2] : 5'd16;
      chunk_goes_on = ~|final_at;
    end else begin
      coming_light = fresh_count[1] <= LANES;
      coming_rows = {1'b0, fresh_count[1]};
      behind_rows = beat_valid[2] ? fresh_count[2] : 5'd16;
      chunk_goes_on = ~|final_at;
    end
    head_light = coming_light & (BOUNDARY_FREE | chunk_goes_on & (ahead_fit | coming_rows + {1'b0, behind_rows} <= AHEAD_LIMIT));
  end

  // beat at the pins
  // the sum above takes a beat still at the pins as 16 survivors, and ahead_fit
  // lets the third beat in where the beat's own count keeps the limit. A light
  // coming head holds at most LANES, so from six lanes on a beat missing two or
  // more rows always fits. Two flat detectors stand in for a count to keep the
  // path from sel_bits to sel_ready short.
  generate
    if (AHEAD_FREE) begin : pins_free
      assign ahead_fit = 1'b1;
    end else begin : pins_count
      reg [3:0] nibble_short;
      reg [3:0] nibble_shorter;
      integer q;

      always @(*) begin
        for (q = 0; q < 4; q = q + 1) begin
          nibble_short[q] = ~&sel_bits[4*q +: 4];
          nibble_shorter[q] = ~sel_bits[4*q] & ~sel_bits[4*q+1] | ~sel_bits[4*q] & ~sel_bits[4*q+2]
                            | ~sel_bits[4*q] & ~sel_bits[4*q+3] | ~sel_bits[4*q+1] & ~sel_bits[4*q+2]
                            | ~sel_bits[4*q+1] & ~sel_bits[4*q+3] | ~sel_bits[4*q+2] & ~sel_bits[4*q+3];
        end
      end

      wire full = ~|nibble_short;
      wire one_short = ~|nibble_shorter
                     & ~(nibble_short[0] & nibble_short[1] | nibble_short[0] & nibble_short[2]
                       | nibble_short[0] & nibble_short[3] | nibble_short[1] & nibble_short[2]
                       | nibble_short[1] & nibble_short[3] | nibble_short[2] & nibble_short[3]);

      // the beat behind the coming head is at the pins when the queue keeps
      // fewer than two beats after this cycle's pops
      wire behind_at_pins = pops[1] | (pops[0] ? ~beat_valid[2] : ~beat_valid[1]);

      assign ahead_fit = behind_at_pins & (~full & (coming_rows <= AHEAD_LIMIT - 15)
                                         | ~one_short & (coming_rows <= AHEAD_LIMIT - 14));
    end
  endgenerate

  wire [4:0] head_rows = final_at[0] ? tail_rows : 5'd16;
  wire [4:0] next_rows = final_at[1] ? tail_rows : 5'd16;
  assign ev_rows = (pops[0] | pops[1] ? {1'b0, head_rows} : 6'd0) + (pops[1] ? {1'b0, next_rows} : 6'd0);

  // descriptor fields
  wire [27:0] desc_beats = desc_rows[31:4] + {27'd0, desc_rows[3:0] != 4'd0};
  wire [3:0]  desc_tail = desc_rows[3:0];
  wire [15:0] desc_tail_mask = desc_tail == 4'd0 ? 16'hffff : ~(16'hffff << desc_tail);
  wire [3:0]  desc_short_beats = {1'b0, desc_rows[6:4]} + {3'd0, desc_tail != 4'd0};
  wire        desc_short = desc_rows[31:7] == 25'd0;
  wire [3:0]  desc_final_at;

  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : final_slot
      assign desc_final_at[k] = desc_short & (desc_short_beats == k + 1);
    end
  endgenerate

  // beat count
  // the count takes the previous group's pops and a new chunk's beats one
  // cycle late, which keeps the 28-bit subtraction and the wide descriptor
  // load off the late pop and take decisions
  wire [27:0] beats_base = chunk_started ? started_beats : beats_left;
  wire [27:0] beats_less_popped = beats_base - {26'd0, beats_popped};
  wire        left_five = beats_base == 28'd5 + {26'd0, beats_popped};
  wire        left_six = beats_base == 28'd6 + {26'd0, beats_popped};

  always @(posedge clk) begin
    started_beats <= desc_beats;
  end

  always @(posedge clk) begin
    if (reset) begin
      beats_left <= 28'd0;
      beats_popped <= 2'd0;
      chunk_started <= 1'b0;
    end else begin
      beats_left <= beats_less_popped;
      beats_popped <= desc_take ? 2'd0 : pops;
      chunk_started <= desc_take;
    end
  end

  // chunk tail, loaded only when a descriptor is taken
  wire tail_clk;

  dgu_clock_gate u_tail_gate (
    .clk(clk),
    .enable(desc_take | reset),
    .test_enable(scan_en),
    .gated_clk(tail_clk)
  );

  always @(posedge tail_clk) begin
    if (reset) begin
      empty_chunk <= 1'b0;
      tail_rows <= 5'd16;
      tail_mask <= 16'hffff;
    end else begin
      empty_chunk <= desc_rows == 32'd0;
      tail_rows <= desc_tail == 4'd0 ? 5'd16 : {1'b0, desc_tail};
      tail_mask <= desc_tail_mask;
    end
  end

  // next head mask as one flat select, with the late decisions last
  wire        stay_head = ~pop_head;
  wire        move_next = pop_head & next_view & ~pop_next;
  wire        skip_two = pop_next;
  wire        skip_one = pop_head & ~next_view;
  wire [15:0] second_mask = final_at[1] ? tail_mask : 16'hffff;
  wire [15:0] third_mask = final_at[2] ? tail_mask : 16'hffff;
  wire [15:0] head_mask_next = ({16{stay_head}} & head_mask & ~select[15:0])
                             | ({16{move_next}} & next_mask & ~select[31:16])
                             | ({16{skip_two}} & third_mask)
                             | ({16{skip_one}} & second_mask);

  always @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      first_group <= 1'b0;
      final_at <= 4'd0;
      head_mask <= 16'hffff;
      head_mask_copy <= 16'h0000;
      next_mask_copy <= 16'h0000;
    end else if (desc_take) begin
      active <= 1'b1;
      first_group <= 1'b1;
      final_at <= desc_final_at;
      head_mask <= desc_final_at[0] ? desc_tail_mask : 16'hffff;
      head_mask_copy <= desc_final_at[0] ? desc_tail_mask : 16'hffff;
      next_mask_copy <= desc_final_at[0] ? 16'h0000 : desc_final_at[1] ? desc_tail_mask : 16'hffff;
    end else if (issue) begin
      active <= ~group_last;
      first_group <= 1'b0;

      if (pops == 2'd1) begin
        final_at <= {left_five, final_at[3:1]};
        next_mask_copy <= final_at[1] ? 16'h0000 : final_at[2] ? tail_mask : 16'hffff;
      end else if (pops == 2'd2) begin
        final_at <= {left_six, left_five, final_at[3:2]};
        next_mask_copy <= final_at[2] ? 16'h0000 : final_at[3] ? tail_mask : 16'hffff;
      end

      head_mask <= head_mask_next;
      head_mask_copy <= head_mask_next;
    end
  end

  // group register towards the offset stage
  wire group_clk;

  dgu_clock_gate u_group_gate (
    .clk(clk),
    .enable(issue),
    .test_enable(scan_en),
    .gated_clk(group_clk)
  );

  always @(posedge group_clk) begin
    cmp_select <= empty_chunk ? 32'd0 : select;
    cmp_lane <= lane;
    cmp_pops <= pops;
    cmp_last <= group_last;
    cmp_first <= first_group;
    cmp_empty_chunk <= empty_chunk;
    cmp_tail_rows <= tail_rows;
  end

  always @(posedge clk) begin
    if (reset) begin
      cmp_valid <= 1'b0;
    end else if (issue) begin
      cmp_valid <= 1'b1;
    end else if (cmp_ready) begin
      cmp_valid <= 1'b0;
    end
  end

endmodule
