// Fill table

module gtr_fill_table
  import gtr_pkg::*;
#(
  parameter int KEY_W = DECODER_W + PAGE_W,
  parameter int SETS = 256,
  localparam int SET_W = $clog2(SETS)
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // live lookup at the decision edge
  input  logic [KEY_W-1:0]                      lookup_key,
  input  logic [HOST_W-1:0]                     lookup_host,
  output logic [FILL_ENTRIES-1:0]               lookup_match,
  output logic                                  lookup_blocking,
  output logic                                  lookup_source,
  output logic [DESC_W-1:0]                     lookup_desc,
  output logic                                  lookup_allowed,
  output logic                                  lookup_far,

  // allocation by the decision
  output logic                                  alloc_available,
  output logic [ENTRY_W-1:0]                    alloc_index,
  input  logic                                  alloc_valid,

  // allocation for a START, then for the page that waited longest
  input  logic                                  start_request,
  input  logic [KEY_W-1:0]                      start_key,
  input  logic                                  pickup_request,
  input  logic [KEY_W-1:0]                      pickup_key,
  output logic                                  background_valid,
  output logic [ENTRY_W-1:0]                    background_index,
  output logic [KEY_W-1:0]                      background_key,

  // lookup for a START
  input  logic [KEY_W-1:0]                      fetch_key,
  input  logic                                  fetch_hold,
  output logic                                  fetch_match,
  output logic                                  fetch_has_data,
  output logic [DESC_W-1:0]                     fetch_desc,
  output logic                                  fetch_written,
  output logic                                  fetch_cached,
  output logic                                  fetch_way,

  // entry state for the parking buffer
  output logic [FILL_ENTRIES-1:0]               entry_waiting,
  output logic [FILL_ENTRIES-1:0]               entry_ready,
  output logic [FILL_ENTRIES-1:0][DESC_W-1:0]   entry_desc,
  input  logic [FILL_ENTRIES-1:0]               parked_dependent,
  output logic [FILL_ENTRIES-1:0]               entry_free_now,

  // NoC side
  output logic                                  fill_req_valid,
  input  logic                                  fill_req_ready,
  output logic [ENTRY_W-1:0]                    fill_req_entry,
  output logic [DECODER_W-1:0]                  fill_req_decoder,
  output logic [PAGE_W-1:0]                     fill_req_page,
  input  logic                                  fill_rsp_valid,
  input  logic [ENTRY_W-1:0]                    fill_rsp_entry,
  input  logic [DECODER_W-1:0]                  fill_rsp_decoder,
  input  logic [PAGE_W-1:0]                     fill_rsp_page,
  input  logic [DESC_W-1:0]                     fill_rsp_desc,
  input  logic                                  noc_reissue,

  // descriptor of a commit, one cycle after it
  input  logic                                  commit_valid,
  input  logic [KEY_W-1:0]                      commit_key,
  input  logic [DESC_W-1:0]                     commit_desc,

  // tag read, modify and write
  output logic                                  rmw_read_request,
  output logic [DECODER_W-1:0]                  rmw_bank,
  output logic [SET_W-1:0]                      rmw_set,
  input  logic                                  rmw_read_grant,
  output logic                                  rmw_write,
  output logic [KEY_W-1:0]                      rmw_key,
  output logic [DESC_W-1:0]                     rmw_desc,
  input  logic                                  rmw_cached,
  input  logic                                  rmw_way
);

  logic [FILL_ENTRIES-1:0]               valid;
  logic [FILL_ENTRIES-1:0]               sent;
  logic [FILL_ENTRIES-1:0]               has_data;
  logic [FILL_ENTRIES-1:0]               written;
  logic [FILL_ENTRIES-1:0]               cached;
  logic [FILL_ENTRIES-1:0]               way;
  logic [FILL_ENTRIES-1:0][KEY_W-1:0]    key;
  logic [FILL_ENTRIES-1:0][DESC_W-1:0]   desc;

  logic [FILL_ENTRIES-1:0]               free;
  logic                                  any_free;
  logic [ENTRY_W-1:0]                    free_index;
  logic                                  allocate;
  logic [KEY_W-1:0]                      allocate_key;
  logic [FILL_ENTRIES-1:0]               data_now;
  logic [FILL_ENTRIES-1:0]               ready_now;
  logic [FILL_ENTRIES-1:0][DESC_W-1:0]   ready_desc;
  logic [FILL_ENTRIES-1:0]               entry_allowed;
  logic [FILL_ENTRIES-1:0]               entry_far;
  logic [FILL_ENTRIES-1:0]               fetch_vector;
  logic [FILL_ENTRIES-1:0]               send;
  logic                                  send_any;
  logic [ENTRY_W-1:0]                    send_index;
  logic [FILL_ENTRIES-1:0]               pending;
  logic                                  pending_any;
  logic [ENTRY_W-1:0]                    pending_index;
  logic                                  rmw_loaded;
  logic                                  rmw_busy;
  logic [ENTRY_W-1:0]                    rmw_entry;


  // find the lowest free entry
  assign free = ~valid;
  assign any_free = |free;

  always_comb begin
    free_index = '0;
    for (int e = FILL_ENTRIES - 1; e >= 0; e--) begin
      if (free[e]) begin
        free_index = ENTRY_W'(e);
      end
    end
  end

  // A START takes a free entry first, then the page that waited longest, and
  // the decision only when neither waits.
  assign background_valid = (start_request | pickup_request) & any_free;
  assign background_index = free_index;
  assign background_key = start_request ? start_key : pickup_key;
  assign alloc_available = any_free & ~start_request & ~pickup_request;
  assign alloc_index = free_index;

  assign allocate = background_valid | alloc_valid;
  assign allocate_key = background_valid ? background_key : lookup_key;

  // Match the page at the decision, with this cycle's allocation and data.
  // Each entry's access check runs beside its compare, so the decision only
  // ORs the results of the entry that matches.
  for (genvar e = 0; e < FILL_ENTRIES; e++) begin : g_match
    assign data_now[e] = fill_rsp_valid & (fill_rsp_entry == ENTRY_W'(e)) & valid[e] & ~has_data[e];
    assign ready_now[e] = valid[e] & (has_data[e] | data_now[e]);
    assign ready_desc[e] = has_data[e] ? desc[e] : fill_rsp_desc;
    assign lookup_match[e] = (valid[e] & (key[e] == lookup_key)) | (background_valid & (free_index == ENTRY_W'(e)) & (background_key == lookup_key));
    assign fetch_vector[e] = valid[e] & (key[e] == fetch_key);

    gtr_access_check u_access (
      .state  (ready_desc[e][41:40]),
      .owner  (ready_desc[e][39:28]),
      .tier   (ready_desc[e][27]),
      .host   (lookup_host),
      .allowed(entry_allowed[e]),
      .far    (entry_far[e])
    );
  end

  assign lookup_blocking = |(lookup_match & ~ready_now);
  assign lookup_source = |(lookup_match & ready_now);
  assign lookup_allowed = |(lookup_match & ready_now & entry_allowed);
  assign lookup_far = |(lookup_match & ready_now & entry_far);

  always_comb begin
    lookup_desc = '0;
    for (int e = 0; e < FILL_ENTRIES; e++) begin
      lookup_desc = lookup_desc | (ready_desc[e] & {DESC_W{lookup_match[e] & ready_now[e]}});
    end
  end

  assign fetch_match = |fetch_vector;
  assign fetch_has_data = |(fetch_vector & has_data);
  assign fetch_written = |(fetch_vector & written);
  assign fetch_cached = |(fetch_vector & cached);
  assign fetch_way = |(fetch_vector & way);

  always_comb begin
    fetch_desc = '0;
    for (int e = 0; e < FILL_ENTRIES; e++) begin
      fetch_desc = fetch_desc | (desc[e] & {DESC_W{fetch_vector[e]}});
    end
  end

  assign entry_waiting = valid & ~has_data;
  assign entry_ready = valid & has_data;
  assign entry_desc = desc;

  // Keep an entry until its cache write is done and no parked request or
  // waiting START needs its descriptor.
  assign entry_free_now = valid & has_data & written & ~parked_dependent & ~(fetch_vector & {FILL_ENTRIES{fetch_hold}});

  // send a FILL_REQ for the lowest entry that needs one
  assign send = valid & ~sent & ~has_data;
  assign send_any = |send;

  always_comb begin
    send_index = '0;
    for (int e = FILL_ENTRIES - 1; e >= 0; e--) begin
      if (send[e]) begin
        send_index = ENTRY_W'(e);
      end
    end
  end

  assign fill_req_valid = send_any;
  assign fill_req_entry = send_index;
  assign fill_req_decoder = key[send_index][KEY_W-1:PAGE_W];
  assign fill_req_page = key[send_index][PAGE_W-1:0];

  // pick the next entry to write into the cache
  assign pending = valid & has_data & ~written;
  assign pending_any = |pending;

  always_comb begin
    pending_index = '0;
    for (int e = FILL_ENTRIES - 1; e >= 0; e--) begin
      if (pending[e]) begin
        pending_index = ENTRY_W'(e);
      end
    end
  end

  // Load the next entry to write, then read the tag word at one edge and
  // write it at the next, so no other tag write of the bank comes between.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rmw_loaded <= 1'b0;
      rmw_busy <= 1'b0;
    end else begin
      if (!rmw_loaded && !rmw_busy && pending_any) begin
        rmw_loaded <= 1'b1;
      end else if (rmw_read_grant) begin
        rmw_loaded <= 1'b0;
      end
      rmw_busy <= rmw_read_request & rmw_read_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (!rmw_loaded && !rmw_busy && pending_any) begin
      rmw_entry <= pending_index;
      rmw_key <= key[pending_index];
      rmw_desc <= desc[pending_index];
    end
  end

  assign rmw_read_request = rmw_loaded;
  assign rmw_bank = rmw_key[KEY_W-1:PAGE_W];
  assign rmw_set = rmw_key[SET_W-1:0];
  assign rmw_write = rmw_busy;

  // entry state
  for (genvar e = 0; e < FILL_ENTRIES; e++) begin : g_entry
    logic allocate_here;
    logic write_here;
    logic set_write;
    logic replaced;
    logic commit_here;
    logic gate_enable;
    logic gclk;
    logic [KEY_W-1:0] key_q;
    logic [DESC_W-1:0] desc_q;
    logic cached_q;
    logic way_q;

    assign allocate_here = allocate & (free_index == ENTRY_W'(e));
    assign write_here = rmw_busy & (rmw_entry == ENTRY_W'(e));

    // Another page's fill that takes the entry's way replaces its page there,
    // so a START never takes that way from the entry as the page's line.
    assign set_write = rmw_busy & (key[e][KEY_W-1:PAGE_W] == rmw_bank) & (key[e][SET_W-1:0] == rmw_set);
    assign replaced = set_write & rmw_cached & (way[e] == rmw_way);

    // A commit replaces the descriptor that the page's entry holds, so the
    // entry can never hand out the old one. The slot covers the cycle between.
    assign commit_here = commit_valid & valid[e] & has_data[e] & (key[e] == commit_key);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[e] <= 1'b0;
        sent[e] <= 1'b0;
        has_data[e] <= 1'b0;
        written[e] <= 1'b0;
      end else if (allocate_here) begin
        valid[e] <= 1'b1;
        sent[e] <= 1'b0;
        has_data[e] <= 1'b0;
        written[e] <= 1'b0;
      end else if (entry_free_now[e]) begin
        valid[e] <= 1'b0;
      end else begin
        if (noc_reissue && !has_data[e]) begin
          sent[e] <= 1'b0;
        end else if (send_any && fill_req_ready && (send_index == ENTRY_W'(e))) begin
          sent[e] <= 1'b1;
        end
        if (data_now[e]) begin
          has_data[e] <= 1'b1;
        end
        if (write_here) begin
          written[e] <= 1'b1;
        end
      end
    end

    // the page, the descriptor and the outcome of the cache write
    // Any tag write to the entry's set, its own included, opens the gate, since
    // the bank's choice of way comes late in the write cycle.
    assign gate_enable = allocate_here | data_now[e] | commit_here | set_write | ~rst_n;

    gtr_clock_gate u_gate (
      .clk    (clk),
      .enable (gate_enable),
      .scan_en(scan_en),
      .gclk   (gclk)
    );

    always_ff @(posedge gclk) begin
      if (allocate_here) begin
        key_q <= allocate_key;
      end
      if (data_now[e]) begin
        desc_q <= fill_rsp_desc;
      end else if (commit_here) begin
        desc_q <= commit_desc;
      end
      if (write_here) begin
        cached_q <= rmw_cached;
        way_q <= rmw_way;
      end else if (replaced) begin
        cached_q <= 1'b0;
      end
    end

    assign key[e] = key_q;
    assign desc[e] = desc_q;
    assign cached[e] = cached_q;
    assign way[e] = way_q;
  end

  // check that one page has one fill at most
  for (genvar e = 0; e < FILL_ENTRIES; e++) begin : g_check
    for (genvar f = e + 1; f < FILL_ENTRIES; f++) begin : g_pair
      one_fill_per_page: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(valid[e] && valid[f] && (key[e] == key[f])));
    end
  end

  // check that fill data come for a waiting entry of their page
  fill_answer_page: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) fill_rsp_valid |-> (valid[fill_rsp_entry] && !has_data[fill_rsp_entry] && (key[fill_rsp_entry] == {fill_rsp_decoder, fill_rsp_page})));

  // check that the decision allocates only what is offered
  offered_allocation: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) alloc_valid |-> alloc_available);

endmodule
