module dgu_regs (
  input             reg_clk,
  input             reg_reset,
  input             reg_req,
  input             reg_write,
  input      [5:0]  reg_addr,
  input      [31:0] reg_wdata,
  output reg        reg_ack,
  output reg [31:0] reg_rdata,
  output reg        pending,
  output reg [31:0] pending_rows,
  input             descriptor_done,
  input             descriptor_dropped,
  output reg [7:0]  mirror_map,
  output reg        map_write,
  input             map_done,
  input             map_done_core_reset,
  output reg        snapshot_read,
  output reg [2:0]  snapshot_select,
  input             snapshot_done,
  input             snapshot_core_reset,
  input      [31:0] snapshot_value,
  input             status_busy,
  input             status_map_lost,
  input             status_width_error
);

  localparam ADDR_ROW_COUNT = 6'h00;
  localparam ADDR_START = 6'h01;
  localparam ADDR_MIRROR_MAP = 6'h02;
  localparam ADDR_STATUS = 6'h03;

  reg [31:0] row_count;
  reg        start_refused;
  reg        core_reset_seen;
  reg        width_error_seen;
  reg        request_seen_low;
  reg        map_wait;
  reg        snapshot_wait;

  // access decode
  wire access = reg_req & request_seen_low & ~reg_ack & ~map_wait & ~snapshot_wait;
  wire write_access = access & reg_write;
  wire read_access = access & ~reg_write;
  wire counter_address = (reg_addr[5:3] == 3'b001) & (reg_addr[2:1] != 2'b11);

  wire write_row_count = write_access & (reg_addr == ADDR_ROW_COUNT);
  wire write_start = write_access & (reg_addr == ADDR_START) & reg_wdata[0];
  wire write_mirror_map = write_access & (reg_addr == ADDR_MIRROR_MAP);
  wire write_status = write_access & (reg_addr == ADDR_STATUS);
  wire read_counter = read_access & counter_address;

  wire [31:0] status_word = {
    21'd0,
    1'b0,
    core_reset_seen,
    start_refused,
    4'd0,
    width_error_seen | status_width_error,
    status_map_lost,
    pending,
    pending | status_busy
  };

  reg [31:0] read_value;

  always @(*) begin
    case (reg_addr)
      ADDR_ROW_COUNT: read_value = row_count;
      ADDR_MIRROR_MAP: read_value = {24'd0, mirror_map};
      ADDR_STATUS: read_value = status_word;
      default: read_value = 32'd0;
    endcase
  end

  // request seen low
  // cleared only in the first cycle of reg_reset and set by any low cycle
  // after it, to ignore a request held through the reset but still take one
  // raised as soon as reg_rst_n rises
  reg reset_delayed;

  always @(posedge reg_clk) begin
    reset_delayed <= reg_reset;
  end

  always @(posedge reg_clk) begin
    if (reg_reset & ~reset_delayed) begin
      request_seen_low <= ~reg_req;
    end else if (~reg_req) begin
      request_seen_low <= 1'b1;
    end
  end

  // four-phase port
  always @(posedge reg_clk) begin
    if (reg_reset) begin
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
      map_wait <= 1'b0;
      snapshot_wait <= 1'b0;
      map_write <= 1'b0;
      snapshot_read <= 1'b0;
      snapshot_select <= 3'd0;
    end else begin
      map_write <= write_mirror_map;
      snapshot_read <= read_counter;

      if (reg_ack & ~reg_req) begin
        reg_ack <= 1'b0;
      end

      if (access & ~write_mirror_map & ~read_counter) begin
        reg_ack <= 1'b1;
        reg_rdata <= reg_write ? 32'd0 : read_value;
      end

      if (write_mirror_map) begin
        map_wait <= 1'b1;
      end

      if (read_counter) begin
        snapshot_wait <= 1'b1;
        snapshot_select <= reg_addr[2:0];
      end

      if (map_wait & map_done) begin
        map_wait <= 1'b0;
        reg_ack <= 1'b1;
        reg_rdata <= 32'd0;
      end

      if (snapshot_wait & snapshot_done) begin
        snapshot_wait <= 1'b0;
        reg_ack <= 1'b1;
        reg_rdata <= snapshot_core_reset ? 32'd0 : snapshot_value;
      end
    end
  end

  // registers
  always @(posedge reg_clk) begin
    if (reg_reset) begin
      row_count <= 32'd0;
      mirror_map <= 8'd0;
    end else begin
      if (write_row_count) begin
        row_count <= reg_wdata;
      end
      if (write_mirror_map) begin
        mirror_map <= reg_wdata[7:0];
      end
    end
  end

  // pending descriptor
  always @(posedge reg_clk) begin
    if (reg_reset) begin
      pending <= 1'b0;
      pending_rows <= 32'd0;
    end else begin
      if (descriptor_done | descriptor_dropped) begin
        pending <= 1'b0;
      end
      if (write_start & ~pending) begin
        pending <= 1'b1;
        pending_rows <= row_count;
      end
    end
  end

  // sticky status
  wire start_refused_set = write_start & pending;
  wire core_reset_set = descriptor_dropped | (map_done & map_done_core_reset) | (snapshot_done & snapshot_core_reset);

  always @(posedge reg_clk) begin
    if (reg_reset) begin
      start_refused <= 1'b0;
      core_reset_seen <= 1'b0;
      width_error_seen <= 1'b0;
    end else begin
      if (write_status & reg_wdata[8]) begin
        start_refused <= 1'b0;
      end
      if (start_refused_set) begin
        start_refused <= 1'b1;
      end
      if (write_status & reg_wdata[9]) begin
        core_reset_seen <= 1'b0;
      end
      if (core_reset_set) begin
        core_reset_seen <= 1'b1;
      end
      if (write_status & reg_wdata[3]) begin
        width_error_seen <= 1'b0;
      end
      if (status_width_error) begin
        width_error_seen <= 1'b1;
      end
    end
  end

endmodule
