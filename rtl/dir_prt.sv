// ----------------------------------------------------------------------------
// dir_prt.sv  Pending-request table: links, free slots, payload RAMs
// ----------------------------------------------------------------------------

module dir_prt
  import dir_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Slot allocation and release at MATCH
  output logic                  slot_available,
  output logic [SLOT_WIDTH-1:0] free_slot,
  input  logic                  slot_take,
  input  request_t              slot_payload,
  input  logic                  slot_release,
  input  logic [SLOT_WIDTH-1:0] slot_release_index,

  // Links
  input  logic                  link_valid,
  input  logic [SLOT_WIDTH-1:0] link_from,
  input  logic [SLOT_WIDTH-1:0] link_to,
  input  logic [SLOT_WIDTH-1:0] next_query,
  output logic [SLOT_WIDTH-1:0] next_of_query,

  // Payload read for replays
  output logic                  write_busy,
  output logic                  write_ram,
  input  logic                  read_valid,
  input  logic [SLOT_WIDTH-1:0] read_slot,
  output request_t              read_payload,

  // Status
  output logic [7:0]            pending_count
);

  localparam int PAD_WIDTH = 64 - REQUEST_WIDTH;

  logic [SLOTS-1:0]      slot_free;
  logic [SLOT_WIDTH-1:0] next_slot [SLOTS];
  logic                  prefer_ram;
  logic                  free_in_ram [2];
  logic [5:0]            lowest_free [2];
  logic [7:0]            group_free [2];
  logic [2:0]            group_lowest [2][8];
  logic [2:0]            first_group [2];
  logic                  chosen_ram;
  logic                  write_valid_q;
  logic [SLOT_WIDTH-1:0] write_slot_q;
  request_t              write_payload_q;
  logic                  read_ram_q;
  logic [63:0]           ram_read_data [2];
  logic [7:0]            used_count;
  logic                  release_q;
  logic                  link_valid_q;
  logic [SLOT_WIDTH-1:0] link_from_q;
  logic [SLOT_WIDTH-1:0] link_to_q;

  // Free slot choice, alternating between the RAMs so that a replay read
  // rarely waits for a write. The lowest free slot of a RAM is found in
  // groups of eight and then among the groups, so that the search is two
  // short priority chains rather than one through all 64 slots.
  function automatic logic [2:0] lowest_of_eight(input logic [7:0] bits);
    lowest_of_eight = 3'd0;
    for (int index = 7; index >= 0; index--) begin
      if (bits[index]) begin
        lowest_of_eight = 3'(index);
      end
    end
  endfunction

  always_comb begin
    for (int ram = 0; ram < 2; ram++) begin
      for (int group = 0; group < 8; group++) begin
        group_free[ram][group]   = |slot_free[ram*SLOTS_PER_RAM + group*8 +: 8];
        group_lowest[ram][group] = lowest_of_eight(slot_free[ram*SLOTS_PER_RAM + group*8 +: 8]);
      end
      free_in_ram[ram] = |group_free[ram];
      first_group[ram] = lowest_of_eight(group_free[ram]);
      lowest_free[ram] = {first_group[ram], group_lowest[ram][first_group[ram]]};
    end
  end

  assign chosen_ram     = free_in_ram[prefer_ram] ? prefer_ram : !prefer_ram;
  assign free_slot      = {chosen_ram, lowest_free[chosen_ram]};
  assign slot_available = free_in_ram[0] || free_in_ram[1];

  // Free list
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_free  <= '1;
      prefer_ram <= 1'b0;
    end else begin
      if (slot_take) begin
        slot_free[free_slot] <= 1'b0;
        prefer_ram           <= !chosen_ram;
      end
      if (slot_release) begin
        slot_free[slot_release_index] <= 1'b1;
      end
    end
  end

  // Status count, one cycle behind the free list to keep the adder off the
  // MATCH path
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_q  <= 1'b0;
      used_count <= 8'd0;
    end else begin
      release_q <= slot_release;
      if (write_valid_q && !release_q) begin
        used_count <= used_count + 8'd1;
      end
      if (release_q && !write_valid_q) begin
        used_count <= used_count - 8'd1;
      end
    end
  end

  assign pending_count = used_count;

  // Next links. The link decided at MATCH is written one cycle later, off
  // the match path, and a pop in that cycle takes it from the register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_valid_q <= 1'b0;
    end else begin
      link_valid_q <= link_valid;
    end
  end

  always_ff @(posedge clk) begin
    link_from_q <= link_from;
    link_to_q   <= link_to;
  end

  // The link table is clocked in groups of eight links, each group only in
  // the cycles that write one of its links. Its 896 flops otherwise take a
  // clock edge in every cycle to keep their value, and links are written
  // only while requests queue behind a busy line. Groups of eight keep
  // each gate's branch of the clock tree as shallow as a BLT payload's.
  for (genvar group = 0; group < SLOTS / 8; group++) begin : g_links
    logic                  links_clk;
    logic                  links_write;
    logic [SLOT_WIDTH-1:0] links [8];

    assign links_write = link_valid_q && link_from_q[SLOT_WIDTH-1:3] == (SLOT_WIDTH-3)'(group);

    dir_clock_gate u_gate (
      .clk         (clk),
      .enable      (links_write),
      .test_enable (scan_en),
      .gated_clk   (links_clk)
    );

    always_ff @(posedge links_clk) begin
      if (links_write) begin
        links[link_from_q[2:0]] <= link_to_q;
      end
    end

    for (genvar index = 0; index < 8; index++) begin : g_link
      assign next_slot[group*8 + index] = links[index];
    end
  end

  assign next_of_query = (link_valid_q && link_from_q == next_query) ? link_to_q : next_slot[next_query];

  // Payload write, one cycle after MATCH. The write has the RAM first; the
  // replay unit reads only the other RAM in that cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= slot_take;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_take) begin
      write_slot_q    <= free_slot;
      write_payload_q <= slot_payload;
    end
  end

  // The replay arbiter and the RAMs lie far apart, so the arbiter reads a
  // copy of the write's valid and RAM of its own. The copy is stored
  // inverted, since synthesis merges registers of equal input.
  logic replay_idle_q;
  logic replay_other_ram_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_idle_q <= 1'b1;
    end else begin
      replay_idle_q <= !slot_take;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_take) begin
      replay_other_ram_q <= !free_slot[SLOT_WIDTH-1];
    end
  end

  assign write_busy = !replay_idle_q;
  assign write_ram  = !replay_other_ram_q;

  for (genvar ram = 0; ram < 2; ram++) begin : g_ram
    logic       write_here;
    logic       read_here;
    logic [5:0] address;

    assign write_here = write_valid_q && write_slot_q[SLOT_WIDTH-1] == 1'(ram);
    assign read_here  = read_valid && read_slot[SLOT_WIDTH-1] == 1'(ram);
    assign address    = write_here ? write_slot_q[5:0] : read_slot[5:0];

    dir_prt_ram u_ram (
      .clk          (clk),
      .enable       (write_here || read_here),
      .write_enable (write_here),
      .address      (address),
      .write_data   ({{PAD_WIDTH{1'b0}}, write_payload_q}),
      .read_data    (ram_read_data[ram])
    );
  end

  // Read data straight from the RAM pins into the replay register
  always_ff @(posedge clk) begin
    read_ram_q <= read_slot[SLOT_WIDTH-1];
  end

  assign read_payload = read_ram_q ? ram_read_data[1][REQUEST_WIDTH-1:0] : ram_read_data[0][REQUEST_WIDTH-1:0];

endmodule
