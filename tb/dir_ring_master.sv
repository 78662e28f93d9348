// ----------------------------------------------------------------------------
// dir_ring_master.sv  Register ring master, upstream nodes and monitor
// ----------------------------------------------------------------------------

module dir_ring_master (
  input  logic       clk_ring,
  input  logic       rst_ring_n,
  output logic       ring_in_valid,
  output logic [7:0] ring_in_data,
  input  logic       ring_out_valid,
  input  logic [7:0] ring_out_data
);

  import dir_tb_pkg::*;

  int     errors       = 0;
  longint cycle        = 0;
  bit     monitor_on   = 0;
  int     dropped      = 0;
  int     passed       = 0;
  int     answers      = 0;
  bit     sending      = 0;
  real    request_time  = 0;
  real    response_time = 0;
  real    rx_start_time = 0;

  // Reset tracking: ring_out_valid stays low until one cycle after release
  int     since_release = 0;
  bit     reset_seen    = 0;

  // Receiver
  packet_t receiving;
  bit      rx_active     = 0;
  packet_t expected[$];
  packet_t responses[$];
  bit      response_wanted = 0;
  logic [7:0] response_byte1 = 0;

  // Random numbers for idle gaps and contents
  longint unsigned random_state = 64'h1234_5678_9ABC_DEF1;

  initial begin
    ring_in_valid = 0;
    ring_in_data  = 0;
    receiving.length = 0;
  end

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic void seed(longint unsigned value);
    random_state = value ^ 64'h5DEE_CE66_D1CE_4E5B;
  endfunction

  // Ring input and monitor as at time zero, for the next test of a run
  function automatic void restart();
    monitor_on    = 0;
    ring_in_valid = 0;
    ring_in_data  = 0;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %0t (ring cycle %0d): %s", $time, cycle, message);
  endfunction

  function automatic string packet_text(packet_t packet);
    string text;
    text = "";
    for (int i = 0; i < packet.length; i++) begin
      text = {text, $sformatf(" %02h", packet.bytes[i])};
    end
    return text;
  endfunction

  // ---------------------------------------------------------------------------
  // Monitor of ring_out, sampled after each clk_ring edge
  // ---------------------------------------------------------------------------

  always @(posedge clk_ring) begin
    cycle++;
    #1;
    if (!rst_ring_n) begin
      reset_seen    = 1;
      since_release = 0;
    end else if (since_release < 1000) begin
      since_release++;
    end

    if (!rst_ring_n || since_release <= 1) begin
      if (monitor_on && ring_out_valid) begin
        fail("ring_out_valid high during rst_ring_n or in the cycle after its release");
      end
      rx_active = 0;
    end else if (monitor_on) begin
      if (ring_out_valid) begin
        if (!rx_active) begin
          rx_start_time    = $realtime;
          rx_active        = 1;
          receiving.length = 0;
          receiving.start  = cycle;
        end
        if (receiving.length < MAX_PACKET) begin
          receiving.bytes[receiving.length] = ring_out_data;
          receiving.length++;
        end
      end else if (rx_active) begin
        rx_active = 0;
        classify(receiving);
      end
      expire();
    end
  end

  always @(negedge rst_ring_n) begin
    // Anything in flight may be cut short by the reset
    foreach (expected[i]) begin
      expected[i].may_drop = 1;
    end
    rx_active = 0;
    #0.2;
    if (monitor_on && ring_out_valid) begin
      fail("ring_out_valid high right after rst_ring_n was asserted");
    end
  end

  function automatic bit same(packet_t a, packet_t b);
    if (a.length != b.length) begin
      return 0;
    end
    for (int i = 0; i < a.length; i++) begin
      if (a.bytes[i] !== b.bytes[i]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic void classify(packet_t packet);
    foreach (expected[i]) begin
      if (same(expected[i], packet) && expected[i].start == packet.start) begin
        expected.delete(i);
        passed++;
        return;
      end
    end
    if (response_wanted && packet.length >= 2 && packet.bytes[0][7] && packet.bytes[1] == response_byte1) begin
      responses.push_back(packet);
      response_time   = rx_start_time;
      response_wanted = 0;
      return;
    end
    foreach (expected[i]) begin
      if (same(expected[i], packet)) begin
        fail($sformatf("forwarded packet%s left at ring cycle %0d, expected at %0d", packet_text(packet),
                       packet.start, expected[i].start));
        expected.delete(i);
        return;
      end
    end
    fail($sformatf("unexpected packet on ring_out:%s", packet_text(packet)));
  endfunction

  function automatic void expire();
    for (int i = expected.size() - 1; i >= 0; i--) begin
      if (cycle > expected[i].start + expected[i].length + 2) begin
        if (expected[i].may_drop) begin
          dropped++;
        end else begin
          fail($sformatf("packet%s was not forwarded (due at ring cycle %0d)", packet_text(expected[i]),
                         expected[i].start));
        end
        expected.delete(i);
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Sender: bytes in consecutive cycles, then at least one idle cycle
  // ---------------------------------------------------------------------------

  task automatic send(packet_t packet, output longint first_cycle, input bit stop_on_reset = 1);
    sending = 1;
    for (int i = 0; i < packet.length; i++) begin
      @(posedge clk_ring);
      #1;
      if (stop_on_reset && !rst_ring_n) begin
        break;
      end
      if (i == 0) begin
        first_cycle  = cycle;
        request_time = $realtime;
      end
      ring_in_valid = 1;
      ring_in_data  = packet.bytes[i];
    end
    @(posedge clk_ring);
    #1;
    ring_in_valid = 0;
    ring_in_data  = 8'(random_next());
    sending = 0;
  endtask

  // A packet from an upstream node, forwarded one cycle later
  task automatic foreign(packet_t packet, input bit may_drop = 0, input bit stop_on_reset = 1);
    packet_t out;
    longint  first_cycle;
    out = packet;
    if (!packet.bytes[0][7]) begin
      out.bytes[0] = packet.bytes[0] - 1;
    end
    out.may_drop = may_drop;
    fork
      begin
        send(packet, first_cycle, stop_on_reset);
      end
      begin
        @(posedge clk_ring);
        #1.5;
        out.start = cycle + 1;
        expected.push_back(out);
      end
    join
  endtask

  function automatic packet_t random_foreign(int length, bit response);
    packet_t packet;
    packet.length   = length;
    packet.may_drop = 0;
    packet.start    = 0;
    for (int i = 0; i < length; i++) begin
      packet.bytes[i] = 8'(random_next());
    end
    if (response) begin
      packet.bytes[0][7] = 1;
    end else begin
      packet.bytes[0] = 8'(1 + random_next() % 127);
    end
    return packet;
  endfunction

  // ---------------------------------------------------------------------------
  // Register access through this node (hop count 0)
  // ---------------------------------------------------------------------------

  // A ring reset ends the wait unless the request is sent during the reset on purpose
  task automatic serve(input bit write, input int address, input logic [31:0] data,
                       output int status, output logic [31:0] read_data, output bit answered,
                       input int timeout_cycles, input bit during_reset);
    packet_t request;
    packet_t response;
    longint  first_cycle;
    longint  deadline;
    request.length   = write ? 6 : 2;
    request.may_drop = 0;
    request.start    = 0;
    request.bytes[0] = 8'h00;
    request.bytes[1] = {write, 7'(address)};
    for (int i = 0; i < 4; i++) begin
      request.bytes[2 + i] = data[8*i +: 8];
    end
    status    = -1;
    read_data = 0;
    answered  = 0;
    responses.delete();
    response_byte1  = request.bytes[1];
    response_wanted = 1;
    reset_seen      = 0;
    send(request, first_cycle, !during_reset);
    deadline = cycle + timeout_cycles;
    while (responses.size() == 0 && cycle < deadline && (during_reset || !reset_seen)) begin
      @(posedge clk_ring);
      #1.5;
    end
    response_wanted = 0;
    if (responses.size() == 0) begin
      return;
    end
    response  = responses.pop_front();
    answered  = 1;
    answers++;
    status    = response.bytes[0][1:0];
    if (response.bytes[0][6:2] != 0) begin
      fail($sformatf("response byte 0 %02h has bits 6:2 set", response.bytes[0]));
    end
    if (status == 0) begin
      if (response.length != (write ? 2 : 6)) begin
        fail($sformatf("response to a %s of register %02h has %0d bytes:%s", write ? "write" : "read", address,
                       response.length, packet_text(response)));
      end
      if (!write) begin
        for (int i = 0; i < 4; i++) begin
          read_data[8*i +: 8] = response.bytes[2 + i];
        end
      end
    end else if (status != 1) begin
      fail($sformatf("response with reserved status %0d", status));
    end else if (response.length != 2 && response.length != 6) begin
      fail($sformatf("status-1 response has %0d bytes", response.length));
    end
  endtask

  // Every access is made by one process, in the order asked. The simulator copies a task into each place that
  // calls it, so this keeps one copy of the access code. The process takes a request in the time step in which it
  // is asked, which leaves the timing on the ring unchanged.
  typedef struct {
    bit          write;
    int          address;
    logic [31:0] data;
    int          timeout_cycles;
    bit          during_reset;
  } access_t;

  typedef struct {
    int          status;
    logic [31:0] read_data;
    bit          answered;
  } outcome_t;

  access_t  access_queue[$];
  outcome_t access_outcome[int];
  int       access_asked  = 0;
  int       access_served = 0;
  event     access_posted;
  event     access_finished;

  initial begin
    access_t  access;
    outcome_t outcome;
    forever begin
      while (access_asked == access_served) begin
        @(access_posted);
      end
      access = access_queue.pop_front();
      serve(access.write, access.address, access.data, outcome.status, outcome.read_data, outcome.answered,
            access.timeout_cycles, access.during_reset);
      access_outcome[access_served + 1] = outcome;
      access_served++;
      -> access_finished;
    end
  end

  task automatic transact(input bit write, input int address, input logic [31:0] data,
                          output int status, output logic [31:0] read_data, output bit answered,
                          input int timeout_cycles = 300, input bit during_reset = 0);
    int       ticket;
    outcome_t outcome;
    access_queue.push_back('{write: write, address: address, data: data, timeout_cycles: timeout_cycles,
                             during_reset: during_reset});
    access_asked++;
    ticket = access_asked;
    -> access_posted;
    while (access_served < ticket) begin
      @(access_finished);
    end
    outcome = access_outcome[ticket];
    access_outcome.delete(ticket);
    status    = outcome.status;
    read_data = outcome.read_data;
    answered  = outcome.answered;
  endtask

  task automatic read(input int address, output logic [31:0] data);
    int  status;
    bit  answered;
    transact(0, address, 0, status, data, answered);
    if (!answered) begin
      fail($sformatf("no response to the read of register %02h", address));
    end else if (status != 0) begin
      fail($sformatf("read of register %02h answered with status %0d", address, status));
    end
  endtask

  task automatic write(input int address, input logic [31:0] data);
    int          status;
    bit          answered;
    logic [31:0] ignored;
    transact(1, address, data, status, ignored, answered);
    if (!answered) begin
      fail($sformatf("no response to the write of register %02h", address));
    end else if (status != 0) begin
      fail($sformatf("write of register %02h answered with status %0d", address, status));
    end
  endtask

  task automatic expect_value(input int address, input logic [31:0] value, input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    read(address, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("register %02h reads %08h, expected %08h (mask %08h)", address, data, value, mask));
    end
  endtask

  task automatic idle_cycles(int count);
    repeat (count) @(posedge clk_ring);
    #1;
  endtask

endmodule
