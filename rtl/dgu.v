module dgu #(
  parameter LANES = 8
) (
  input          clk,
  input          rst_n,
  input          reg_clk,
  input          reg_rst_n,

  input          sel_valid,
  input  [15:0]  sel_bits,
  output         sel_ready,

  input          col_valid,
  input  [255:0] col_data,
  input  [3:0]   col_width,
  output         col_ready,

  output         val_valid,
  output [511:0] val_data,
  output [3:0]   val_count,
  output         val_last,
  input          val_ready,

  input          dict_valid,
  input  [10:0]  dict_code,
  input  [63:0]  dict_value,
  output         dict_ready,

  input          reg_req,
  input          reg_write,
  input  [5:0]   reg_addr,
  input  [31:0]  reg_wdata,
  output         reg_ack,
  output [31:0]  reg_rdata,

  input          scan_en,
  input          scan_mode,
  input  [15:0]  scan_in,
  output [15:0]  scan_out
);

  // chains are stitched after synthesis
  assign scan_out = 16'd0;

  // resets
  wire reset;
  wire reg_reset;

  dgu_reset_sync u_core_reset_sync (
    .clk(clk),
    .reset_n_in(rst_n),
    .reset(reset)
  );

  dgu_reset_sync u_reg_reset_sync (
    .clk(reg_clk),
    .reset_n_in(reg_rst_n),
    .reset(reg_reset)
  );

  // crossings
  wire        desc_valid;
  wire [31:0] desc_rows;
  wire        desc_take;
  wire [1:0]  map_enable;
  wire [2:0]  map_bank0;
  wire [2:0]  map_bank1;
  wire        map_apply;
  wire        map_lost;
  wire [2:0]  counter_select;
  wire [31:0] counter_value;
  wire        width_error;
  wire        core_busy;

  // front
  wire [2:0]   beat_valid;
  wire [47:0]  beat_bits;
  wire [1:0]   beat_pop;
  wire         head_light;
  wire         cmp_valid;
  wire         cmp_ready;
  wire [31:0]  cmp_select;
  wire [95:0]  cmp_lane;
  wire [1:0]   cmp_pops;
  wire         cmp_last;
  wire         cmp_first;
  wire         cmp_empty_chunk;
  wire [4:0]   cmp_tail_rows;
  wire [767:0] window_data;
  wire [1:0]   window_count;
  wire [2:0]   word_count;
  wire [19:0]  word_width;
  wire [1:0]   drop;
  wire [5:0]   ev_rows;

  wire               x_valid;
  wire               x_ready;
  wire [LANES-1:0]   x_lane_valid;
  wire [LANES*11-1:0] x_code;
  wire               x_last;

  dgu_sel_in u_sel_in (
    .clk(clk),
    .reset(reset),
    .sel_valid(sel_valid),
    .sel_bits(sel_bits),
    .sel_ready(sel_ready),
    .beat_valid(beat_valid),
    .beat_bits(beat_bits),
    .beat_pop(beat_pop),
    .head_light(head_light)
  );

  dgu_compact #(
    .LANES(LANES)
  ) u_compact (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .beat_valid(beat_valid),
    .beat_bits(beat_bits),
    .sel_bits(sel_bits),
    .beat_pop(beat_pop),
    .head_light(head_light),
    .desc_valid(desc_valid),
    .desc_rows(desc_rows),
    .desc_take(desc_take),
    .cmp_valid(cmp_valid),
    .cmp_ready(cmp_ready),
    .cmp_select(cmp_select),
    .cmp_lane(cmp_lane),
    .cmp_pops(cmp_pops),
    .cmp_last(cmp_last),
    .cmp_first(cmp_first),
    .cmp_empty_chunk(cmp_empty_chunk),
    .cmp_tail_rows(cmp_tail_rows),
    .ev_rows(ev_rows)
  );

  dgu_col_in u_col_in (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .col_valid(col_valid),
    .col_data(col_data),
    .col_width(col_width),
    .col_ready(col_ready),
    .window_data(window_data),
    .window_count(window_count),
    .word_count(word_count),
    .word_width(word_width),
    .drop(drop)
  );

  dgu_unpack #(
    .LANES(LANES)
  ) u_unpack (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .cmp_valid(cmp_valid),
    .cmp_ready(cmp_ready),
    .cmp_select(cmp_select),
    .cmp_lane(cmp_lane),
    .cmp_pops(cmp_pops),
    .cmp_last(cmp_last),
    .cmp_first(cmp_first),
    .cmp_empty_chunk(cmp_empty_chunk),
    .cmp_tail_rows(cmp_tail_rows),
    .window_data(window_data),
    .window_count(window_count),
    .word_count(word_count),
    .word_width(word_width),
    .drop(drop),
    .x_valid(x_valid),
    .x_ready(x_ready),
    .x_lane_valid(x_lane_valid),
    .x_code(x_code),
    .x_last(x_last),
    .width_error(width_error)
  );

  // dictionary load and lookup
  wire         load_valid;
  wire [10:0]  load_code;
  wire [63:0]  load_value;
  wire [3:0]   ev_retries;
  wire         ev_load;

  wire [9:0]   ram_chip_enable;
  wire [9:0]   ram_write_enable;
  wire [79:0]  ram_address;
  wire [639:0] ram_write_data;
  wire [639:0] ram_read_data;

  wire [LANES-1:0]   route_served;
  wire [LANES*4-1:0] route_source;
  wire               route_done;
  wire [LANES-1:0]   route_lane_valid;
  wire               route_last;
  wire               group_retire;

  wire               g_valid;
  wire               g_ready;
  wire [LANES-1:0]   g_lane_valid;
  wire [LANES*64-1:0] g_value;
  wire               g_last;

  dgu_dict_in u_dict_in (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .dict_valid(dict_valid),
    .dict_code(dict_code),
    .dict_value(dict_value),
    .dict_ready(dict_ready),
    .map_lost(map_lost),
    .load_valid(load_valid),
    .load_code(load_code),
    .load_value(load_value),
    .ev_load(ev_load)
  );

  dgu_arbiter #(
    .LANES(LANES)
  ) u_arbiter (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .x_valid(x_valid),
    .x_ready(x_ready),
    .x_lane_valid(x_lane_valid),
    .x_code(x_code),
    .x_last(x_last),
    .map_enable(map_enable),
    .map_bank0(map_bank0),
    .map_bank1(map_bank1),
    .map_apply(map_apply),
    .load_valid(load_valid),
    .load_code(load_code),
    .load_value(load_value),
    .ram_chip_enable(ram_chip_enable),
    .ram_write_enable(ram_write_enable),
    .ram_address(ram_address),
    .ram_write_data(ram_write_data),
    .route_served(route_served),
    .route_source(route_source),
    .route_done(route_done),
    .route_lane_valid(route_lane_valid),
    .route_last(route_last),
    .group_retire(group_retire),
    .ev_retries(ev_retries)
  );

  // banks 0..7, then mirrors 0..1
  dgu_sram u_bank0 (
    .clk(clk),
    .scan_en(scan_en),
    .chip_enable(ram_chip_enable[0]),
    .write_enable(ram_write_enable[0]),
    .address(ram_address[7:0]),
    .write_data(ram_write_data[63:0]),
    .read_data(ram_read_data[63:0])
  );

  dgu_sram u_bank1 (
    .clk(clk),
    .scan_en(scan_en),
    .chip_enable(ram_chip_enable[1]),
    .write_enable(ram_write_enable[1]),
    .address(ram_address[15:8]),
    .write_data(ram_write_data[127:64]),
    .read_data(ram_read_data[127:64])
  );

  dgu_sram u_bank2 (
    .clk(clk),
    .scan_en(scan_en),
    .chip_enable(ram_chip_enable[2]),
    .write_enable(ram_write_enable[2]),
    .address(ram_address[23:16]),
    .write_data(ram_write_data[191:128]),
    .read_data(ram_read_data[191:128])
  );

  dgu_sram u_bank3 (
    .clk(clk),
    .scan_en(scan_en),
    .chip_enable(ram_chip_enable[3]),
    .write_enable(ram_write_enable[3]),
    .address(ram_address[31:24]),
    .write_data(ram_write_data[255:192]),
    .read_data(ram_read_data[255:192])
  );

  dgu_sram u_bank4 (
    .clk(clk),
    .scan_en(scan_en),
    .chip_enable(ram_chip_enable[4]),
    .write_enable(ram_write_enable[4]),
    .address(ram_address[39:32]),
    .write_data(ram_write_data[319:256]),
    .read_data(ram_read_data[319:256])
  );

  dgu_sram u_bank5 (
    .clk(clk),
    .scan_en(scan_en),
    .chip_enable(ram_chip_enable[5]),
    .write_enable(ram_write_enable[5]),
    .address(ram_address[47:40]),
    .write_data(ram_write_data[383:320]),
    .read_data(ram_read_data[383:320])
  );

  dgu_sram u_bank6 (
    .clk(clk),
    .scan_en(scan_en),
    .chip_enable(ram_chip_enable[6]),
    .write_enable(ram_write_enable[6]),
    .address(ram_address[55:48]),
    .write_data(ram_write_data[447:384]),
    .read_data(ram_read_data[447:384])
  );

  dgu_sram u_bank7 (
    .clk(clk),
    .scan_en(scan_en),
    .chip_enable(ram_chip_enable[7]),
    .write_enable(ram_write_enable[7]),
    .address(ram_address[63:56]),
    .write_data(ram_write_data[511:448]),
    .read_data(ram_read_data[511:448])
  );

  dgu_sram u_mirror0 (
    .clk(clk),
    .scan_en(scan_en),
    .chip_enable(ram_chip_enable[8]),
    .write_enable(ram_write_enable[8]),
    .address(ram_address[71:64]),
    .write_data(ram_write_data[575:512]),
    .read_data(ram_read_data[575:512])
  );

  dgu_sram u_mirror1 (
    .clk(clk),
    .scan_en(scan_en),
    .chip_enable(ram_chip_enable[9]),
    .write_enable(ram_write_enable[9]),
    .address(ram_address[79:72]),
    .write_data(ram_write_data[639:576]),
    .read_data(ram_read_data[639:576])
  );

  dgu_return_xbar #(
    .LANES(LANES)
  ) u_return_xbar (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .ram_read_data(ram_read_data),
    .route_served(route_served),
    .route_source(route_source),
    .route_done(route_done),
    .route_lane_valid(route_lane_valid),
    .route_last(route_last),
    .g_valid(g_valid),
    .g_ready(g_ready),
    .g_lane_valid(g_lane_valid),
    .g_value(g_value),
    .g_last(g_last),
    .group_retire(group_retire)
  );

  // east port
  wire [3:0] ev_values;
  wire       ev_stall;
  wire       ev_chunk;

  dgu_packer #(
    .LANES(LANES)
  ) u_packer (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .g_valid(g_valid),
    .g_ready(g_ready),
    .g_lane_valid(g_lane_valid),
    .g_value(g_value),
    .g_last(g_last),
    .val_valid(val_valid),
    .val_data(val_data),
    .val_count(val_count),
    .val_last(val_last),
    .val_ready(val_ready),
    .ev_values(ev_values),
    .ev_stall(ev_stall),
    .ev_chunk(ev_chunk)
  );

  // register side
  wire        pending;
  wire [31:0] pending_rows;
  wire        descriptor_done;
  wire        descriptor_dropped;
  wire [7:0]  mirror_map;
  wire        map_write;
  wire        map_done;
  wire        map_done_core_reset;
  wire        snapshot_read;
  wire [2:0]  snapshot_select;
  wire        snapshot_done;
  wire        snapshot_core_reset;
  wire [31:0] snapshot_value;
  wire        status_busy;
  wire        status_map_lost;
  wire        status_width_error;

  dgu_regs u_regs (
    .reg_clk(reg_clk),
    .reg_reset(reg_reset),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .pending(pending),
    .pending_rows(pending_rows),
    .descriptor_done(descriptor_done),
    .descriptor_dropped(descriptor_dropped),
    .mirror_map(mirror_map),
    .map_write(map_write),
    .map_done(map_done),
    .map_done_core_reset(map_done_core_reset),
    .snapshot_read(snapshot_read),
    .snapshot_select(snapshot_select),
    .snapshot_done(snapshot_done),
    .snapshot_core_reset(snapshot_core_reset),
    .snapshot_value(snapshot_value),
    .status_busy(status_busy),
    .status_map_lost(status_map_lost),
    .status_width_error(status_width_error)
  );

  dgu_cdc u_cdc (
    .reg_clk(reg_clk),
    .reg_reset(reg_reset),
    .pending(pending),
    .pending_rows(pending_rows),
    .descriptor_done(descriptor_done),
    .descriptor_dropped(descriptor_dropped),
    .mirror_map(mirror_map),
    .map_write(map_write),
    .map_done(map_done),
    .map_done_core_reset(map_done_core_reset),
    .snapshot_read(snapshot_read),
    .snapshot_select(snapshot_select),
    .snapshot_done(snapshot_done),
    .snapshot_core_reset(snapshot_core_reset),
    .snapshot_value(snapshot_value),
    .status_busy(status_busy),
    .status_map_lost(status_map_lost),
    .status_width_error(status_width_error),
    .clk(clk),
    .reset(reset),
    .desc_valid(desc_valid),
    .desc_rows(desc_rows),
    .desc_take(desc_take),
    .map_enable(map_enable),
    .map_bank0(map_bank0),
    .map_bank1(map_bank1),
    .map_apply(map_apply),
    .map_lost(map_lost),
    .counter_select(counter_select),
    .counter_value(counter_value),
    .width_error(width_error),
    .core_busy(core_busy)
  );

  dgu_counters u_counters (
    .clk(clk),
    .reset(reset),
    .ev_rows(ev_rows),
    .ev_values(ev_values),
    .ev_retries(ev_retries),
    .ev_stall(ev_stall),
    .ev_chunk(ev_chunk),
    .ev_load(ev_load),
    .ev_chunk_start(desc_take),
    .counter_select(counter_select),
    .counter_value(counter_value),
    .core_busy(core_busy)
  );

endmodule
