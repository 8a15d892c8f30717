// Parking buffer

module gtr_park_buffer
  import gtr_pkg::*;
#(
  parameter int PARK_DEPTH = 16,
  parameter int KEY_W = DECODER_W + PAGE_W
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // live lookup at the decision edge
  input  logic [KEY_W-1:0]                      lookup_key,
  output logic                                  lookup_any,
  output logic                                  full,

  // park the request at the decision
  input  logic                                  park_valid,
  input  logic [OPCODE_W-1:0]                   park_opcode,
  input  logic [TAG_W-1:0]                      park_tag,
  input  logic [HOST_W-1:0]                     park_host,
  input  logic [OFFSET_W-1:0]                   park_offset,
  input  logic [FILL_ENTRIES-1:0]               park_fill,
  input  logic [SLOTS-1:0]                      park_slot,
  input  logic                                  park_needs_fill,

  // table entries allocated and freed
  input  logic                                  fill_alloc_valid,
  input  logic [ENTRY_W-1:0]                    fill_alloc_index,
  input  logic [KEY_W-1:0]                      fill_alloc_key,
  input  logic                                  slot_alloc_valid,
  input  logic [ENTRY_W-1:0]                    slot_alloc_index,
  input  logic [KEY_W-1:0]                      slot_alloc_key,
  input  logic [FILL_ENTRIES-1:0]               fill_free_now,
  input  logic [SLOTS-1:0]                      slot_free_now,

  // table state
  input  logic [FILL_ENTRIES-1:0]               fill_waiting,
  input  logic [FILL_ENTRIES-1:0]               fill_ready,
  input  logic [FILL_ENTRIES-1:0][DESC_W-1:0]   fill_desc,
  input  logic [SLOTS-1:0]                      slot_blocking,
  input  logic [SLOTS-1:0]                      slot_source,
  input  logic [SLOTS-1:0][DESC_W-1:0]          slot_desc,

  // release into the remap stage
  input  logic                                  near_almost_full,
  input  logic                                  far_almost_full,
  output logic                                  release_valid,
  output logic [OPCODE_W-1:0]                   release_opcode,
  output logic [TAG_W-1:0]                      release_tag,
  output logic [HOST_W-1:0]                     release_host,
  output logic [OFFSET_W-1:0]                   release_offset,
  output logic [KEY_W-1:0]                      release_key,
  output logic [DESC_W-1:0]                     release_desc,
  output logic                                  release_reject,
  output logic                                  release_far,

  // table entries that parked requests still need
  output logic [FILL_ENTRIES-1:0]               fill_dependent,
  output logic [SLOTS-1:0]                      slot_dependent,

  // page that waited longest for a fill entry
  output logic                                  pickup_request,
  output logic [KEY_W-1:0]                      pickup_key
);

  // bits that hold a value
  function automatic int width_of(int value);
    int width;
    width = 1;
    while ((1 << width) <= value) begin
      width = width + 1;
    end
    return width;
  endfunction

  localparam int INDEX_W = width_of(PARK_DEPTH - 1);

  logic [PARK_DEPTH-1:0]                        valid;
  logic [PARK_DEPTH-1:0]                        needs_fill;
  logic [PARK_DEPTH-1:0][PARK_DEPTH-1:0]        older;
  logic [PARK_DEPTH-1:0][PARK_DEPTH-1:0]        same;
  logic [PARK_DEPTH-1:0][FILL_ENTRIES-1:0]      fill_dep;
  logic [PARK_DEPTH-1:0][SLOTS-1:0]             slot_dep;
  logic [PARK_DEPTH-1:0][OPCODE_W-1:0]          opcode;
  logic [PARK_DEPTH-1:0][TAG_W-1:0]             tag;
  logic [PARK_DEPTH-1:0][HOST_W-1:0]            host;
  logic [PARK_DEPTH-1:0][OFFSET_W-1:0]          offset;
  logic [PARK_DEPTH-1:0][KEY_W-1:0]             key;

  logic [PARK_DEPTH-1:0]                        match;
  logic [INDEX_W-1:0]                           free_index;
  logic [INDEX_W:0]                             count;
  logic [PARK_DEPTH-1:0]                        head;
  logic [PARK_DEPTH-1:0]                        candidate;
  logic [PARK_DEPTH-1:0]                        pick;
  logic                                         pick_any;
  logic [PARK_DEPTH-1:0]                        waiting;
  logic [PARK_DEPTH-1:0]                        waiting_oldest;
  logic                                         pickup_valid;
  logic [PARK_DEPTH-1:0]                        pickup_entry;
  logic [KEY_W-1:0]                             waiting_key;

  // release pipeline: pick, read, leave
  logic                                         read_valid;
  logic [PARK_DEPTH-1:0]                        read_entry;
  logic                                         leave_valid;
  logic [PARK_DEPTH-1:0]                        leave_entry;
  logic                                         leave_hold;
  logic                                         read_move;
  logic                                         pick_move;
  logic                                         flush;
  logic                                         slot_alloc_seen;
  logic [PARK_DEPTH-1:0]                        in_flight;
  logic [PARK_DEPTH-1:0]                        release_now;
  logic [FILL_ENTRIES-1:0]                      read_fill;
  logic [SLOTS-1:0]                             read_slot;
  logic                                         read_from_slot;
  logic [DESC_W-1:0]                            read_desc;
  logic [OPCODE_W-1:0]                          read_opcode;
  logic [TAG_W-1:0]                             read_tag;
  logic [HOST_W-1:0]                            read_host;
  logic [OFFSET_W-1:0]                          read_offset;
  logic [KEY_W-1:0]                             read_key;
  logic                                         leave_gclk;
  logic                                         leave_far;
  logic                                         allowed;
  logic                                         far;

  // match the page at the decision
  for (genvar i = 0; i < PARK_DEPTH; i++) begin : g_match
    assign match[i] = valid[i] & (key[i] == lookup_key);
  end

  assign lookup_any = |match;
  assign full = (count == (INDEX_W + 1)'(PARK_DEPTH));

  // park into the lowest free entry
  always_comb begin
    free_index = '0;
    for (int i = PARK_DEPTH - 1; i >= 0; i--) begin
      if (!valid[i]) begin
        free_index = INDEX_W'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (park_valid) begin
      count <= count + 1'b1;
    end else if (release_valid) begin
      count <= count - 1'b1;
    end
  end

  // The oldest parked request of a page that is not already leaving is its
  // head. A head may leave when no fill or slot blocks its page and one of
  // them holds its descriptor.
  assign in_flight = (read_entry & {PARK_DEPTH{read_valid}}) | (leave_entry & {PARK_DEPTH{leave_valid}});

  for (genvar i = 0; i < PARK_DEPTH; i++) begin : g_head
    logic fill_blocked;
    logic slot_blocked;
    logic fill_holds;
    logic slot_holds;

    assign head[i] = valid[i] & ~in_flight[i] & ~|(valid & ~in_flight & same[i] & older[i]);
    assign fill_blocked = |(fill_dep[i] & fill_waiting);
    assign slot_blocked = |(slot_dep[i] & slot_blocking);
    assign fill_holds = |(fill_dep[i] & fill_ready);
    assign slot_holds = |(slot_dep[i] & slot_source);
    assign candidate[i] = head[i] & ~needs_fill[i] & ~fill_blocked & ~slot_blocked & (fill_holds | slot_holds);
  end

  // pick the oldest candidate
  for (genvar i = 0; i < PARK_DEPTH; i++) begin : g_pick
    assign pick[i] = candidate[i] & ~|(candidate & older[i]);
  end

  assign pick_any = |pick;

  // A START that allocated a slot at the last edge may block a page in the
  // pipeline, so the pipeline is emptied and picks again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_alloc_seen <= 1'b0;
    end else begin
      slot_alloc_seen <= slot_alloc_valid;
    end
  end

  assign flush = slot_alloc_seen;

  // leave only while the tier's output queue has room
  assign release_valid = leave_valid & ~flush & (leave_far ? ~far_almost_full : ~near_almost_full);
  assign release_now = leave_entry & {PARK_DEPTH{release_valid}};
  assign leave_hold = leave_valid & ~release_valid;
  assign read_move = read_valid & ~leave_hold;
  assign pick_move = pick_any & ~(read_valid & ~read_move);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      leave_valid <= 1'b0;
    end else if (flush) begin
      read_valid <= 1'b0;
      leave_valid <= 1'b0;
    end else begin
      if (pick_move) begin
        read_valid <= 1'b1;
      end else if (read_move) begin
        read_valid <= 1'b0;
      end
      if (read_move) begin
        leave_valid <= 1'b1;
      end else if (release_valid) begin
        leave_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_move) begin
      read_entry <= pick;
    end
  end

  // read the request and its descriptor source
  always_comb begin
    read_fill = '0;
    read_slot = '0;
    read_opcode = '0;
    read_tag = '0;
    read_host = '0;
    read_offset = '0;
    read_key = '0;
    for (int i = 0; i < PARK_DEPTH; i++) begin
      read_fill = read_fill | (fill_dep[i] & {FILL_ENTRIES{read_entry[i]}});
      read_slot = read_slot | (slot_dep[i] & {SLOTS{read_entry[i]}});
      read_opcode = read_opcode | (opcode[i] & {OPCODE_W{read_entry[i]}});
      read_tag = read_tag | (tag[i] & {TAG_W{read_entry[i]}});
      read_host = read_host | (host[i] & {HOST_W{read_entry[i]}});
      read_offset = read_offset | (offset[i] & {OFFSET_W{read_entry[i]}});
      read_key = read_key | (key[i] & {KEY_W{read_entry[i]}});
    end
  end

  assign read_from_slot = |(read_slot & slot_source);

  always_comb begin
    read_desc = '0;
    for (int s = 0; s < SLOTS; s++) begin
      read_desc = read_desc | (slot_desc[s] & {DESC_W{read_from_slot & read_slot[s]}});
    end
    for (int e = 0; e < FILL_ENTRIES; e++) begin
      read_desc = read_desc | (fill_desc[e] & {DESC_W{~read_from_slot & read_fill[e]}});
    end
  end

  gtr_clock_gate u_leave_gate (
    .clk    (clk),
    .enable (read_move | ~rst_n),
    .scan_en(scan_en),
    .gclk   (leave_gclk)
  );

  always_ff @(posedge leave_gclk) begin
    leave_entry <= read_entry;
    release_opcode <= read_opcode;
    release_tag <= read_tag;
    release_host <= read_host;
    release_offset <= read_offset;
    release_key <= read_key;
    release_desc <= read_desc;
    release_reject <= ~allowed;
    leave_far <= far;
  end

  gtr_access_check u_access (
    .state  (read_desc[41:40]),
    .owner  (read_desc[39:28]),
    .tier   (read_desc[27]),
    .host   (read_host),
    .allowed(allowed),
    .far    (far)
  );

  assign release_far = leave_far;

  // report which table entries parked requests need; a slot's requests take
  // its descriptor, so they keep no fill entry
  always_comb begin
    fill_dependent = '0;
    slot_dependent = '0;
    for (int i = 0; i < PARK_DEPTH; i++) begin
      slot_dependent = slot_dependent | (slot_dep[i] & {SLOTS{valid[i]}});
      fill_dependent = fill_dependent | (fill_dep[i] & {FILL_ENTRIES{valid[i] & ~|slot_dep[i]}});
    end
  end

  // offer the page that has waited longest for a fill entry, one cycle later
  assign waiting = valid & needs_fill;

  for (genvar i = 0; i < PARK_DEPTH; i++) begin : g_waiting
    assign waiting_oldest[i] = waiting[i] & ~|(waiting & older[i]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pickup_valid <= 1'b0;
    end else begin
      pickup_valid <= |waiting_oldest;
    end
  end

  always_ff @(posedge clk) begin
    pickup_entry <= waiting_oldest;
    pickup_key <= waiting_key;
  end

  always_comb begin
    waiting_key = '0;
    for (int i = 0; i < PARK_DEPTH; i++) begin
      waiting_key = waiting_key | (key[i] & {KEY_W{waiting_oldest[i]}});
    end
  end

  assign pickup_request = pickup_valid & |(pickup_entry & waiting);

  // entries
  for (genvar i = 0; i < PARK_DEPTH; i++) begin : g_entry
    logic park_here;
    logic fill_column;
    logic slot_column;
    logic state_enable;
    logic state_gclk;
    logic data_enable;
    logic data_gclk;
    logic needs_fill_q;
    logic [PARK_DEPTH-1:0] older_q;
    logic [PARK_DEPTH-1:0] same_q;
    logic [FILL_ENTRIES-1:0] fill_dep_q;
    logic [SLOTS-1:0] slot_dep_q;
    logic [OPCODE_W-1:0] opcode_q;
    logic [TAG_W-1:0] tag_q;
    logic [HOST_W-1:0] host_q;
    logic [OFFSET_W-1:0] offset_q;
    logic [KEY_W-1:0] key_q;

    assign park_here = park_valid & (free_index == INDEX_W'(i));
    assign fill_column = fill_alloc_valid & valid[i] & (key[i] == fill_alloc_key);
    assign slot_column = slot_alloc_valid & valid[i] & (key[i] == slot_alloc_key);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[i] <= 1'b0;
      end else if (park_here) begin
        valid[i] <= 1'b1;
      end else if (release_now[i]) begin
        valid[i] <= 1'b0;
      end
    end

    // Write order, page and table links into a free entry when a request
    // parks there, and update them in a parked one on release, allocation
    // and free. The late park only enables the clock. A table entry freed at
    // the parking edge is dropped from the new row: the request then keeps
    // another link, as the decision parked it for another reason.
    assign state_enable = park_here | (valid[i] & (release_valid | fill_column | slot_column | (|fill_free_now) | (|slot_free_now))) | ~rst_n;

    gtr_clock_gate u_state_gate (
      .clk    (clk),
      .enable (state_enable),
      .scan_en(scan_en),
      .gclk   (state_gclk)
    );

    always_ff @(posedge state_gclk) begin
      if (!rst_n) begin
        needs_fill_q <= 1'b0;
        older_q <= '0;
        same_q <= '0;
        fill_dep_q <= '0;
        slot_dep_q <= '0;
      end else if (!valid[i]) begin
        needs_fill_q <= park_needs_fill;
        older_q <= valid;
        same_q <= match;
        fill_dep_q <= park_fill & ~fill_free_now;
        slot_dep_q <= park_slot & ~slot_free_now;
      end else begin
        older_q <= older_q & ~release_now;
        same_q <= same_q & ~release_now;
        for (int e = 0; e < FILL_ENTRIES; e++) begin
          if (fill_free_now[e]) begin
            fill_dep_q[e] <= 1'b0;
          end else if (fill_column && (fill_alloc_index == ENTRY_W'(e))) begin
            fill_dep_q[e] <= 1'b1;
          end
        end
        for (int s = 0; s < SLOTS; s++) begin
          if (slot_free_now[s]) begin
            slot_dep_q[s] <= 1'b0;
          end else if (slot_column && (slot_alloc_index == ENTRY_W'(s))) begin
            slot_dep_q[s] <= 1'b1;
          end
        end
        if (fill_column) begin
          needs_fill_q <= 1'b0;
        end
      end
    end

    // request fields
    assign data_enable = park_here | ~rst_n;

    gtr_clock_gate u_data_gate (
      .clk    (clk),
      .enable (data_enable),
      .scan_en(scan_en),
      .gclk   (data_gclk)
    );

    always_ff @(posedge data_gclk) begin
      opcode_q <= park_opcode;
      tag_q <= park_tag;
      host_q <= park_host;
      offset_q <= park_offset;
      key_q <= lookup_key;
    end

    assign needs_fill[i] = needs_fill_q;
    assign older[i] = older_q;
    assign same[i] = same_q;
    assign fill_dep[i] = fill_dep_q;
    assign slot_dep[i] = slot_dep_q;
    assign opcode[i] = opcode_q;
    assign tag[i] = tag_q;
    assign host[i] = host_q;
    assign offset[i] = offset_q;
    assign key[i] = key_q;
  end

  // Check the order of releases, and that every parked request waits for a
  // fill, a table entry or an older request of its page.
  for (genvar i = 0; i < PARK_DEPTH; i++) begin : g_check
    release_in_order: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) release_now[i] |-> !(|(valid & same[i] & older[i])));
    parked_has_link: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) valid[i] |-> (needs_fill[i] || (|fill_dep[i]) || (|slot_dep[i]) || (|(valid & same[i] & older[i]))));
  end

  park_or_release: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(park_valid && release_valid));
  park_into_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) park_valid |-> !full);

endmodule
