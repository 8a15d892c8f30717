// Migration command port

module gtr_migration_port
  import gtr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 accept,

  // pins
  input  logic                 mig_cmd_valid,
  output logic                 mig_cmd_ready,
  input  logic [31:0]          mig_cmd_data,
  input  logic                 mig_done_valid,
  input  logic [ENTRY_W-1:0]   mig_done_slot,

  // command offered on the pins, and the one transferred at the last edge
  output logic                 cmd_valid,
  output logic                 cmd_taken,
  output logic [31:0]          cmd_data,
  input  logic                 cmd_complete,

  // registered done
  output logic                 done_valid,
  output logic [ENTRY_W-1:0]   done_slot
);

  logic pin_valid;
  logic ready_before;
  logic done_pin;

  // register the command pins in every cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      ready_before <= 1'b0;
    end else begin
      pin_valid <= mig_cmd_valid;
      ready_before <= mig_cmd_ready;
    end
  end

  always_ff @(posedge clk) begin
    cmd_data <= mig_cmd_data;
  end

  // A transfer completes a command, so ready is a one-cycle grant for the
  // registered command once it can complete. The engine holds the command
  // until then, and the register shows it again in the cycle after the
  // transfer, where its effect is applied.
  assign cmd_taken = pin_valid & ready_before;
  assign cmd_valid = pin_valid & ~ready_before;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mig_cmd_ready <= 1'b0;
    end else begin
      mig_cmd_ready <= accept & cmd_valid & ~mig_cmd_ready & cmd_complete;
    end
  end

  // register the done pins and drop a done that comes before the block is ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_pin <= 1'b0;
    end else begin
      done_pin <= mig_done_valid;
    end
  end

  always_ff @(posedge clk) begin
    done_slot <= mig_done_slot;
  end

  assign done_valid = done_pin & accept;

endmodule
