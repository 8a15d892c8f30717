// SRAM wrapper and model unit test

module tb_sram;

  logic        clk = 1'b0;
  logic        ce = 1'b0;
  logic        we = 1'b0;
  logic [7:0]  addr = '0;
  logic [63:0] wdata = '0;
  logic [63:0] data_rdata;
  logic [33:0] tag_rdata;
  logic [31:0] tag32_rdata;
  logic [63:0] shadow [256];
  logic        four_state;
  int          failures = 0;

  gtr_sram_256x64 u_data_ram (
    .clk  (clk),
    .ce   (ce),
    .we   (we),
    .addr (addr),
    .wdata(wdata),
    .rdata(data_rdata)
  );

  gtr_sram_256x34 u_tag_ram (
    .clk  (clk),
    .ce   (ce),
    .we   (we),
    .addr (addr),
    .wdata(wdata[33:0]),
    .rdata(tag_rdata)
  );

  gtr_sram_256x32 u_tag32_ram (
    .clk  (clk),
    .ce   (ce),
    .we   (we),
    .addr (addr),
    .wdata(wdata[31:0]),
    .rdata(tag32_rdata)
  );

  always #5 clk = ~clk;

  task automatic fail(input string message);
    if (failures < 10) begin
      $display("FAIL at %0t: %s", $time, message);
    end
    failures++;
  endtask

  // run one cycle of the port and check the word read at its edge
  task automatic cycle(input logic enable, input logic write, input logic [7:0] address,
                       input logic [63:0] value);
    @(negedge clk);
    ce = enable;
    we = write;
    addr = address;
    wdata = value;
    @(negedge clk);
    ce = 1'b0;
    we = 1'b0;
    if (enable && (data_rdata != shadow[address] || tag_rdata != shadow[address][33:0] ||
                   tag32_rdata != shadow[address][31:0])) begin
      fail($sformatf("address %h read %h, %h and %h, expected the old word %h", address, data_rdata,
                     tag_rdata, tag32_rdata, shadow[address]));
    end
    if (enable && write) begin
      shadow[address] = value;
    end
  endtask

  initial begin
    logic probe;
    probe = 1'bx;
    four_state = $isunknown(probe);

    // fill every word
    for (int word = 0; word < 256; word++) begin
      shadow[word] = {$urandom, $urandom};
      @(negedge clk);
      ce = 1'b1;
      we = 1'b1;
      addr = 8'(word);
      wdata = shadow[word];
    end
    @(negedge clk);
    ce = 1'b0;
    we = 1'b0;

    // mix random reads and writes, each write replacing its word
    for (int trial = 0; trial < 4000; trial++) begin
      cycle(1'b1, ($urandom % 2) == 0, 8'($urandom), {$urandom, $urandom});
    end
    $display("tb_sram: reads and writes done");

    // expect unknown output after an edge without chip enable
    if (four_state) begin
      cycle(1'b0, 1'b0, 8'd0, 64'd0);
      if (!$isunknown(data_rdata) || !$isunknown(tag_rdata) || !$isunknown(tag32_rdata)) begin
        fail("read data known after an edge without chip enable");
      end
      $display("tb_sram: unknown output without chip enable done");
    end

    if (failures == 0) begin
      $display("tb_sram: PASS");
    end else begin
      $display("tb_sram: FAIL, %0d errors", failures);
    end
    $finish;
  end

endmodule
