// ----------------------------------------------------------------------------
// dir_out_queue.sv  Edge queue with output register and ready bypass
// ----------------------------------------------------------------------------

module dir_out_queue
  import dir_pkg::*;
#(
  parameter int WIDTH = 48
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Two inputs per cycle, first before second
  input  logic             first_valid,
  input  logic [WIDTH-1:0] first_data,
  input  logic             second_valid,
  input  logic [WIDTH-1:0] second_data,

  // Port
  output logic             port_valid,
  output logic [WIDTH-1:0] port_data,
  input  logic             port_ready,
  output logic             transfer,
  output logic [WIDTH-1:0] transfer_data
);

  logic [WIDTH-1:0] storage [QUEUE_DEPTH];
  logic [2:0]       head;
  logic [2:0]       tail;
  logic [3:0]       count;
  logic [1:0]       arriving;
  logic [WIDTH-1:0] arrive_first;
  logic             available;
  logic             load;
  logic             pop;
  logic [3:0]       count_arrived;

  // Every arrival is written to storage; the output register takes the
  // oldest item, so the port ready only enables the output register and
  // moves the head.
  assign arriving     = 2'(first_valid) + 2'(second_valid);
  assign arrive_first = first_valid ? first_data : second_data;
  assign available    = count != 4'd0 || first_valid || second_valid;
  assign load         = !port_valid || port_ready;
  assign pop          = load && available;

  // The count with the arrivals is ready before the port ready, which then
  // only selects whether one item left
  assign count_arrived = count + 4'(arriving);

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_storage
    logic write_first;
    logic write_second;
    logic             storage_clk;
    logic [WIDTH-1:0] stored;

    assign write_first  = (first_valid || second_valid) && tail == 3'(i);
    assign write_second = first_valid && second_valid && tail + 3'd1 == 3'(i);

    dir_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_first || write_second),
      .test_enable (scan_en),
      .gated_clk   (storage_clk)
    );

    always_ff @(posedge storage_clk) begin
      stored <= write_first ? arrive_first : second_data;
    end

    assign storage[i] = stored;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head       <= '0;
      tail       <= '0;
      count      <= '0;
      port_valid <= 1'b0;
      transfer   <= 1'b0;
    end else begin
      tail     <= tail + 3'(arriving);
      transfer <= port_valid && port_ready;
      if (pop) begin
        head <= head + 3'd1;
      end
      if (pop) begin
        count <= count_arrived - 4'd1;
      end else begin
        count <= count_arrived;
      end
      if (load) begin
        port_valid <= available;
      end
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (load) begin
      port_data <= count != 4'd0 ? storage[head] : arrive_first;
    end
    transfer_data <= port_data;
  end

endmodule
