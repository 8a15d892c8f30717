// Skid buffer unit test

module tb_skid;

  localparam int WIDTH = 16;
  localparam int CYCLES = 20000;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             enable = 1'b0;
  logic             in_valid = 1'b0;
  logic             in_ready;
  logic [WIDTH-1:0] in_data = '0;
  logic             out_valid;
  logic             out_ready = 1'b0;
  logic [WIDTH-1:0] out_data;

  logic [WIDTH-1:0] expected [$];
  logic [WIDTH-1:0] next_data = '0;
  int               failures = 0;
  int               pushes = 0;
  int               pops = 0;
  int               valid_percent = 70;
  int               ready_percent = 70;
  int               enable_percent = 95;

  gtr_skid #(
    .WIDTH(WIDTH)
  ) u_skid (
    .clk      (clk),
    .rst_n    (rst_n),
    .enable   (enable),
    .in_valid (in_valid),
    .in_ready (in_ready),
    .in_data  (in_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data (out_data)
  );

  always #5 clk = ~clk;

  task automatic fail(input string message);
    if (failures < 10) begin
      $display("FAIL at %0t: %s", $time, message);
    end
    failures++;
  endtask

  // score transfers at each edge
  always @(posedge clk) begin
    logic enable_at_edge;
    logic reset_at_edge;
    enable_at_edge = enable;
    reset_at_edge = !rst_n;
    if (reset_at_edge) begin
      expected.delete();
    end else begin
      if (out_valid && out_ready) begin
        if (expected.size() == 0) begin
          fail("output valid while empty");
        end else if (out_data != expected[0]) begin
          fail($sformatf("output %h, expected %h", out_data, expected[0]));
          void'(expected.pop_front());
        end else begin
          void'(expected.pop_front());
        end
        pops++;
      end
      if (in_valid && in_ready) begin
        expected.push_back(in_data);
        pushes++;
      end
      if (expected.size() > 2) begin
        fail("more than two words held");
      end
    end
    #1;
    if (!enable_at_edge && in_ready) begin
      fail("ready after an edge with enable low");
    end
    if (reset_at_edge && (in_ready || out_valid)) begin
      fail("ready or valid after a reset edge");
    end
    if (rst_n && out_valid != (expected.size() != 0)) begin
      fail("output valid does not match the words held");
    end
  end

  // drive the ports between edges
  always @(negedge clk) begin
    if (!in_valid || in_ready) begin
      in_valid <= ($urandom % 100) < valid_percent;
      in_data <= next_data;
      next_data <= next_data + 1'b1;
    end
    out_ready <= ($urandom % 100) < ready_percent;
    enable <= ($urandom % 100) < enable_percent;
  end

  initial begin
    int start_pops;

    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // run random traffic
    repeat (CYCLES) @(posedge clk);
    $display("tb_skid: %0d cycles of random traffic, %0d words through", CYCLES, pops);

    // reset in mid-traffic
    @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (2000) @(posedge clk);
    $display("tb_skid: reset in mid-traffic done");

    // run at full rate with every handshake high
    valid_percent = 100;
    ready_percent = 100;
    enable_percent = 100;
    repeat (4) @(posedge clk);
    start_pops = pops;
    repeat (100) @(posedge clk);
    if (pops - start_pops != 100) begin
      fail($sformatf("%0d words in 100 cycles at full rate", pops - start_pops));
    end
    $display("tb_skid: full rate done");

    if (failures == 0 && pushes > 1000) begin
      $display("tb_skid: PASS");
    end else begin
      $display("tb_skid: FAIL, %0d errors", failures);
    end
    $finish;
  end

endmodule
