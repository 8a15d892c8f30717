// Reset synchronizer unit test

module tb_reset_sync;

  logic clk = 1'b0;
  logic rst_n_pin = 1'b0;
  logic test_mode = 1'b0;
  logic rst_n;
  int   failures = 0;

  gtr_reset_sync u_reset_sync (
    .clk      (clk),
    .rst_n_pin(rst_n_pin),
    .test_mode(test_mode),
    .rst_n    (rst_n)
  );

  always #5 clk = ~clk;

  task automatic fail(input string message);
    $display("FAIL at %0t: %s", $time, message);
    failures++;
  endtask

  // change the pin and expect the output to follow after two edges
  task automatic change_pin(input logic level);
    @(negedge clk);
    rst_n_pin = level;
    @(negedge clk);
    if (rst_n == level) begin
      fail("output followed the pin after one edge");
    end
    @(negedge clk);
    if (rst_n != level) begin
      fail("output did not follow the pin after two edges");
    end
  endtask

  initial begin
    repeat (3) @(negedge clk);
    if (rst_n) begin
      fail("reset released while the pin is low");
    end

    // release, then assert in mid-run
    change_pin(1'b1);
    repeat (5) @(negedge clk);
    change_pin(1'b0);
    change_pin(1'b1);
    $display("tb_reset_sync: two-edge assertion and release done");

    // pass the pin through in test mode
    test_mode = 1'b1;
    #2;
    rst_n_pin = 1'b0;
    #1;
    if (rst_n) begin
      fail("pin not passed through in test mode");
    end
    rst_n_pin = 1'b1;
    #1;
    if (!rst_n) begin
      fail("pin release not passed through in test mode");
    end
    $display("tb_reset_sync: test mode done");

    if (failures == 0) begin
      $display("tb_reset_sync: PASS");
    end else begin
      $display("tb_reset_sync: FAIL, %0d errors", failures);
    end
    $finish;
  end

endmodule
