// ----------------------------------------------------------------------------
// dir_registers.sv  Ring registers, error logs and error injection
// ----------------------------------------------------------------------------

module dir_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        access_request,
  input  logic        access_write,
  input  logic [6:0]  access_address,
  input  logic [31:0] access_write_data,
  output logic        access_acknowledge,
  output logic [31:0] access_read_data,
  output logic        mem_ready,
  input  logic        init_done,
  input  logic        recovery_active,
  input  logic [5:0]  busy_lines,
  input  logic [7:0]  pending_requests,
  input  logic        request_accepted,
  input  logic        corrected_event,
  input  logic [7:0]  corrected_set,
  input  logic [2:0]  corrected_way,
  input  logic        uncorrectable_event,
  input  logic [7:0]  uncorrectable_set,
  input  logic [2:0]  uncorrectable_way,
  input  logic        recovery_done_event,
  input  logic        protocol_error_event,
  input  logic        protocol_error_pair,
  input  logic [3:0]  protocol_error_code,
  input  logic [5:0]  protocol_error_entry,
  input  logic [2:0]  protocol_error_core,
  output logic        correct_writeback,
  output logic        inject_armed,
  output logic [7:0]  inject_set,
  output logic [2:0]  inject_way,
  output logic [31:0] inject_mask,
  input  logic        inject_applied
);

  // Register map
  localparam logic [6:0]  ADDRESS_ID                   = 7'h00;
  localparam logic [6:0]  ADDRESS_CONTROL              = 7'h01;
  localparam logic [6:0]  ADDRESS_STATUS               = 7'h02;
  localparam logic [6:0]  ADDRESS_CORRECTED_COUNT      = 7'h03;
  localparam logic [6:0]  ADDRESS_UNCORRECTABLE_COUNT  = 7'h04;
  localparam logic [6:0]  ADDRESS_RECOVERY_COUNT       = 7'h05;
  localparam logic [6:0]  ADDRESS_PROTOCOL_ERROR_COUNT = 7'h06;
  localparam logic [6:0]  ADDRESS_LAST_CORRECTED       = 7'h07;
  localparam logic [6:0]  ADDRESS_LAST_UNCORRECTABLE   = 7'h08;
  localparam logic [6:0]  ADDRESS_LAST_PROTOCOL_ERROR  = 7'h09;
  localparam logic [6:0]  ADDRESS_INJECT_TARGET        = 7'h0A;
  localparam logic [6:0]  ADDRESS_INJECT_MASK          = 7'h0B;
  localparam logic [6:0]  ADDRESS_REQUEST_COUNT        = 7'h0C;

  localparam logic [31:0] ID_VALUE                     = 32'h44495231;
  localparam logic [15:0] COUNT_LIMIT                  = 16'hFFFF;

  logic        request_synced;
  logic        access_start;
  logic        register_write;
  logic        register_read;
  logic [31:0] read_value;
  logic [1:0]  count_step [4];
  logic [3:0]  count_clear;
  logic [15:0] error_count [4];
  logic [11:0] last_corrected;
  logic [11:0] last_uncorrectable;
  logic [13:0] last_protocol_error;
  logic [31:0] request_count;

  // Request from clk_ring
  dir_sync #(.RESET_VALUE(1'b0)) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (access_request),
    .q     (request_synced)
  );

  // The payload is sampled only in the cycle that starts an access, when the
  // synchronized request is high and has been stable for two cycles.
  assign access_start   = request_synced && !access_acknowledge;
  assign register_write = access_start && access_write;
  assign register_read  = access_start && !access_write;

  // Handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_acknowledge <= 1'b0;
      mem_ready          <= 1'b0;
    end else begin
      mem_ready <= 1'b1;
      if (access_start) begin
        access_acknowledge <= 1'b1;
      end else if (!request_synced) begin
        access_acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (register_read) begin
      access_read_data <= read_value;
    end
  end

  // Error counters
  assign count_clear[0] = register_write && (access_address == ADDRESS_CORRECTED_COUNT);
  assign count_clear[1] = register_write && (access_address == ADDRESS_UNCORRECTABLE_COUNT);
  assign count_clear[2] = register_write && (access_address == ADDRESS_RECOVERY_COUNT);
  assign count_clear[3] = register_write && (access_address == ADDRESS_PROTOCOL_ERROR_COUNT);

  // An event in the cycle of a clearing write counts as the first after it
  assign count_step[0] = {1'b0, corrected_event};
  assign count_step[1] = {1'b0, uncorrectable_event};
  assign count_step[2] = {1'b0, recovery_done_event};
  assign count_step[3] = protocol_error_pair ? 2'd2 : {1'b0, protocol_error_event};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 4; index++) begin
        error_count[index] <= 16'd0;
      end
    end else begin
      for (int index = 0; index < 4; index++) begin
        if (count_clear[index]) begin
          error_count[index] <= {14'd0, count_step[index]};
        end else if (error_count[index] > COUNT_LIMIT - {14'd0, count_step[index]}) begin
          error_count[index] <= COUNT_LIMIT;
        end else begin
          error_count[index] <= error_count[index] + {14'd0, count_step[index]};
        end
      end
    end
  end

  // Last error logs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_corrected      <= 12'd0;
      last_uncorrectable  <= 12'd0;
      last_protocol_error <= 14'd0;
    end else begin
      if (corrected_event) begin
        last_corrected <= {1'b1, corrected_way, corrected_set};
      end else if (register_write && (access_address == ADDRESS_LAST_CORRECTED)) begin
        last_corrected <= 12'd0;
      end

      if (uncorrectable_event) begin
        last_uncorrectable <= {1'b1, uncorrectable_way, uncorrectable_set};
      end else if (register_write && (access_address == ADDRESS_LAST_UNCORRECTABLE)) begin
        last_uncorrectable <= 12'd0;
      end

      if (protocol_error_event) begin
        last_protocol_error <= {1'b1, protocol_error_core, protocol_error_entry, protocol_error_code};
      end else if (register_write && (access_address == ADDRESS_LAST_PROTOCOL_ERROR)) begin
        last_protocol_error <= 14'd0;
      end
    end
  end

  // Configuration and injection
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correct_writeback <= 1'b1;
      inject_armed      <= 1'b0;
      inject_set        <= 8'd0;
      inject_way        <= 3'd0;
      inject_mask       <= 32'd0;
    end else begin
      if (register_write && (access_address == ADDRESS_CONTROL)) begin
        correct_writeback <= access_write_data[0];
      end

      if (register_write && (access_address == ADDRESS_INJECT_TARGET)) begin
        inject_armed <= access_write_data[31];
        inject_way   <= access_write_data[10:8];
        inject_set   <= access_write_data[7:0];
      end else if (inject_applied) begin
        inject_armed <= 1'b0;
      end

      if (register_write && (access_address == ADDRESS_INJECT_MASK)) begin
        inject_mask <= access_write_data;
      end
    end
  end

  // Accepted requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_count <= 32'd0;
    end else if (request_accepted) begin
      request_count <= request_count + 32'd1;
    end
  end

  // Read
  always_comb begin
    case (access_address)
      ADDRESS_ID:                   read_value = ID_VALUE;
      ADDRESS_CONTROL:              read_value = {31'd0, correct_writeback};
      ADDRESS_STATUS:               read_value = {8'd0, pending_requests, 2'd0, busy_lines, 6'd0, recovery_active, init_done};
      ADDRESS_CORRECTED_COUNT:      read_value = {16'd0, error_count[0]};
      ADDRESS_UNCORRECTABLE_COUNT:  read_value = {16'd0, error_count[1]};
      ADDRESS_RECOVERY_COUNT:       read_value = {16'd0, error_count[2]};
      ADDRESS_PROTOCOL_ERROR_COUNT: read_value = {16'd0, error_count[3]};
      ADDRESS_LAST_CORRECTED:       read_value = {last_corrected[11], 20'd0, last_corrected[10:0]};
      ADDRESS_LAST_UNCORRECTABLE:   read_value = {last_uncorrectable[11], 20'd0, last_uncorrectable[10:0]};
      ADDRESS_LAST_PROTOCOL_ERROR:  read_value = {last_protocol_error[13], 18'd0, last_protocol_error[12:0]};
      ADDRESS_INJECT_TARGET:        read_value = {inject_armed, 20'd0, inject_way, inject_set};
      ADDRESS_INJECT_MASK:          read_value = inject_mask;
      ADDRESS_REQUEST_COUNT:        read_value = request_count;
      default:                      read_value = 32'd0;
    endcase
  end

endmodule
