// Ring node and registers

module ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic [1:0]  link_state,
  input  logic        lanes_aligned,
  input  logic        skew_error,
  input  logic [4:0]  skew,
  input  logic [7:0]  lane_overflow,
  input  logic        module_reset_seen,
  input  logic        crc_error,
  input  logic        nak_sent,
  input  logic        replay_started,
  input  logic        timeout_expired,
  input  logic        training_entered,
  input  logic        errlog_valid,
  input  logic [4:0]  errlog_tag,
  input  logic [1:0]  errlog_beat,
  input  logic [37:0] errlog_address,
  output logic [15:0] ack_timeout,
  output logic        retrain_request
);

  localparam int STAGES = 8;

  localparam logic [7:0] ADDRESS_CONTROL        = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS         = 8'h01;
  localparam logic [7:0] ADDRESS_CRC_ERRORS     = 8'h02;
  localparam logic [7:0] ADDRESS_NAKS_SENT      = 8'h03;
  localparam logic [7:0] ADDRESS_REPLAYS        = 8'h04;
  localparam logic [7:0] ADDRESS_TIMEOUTS       = 8'h05;
  localparam logic [7:0] ADDRESS_ERRLOG_TAG     = 8'h06;
  localparam logic [7:0] ADDRESS_ERRLOG_ADDRESS = 8'h07;
  localparam logic [7:0] ADDRESS_ERRLOG_HIGH    = 8'h08;
  localparam logic [7:0] ADDRESS_SKEW           = 8'h09;

  // Select and reset the ring clock

  logic ring_clock;
  logic ring_reset_n;
  logic ring_reset;

  clock_mux u_clock_mux_ring (
    .clk       (ring_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (ring_clock)
  );

  // Use ring_rst_n as a synchronous reset without a synchronizer. The ring
  // master drives it on ring_clk edges, and a synchronizer would drop the
  // first bytes after the release and misframe the stream. A core reset
  // does not clear this side for the same reason.
  assign ring_reset_n = ring_rst_n | scan_mode;
  assign ring_reset   = ~ring_reset_n;

  // Copy the core reset into the ring clock. It asserts at once and
  // releases on ring_clk, after the core side has left its reset.
  logic core_reset_ring_n;

  reset_sync u_reset_sync_ring_core (
    .clk        (ring_clock),
    .reset_in_n (~core_reset),
    .scan_mode  (scan_mode),
    .reset_n    (core_reset_ring_n)
  );

  // Register the ring reset before it crosses into the core clock, so that
  // the crossing starts at a ring_clk flop and not at the pin's budget.
  logic ring_reset_registered_n;

  always_ff @(posedge ring_clock) begin
    ring_reset_registered_n <= ring_reset_n;
  end

  // Declare the handshake

  logic        request_toggle;
  logic        request_write;
  logic [7:0]  request_address;
  logic [31:0] request_data;
  logic        response_toggle;
  logic [31:0] response_data;
  logic        request_synced;
  logic        response_synced;

  // Pipeline the stream

  logic [STAGES-1:0]      stage_valid;
  logic [STAGES-1:0][7:0] stage_byte;
  logic [2:0]             byte_index;
  logic                   packet_serve;
  logic                   packet_write;
  logic [STAGES-1:2]      stage_replace;
  logic [STAGES-1:2][1:0] stage_lane;
  logic [31:0]            read_value;
  logic                   response_seen;
  logic                   request_pending;
  logic                   header_serve;
  logic [7:0]             header_out;

  always_ff @(posedge ring_clock) begin
    if (ring_reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], ring_in_valid};
    end
  end

  // Count bytes of the packet in stage 1
  always_ff @(posedge ring_clock) begin
    if (ring_reset || !stage_valid[0]) begin
      byte_index <= 3'd0;
    end else if (stage_valid[1] && byte_index != 3'd5) begin
      byte_index <= byte_index + 3'd1;
    end else begin
      byte_index <= 3'd0;
    end
  end

  // Serve a header with hop count zero and done clear, unless the core
  // logic is in reset. An unserved header's hop count wraps from zero to
  // seven, so no later node serves it and it leaves the block as it came.
  assign header_serve = stage_valid[1] && (byte_index == 3'd0)
                     && !stage_byte[1][6] && (stage_byte[1][5:3] == 3'd0)
                     && core_reset_ring_n;

  always_comb begin
    header_out = stage_byte[1];
    if (stage_valid[1] && byte_index == 3'd0 && !stage_byte[1][6]) begin
      if (header_serve) begin
        header_out[6] = 1'b1;
      end else begin
        header_out[5:3] = stage_byte[1][5:3] - 3'd1;
      end
    end
  end

  always_ff @(posedge ring_clock) begin
    stage_byte[0] <= ring_in_data;
    stage_byte[1] <= stage_byte[0];
    stage_byte[2] <= header_out;
    for (int s = 3; s < STAGES - 1; s++) begin
      stage_byte[s] <= stage_byte[s-1];
    end
    stage_byte[STAGES-1] <= stage_replace[STAGES-2] ? read_value[8*stage_lane[STAGES-2] +: 8]
                                                    : stage_byte[STAGES-2];
  end

  always_ff @(posedge ring_clock) begin
    if (ring_reset) begin
      packet_serve <= 1'b0;
      packet_write <= 1'b0;
    end else if (stage_valid[1] && byte_index == 3'd0) begin
      packet_serve <= header_serve;
      packet_write <= stage_byte[1][7];
    end
  end

  // Replace read data on its way into the last stage
  always_ff @(posedge ring_clock) begin
    if (ring_reset) begin
      stage_replace <= '0;
    end else begin
      stage_replace[2] <= stage_valid[1] && packet_serve && !packet_write && (byte_index >= 3'd2);
      for (int s = 3; s < STAGES; s++) begin
        stage_replace[s] <= stage_replace[s-1];
      end
    end
  end

  always_ff @(posedge ring_clock) begin
    stage_lane[2] <= 2'(byte_index - 3'd2);
    for (int s = 3; s < STAGES; s++) begin
      stage_lane[s] <= stage_lane[s-1];
    end
  end

  assign ring_out_data  = stage_byte[STAGES-1];
  assign ring_out_valid = stage_valid[STAGES-1];

  // Request to the core clock. A read is sent once its address has passed,
  // late enough that a write just before it has been answered and early
  // enough that the answer is back before its data bytes leave.
  always_ff @(posedge ring_clock) begin
    if (stage_valid[1] && packet_serve) begin
      if (byte_index == 3'd1) begin
        request_address <= stage_byte[1];
      end
      if (packet_write && byte_index >= 3'd2) begin
        request_data <= {stage_byte[1], request_data[31:8]};
      end
    end
  end

  always_ff @(posedge ring_clock) begin
    // A ring reset clears request_write with the toggle, so a toggle that the
    // core sees ahead of the reset is taken as a read, which changes nothing.
    if (ring_reset) begin
      request_toggle <= 1'b0;
      request_write  <= 1'b0;
    end else if (stage_valid[1] && packet_serve
                 && (packet_write ? (byte_index == 3'd5) : (byte_index == 3'd3))) begin
      request_toggle <= ~request_toggle;
      request_write  <= packet_write;
    end
  end

  sync_cell u_sync_ring_response (
    .clk      (ring_clock),
    .clear    (ring_reset),
    .data_in  (response_toggle),
    .data_out (response_synced)
  );

  assign request_pending = (request_toggle != response_synced);

  // Capture the read value, which the core holds until the next request
  always_ff @(posedge ring_clock) begin
    if (ring_reset) begin
      response_seen <= response_synced;
    end else if (response_synced != response_seen) begin
      response_seen <= response_synced;
      read_value    <= response_data;
    end
  end

  always_ff @(posedge ring_clock) begin
    if (!ring_reset) begin
      assert (!(stage_replace[STAGES-2] && stage_lane[STAGES-2] == 2'd0
                && (request_pending || response_synced != response_seen)))
        else $error("ring read answer late");
      assert (!(request_pending && stage_valid[1] && packet_serve
                && (packet_write ? (byte_index == 3'd5) : (byte_index == 3'd3))))
        else $error("ring request while one is pending");
    end
  end

  // Answer requests in the core clock

  logic ring_reset_released;
  logic handshake_reset;
  logic request_seen;
  logic request_new;

  sync_cell u_sync_ring_reset (
    .clk      (core_clk),
    .clear    (1'b0),
    .data_in  (ring_reset_registered_n),
    .data_out (ring_reset_released)
  );

  sync_cell u_sync_ring_request (
    .clk      (core_clk),
    .clear    (1'b0),
    .data_in  (request_toggle),
    .data_out (request_synced)
  );

  assign handshake_reset = !ring_reset_released;
  assign request_new     = (request_synced != request_seen) && !handshake_reset;

  // While the ring side is in reset the core follows the request toggle
  // without acting on it, so both toggles agree when the reset ends. A core
  // reset does not stop the handshake: a request of a header served before
  // the reset reached the ring side is answered, and its write is then
  // cleared by the reset.
  always_ff @(posedge core_clk) begin
    if (handshake_reset) begin
      request_seen    <= request_synced;
      response_toggle <= request_synced;
    end else if (request_new) begin
      request_seen    <= request_synced;
      response_toggle <= request_synced;
    end
  end

  // Decode register writes

  logic        write_control;
  logic        write_status;
  logic        write_crc_errors;
  logic        write_naks_sent;
  logic        write_replays;
  logic        write_timeouts;
  logic        write_errlog;
  logic        skew_error_seen;
  logic [7:0]  overflow_seen;
  logic        module_reset_flag;
  logic [15:0] crc_errors;
  logic [15:0] naks_sent;
  logic [15:0] replays;
  logic [15:0] timeouts;
  logic        errlog_seen;
  logic [4:0]  errlog_tag_value;
  logic [1:0]  errlog_beat_value;
  logic [37:0] errlog_address_value;
  logic        errlog_input_valid;
  logic [4:0]  errlog_input_tag;
  logic [1:0]  errlog_input_beat;
  logic [37:0] errlog_input_address;

  assign write_control    = request_new && request_write && (request_address == ADDRESS_CONTROL);
  assign write_status     = request_new && request_write && (request_address == ADDRESS_STATUS);
  assign write_crc_errors = request_new && request_write && (request_address == ADDRESS_CRC_ERRORS);
  assign write_naks_sent  = request_new && request_write && (request_address == ADDRESS_NAKS_SENT);
  assign write_replays    = request_new && request_write && (request_address == ADDRESS_REPLAYS);
  assign write_timeouts   = request_new && request_write && (request_address == ADDRESS_TIMEOUTS);
  assign write_errlog     = request_new && request_write && (request_address == ADDRESS_ERRLOG_TAG);

  // Update CONTROL
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      ack_timeout     <= 16'h0400;
      retrain_request <= 1'b0;
    end else if (write_control) begin
      ack_timeout     <= request_data[15:0];
      retrain_request <= request_data[16];
    end else if (training_entered) begin
      retrain_request <= 1'b0;
    end
  end

  // Set STATUS sticky bits
  always_ff @(posedge core_clk) begin
    if (core_reset || write_status) begin
      skew_error_seen   <= 1'b0;
      overflow_seen     <= '0;
      module_reset_flag <= 1'b0;
    end else begin
      skew_error_seen   <= skew_error_seen | skew_error;
      overflow_seen     <= overflow_seen | lane_overflow;
      module_reset_flag <= module_reset_flag | module_reset_seen;
    end
  end

  // Count events, saturating at 0xFFFF
  always_ff @(posedge core_clk) begin
    if (core_reset || write_crc_errors) begin
      crc_errors <= '0;
    end else if (crc_error && crc_errors != 16'hFFFF) begin
      crc_errors <= crc_errors + 16'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset || write_naks_sent) begin
      naks_sent <= '0;
    end else if (nak_sent && naks_sent != 16'hFFFF) begin
      naks_sent <= naks_sent + 16'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset || write_replays) begin
      replays <= '0;
    end else if (replay_started && replays != 16'hFFFF) begin
      replays <= replays + 16'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset || write_timeouts) begin
      timeouts <= '0;
    end else if (timeout_expired && timeouts != 16'hFFFF) begin
      timeouts <= timeouts + 16'd1;
    end
  end

  // Register the error log pins
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      errlog_input_valid <= 1'b0;
    end else begin
      errlog_input_valid <= errlog_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    errlog_input_tag     <= errlog_tag;
    errlog_input_beat    <= errlog_beat;
    errlog_input_address <= errlog_address;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset || write_errlog) begin
      errlog_seen <= 1'b0;
    end else if (errlog_input_valid) begin
      errlog_seen <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      errlog_tag_value     <= '0;
      errlog_beat_value    <= '0;
      errlog_address_value <= '0;
    end else if (errlog_input_valid && !write_errlog) begin
      errlog_tag_value     <= errlog_input_tag;
      errlog_beat_value    <= errlog_input_beat;
      errlog_address_value <= errlog_input_address;
    end
  end

  // Read a register as it was before this cycle's update. A request left
  // from before a ring reset answers zero, and the data changes only with
  // the answer toggle because the ring side samples it without a
  // synchronizer.
  always_ff @(posedge core_clk) begin
    if (handshake_reset && request_synced != request_seen) begin
      response_data <= '0;
    end else if (request_new && !request_write) begin
      case (request_address)
        ADDRESS_CONTROL:        response_data <= {15'd0, retrain_request, ack_timeout};
        ADDRESS_STATUS:         response_data <= {19'd0, module_reset_flag, overflow_seen,
                                                  skew_error_seen, lanes_aligned, link_state};
        ADDRESS_CRC_ERRORS:     response_data <= {16'd0, crc_errors};
        ADDRESS_NAKS_SENT:      response_data <= {16'd0, naks_sent};
        ADDRESS_REPLAYS:        response_data <= {16'd0, replays};
        ADDRESS_TIMEOUTS:       response_data <= {16'd0, timeouts};
        ADDRESS_ERRLOG_TAG:     response_data <= {errlog_seen, 24'd0, errlog_beat_value, errlog_tag_value};
        ADDRESS_ERRLOG_ADDRESS: response_data <= errlog_address_value[31:0];
        ADDRESS_ERRLOG_HIGH:    response_data <= {26'd0, errlog_address_value[37:32]};
        ADDRESS_SKEW:           response_data <= {27'd0, skew};
        default:                response_data <= '0;
      endcase
    end
  end

endmodule
