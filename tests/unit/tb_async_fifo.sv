// Clock-crossing FIFO unit test

module tb_async_fifo;

  localparam int WIDTH = 16;
  localparam int WORDS = 6000;
  localparam int CONFIGS = 3;

  logic wr_clk = 1'b0;
  logic rd_clk = 1'b0;
  logic wr_rst_n = 1'b0;
  logic rd_rst_n = 1'b0;
  int   failures = 0;
  int   finished = 0;

  // run the core and NoC clocks at their ratio
  always #555 rd_clk = ~rd_clk;
  always #625 wr_clk = ~wr_clk;

  task automatic fail(input string message);
    if (failures < 10) begin
      $display("FAIL at %0t: %s", $time, message);
    end
    failures++;
  endtask

  // test one FIFO of each depth
  for (genvar config_index = 0; config_index < CONFIGS; config_index++) begin : g_fifo
    localparam int ADDR_W = config_index + 1;
    localparam int DEPTH = 1 << ADDR_W;

    logic             wr_valid = 1'b0;
    logic             wr_ready;
    logic [WIDTH-1:0] wr_data = '0;
    logic             rd_valid;
    logic             rd_ready = 1'b0;
    logic [WIDTH-1:0] rd_data;
    logic [WIDTH-1:0] expected [$];
    int               valid_percent = 60;
    int               ready_percent = 60;
    int               received = 0;

    gtr_async_fifo #(
      .WIDTH (WIDTH),
      .ADDR_W(ADDR_W)
    ) u_fifo (
      .wr_clk  (wr_clk),
      .wr_rst_n(wr_rst_n),
      .wr_valid(wr_valid),
      .wr_ready(wr_ready),
      .wr_data (wr_data),
      .rd_clk  (rd_clk),
      .rd_rst_n(rd_rst_n),
      .rd_valid(rd_valid),
      .rd_ready(rd_ready),
      .rd_data (rd_data)
    );

    // record writes, drive the next word after the edge
    always @(posedge wr_clk) begin
      logic reset_at_edge;
      reset_at_edge = !wr_rst_n;
      if (reset_at_edge) begin
        expected.delete();
      end else if (wr_valid && wr_ready) begin
        expected.push_back(wr_data);
      end
      #1;
      if (reset_at_edge && wr_ready) begin
        fail("write ready after a reset edge");
      end
      if (!wr_valid || wr_ready) begin
        wr_valid <= ($urandom % 100) < valid_percent;
        wr_data <= WIDTH'($urandom);
      end
    end

    // check reads in order
    always @(posedge rd_clk) begin
      logic reset_at_edge;
      reset_at_edge = !rd_rst_n;
      if (!reset_at_edge && rd_valid && rd_ready) begin
        if (expected.size() == 0) begin
          fail($sformatf("depth %0d: read from an empty FIFO", DEPTH));
        end else begin
          if (rd_data != expected[0]) begin
            fail($sformatf("depth %0d: read %h, expected %h", DEPTH, rd_data, expected[0]));
          end
          void'(expected.pop_front());
        end
        received++;
      end
      #1;
      if (reset_at_edge && rd_valid) begin
        fail("read valid after a reset edge");
      end
      rd_ready <= ($urandom % 100) < ready_percent;
    end

    initial begin
      int accepted;

      wait (wr_rst_n && rd_rst_n);

      // run random traffic on both sides
      wait (received >= WORDS);

      // fill with the reader stopped
      ready_percent = 0;
      valid_percent = 100;
      repeat (20) @(posedge wr_clk);
      accepted = expected.size();
      if (accepted != DEPTH) begin
        fail($sformatf("depth %0d: %0d words held with the reader stopped", DEPTH, accepted));
      end

      // drain the FIFO
      ready_percent = 100;
      valid_percent = 0;
      repeat (20) @(posedge rd_clk);
      if (expected.size() != 0 || rd_valid) begin
        fail($sformatf("depth %0d: %0d words left after draining", DEPTH, expected.size()));
      end
      $display("tb_async_fifo: depth %0d, %0d words, fill and drain done", DEPTH, received);
      finished++;
    end
  end

  initial begin
    repeat (4) @(posedge wr_clk);
    wr_rst_n = 1'b1;
    @(posedge rd_clk);
    rd_rst_n = 1'b1;

    // Reset both sides in mid-traffic. The read side enters reset first, so
    // the write pointer's return to zero reaches it only while it is held.
    repeat (500) @(posedge wr_clk);
    @(posedge rd_clk);
    rd_rst_n = 1'b0;
    @(posedge wr_clk);
    wr_rst_n = 1'b0;
    repeat (4) @(posedge wr_clk);
    wr_rst_n = 1'b1;
    @(posedge rd_clk);
    rd_rst_n = 1'b1;
    $display("tb_async_fifo: reset in mid-traffic done");

    wait (finished == CONFIGS);
    if (failures == 0) begin
      $display("tb_async_fifo: PASS");
    end else begin
      $display("tb_async_fifo: FAIL, %0d errors", failures);
    end
    $finish;
  end

  // stop a hung run
  initial begin
    #100000000;
    $display("tb_async_fifo: FAIL, timed out");
    $finish;
  end

endmodule
