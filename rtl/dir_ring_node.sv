// ----------------------------------------------------------------------------
// dir_ring_node.sv  Register ring node and ring side of the handshake
// ----------------------------------------------------------------------------

module dir_ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  output logic        access_request,
  output logic        access_write,
  output logic [6:0]  access_address,
  output logic [31:0] access_write_data,
  input  logic        access_acknowledge,
  input  logic [31:0] access_read_data,
  input  logic        mem_ready
);

  typedef enum logic [2:0] {
    IDLE,
    TAKE,
    REQUEST,
    RELEASE,
    RESPOND,
    SEND
  } node_state_t;

  node_state_t state;
  logic        input_previous;
  logic        forward_packet;
  logic [2:0]  byte_index;
  logic        response_status;
  logic [31:0] response_data;
  logic [7:0]  response_byte;
  logic [7:0]  out_next;
  logic        acknowledge_synced;
  logic        ready_synced;
  logic        packet_start;
  logic        request_head;
  logic        addressed;
  logic        forward_start;
  logic        forward_byte;
  logic        send_start;
  logic        sending;
  logic        last_byte;
  logic        request_complete;

  // Crossings from clk_mem. The acknowledge synchronizer resets high, so
  // after a ring reset no request is raised before the acknowledge left by
  // an interrupted handshake has been sampled low.
  dir_sync #(.RESET_VALUE(1'b1)) u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (access_acknowledge),
    .q     (acknowledge_synced)
  );

  // Resets to ready, so a ring reset alone does not answer the next request
  // with status 1; a clk_mem reset still reaches it two cycles later.
  dir_sync #(.RESET_VALUE(1'b1)) u_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (mem_ready),
    .q     (ready_synced)
  );

  // Packet head
  assign packet_start = ring_in_valid && !input_previous;
  assign request_head = packet_start && !ring_in_data[7];
  assign addressed    = request_head && (ring_in_data[6:0] == 7'd0);

  // Response timing
  assign send_start       = (state == RESPOND) && !input_previous;
  assign sending          = send_start || (state == SEND);
  assign last_byte        = byte_index == (access_write ? 3'd1 : 3'd5);
  assign request_complete = (byte_index >= 3'd2) && (!access_write || (byte_index >= 3'd6));

  // Pass-through, dropping bytes that meet our own response
  assign forward_start = packet_start && !addressed && !sending;
  assign forward_byte  = forward_start || (ring_in_valid && !packet_start && forward_packet);

  // Output byte
  always_comb begin
    case (byte_index)
      3'd0:    response_byte = {1'b1, 6'd0, response_status};
      3'd1:    response_byte = {access_write, access_address};
      3'd2:    response_byte = response_data[7:0];
      3'd3:    response_byte = response_data[15:8];
      3'd4:    response_byte = response_data[23:16];
      default: response_byte = response_data[31:24];
    endcase
  end

  always_comb begin
    if (sending) begin
      out_next = response_byte;
    end else if (request_head) begin
      out_next = {1'b0, ring_in_data[6:0] - 7'd1};
    end else begin
      out_next = ring_in_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 8'd0;
    end else begin
      ring_out_valid <= forward_byte || sending;
      ring_out_data  <= out_next;
    end
  end

  // Input history runs through reset, so after release the tail of a packet
  // cut by the reset is dropped and is never parsed as a new head byte.
  always_ff @(posedge clk) begin
    input_previous <= ring_in_valid;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_packet <= 1'b0;
    end else if (packet_start) begin
      forward_packet <= forward_start;
    end
  end

  // Node control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      access_request <= 1'b0;
      byte_index     <= 3'd0;
    end else begin
      case (state)
        IDLE: begin
          if (addressed) begin
            state      <= TAKE;
            byte_index <= 3'd1;
          end
        end

        TAKE: begin
          if (ring_in_valid) begin
            if (byte_index != 3'd7) begin
              byte_index <= byte_index + 3'd1;
            end
          end else if (!request_complete) begin
            state <= IDLE;
          end else if (response_status || !ready_synced) begin
            state      <= RESPOND;
            byte_index <= 3'd0;
          end else begin
            state          <= REQUEST;
            access_request <= !acknowledge_synced;
          end
        end

        REQUEST: begin
          if (!ready_synced || (access_request && acknowledge_synced)) begin
            state          <= RELEASE;
            access_request <= 1'b0;
          end else if (!acknowledge_synced) begin
            access_request <= 1'b1;
          end
        end

        RELEASE: begin
          if (!acknowledge_synced) begin
            state      <= RESPOND;
            byte_index <= 3'd0;
          end
        end

        RESPOND, SEND: begin
          if (sending) begin
            byte_index <= byte_index + 3'd1;
            if (last_byte) begin
              state <= IDLE;
            end else begin
              state <= SEND;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Status 1 once clk_mem is seen in reset at any time from the head byte on
  always_ff @(posedge clk) begin
    if ((state == IDLE) && addressed) begin
      response_status <= !ready_synced;
    end else if (((state == TAKE) || (state == REQUEST)) && !ready_synced) begin
      response_status <= 1'b1;
    end
  end

  // Request payload, held from the head byte to the next request
  always_ff @(posedge clk) begin
    if ((state == TAKE) && ring_in_valid) begin
      case (byte_index)
        3'd1:    {access_write, access_address} <= ring_in_data;
        3'd2:    access_write_data[7:0]         <= ring_in_data;
        3'd3:    access_write_data[15:8]        <= ring_in_data;
        3'd4:    access_write_data[23:16]       <= ring_in_data;
        3'd5:    access_write_data[31:24]       <= ring_in_data;
        default: ;
      endcase
    end
  end

  // Read data, qualified by the synchronized acknowledge
  always_ff @(posedge clk) begin
    if ((state == REQUEST) && access_request && acknowledge_synced) begin
      response_data <= access_read_data;
    end
  end

endmodule
