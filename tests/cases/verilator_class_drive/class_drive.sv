// Gate inputs written from a class

`timescale 1ns / 1ps

`ifdef BLOCKING
`define RAISE(pin) vif.pin = 1;
`else
`define RAISE(pin) vif.pin <= 1;
`endif

interface case_pins_if;
  logic clk = 0;
  logic a = 0;
  logic b = 0;
  logic q;
  logic q_n;
endinterface

class case_driver;

  virtual case_pins_if vif;
  int edges = 0;

  function new(virtual case_pins_if pins);
    vif = pins;
  endfunction

  // raise a, then b, from the class's own thread, and print what the flops took
  task run();
`ifndef FROM_EDGE_TASK
`ifndef MODULE_WRITE
    repeat (2) @(posedge vif.clk);
    `RAISE(a)
`ifndef B_FROM_MODULE
    repeat (2) @(posedge vif.clk);
    `RAISE(b)
`endif
`endif
`endif
    repeat (6) @(posedge vif.clk);
    $display("RESULT q=%b q_n=%b", vif.q, vif.q_n);
    $finish;
  endtask

  // raise a, then b, from a task that the top calls at each clock edge
  task at_edge();
    edges++;
`ifdef FROM_EDGE_TASK
    if (edges == 2)
      `RAISE(a)
    if (edges == 4)
      `RAISE(b)
`endif
  endtask

endclass

module case_nand (
  output Y,
  input  A,
  input  B
);
  assign Y = ~(A & B);
endmodule

// Two flops read the gate, so that it stays a net of its own. With one reader the simulator
// folds the gate into the flop's input, and the fault does not show.
module case_block (
  input  wire  clk,
  input  wire  a,
  input  wire  b,
  output logic q,
  output logic q_n
);
  wire y;
`ifdef CELL
  case_nand u_nand (.Y(y), .A(a), .B(b));
`else
  assign y = ~a | ~b;
`endif
  always @(posedge clk) q <= y;
  always @(posedge clk) q_n <= ~y;
endmodule

module case_tb;

  case_pins_if pins();
  case_driver driver = new(pins);
  int half_period_ps = 500;
  logic a;
  logic b;

  // drive the block's inputs from module-level code where the case asks for it
`ifdef MODULE_COPY
  always begin a = pins.a; @(pins.a); end
  always begin b = pins.b; @(pins.b); end
`define A_PIN a
`define B_PIN b
`elsif MODULE_ASSIGN
  assign a = pins.a;
  assign b = pins.b;
`define A_PIN a
`define B_PIN b
`elsif MODULE_WRITE
  initial begin
    a = 0;
    b = 0;
    repeat (2) @(posedge pins.clk);
    a <= 1;
    repeat (2) @(posedge pins.clk);
    b <= 1;
  end
`define A_PIN a
`define B_PIN b
`elsif B_FROM_MODULE
  initial begin
    b = 0;
    repeat (4) @(posedge pins.clk);
    b <= 1;
  end
`define A_PIN pins.a
`define B_PIN b
`else
`define A_PIN pins.a
`define B_PIN pins.b
`endif

  case_block dut (.clk(pins.clk), .a(`A_PIN), .b(`B_PIN), .q(pins.q), .q_n(pins.q_n));

  always @(posedge pins.clk)
    driver.at_edge();

  // run the clock, with a period read at run time unless the case asks for constants
  initial begin
    void'($value$plusargs("half_period_ps=%d", half_period_ps));
    fork
      driver.run();
    join_none
    forever begin
`ifdef CONSTANT_DELAYS
      #0.5;
`else
      #(half_period_ps / 1000.0);
`endif
      pins.clk = ~pins.clk;
    end
  end

endmodule
