module dgu_cdc (
  input             reg_clk,
  input             reg_reset,
  input             pending,
  input      [31:0] pending_rows,
  output reg        descriptor_done,
  output reg        descriptor_dropped,
  input      [7:0]  mirror_map,
  input             map_write,
  output reg        map_done,
  output reg        map_done_core_reset,
  input             snapshot_read,
  input      [2:0]  snapshot_select,
  output reg        snapshot_done,
  output reg        snapshot_core_reset,
  output reg [31:0] snapshot_value,
  output            status_busy,
  output            status_map_lost,
  output            status_width_error,

  input             clk,
  input             reset,
  output reg        desc_valid,
  output reg [31:0] desc_rows,
  input             desc_take,
  output reg [1:0]  map_enable,
  output reg [2:0]  map_bank0,
  output reg [2:0]  map_bank1,
  output reg        map_apply,
  output reg        map_lost,
  output     [2:0]  counter_select,
  input      [31:0] counter_value,
  input             width_error,
  input             core_busy
);

  // reg_clk side handshake state
  reg        descriptor_request;
  reg [31:0] descriptor_data;
  reg        map_request;
  reg [7:0]  map_data;
  reg        map_dirty;
  reg        map_host_wait;
  reg        map_carrying;
  reg        snapshot_request;
  reg [2:0]  snapshot_data;
  reg        snapshot_wait;

  // clk side handshake state
  reg descriptor_need_low;
  reg descriptor_ack;
  reg descriptor_armed;
  reg map_ack;
  reg map_armed;
  reg snapshot_ack;
  reg snapshot_armed;
  reg [4:0] width_error_hold;
  reg width_error_level;

  // core to reg_clk
  wire descriptor_ack_sync;
  wire descriptor_armed_sync;
  wire map_ack_sync;
  wire map_armed_sync;
  wire snapshot_ack_sync;
  wire snapshot_armed_sync;
  wire map_lost_sync;
  wire width_error_sync;
  wire core_busy_sync;

  dgu_sync #(.WIDTH(9)) u_core_to_reg (
    .clk(reg_clk),
    .reset(reg_reset),
    .d({descriptor_ack, descriptor_armed, map_ack, map_armed, snapshot_ack, snapshot_armed,
        map_lost, width_error_level, core_busy}),
    .q({descriptor_ack_sync, descriptor_armed_sync, map_ack_sync, map_armed_sync, snapshot_ack_sync,
        snapshot_armed_sync, map_lost_sync, width_error_sync, core_busy_sync})
  );

  // reg_clk to core
  wire descriptor_request_sync;
  wire map_request_sync;
  wire snapshot_request_sync;

  dgu_sync #(.WIDTH(3)) u_reg_to_core (
    .clk(clk),
    .reset(reset),
    .d({descriptor_request, map_request, snapshot_request}),
    .q({descriptor_request_sync, map_request_sync, snapshot_request_sync})
  );

  // synchronizer outputs read 0 for two cycles after their own reset, and
  // neither side acts on a low input before they have refilled
  reg reg_settle_first;
  reg reg_settled;
  reg core_settle_first;
  reg core_settled;

  always @(posedge reg_clk) begin
    if (reg_reset) begin
      reg_settle_first <= 1'b0;
      reg_settled <= 1'b0;
    end else begin
      reg_settle_first <= 1'b1;
      reg_settled <= reg_settle_first;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      core_settle_first <= 1'b0;
      core_settled <= 1'b0;
    end else begin
      core_settle_first <= 1'b1;
      core_settled <= core_settle_first;
    end
  end

  // status levels
  assign status_busy = descriptor_request | descriptor_ack_sync | core_busy_sync;
  assign status_map_lost = map_lost_sync;
  assign status_width_error = width_error_sync;

  // map loss seen by the register side
  reg  map_lost_previous;
  wire map_lost_rise = reg_settled & map_lost_sync & ~map_lost_previous;

  always @(posedge reg_clk) begin
    if (reg_reset) begin
      map_lost_previous <= 1'b1;
    end else if (reg_settled) begin
      map_lost_previous <= map_lost_sync;
    end
  end

  // descriptor sender
  // a request held across a core reset is never taken, because the receiver
  // first waits to see it low, and the sender withdraws it (dropping the
  // start) once map_lost or the armed flag shows the reset
  wire descriptor_send = pending & ~descriptor_request & ~descriptor_ack_sync & descriptor_armed_sync &
                         ~map_lost_sync & ~descriptor_done & ~descriptor_dropped;
  wire descriptor_answered = descriptor_request & descriptor_ack_sync;
  wire descriptor_withdraw = descriptor_request & ~descriptor_ack_sync & reg_settled &
                             (map_lost_sync | ~descriptor_armed_sync);
  wire descriptor_lost = pending & ~descriptor_request & ~descriptor_ack_sync & ~descriptor_done & map_lost_rise;

  always @(posedge reg_clk) begin
    if (descriptor_send) begin
      descriptor_data <= pending_rows;
    end
  end

  always @(posedge reg_clk) begin
    if (reg_reset) begin
      descriptor_request <= 1'b0;
      descriptor_done <= 1'b0;
      descriptor_dropped <= 1'b0;
    end else begin
      descriptor_done <= descriptor_answered;
      descriptor_dropped <= descriptor_withdraw | descriptor_lost;
      if (descriptor_send) begin
        descriptor_request <= 1'b1;
      end
      if (descriptor_answered | descriptor_withdraw) begin
        descriptor_request <= 1'b0;
      end
    end
  end

  // map sender
  wire map_send = ~map_request & ~map_ack_sync & map_armed_sync & (map_dirty | map_lost_sync);
  wire map_answered = map_request & map_ack_sync;
  wire map_withdraw = map_request & ~map_ack_sync & reg_settled & ~map_armed_sync;
  wire map_host_applied = map_answered & map_carrying;
  wire map_host_core_reset = map_host_wait & ~map_host_applied & reg_settled & (map_lost_sync | ~map_armed_sync);

  always @(posedge reg_clk) begin
    if (map_send) begin
      map_data <= mirror_map;
    end
  end

  always @(posedge reg_clk) begin
    if (reg_reset) begin
      map_request <= 1'b0;
      map_dirty <= 1'b1;
      map_host_wait <= 1'b0;
      map_carrying <= 1'b0;
      map_done <= 1'b0;
      map_done_core_reset <= 1'b0;
    end else begin
      map_done <= map_host_applied | map_host_core_reset;
      map_done_core_reset <= map_host_core_reset;

      if (map_send) begin
        map_request <= 1'b1;
        map_dirty <= 1'b0;
        map_carrying <= map_host_wait;
      end

      if (map_answered) begin
        map_request <= 1'b0;
      end

      if (map_withdraw) begin
        map_request <= 1'b0;
        map_dirty <= 1'b1;
      end

      if (map_host_applied | map_host_core_reset) begin
        map_host_wait <= 1'b0;
        map_carrying <= 1'b0;
      end

      if (map_write) begin
        map_dirty <= 1'b1;
        map_host_wait <= 1'b1;
      end
    end
  end

  // snapshot sender
  wire snapshot_send = snapshot_wait & ~snapshot_request & ~snapshot_ack_sync & snapshot_armed_sync;
  wire snapshot_answered = snapshot_request & snapshot_ack_sync;
  wire snapshot_abandon = snapshot_wait & ~snapshot_answered & reg_settled & ~snapshot_armed_sync;

  always @(posedge reg_clk) begin
    if (snapshot_send) begin
      snapshot_data <= snapshot_select;
    end
  end

  always @(posedge reg_clk) begin
    if (reg_reset) begin
      snapshot_request <= 1'b0;
      snapshot_wait <= 1'b0;
      snapshot_done <= 1'b0;
      snapshot_core_reset <= 1'b0;
    end else begin
      snapshot_done <= snapshot_answered | snapshot_abandon;
      snapshot_core_reset <= snapshot_abandon;

      if (snapshot_send) begin
        snapshot_request <= 1'b1;
      end

      if (snapshot_answered | snapshot_abandon) begin
        snapshot_request <= 1'b0;
        snapshot_wait <= 1'b0;
      end

      if (snapshot_read) begin
        snapshot_wait <= 1'b1;
      end
    end
  end

  assign counter_select = snapshot_data;

  // descriptor receiver
  wire descriptor_low = core_settled & ~descriptor_request_sync;
  wire descriptor_capture = core_settled & descriptor_request_sync & ~descriptor_need_low & ~desc_valid & ~map_lost;
  wire descriptor_taken = desc_take & desc_valid;

  always @(posedge clk) begin
    if (reset) begin
      desc_valid <= 1'b0;
      desc_rows <= 32'd0;
      descriptor_need_low <= 1'b1;
      descriptor_ack <= 1'b0;
      descriptor_armed <= 1'b0;
    end else begin
      if (descriptor_low) begin
        descriptor_need_low <= 1'b0;
        descriptor_ack <= 1'b0;
        descriptor_armed <= 1'b1;
      end

      if (descriptor_capture) begin
        desc_valid <= 1'b1;
        desc_rows <= descriptor_data;
        descriptor_need_low <= 1'b1;
      end

      // no acknowledge if the request fell while the descriptor waited
      if (descriptor_taken) begin
        desc_valid <= 1'b0;
        descriptor_ack <= descriptor_need_low & descriptor_request_sync;
      end
    end
  end

  // map receiver
  wire map_capture = core_settled & map_request_sync & map_armed & ~map_ack;

  always @(posedge clk) begin
    if (reset) begin
      map_enable <= 2'b00;
      map_bank0 <= 3'd0;
      map_bank1 <= 3'd0;
      map_apply <= 1'b0;
      map_lost <= 1'b1;
      map_ack <= 1'b0;
      map_armed <= 1'b0;
    end else begin
      map_apply <= map_capture;

      if (core_settled & ~map_request_sync) begin
        map_ack <= 1'b0;
        map_armed <= 1'b1;
      end

      if (map_capture) begin
        map_bank0 <= map_data[2:0];
        map_bank1 <= map_data[6:4];
        map_enable <= {map_data[7], map_data[3]};
        map_lost <= 1'b0;
        map_ack <= 1'b1;
      end
    end
  end

  // snapshot receiver
  wire snapshot_capture = core_settled & snapshot_request_sync & snapshot_armed & ~snapshot_ack;

  always @(posedge clk) begin
    if (reset) begin
      snapshot_ack <= 1'b0;
      snapshot_armed <= 1'b0;
    end else begin

      if (core_settled & ~snapshot_request_sync) begin
        snapshot_ack <= 1'b0;
        snapshot_armed <= 1'b1;
      end

      if (snapshot_capture) begin
        snapshot_ack <= 1'b1;
      end
    end
  end

  // width error level
  // each width error holds the level for 32 cycles, over three reg_clk periods,
  // so that the register side samples it however short the error was
  always @(posedge clk) begin
    if (reset) begin
      width_error_hold <= 5'd0;
      width_error_level <= 1'b0;
    end else begin
      if (width_error) begin
        width_error_hold <= 5'd31;
      end else if (width_error_hold != 5'd0) begin
        width_error_hold <= width_error_hold - 5'd1;
      end
      width_error_level <= width_error | (width_error_hold != 5'd0);
    end
  end

  // no reset here, because an answer already on its way to the register
  // side must survive rst_n
  always @(posedge clk) begin
    if (snapshot_capture) begin
      snapshot_value <= counter_value;
    end
  end

endmodule
